// ============================================================================
// power_combiner.sv: power total, first bin and noise estimate
// ============================================================================

module power_combiner (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             sum_valid,
    input  logic [37:0]      sum_data,
    output logic             sum_first,

    input  logic             guard_valid,
    input  logic [40:0]      guard_window,
    input  logic             window_valid,
    input  logic [3:0]       candidate_count,

    output logic             noise_valid,
    output logic [38:0]      noise
);

    logic [7:0]  bin;
    logic [45:0] total;

    // ------------------------------------------------------------------------
    // Bin count and total
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bin <= '0;
        end else if (sum_valid) begin
            bin <= bin + 8'd1;
        end
    end

    assign sum_first = bin == 8'd0;

    // The total is kept as a 38-bit sum and a count of its carries, so the
    // accumulating add is no wider than the stream. The guard windows of the
    // candidates are then taken off the same sum, and their borrows and the
    // window bits above 37 off the count, which leaves T - W.
    logic [37:0] total_low;
    logic [7:0]  total_high;
    logic        total_carry;
    logic        total_borrow;
    logic [37:0] addend;
    logic [2:0]  guard_high;
    logic [38:0] step_sum;

    assign addend     = guard_valid ? ~guard_window[37:0] : sum_data;
    assign guard_high = guard_valid ? guard_window[40:38] : 3'd0;
    assign step_sum   = {1'b0, total_low} + {1'b0, addend} + {38'd0, guard_valid};

    always_ff @(posedge clk) begin
        if (sum_valid && sum_first) begin
            total_low    <= sum_data;
            total_carry  <= 1'b0;
            total_borrow <= 1'b0;
            total_high   <= '0;
        end else begin
            total_high   <= total_high + {7'd0, total_carry} - {7'd0, total_borrow} - {5'd0, guard_high};
            total_carry  <= sum_valid && step_sum[38];
            total_borrow <= guard_valid && !step_sum[38];
            if (sum_valid || guard_valid) begin
                total_low <= step_sum[37:0];
            end
        end
    end

    assign total = {total_high, total_low};

    // ------------------------------------------------------------------------
    // Noise estimate
    // ------------------------------------------------------------------------

    // The last borrow is settled in the cycle of window_valid, so the total
    // is T - W from the next cycle, when the division starts. The total and
    // the candidate count hold until the next stream.
    logic        divide_start;
    logic [8:0]  divisor;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] quotient;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            divide_start <= 1'b0;
        end else begin
            divide_start <= window_valid;
        end
    end

    assign divisor = 9'd256 - 9'd7 * {5'd0, candidate_count};

    spine_divider #(
        .DIVIDEND_WIDTH(46),
        .DIVISOR_WIDTH (9)
    ) u_divider (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (divide_start),
        .dividend(total),
        .divisor (divisor),
        .done    (noise_valid),
        .quotient(quotient)
    );

    // The quotient is below 2^46 / 200, so 39 bits hold it
    assign noise = quotient[38:0];

endmodule
