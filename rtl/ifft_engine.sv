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
    output logic [5:0]                             multiplier_claim,
    output logic [16:0]                            multiplier_data_re,
    output logic [16:0]                            multiplier_data_im,
    output logic [17:0]                            multiplier_data_sum,
    output logic [15:0]                            multiplier_coefficient_re,
    output logic [16:0]                            multiplier_coefficient_sum,
    output logic [16:0]                            multiplier_coefficient_difference,
    input  logic [33:0]                            multiplier_common,
    input  logic [33:0]                            multiplier_imaginary_term,
    input  logic [33:0]                            multiplier_real_term,
    output logic                                   done
);

    // Each memory sees a butterfly every FRAME cycles: first read at t, second
    // read at t+2, sum write at t+SUM_WRITE and difference write at t+9. The
    // offsets are distinct modulo FRAME, so the single port never collides.
    // One unit writes the sum at t+6 as soon as it is formed. Two units hold it
    // to t+7, because t+6 meets the second read modulo 4.
    // Stages follow without a gap. A word that stage s + 1 reads was written by
    // a butterfly of stage s issued at least 64 butterflies earlier, far more
    // than the ten cycles from read request to written word.
    localparam int FRAME       = 8 / BUTTERFLY_UNITS;
    localparam int FRAME_BITS  = $clog2(FRAME);
    localparam int COUNT_BITS  = FRAME_BITS + 10;
    localparam int LAST_COUNT  = 8192 / BUTTERFLY_UNITS - 1;
    localparam int DEPTH       = 10;
    localparam int SUM_WRITE   = FRAME == 8 ? 6 : 7;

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
        end else begin
            issuing <= issuing && count != COUNT_BITS'(LAST_COUNT);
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

    logic [DEPTH-1:0]       pipeline_valid;
    logic [DEPTH-3:0][7:0]  pipeline_index;
    logic [DEPTH-3:0][2:0]  pipeline_stage;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pipeline_valid <= '0;
        end else begin
            pipeline_valid <= {pipeline_valid[DEPTH-2:0], issuing};
        end
    end

    always_ff @(posedge clk) begin
        pipeline_index <= {pipeline_index[DEPTH-4:0], first_index(count_butterfly, count_stage)};
        pipeline_stage <= {pipeline_stage[DEPTH-4:0], count_stage};
    end

    // The count runs on after the last issue, so the slot of pipeline position
    // p is always the count's slot less p + 1.
    function automatic logic [FRAME_BITS-1:0] slot_at(input logic [FRAME_BITS-1:0] slot, input int position);
        return slot - FRAME_BITS'(position + 1);
    endfunction

    // Second read and difference write addresses
    logic [7:0] second_read_address;
    logic [7:0] difference_early;
    logic [7:0] difference_address;

    assign second_read_address = pipeline_index[2] | span(pipeline_stage[2]);

    always_ff @(posedge clk) begin
        difference_early   <= pipeline_index[7] | span(pipeline_stage[7]);
        difference_address <= difference_early;
    end

    // Twiddle for the multiply at t+7, registered with the data operands
    logic [6:0]         twiddle_angle;
    logic [5:0]         octant_angle;
    logic               twiddle_mirror;
    logic [2:0]         twiddle_quarter;
    logic [5:0]         twiddle_index;
    logic signed [15:0] octant_cosine;
    logic signed [15:0] octant_sine;
    logic signed [15:0] mirrored_cosine;
    logic signed [15:0] mirrored_sine;
    logic signed [15:0] twiddle_cosine;
    logic signed [16:0] twiddle_sum;
    logic signed [16:0] twiddle_difference;

    // e = q << s, where the group start shifts out of the low seven bits
    assign twiddle_angle = 7'(pipeline_index[5] << pipeline_stage[5]);
    assign octant_angle  = twiddle_angle[5:0];

    // Angles 33 to 63 take the factor of 64 - e with its parts swapped, and
    // angles from 64 turn the data by a quarter instead of the factor. The
    // quarter flag is held three times, one copy for each operand, because a
    // single register would drive 52 selects.
    always_ff @(posedge clk) begin
        twiddle_quarter <= {3{twiddle_angle[6]}};
        twiddle_mirror  <= octant_angle > 6'd32;
        twiddle_index   <= octant_angle > 6'd32 ? 6'(7'd64 - 7'(octant_angle)) : octant_angle;
    end

    twiddle_table u_twiddle_table (
        .index (twiddle_index),
        .cosine(octant_cosine),
        .sine  (octant_sine)
    );

    assign mirrored_cosine = twiddle_mirror ? octant_sine : octant_cosine;
    assign mirrored_sine   = twiddle_mirror ? octant_cosine : octant_sine;

    assign twiddle_cosine     = mirrored_cosine;
    assign twiddle_sum        = 17'(octant_cosine) + 17'(octant_sine);
    assign twiddle_difference = 17'(mirrored_cosine) - 17'(mirrored_sine);

    // The first unit's operands are registered in the multiplier shared with
    // the loader, and claim it while the valid train passes position 6. One
    // copy of the claim for each operand keeps the fan-out near 17.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            multiplier_claim <= '0;
        end else begin
            multiplier_claim <= {6{pipeline_valid[5]}};
        end
    end

    assign multiplier_coefficient_re         = twiddle_cosine;
    assign multiplier_coefficient_sum        = twiddle_sum;
    assign multiplier_coefficient_difference = twiddle_difference;

    // Issues run without a gap, so the end of the valid train marks the last
    assign done = pipeline_valid[9] && !pipeline_valid[8];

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
            first_operand      <= profile_data[antenna(slot_at(count_slot, 3))];
            first_operand_held <= first_operand;
        end

        assign second_operand = profile_data[antenna(slot_at(count_slot, 5))];

        // Sum and difference
        logic signed [15:0] first_re;
        logic signed [15:0] first_im;
        logic signed [15:0] second_re;
        logic signed [15:0] second_im;
        logic signed [15:0] sum_re;
        logic signed [15:0] sum_im;
        logic signed [16:0] difference_re;
        logic signed [16:0] difference_im;

        assign first_re       = first_operand_held[31:16];
        assign first_im       = first_operand_held[15:0];
        assign second_re      = second_operand[31:16];
        assign second_im      = second_operand[15:0];

        always_ff @(posedge clk) begin
            sum_re         <= 16'((17'(first_re) + 17'(second_re) + 17'sd1) >>> 1);
            sum_im         <= 16'((17'(first_im) + 17'(second_im) + 17'sd1) >>> 1);
            difference_re  <= 17'(first_re) - 17'(second_re);
            difference_im  <= 17'(first_im) - 17'(second_im);
        end

        logic [31:0] sum_write_data;

        if (SUM_WRITE == 6) begin : g_sum_now
            assign sum_write_data = {sum_re, sum_im};
        end else begin : g_sum_held
            always_ff @(posedge clk) begin
                sum_write_data <= {sum_re, sum_im};
            end
        end

        // The sum of the difference parts is formed here, away from the memory
        // read path, and registered with the other operands.
        logic signed [16:0] operand_re;
        logic signed [16:0] operand_im;
        logic signed [17:0] operand_sum;

        // (d_re, d_im) e^(j (theta + pi / 2)) = (-d_im, d_re) e^(j theta)
        assign operand_re  = twiddle_quarter[0] ? -difference_im : difference_re;
        assign operand_im  = twiddle_quarter[1] ? difference_re : difference_im;
        assign operand_sum = twiddle_quarter[2] ? 18'(difference_re) - 18'(difference_im)
                                                : 18'(difference_re) + 18'(difference_im);

        // Twiddle product
        logic signed [33:0] common;
        logic signed [33:0] imaginary_term;
        logic signed [33:0] real_term;

        if (unit == 0) begin : g_shared

            assign multiplier_data_re  = operand_re;
            assign multiplier_data_im  = operand_im;
            assign multiplier_data_sum = operand_sum;
            assign common              = multiplier_common;
            assign imaginary_term      = multiplier_imaginary_term;
            assign real_term           = multiplier_real_term;

        end else begin : g_own

            logic signed [16:0] data_re;
            logic signed [16:0] data_im;
            logic signed [17:0] data_sum;
            logic signed [15:0] coefficient_re;
            logic signed [16:0] coefficient_sum;
            logic signed [16:0] coefficient_difference;

            always_ff @(posedge clk) begin
                data_re                <= operand_re;
                data_im                <= operand_im;
                data_sum               <= operand_sum;
                coefficient_re         <= twiddle_cosine;
                coefficient_sum        <= twiddle_sum;
                coefficient_difference <= twiddle_difference;
            end

            complex_multiplier #(
                .DATA_WIDTH(17)
            ) u_multiplier (
                .clk                   (clk),
                .data_re               (data_re),
                .data_im               (data_im),
                .data_sum              (data_sum),
                .coefficient_re        (coefficient_re),
                .coefficient_sum       (coefficient_sum),
                .coefficient_difference(coefficient_difference),
                .common                (common),
                .imaginary_term        (imaginary_term),
                .real_term             (real_term)
            );

        end

        logic signed [15:0] product_re;
        logic signed [15:0] product_im;

        product_rounding #(
            .PRODUCT_WIDTH(34),
            .SHIFT        (16)
        ) u_rounding (
            .clk           (clk),
            .common        (common),
            .imaginary_term(imaginary_term),
            .real_term     (real_term),
            .product_re    (product_re),
            .product_im    (product_im)
        );

        // Request channels
        assign read_valid[2*unit]      = pipeline_valid[0];
        assign read_antenna[2*unit]    = antenna(slot_at(count_slot, 0));
        assign read_address[2*unit]    = pipeline_index[0];
        assign read_valid[2*unit+1]    = pipeline_valid[2];
        assign read_antenna[2*unit+1]  = antenna(slot_at(count_slot, 2));
        assign read_address[2*unit+1]  = second_read_address;

        assign write_valid[2*unit]     = pipeline_valid[SUM_WRITE];
        assign write_antenna[2*unit]   = antenna(slot_at(count_slot, SUM_WRITE));
        assign write_address[2*unit]   = pipeline_index[SUM_WRITE];
        assign write_data[2*unit]      = sum_write_data;
        assign write_valid[2*unit+1]   = pipeline_valid[9];
        assign write_antenna[2*unit+1] = antenna(slot_at(count_slot, 9));
        assign write_address[2*unit+1] = difference_address;
        assign write_data[2*unit+1]    = {product_re, product_im};

    end

endmodule
