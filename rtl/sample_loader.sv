// ============================================================================
// sample_loader.sv: root reference multiply and profile memory load
// ============================================================================

module sample_loader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [7:0]  root,
    input  logic        sample_valid,
    input  logic [2:0]  sample_antenna,
    input  logic [7:0]  sample_bin,
    input  logic [31:0] sample_data,
    input  logic        occasion_end,
    output logic        write,
    output logic [2:0]  write_antenna,
    output logic [7:0]  write_address,
    output logic [31:0] write_data,
    output logic        done
);

    // The phase index p = u t mod 139 equals (w k^2 + 70 k) mod 139 with
    // w = 70 v mod 139, because 70 is the inverse of 2 and u v = 1 modulo 139.
    // The loader therefore needs only w, one square table and one product.
    localparam logic [7:0] HALF = 8'd70;

    // ------------------------------------------------------------------------
    // Root inverse search
    // ------------------------------------------------------------------------

    // Steps v = 1, 2, ... keeping u v and v / 2 modulo 139, at most 138 cycles
    logic       searching;
    logic [7:0] root_value;
    logic [7:0] residue;
    logic [7:0] weight;
    logic [8:0] residue_sum;
    logic [8:0] weight_sum;

    assign residue_sum = {1'b0, residue} + {1'b0, root_value};
    assign weight_sum  = {1'b0, weight} + {1'b0, HALF};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            searching <= 1'b0;
        end else if (start) begin
            searching <= 1'b1;
        end else if (residue == 8'd1) begin
            searching <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            root_value <= root;
            residue    <= root;
            weight     <= HALF;
        end else if (searching && residue != 8'd1) begin
            residue <= residue_sum >= 9'd139 ? 8'(residue_sum - 9'd139) : residue_sum[7:0];
            weight  <= weight_sum >= 9'd139 ? 8'(weight_sum - 9'd139) : weight_sum[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Sample pipeline control
    // ------------------------------------------------------------------------

    localparam int DEPTH = 9;

    logic [DEPTH-1:0]       stage_valid;
    logic [DEPTH-1:0]       stage_end;
    logic [DEPTH-1:0][2:0]  stage_antenna;
    logic [DEPTH-1:0][7:0]  stage_bin;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_end   <= '0;
        end else begin
            stage_valid <= {stage_valid[DEPTH-2:0], sample_valid};
            stage_end   <= {stage_end[DEPTH-2:0], occasion_end};
        end
    end

    always_ff @(posedge clk) begin
        stage_antenna <= {stage_antenna[DEPTH-2:0], sample_antenna};
        stage_bin     <= {stage_bin[DEPTH-2:0], sample_bin};
    end

    // Sample value waits for its phase factor
    logic [5:0][31:0] stage_data;

    always_ff @(posedge clk) begin
        stage_data <= {stage_data[4:0], sample_data};
    end

    // ------------------------------------------------------------------------
    // Phase index
    // ------------------------------------------------------------------------

    // Square residue and half of the bin
    logic [7:0] square_next;
    logic [7:0] square;
    logic [8:0] odd_bin;
    logic [7:0] half_bin;

    square_residue_table u_square_residue_table (
        .bin    (sample_bin),
        .residue(square_next)
    );

    assign odd_bin = {1'b0, sample_bin} + (sample_bin[0] ? 9'd139 : 9'd0);

    always_ff @(posedge clk) begin
        square   <= square_next;
        half_bin <= 8'(odd_bin >> 1);
    end

    // Weighted sum, at most 138 * 138 + 138
    logic [14:0] phase_sum;

    always_ff @(posedge clk) begin
        phase_sum <= 15'(weight * square) + 15'(half_bin);
    end

    // Two folds with 256 = -22 mod 139, offset by multiples of 139
    logic [10:0] first_fold;
    logic [9:0]  second_fold;

    always_ff @(posedge clk) begin
        first_fold  <= 11'(phase_sum[7:0]) + 11'd1668 - 11'(5'd22 * phase_sum[14:8]);
        second_fold <= 10'(first_fold[7:0]) + 10'd278 - 10'(5'd22 * first_fold[10:8]);
    end

    // Final residue from 124 to 533
    logic [7:0] phase;

    always_ff @(posedge clk) begin
        if (second_fold >= 10'd417) begin
            phase <= 8'(second_fold - 10'd417);
        end else if (second_fold >= 10'd278) begin
            phase <= 8'(second_fold - 10'd278);
        end else if (second_fold >= 10'd139) begin
            phase <= 8'(second_fold - 10'd139);
        end else begin
            phase <= second_fold[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Reference multiply
    // ------------------------------------------------------------------------

    logic signed [15:0] cosine_next;
    logic signed [15:0] negative_sine_next;
    logic signed [15:0] cosine;
    logic signed [15:0] negative_sine;

    root_table u_root_table (
        .index        (phase),
        .cosine       (cosine_next),
        .negative_sine(negative_sine_next)
    );

    always_ff @(posedge clk) begin
        cosine        <= cosine_next;
        negative_sine <= negative_sine_next;
    end

    logic signed [15:0] product_re;
    logic signed [15:0] product_im;

    complex_multiplier #(
        .DATA_WIDTH(16),
        .SHIFT     (15)
    ) u_multiplier (
        .clk           (clk),
        .data_re       (stage_data[5][31:16]),
        .data_im       (stage_data[5][15:0]),
        .coefficient_re(cosine),
        .coefficient_im(negative_sine),
        .product_re    (product_re),
        .product_im    (product_im)
    );

    // ------------------------------------------------------------------------
    // Profile write request
    // ------------------------------------------------------------------------

    assign write         = stage_valid[DEPTH-1];
    assign write_antenna = stage_antenna[DEPTH-1];
    assign write_address = stage_bin[DEPTH-1];
    assign write_data    = {product_re, product_im};
    assign done          = stage_end[DEPTH-1];

endmodule
