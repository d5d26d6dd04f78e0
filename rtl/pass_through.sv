// ============================================================================
// pass_through.sv: three-stage uplink sample bus delay
// ============================================================================

module pass_through (
    input  logic         clk,
    input  logic [527:0] pass_in,
    output logic [527:0] pass_out
);

    logic [527:0] north_stage;
    logic [527:0] centre_stage;
    logic [527:0] south_stage;

    always_ff @(posedge clk) begin
        north_stage  <= pass_in;
        centre_stage <= north_stage;
        south_stage  <= centre_stage;
    end

    assign pass_out = south_stage;

endmodule
