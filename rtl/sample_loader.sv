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
    output logic [15:0] multiplier_data_re,
    output logic [15:0] multiplier_data_im,
    output logic [16:0] multiplier_data_sum,
    output logic [15:0] multiplier_coefficient_re,
    output logic [16:0] multiplier_coefficient_sum,
    output logic [16:0] multiplier_coefficient_difference,
    input  logic [33:0] multiplier_common,
    input  logic [33:0] multiplier_imaginary_term,
    input  logic [33:0] multiplier_real_term,
    output logic        write,
    output logic [2:0]  write_antenna,
    output logic [7:0]  write_address,
    output logic [31:0] write_data,
    output logic        done
);

    // The phase p = u t mod 139 is found by logarithms to base 2. With
    // m = k / u, t = m (m + 1) / 2 and log p = log u + log t, the loader
    // needs log u once per occasion and two table lookups per sample. Every
    // logarithm is held as {upper, low} = {e >= 69, e mod 69}, and adding
    // two of them is a 7-bit sum modulo 69 with the upper bits exclusive-ored.
    localparam logic [6:0] HALF_ORDER = 7'd69;
    localparam int         DEPTH      = 5;

    // ------------------------------------------------------------------------
    // Logarithm tables
    // ------------------------------------------------------------------------

    logic [7:0] table_bin;
    logic [7:0] bin_log;
    logic [7:0] triangle_index;
    logic [7:0] triangle_log;

    // The root takes the bin lookup whenever no sample arrives, start included
    assign table_bin = sample_valid ? sample_bin : root;

    residue_log_table u_residue_log_table (
        .bin         (table_bin),
        .index       (triangle_index),
        .bin_log     (bin_log),
        .triangle_log(triangle_log)
    );

    // ------------------------------------------------------------------------
    // Root logarithm
    // ------------------------------------------------------------------------

    logic       root_upper;
    logic [6:0] root_low;
    logic [6:0] root_complement;

    always_ff @(posedge clk) begin
        if (start) begin
            root_upper <= bin_log[7];
            root_low   <= bin_log[6:0];
        end
    end

    // Settles in the cycle after start, long before the first sample
    always_ff @(posedge clk) begin
        root_complement <= HALF_ORDER - root_low;
    end

    // ------------------------------------------------------------------------
    // Sample pipeline control
    // ------------------------------------------------------------------------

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

    // ------------------------------------------------------------------------
    // Stage 1: log m = log k - log u
    // ------------------------------------------------------------------------

    logic signed [7:0] low_difference;
    logic        [6:0] low_wrapped;
    logic              bin_zero;

    assign low_difference = signed'({1'b0, bin_log[6:0]}) - signed'({1'b0, root_low});
    assign low_wrapped    = bin_log[6:0] + root_complement;

    always_ff @(posedge clk) begin
        triangle_index <= {bin_log[7] ^ root_upper ^ low_difference[7],
                           low_difference[7] ? low_wrapped : low_difference[6:0]};
        bin_zero       <= sample_bin == 8'd0;
    end

    // ------------------------------------------------------------------------
    // Stage 2: log p = log t + log u
    // ------------------------------------------------------------------------

    logic       phase_zero;
    logic [7:0] low_sum;
    logic [7:0] low_excess;
    logic [6:0] phase_index;
    logic       phase_negative;

    // m = 138 gives t = 0, like bin 0
    assign phase_zero = bin_zero || triangle_index == {1'b1, 7'd0};
    assign low_sum    = {1'b0, triangle_log[6:0]} + {1'b0, root_low};
    assign low_excess = {1'b0, triangle_log[6:0]} - {1'b0, root_complement};

    always_ff @(posedge clk) begin
        if (phase_zero) begin
            phase_index <= HALF_ORDER;
        end else begin
            phase_index <= low_excess[7] ? low_sum[6:0] : low_excess[6:0];
        end
        phase_negative <= triangle_log[7] ^ root_upper ^ !low_excess[7];
    end

    // ------------------------------------------------------------------------
    // Stage 3: phase factor and its sum and difference
    // ------------------------------------------------------------------------

    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic signed [16:0] cosine_plus_sine;
    logic signed [16:0] cosine_minus_sine;

    root_table u_root_table (
        .index (phase_index),
        .cosine(cosine),
        .sine  (sine)
    );

    assign cosine_plus_sine  = 17'(cosine) + 17'(sine);
    assign cosine_minus_sine = 17'(cosine) - 17'(sine);

    // The coefficient is (c, -s) of the phase, and the phase 139 - p of a
    // negative logarithm flips s, which swaps c + s and c - s. The operands
    // are registered in the shared multiplier.
    assign multiplier_coefficient_re         = cosine;
    assign multiplier_coefficient_sum        = phase_negative ? cosine_plus_sine : cosine_minus_sine;
    assign multiplier_coefficient_difference = phase_negative ? cosine_minus_sine : cosine_plus_sine;

    // Sample value waits for its phase factor
    logic [1:0][31:0] early_data;

    always_ff @(posedge clk) begin
        early_data <= {early_data[0], sample_data};
    end

    assign multiplier_data_re  = early_data[1][31:16];
    assign multiplier_data_im  = early_data[1][15:0];
    assign multiplier_data_sum = 17'(signed'(early_data[1][31:16])) + 17'(signed'(early_data[1][15:0]));

    // ------------------------------------------------------------------------
    // Stages 4 and 5: products in the shared multiplier, then rounding
    // ------------------------------------------------------------------------

    logic signed [15:0] product_re;
    logic signed [15:0] product_im;

    // Sixteen-bit samples keep every product within 33 bits
    product_rounding #(
        .PRODUCT_WIDTH(33),
        .SHIFT        (15)
    ) u_rounding (
        .clk           (clk),
        .common        (multiplier_common[32:0]),
        .imaginary_term(multiplier_imaginary_term[32:0]),
        .real_term     (multiplier_real_term[32:0]),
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
