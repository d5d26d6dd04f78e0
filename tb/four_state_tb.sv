// ============================================================================
// four_state_tb.sv: unknown-value check of the top after reset
// ============================================================================

module four_state_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int RESET_MIN_CYCLES     = 16;
    localparam int RESET_PIPELINE_DEPTH = 5;
    localparam int PASS_STAGES          = 3;
    localparam int INGRESS_DEPTH        = 1 << 12;
    localparam int REPORT_LIMIT         = 200;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic         core_clk;
    logic         core_rst_n;
    logic         ingress_valid;
    logic [63:0]  ingress_data;
    logic         ingress_ready;
    logic         report_valid;
    logic [31:0]  report_data;
    logic         report_ready;
    logic [527:0] pass_in;
    logic [527:0] pass_out;
    logic         scan_en;
    logic [35:0]  scan_in;
    logic [35:0]  scan_out;

    dunefield_prach dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .ingress_valid(ingress_valid),
        .ingress_data (ingress_data),
        .ingress_ready(ingress_ready),
        .report_valid (report_valid),
        .report_data  (report_data),
        .report_ready (report_ready),
        .pass_in      (pass_in),
        .pass_out     (pass_out),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ========================================================================
    // Options and vectors
    // ========================================================================

    string       cases_dir;
    string       case_name;
    int          word_limit;
    int          cycle_limit;
    int          reset_cycles;
    real         period_ns;

    logic [63:0] words [INGRESS_DEPTH];
    logic [31:0] expected [REPORT_LIMIT];
    int          word_total;
    int          report_total;

    int          cycle;
    int          word_next;
    int          reports;
    int          unknowns;
    bit          offered;
    bit          taken;
    bit          finished;

    task automatic load_case();
        string path;
        path = {cases_dir, "/", case_name, ".ingress.hex"};
        words[0] = 'x;
        $readmemh(path, words);
        if ($isunknown(words[0]) || words[0] == 0 || words[0] >= INGRESS_DEPTH) begin
            $fatal(1, "cannot read a word count from %s", path);
        end
        word_total = int'(words[0]);
        if (word_limit > 0 && word_limit < word_total) begin
            word_total = word_limit;
        end

        path = {cases_dir, "/", case_name, ".report.hex"};
        expected[0] = 'x;
        $readmemh(path, expected);
        if ($isunknown(expected[0]) || expected[0] >= REPORT_LIMIT) begin
            $fatal(1, "cannot read a report count from %s", path);
        end
        report_total = int'(expected[0]);
        $display("four-state: %0d of %0d words of %s, %0d reports expected", word_total, int'(words[0]),
                 case_name, report_total);
    endtask

    task automatic finish_run();
        finished = 1;
        $display("four-state: %0d cycles, %0d words, %0d reports, %0d unknown values", cycle, word_next,
                 reports, unknowns);
        if (unknowns == 0 && reports == report_total && word_next == word_total) begin
            $display("FOUR-STATE PASS");
        end else begin
            $error("FOUR-STATE FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Start
    // ========================================================================

    // Every input that the front end may leave floating during reset is
    // unknown until reset ends, and ingress_data is unknown whenever
    // ingress_valid is low.
    initial begin
        cases_dir   = "tests/cases";
        case_name   = "short";
        word_limit  = 0;
        cycle_limit = 200000;
        reset_cycles = RESET_MIN_CYCLES;
        period_ns   = 0.888;
        void'($value$plusargs("cases=%s", cases_dir));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("words=%d", word_limit));
        void'($value$plusargs("cycles=%d", cycle_limit));
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        void'($value$plusargs("period_ns=%f", period_ns));
        load_case();

        cycle         = 0;
        word_next     = 0;
        reports       = 0;
        unknowns      = 0;
        offered       = 0;
        taken         = 0;
        finished      = 0;

        core_clk      = 0;
        core_rst_n    = 0;
        ingress_valid = 'x;
        ingress_data  = 'x;
        report_ready  = 'x;
        scan_en       = 0;
        scan_in       = '0;
        pass_in       = {17{$urandom}};

        forever begin
            #(period_ns / 2.0);
            core_clk = 1;
            #(period_ns / 2.0);
            core_clk = 0;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    task automatic check_known(string name, logic [527:0] value);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= 10) begin
                $error("cycle %0d: %s is unknown", cycle, name);
            end
        end
    endtask

    // ========================================================================
    // Cycle process
    // ========================================================================

    // Everything runs at the falling edge, where the values seen are those
    // that the next rising edge samples.
    always @(negedge core_clk) begin
        if (!finished) begin
            cycle++;

            // Transfers of the rising edge just past
            if (offered && ingress_valid === 1'b1) begin
                word_next++;
            end
            if (taken) begin
                reports++;
            end

            // Known outputs once the reset has reached every register
            if (cycle > RESET_PIPELINE_DEPTH) begin
                check_known("ingress_ready", ingress_ready);
                check_known("report_valid", report_valid);
                check_known("scan_out", scan_out);
                if (report_valid !== 1'b0) begin
                    check_known("report_data", report_data);
                end
            end
            if (cycle > PASS_STAGES) begin
                check_known("pass_out", pass_out);
            end

            // Reset at its minimum length
            if (cycle == reset_cycles) begin
                core_rst_n = 1;
            end

            // Stimulus for the next rising edge
            pass_in = {17{$urandom}};
            if (core_rst_n) begin
                report_ready = ($urandom % 4) != 0;
                if (word_next < word_total) begin
                    ingress_valid = 1;
                    ingress_data  = words[word_next + 1];
                end else begin
                    ingress_valid = 0;
                    ingress_data  = 'x;
                end
                offered = ingress_ready === 1'b1;
                taken   = report_valid === 1'b1 && report_ready === 1'b1;
            end

            if (reports == report_total && word_next == word_total || cycle >= cycle_limit) begin
                finish_run();
            end
        end
    end

endmodule
