// ============================================================================
// spine_divider.sv: sequential restoring divider for the noise estimate
// ============================================================================

module spine_divider #(
    parameter int DIVIDEND_WIDTH = 46,
    parameter int DIVISOR_WIDTH  = 9
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      start,
    input  logic [DIVIDEND_WIDTH-1:0] dividend,
    input  logic [DIVISOR_WIDTH-1:0]  divisor,
    output logic                      done,
    output logic [DIVIDEND_WIDTH-1:0] quotient
);

    localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

    logic                     busy;
    logic [COUNT_WIDTH-1:0]   remaining;
    logic [DIVISOR_WIDTH-1:0] remainder;
    logic [DIVISOR_WIDTH:0]   trial;
    logic [DIVISOR_WIDTH:0]   difference;

    // One quotient bit a cycle, most significant first. The divisor is not
    // held here and must stay steady until done.
    assign trial      = {remainder, quotient[DIVIDEND_WIDTH-1]};
    assign difference = trial - {1'b0, divisor};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy && remaining == COUNT_WIDTH'(1);
            if (start) begin
                busy <= 1'b1;
            end else if (remaining == COUNT_WIDTH'(1)) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            remaining    <= COUNT_WIDTH'(DIVIDEND_WIDTH);
            remainder    <= '0;
            quotient     <= dividend;
        end else if (busy) begin
            remaining <= remaining - COUNT_WIDTH'(1);
            if (!difference[DIVISOR_WIDTH]) begin
                remainder <= difference[DIVISOR_WIDTH-1:0];
                quotient  <= {quotient[DIVIDEND_WIDTH-2:0], 1'b1};
            end else begin
                remainder <= trial[DIVISOR_WIDTH-1:0];
                quotient  <= {quotient[DIVIDEND_WIDTH-2:0], 1'b0};
            end
        end
    end

endmodule
