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

    // The stages hold the bus inverted, north_stage as the complement of
    // pass_in, centre_stage as its true value and south_stage inverted
    // again. The scan flops have an inverting output alone, so each stage's
    // output then drives the next hop as it is, and the bus takes one
    // inverter, ahead of the north stage, where it also adds to the input
    // port's hold delay. pass_out is pass_in three cycles later, as before.
    always_ff @(posedge clk) begin
        north_stage  <= ~pass_in;
        centre_stage <= ~north_stage;
        south_stage  <= ~centre_stage;
    end

    assign pass_out = ~south_stage;

endmodule
