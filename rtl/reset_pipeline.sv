// ============================================================================
// reset_pipeline.sv: core reset carried down the spine
// ============================================================================

module reset_pipeline (
    input  logic       clk,
    input  logic       core_rst_n,
    output logic       north_rst_n,
    output logic       upper_rst_n,
    output logic       centre_rst_n,
    output logic       south_rst_n,
    output logic [3:0] row_rst_n
);

    // North edge, then one register per 250 um of spine
    always_ff @(posedge clk) begin
        north_rst_n  <= core_rst_n;
        upper_rst_n  <= north_rst_n;
        centre_rst_n <= upper_rst_n;
        south_rst_n  <= centre_rst_n;
    end

    // Row taps, each feeding its west and east partition
    always_ff @(posedge clk) begin
        for (int row = 0; row < 4; row++) begin
            row_rst_n[row] <= centre_rst_n;
        end
    end

endmodule
