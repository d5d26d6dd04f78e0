// ============================================================================
// noise_floor_cells.sv: logic the noise-floor ECO adds to the top
// ============================================================================

// Written against release 1.0's registers, whose scan flops give only QN:
// each input named *_n is a register's inverted output. Enables that the
// released netlist computes only inside merged gates are decoded again here
// from the registers that hold their terms.
module noise_floor_cells (
    input  logic        clk,

    // Ingress router
    input  logic        word_valid_n,
    input  logic        word_discard_n,
    input  logic [17:0] word_high_n,
    input  logic [4:0]  word_floor_n,
    input  logic [2:0]  mode_n,
    input  logic        pending_valid_n,

    // Upper spine stage
    input  logic        upper_push_n,

    // Detector
    input  logic        write_pointer_n,
    input  logic        read_pointer_n,
    input  logic [2:0]  state_n,
    input  logic [1:0]  record_count_n,
    input  logic [3:0]  beats_n,
    input  logic        noise_ready_n,
    input  logic [38:0] noise_n,

    output logic [38:0] floored
);

    localparam logic [1:0] KIND_CONFIG = 2'b10;
    localparam logic [7:0] LAST_BIN    = 8'd138;
    localparam logic [2:0] OPENING     = 3'd3;
    localparam logic [2:0] IDLE        = 3'd0;

    logic [17:0] word_high;
    logic [38:0] noise;
    logic        word_config;
    logic        pending_write;
    logic        active_write;
    logic        start_occasion;

    assign word_high = ~word_high_n;
    assign noise     = ~noise_n;

    // ------------------------------------------------------------------------
    // Router: pending and active exponent, record copy
    // ------------------------------------------------------------------------

    // word_high holds word[63:46]
    assign word_config   = word_high[17:16] == KIND_CONFIG && word_high[15:8] != 8'd0
                           && word_high[15:8] <= LAST_BIN && word_high[7:0] <= LAST_BIN;
    assign pending_write = !word_valid_n && word_discard_n && word_config;
    assign active_write  = ~mode_n == OPENING && !pending_valid_n;

    logic [4:0] pending_floor;
    logic [4:0] active_floor;
    logic [4:0] record_floor;

    always_ff @(posedge clk) begin
        if (pending_write) begin
            pending_floor <= ~word_floor_n;
        end
        if (active_write) begin
            active_floor <= pending_floor;
        end
        record_floor <= active_floor;
    end

    // ------------------------------------------------------------------------
    // Upper spine stage
    // ------------------------------------------------------------------------

    logic [4:0] upper_floor;

    always_ff @(posedge clk) begin
        upper_floor <= record_floor;
    end

    // ------------------------------------------------------------------------
    // Detector: record queue entries and the occasion's exponent
    // ------------------------------------------------------------------------

    logic [1:0][4:0] floors;
    logic [4:0]      floor_exponent;
    logic            floor_binds;

    assign start_occasion = ~state_n == IDLE && record_count_n != 2'b11 && ~beats_n == 4'd8 && !noise_ready_n;

    always_ff @(posedge clk) begin
        if (!upper_push_n) begin
            floors[!write_pointer_n] <= upper_floor;
        end
        if (start_occasion) begin
            floor_exponent <= floors[!read_pointer_n];
            floor_binds    <= noise < 39'd1 << floors[!read_pointer_n];
        end
    end

    // ------------------------------------------------------------------------
    // Threshold operand
    // ------------------------------------------------------------------------

    // The released zero guard stays behind this operand
    logic [38:0] floor_value;

    assign floor_value = 39'd1 << floor_exponent;
    assign floored     = floor_binds ? floor_value : noise;

endmodule
