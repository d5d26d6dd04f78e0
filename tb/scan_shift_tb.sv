// ============================================================================
// scan_shift_tb.sv: shift a pattern through every scan chain
// ============================================================================

`ifndef SCAN_DUT
`define SCAN_DUT prach_partition
`endif

module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    parameter int CHAINS = 4;

    localparam int PATTERN_DEPTH = 1 << 13;

    // ========================================================================
    // Design under test
    // ========================================================================

    // Only the clock, reset and scan ports are driven. The other inputs float,
    // which the scan muxes shut out while scan_en is high.
    logic              core_clk;
    logic              core_rst_n;
    logic              scan_en;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    `SCAN_DUT dut (
        .core_clk  (core_clk),
        .core_rst_n(core_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Pattern in, chain outputs out
    // ========================================================================

    string             pattern_file;
    string             output_file;
    real               period_ns;
    logic [CHAINS-1:0] pattern [PATTERN_DEPTH];
    int                pattern_total;
    int                handle;
    int                cycle;

    initial begin
        pattern_file = "scan_pattern.hex";
        output_file  = "scan_output.txt";
        period_ns    = 5.0;
        void'($value$plusargs("pattern=%s", pattern_file));
        void'($value$plusargs("output=%s", output_file));
        void'($value$plusargs("period_ns=%f", period_ns));

        pattern_total = 0;
        $readmemh(pattern_file, pattern);
        while (pattern_total < PATTERN_DEPTH && !$isunknown(pattern[pattern_total])) begin
            pattern_total++;
        end
        if (pattern_total == 0) begin
            $fatal(1, "no pattern in %s", pattern_file);
        end
        handle = $fopen(output_file, "w");
        if (handle == 0) begin
            $fatal(1, "cannot write %s", output_file);
        end
        $display("scan shift: %0d chains, %0d cycles", CHAINS, pattern_total);

        core_clk   = 0;
        core_rst_n = 1;
        scan_en    = 1;
        scan_in    = pattern[0];
        cycle      = 0;
        forever begin
            #(period_ns / 2.0);
            core_clk = 1;
            #(period_ns / 2.0);
            core_clk = 0;
        end
    end

    // The output of each falling edge is written before the next bit goes in
    always @(negedge core_clk) begin
        cycle++;
        $fdisplay(handle, "%b", scan_out);
        if (cycle == pattern_total) begin
            $fclose(handle);
            $display("scan shift: done");
            $finish;
        end
        scan_in = pattern[cycle];
    end

endmodule
