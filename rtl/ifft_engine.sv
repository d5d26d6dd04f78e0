// ============================================================================
// ifft_engine.sv: in-place radix-2 inverse FFT over eight memories
// ============================================================================

module ifft_engine #(
    parameter int BUTTERFLY_UNITS = 1
) (
    input  logic                                   clk,
    input  logic                                   rst_n,
    input  logic                                   start,
    output logic [2*BUTTERFLY_UNITS-1:0]           read_valid,
    output logic [2*BUTTERFLY_UNITS-1:0][2:0]      read_antenna,
    output logic [2*BUTTERFLY_UNITS-1:0][7:0]      read_address,
    output logic [2*BUTTERFLY_UNITS-1:0]           write_valid,
    output logic [2*BUTTERFLY_UNITS-1:0][2:0]      write_antenna,
    output logic [2*BUTTERFLY_UNITS-1:0][7:0]      write_address,
    output logic [2*BUTTERFLY_UNITS-1:0][31:0]     write_data,
    input  logic [7:0][31:0]                       profile_data,
    output logic                                   done
);

    // Each memory sees a butterfly every FRAME cycles: first read at t, second
    // read at t+2, sum write at t+7 and difference write at t+9. These offsets
    // are distinct modulo 4 and modulo 8, so the single port never collides.
    // Stages follow without a gap. A word that stage s + 1 reads was written by
    // a butterfly of stage s issued at least 64 butterflies earlier, far more
    // than the ten cycles from read request to written word.
    localparam int FRAME       = 8 / BUTTERFLY_UNITS;
    localparam int FRAME_BITS  = $clog2(FRAME);
    localparam int COUNT_BITS  = FRAME_BITS + 10;
    localparam int LAST_COUNT  = 8192 / BUTTERFLY_UNITS - 1;
    localparam int DEPTH       = 10;

    // ------------------------------------------------------------------------
    // Butterfly order
    // ------------------------------------------------------------------------

    logic                  issuing;
    logic [COUNT_BITS-1:0] count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            count   <= '0;
        end else if (start) begin
            issuing <= 1'b1;
            count   <= '0;
        end else if (issuing) begin
            issuing <= (count != COUNT_BITS'(LAST_COUNT));
            count   <= count + 1'b1;
        end
    end

    logic [FRAME_BITS-1:0] count_slot;
    logic [6:0]            count_butterfly;
    logic [2:0]            count_stage;

    assign count_slot      = count[FRAME_BITS-1:0];
    assign count_butterfly = count[FRAME_BITS+6:FRAME_BITS];
    assign count_stage     = count[FRAME_BITS+9:FRAME_BITS+7];

    function automatic logic [7:0] first_index(input logic [6:0] butterfly, input logic [2:0] stage);
        logic [7:0] low_mask;
        low_mask = 8'h7f >> stage;
        return ({1'b0, butterfly} & low_mask) | (({1'b0, butterfly} & ~low_mask) << 1);
    endfunction

    function automatic logic [7:0] span(input logic [2:0] stage);
        return 8'h80 >> stage;
    endfunction

    // ------------------------------------------------------------------------
    // Butterfly pipeline, shared by the units
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0]                 pipeline_valid;
    logic [DEPTH-1:0]                 pipeline_last;
    logic [DEPTH-1:0][FRAME_BITS-1:0] pipeline_slot;
    logic [DEPTH-2:0][7:0]            pipeline_index;
    logic [DEPTH-2:0][2:0]            pipeline_stage;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pipeline_valid <= '0;
            pipeline_last  <= '0;
        end else begin
            pipeline_valid <= {pipeline_valid[DEPTH-2:0], issuing};
            pipeline_last  <= {pipeline_last[DEPTH-2:0], issuing && count == COUNT_BITS'(LAST_COUNT)};
        end
    end

    always_ff @(posedge clk) begin
        pipeline_slot  <= {pipeline_slot[DEPTH-2:0], count_slot};
        pipeline_index <= {pipeline_index[DEPTH-3:0], first_index(count_butterfly, count_stage)};
        pipeline_stage <= {pipeline_stage[DEPTH-3:0], count_stage};
    end

    // Second read and difference write addresses
    logic [7:0] second_read_address;
    logic [7:0] difference_address;

    always_ff @(posedge clk) begin
        second_read_address <= pipeline_index[1] | span(pipeline_stage[1]);
        difference_address  <= pipeline_index[8] | span(pipeline_stage[8]);
    end

    // Twiddle for the multiply at t+6
    logic [6:0]         twiddle_index;
    logic signed [15:0] twiddle_cosine_next;
    logic signed [15:0] twiddle_sine_next;
    logic signed [15:0] twiddle_cosine;
    logic signed [15:0] twiddle_sine;

    // e = q << s, where the group start shifts out of the low seven bits
    assign twiddle_index = 7'(pipeline_index[5] << pipeline_stage[5]);

    twiddle_table u_twiddle_table (
        .index (twiddle_index),
        .cosine(twiddle_cosine_next),
        .sine  (twiddle_sine_next)
    );

    always_ff @(posedge clk) begin
        twiddle_cosine <= twiddle_cosine_next;
        twiddle_sine   <= twiddle_sine_next;
    end

    assign done = pipeline_last[9];

    // ------------------------------------------------------------------------
    // Butterfly units
    // ------------------------------------------------------------------------

    for (genvar unit = 0; unit < BUTTERFLY_UNITS; unit++) begin : g_unit

        // Antennas unit * FRAME to unit * FRAME + FRAME - 1
        function automatic logic [2:0] antenna(input logic [FRAME_BITS-1:0] slot);
            return 3'(unit * FRAME) | 3'(slot);
        endfunction

        // Operand capture
        logic [31:0] first_operand;
        logic [31:0] first_operand_held;
        logic [31:0] second_operand;

        always_ff @(posedge clk) begin
            first_operand      <= profile_data[antenna(pipeline_slot[3])];
            first_operand_held <= first_operand;
        end

        assign second_operand = profile_data[antenna(pipeline_slot[5])];

        // Sum and difference
        logic signed [15:0] first_re;
        logic signed [15:0] first_im;
        logic signed [15:0] second_re;
        logic signed [15:0] second_im;
        logic signed [15:0] sum_re;
        logic signed [15:0] sum_im;
        logic signed [16:0] difference_re;
        logic signed [16:0] difference_im;
        logic [31:0]        sum_write_data;

        assign first_re       = first_operand_held[31:16];
        assign first_im       = first_operand_held[15:0];
        assign second_re      = second_operand[31:16];
        assign second_im      = second_operand[15:0];

        always_ff @(posedge clk) begin
            sum_re         <= 16'((17'(first_re) + 17'(second_re) + 17'sd1) >>> 1);
            sum_im         <= 16'((17'(first_im) + 17'(second_im) + 17'sd1) >>> 1);
            difference_re  <= 17'(first_re) - 17'(second_re);
            difference_im  <= 17'(first_im) - 17'(second_im);
            sum_write_data <= {sum_re, sum_im};
        end

        // Twiddle product
        logic signed [15:0] product_re;
        logic signed [15:0] product_im;

        complex_multiplier #(
            .DATA_WIDTH(17),
            .SHIFT     (16)
        ) u_multiplier (
            .clk           (clk),
            .data_re       (difference_re),
            .data_im       (difference_im),
            .coefficient_re(twiddle_cosine),
            .coefficient_im(twiddle_sine),
            .product_re    (product_re),
            .product_im    (product_im)
        );

        // Request channels
        assign read_valid[2*unit]      = pipeline_valid[0];
        assign read_antenna[2*unit]    = antenna(pipeline_slot[0]);
        assign read_address[2*unit]    = pipeline_index[0];
        assign read_valid[2*unit+1]    = pipeline_valid[2];
        assign read_antenna[2*unit+1]  = antenna(pipeline_slot[2]);
        assign read_address[2*unit+1]  = second_read_address;

        assign write_valid[2*unit]     = pipeline_valid[7];
        assign write_antenna[2*unit]   = antenna(pipeline_slot[7]);
        assign write_address[2*unit]   = pipeline_index[7];
        assign write_data[2*unit]      = sum_write_data;
        assign write_valid[2*unit+1]   = pipeline_valid[9];
        assign write_antenna[2*unit+1] = antenna(pipeline_slot[9]);
        assign write_address[2*unit+1] = difference_address;
        assign write_data[2*unit+1]    = {product_re, product_im};

    end

endmodule
