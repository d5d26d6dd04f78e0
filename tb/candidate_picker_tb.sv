// ============================================================================
// candidate_picker_tb.sv: candidate picker and noise estimate testbench
// ============================================================================

module candidate_picker_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int MAX_STREAMS  = 8192;
    localparam int BEATS        = 256;
    localparam int START_CYCLES = 20;
    localparam int RESET_CYCLES = 16;
    localparam int DRAIN_CYCLES = 400;

    // ========================================================================
    // Design under test
    // ========================================================================
    // The three blocks are connected as in dunefield_prach, with sum_first
    // from the combiner and one reset.

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.444 clk = ~clk;

    logic            sum_valid = 1'b0;
    logic [37:0]     sum_data  = '0;
    logic            sum_first;
    logic            candidate_valid;
    logic [7:0]      candidate_bin;
    logic            guard_valid;
    logic [40:0]     guard_window;
    logic            window_valid;
    logic [3:0]      candidate_count;
    logic            noise_valid;
    logic [38:0]     noise;
    logic [7:0][7:0] slot_bin;
    logic [7:0]      slot_filled;

    power_combiner u_power_combiner (
        .clk            (clk),
        .rst_n          (rst_n),
        .sum_valid      (sum_valid),
        .sum_data       (sum_data),
        .sum_first      (sum_first),
        .guard_valid    (guard_valid),
        .guard_window   (guard_window),
        .window_valid   (window_valid),
        .candidate_count(candidate_count),
        .noise_valid    (noise_valid),
        .noise          (noise)
    );

    candidate_picker u_candidate_picker (
        .clk            (clk),
        .rst_n          (rst_n),
        .sum_valid      (sum_valid),
        .sum_first      (sum_first),
        .sum_data       (sum_data),
        .candidate_valid(candidate_valid),
        .candidate_bin  (candidate_bin),
        .guard_valid    (guard_valid),
        .guard_window   (guard_window),
        .window_valid   (window_valid),
        .candidate_count(candidate_count),
        .slot_bin       (slot_bin),
        .slot_filled    (slot_filled)
    );

    // ========================================================================
    // Streams
    // ========================================================================
    // Inputs change on the falling edge.

    string       cases_dir;
    logic [37:0] streams [MAX_STREAMS*BEATS];
    logic [31:0] schedule [MAX_STREAMS];
    logic [31:0] word;
    int          count;
    int          current = -1;
    int          cut;
    int          handle;
    int          record;
    longint      cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    initial begin
        cases_dir = ".";
        void'($value$plusargs("cases=%s", cases_dir));

        // Schedule
        handle = $fopen({cases_dir, "/schedule.hex"}, "r");
        if (handle == 0) $fatal(1, "no %s/schedule.hex", cases_dir);
        count = 0;
        while ($fscanf(handle, "%h\n", word) == 1) begin
            if (count == MAX_STREAMS) $fatal(1, "more than %0d streams", MAX_STREAMS);
            schedule[count] = word;
            count++;
        end
        $fclose(handle);
        $readmemh({cases_dir, "/streams.hex"}, streams, 0, count * BEATS - 1);
        record = $fopen({cases_dir, "/observed.txt"}, "w");
        if (record == 0) $fatal(1, "cannot write %s/observed.txt", cases_dir);

        // Reset
        repeat (START_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (START_CYCLES) @(negedge clk);

        for (int stream = 0; stream < count; stream++) begin
            cut = int'(schedule[stream][15:0]);

            // Beats
            for (int beat = 0; beat < BEATS; beat++) begin
                if (cut != 0 && beat == cut) break;
                if (beat == 0) begin
                    $fwrite(record, "P %0d %0d %b %h\n", stream - 1, cycle, slot_filled, slot_bin);
                    $fwrite(record, "B %0d %0d\n", stream, cycle);
                    current = stream;
                end
                sum_valid = 1'b1;
                sum_data  = streams[stream*BEATS+beat];
                @(negedge clk);
            end
            sum_valid = 1'b0;

            // Reset in the stream, the replay or the broadcast
            if (cut != 0) begin
                for (int idle = BEATS; idle < cut; idle++) @(negedge clk);
                rst_n = 1'b0;
                repeat (RESET_CYCLES) @(negedge clk);
                rst_n = 1'b1;
                $fwrite(record, "R %0d %0d\n", stream, cycle);
            end

            // Idle bus
            // The bus carries eigenvalue beats between streams, so its data
            // is kept random while sum_valid is low.
            for (int idle = 0; idle < int'(schedule[stream][31:16]); idle++) begin
                sum_data = 38'({$urandom, $urandom});
                @(negedge clk);
            end
        end

        // Drain
        repeat (DRAIN_CYCLES) @(negedge clk);
        $fwrite(record, "P %0d %0d %b %h\n", count - 1, cycle, slot_filled, slot_bin);
        $fwrite(record, "END %0d %0d\n", count, cycle);
        $fclose(record);
        $finish;
    end

    // ========================================================================
    // Observation
    // ========================================================================
    // A new peak may only be decided on the last step of an insertion, which
    // is read from inside the picker.

    always @(posedge clk) begin
        if (rst_n) begin
            if (candidate_valid) $fwrite(record, "C %0d %0d %0d\n", current, cycle, candidate_bin);
            if (window_valid) $fwrite(record, "W %0d %0d %0d\n", current, cycle, candidate_count);
            if (noise_valid) $fwrite(record, "N %0d %0d %0d %b %h\n", current, cycle, noise, slot_filled, slot_bin);
            if (u_candidate_picker.peak_found && u_candidate_picker.inserting
                && u_candidate_picker.insert_step != 3'd7) begin
                $fwrite(record, "E %0d %0d %0d\n", current, cycle, u_candidate_picker.insert_step);
            end
        end
    end

endmodule
