// ============================================================================
// power_combiner.sv: summed power stream, total and noise estimate
// ============================================================================

module power_combiner (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [7:0]       power_valid,
    input  logic [7:0][34:0] power_data,

    output logic             sum_valid,
    output logic             sum_first,
    output logic [37:0]      sum_data,

    input  logic             window_valid,
    input  logic [43:0]      window_sum,
    input  logic [3:0]       candidate_count,

    output logic             noise_valid,
    output logic [38:0]      noise
);

    logic             input_valid;
    logic [7:0][34:0] input_data;
    logic             pair_valid;
    logic [3:0][35:0] pair_sum;
    logic             quad_valid;
    logic [1:0][36:0] quad_sum;
    logic [7:0]       bin;
    logic [45:0]      total;

    // ------------------------------------------------------------------------
    // Adder input register
    // ------------------------------------------------------------------------

    // This is the third spine register after each partition's output
    // register, so the eight streams meet here in one cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= &power_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_data <= power_data;
    end

    // ------------------------------------------------------------------------
    // Adder tree
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            quad_valid <= 1'b0;
            sum_valid  <= 1'b0;
        end else begin
            pair_valid <= input_valid;
            quad_valid <= pair_valid;
            sum_valid  <= quad_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            pair_sum[i] <= {1'b0, input_data[2*i]} + {1'b0, input_data[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            quad_sum[i] <= {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
        end
        sum_data <= {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
    end

    // ------------------------------------------------------------------------
    // Bin count and total
    // ------------------------------------------------------------------------

    // Bins are counted a stage early so that the first-bin flag is a register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bin       <= '0;
            sum_first <= 1'b0;
        end else if (quad_valid) begin
            bin       <= bin + 8'd1;
            sum_first <= bin == 8'd0;
        end
    end

    // The total is kept as a 38-bit sum and a count of its carries, so the
    // accumulating add is no wider than the stream.
    logic [37:0] total_low;
    logic [7:0]  total_high;
    logic        total_carry;

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            if (sum_first) begin
                {total_carry, total_low} <= {1'b0, sum_data};
                total_high               <= '0;
            end else begin
                {total_carry, total_low} <= {1'b0, total_low} + {1'b0, sum_data};
                total_high               <= total_high + {7'd0, total_carry};
            end
        end else begin
            total_carry <= 1'b0;
            total_high  <= total_high + {7'd0, total_carry};
        end
    end

    assign total = {total_high, total_low};

    // ------------------------------------------------------------------------
    // Noise estimate
    // ------------------------------------------------------------------------

    // The subtraction is split over two cycles at bit 23
    logic        divide_start;
    logic        subtract_high;
    logic [23:0] difference_low;
    logic [22:0] total_upper;
    logic [20:0] window_upper;
    logic [45:0] dividend;
    logic [8:0]  divisor;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] quotient;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            subtract_high <= 1'b0;
            divide_start  <= 1'b0;
        end else begin
            subtract_high <= window_valid;
            divide_start  <= subtract_high;
        end
    end

    always_ff @(posedge clk) begin
        if (window_valid) begin
            difference_low <= {1'b0, total[22:0]} - {1'b0, window_sum[22:0]};
            total_upper    <= total[45:23];
            window_upper   <= window_sum[43:23];
            divisor        <= 9'd256 - 9'd7 * {5'd0, candidate_count};
        end
        if (subtract_high) begin
            dividend <= {total_upper - {2'd0, window_upper} - {22'd0, difference_low[23]}, difference_low[22:0]};
        end
    end

    spine_divider #(
        .DIVIDEND_WIDTH(46),
        .DIVISOR_WIDTH (9)
    ) u_divider (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (divide_start),
        .dividend(dividend),
        .divisor (divisor),
        .done    (noise_valid),
        .quotient(quotient)
    );

    // The quotient is below 2^46 / 200, so 39 bits hold it
    assign noise = quotient[38:0];

endmodule
