// ============================================================================
// dunefield_prach.sv: 64-antenna PRACH detector top level
// ============================================================================

module dunefield_prach (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic         ingress_valid,
    input  logic [63:0]  ingress_data,
    output logic         ingress_ready,

    output logic         report_valid,
    output logic [31:0]  report_data,
    input  logic         report_ready,

    input  logic [527:0] pass_in,
    output logic [527:0] pass_out,

    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [35:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [35:0]  scan_out
);

    // ========================================================================
    // Reset
    // ========================================================================

    logic       north_rst_n;
    logic       upper_rst_n;
    logic       centre_rst_n;
    logic       south_rst_n;
    logic [3:0] row_rst_n;

    reset_pipeline u_reset_pipeline (
        .clk         (core_clk),
        .core_rst_n  (core_rst_n),
        .north_rst_n (north_rst_n),
        .upper_rst_n (upper_rst_n),
        .centre_rst_n(centre_rst_n),
        .south_rst_n (south_rst_n),
        .row_rst_n   (row_rst_n)
    );

    // ========================================================================
    // Pass-through
    // ========================================================================

    pass_through u_pass_through (
        .clk     (core_clk),
        .pass_in (pass_in),
        .pass_out(pass_out)
    );

    // ========================================================================
    // Ingress router
    // ========================================================================

    logic        issue_sample_valid;
    logic [5:0]  issue_antenna;
    logic [7:0]  issue_bin;
    logic [31:0] issue_data;
    logic        issue_start;
    logic [7:0]  issue_root;
    logic        issue_end;
    logic        issue_record_push;
    logic [37:0] issue_record;
    logic [4:0]  issue_floor;
    logic        issue_reserve;
    logic [7:0]  router_free;
    logic        router_space;
    logic        router_pop;

    ingress_router u_ingress_router (
        .clk           (core_clk),
        .core_rst_n    (core_rst_n),
        .rst_n         (north_rst_n),
        .ingress_valid (ingress_valid),
        .ingress_data  (ingress_data),
        .ingress_ready (ingress_ready),
        .profile_free  (router_free),
        .report_space  (router_space),
        .record_pop    (router_pop),
        .sample_valid  (issue_sample_valid),
        .sample_antenna(issue_antenna),
        .sample_bin    (issue_bin),
        .sample_data   (issue_data),
        .occasion_start(issue_start),
        .config_root   (issue_root),
        .occasion_end  (issue_end),
        .record_push   (issue_record_push),
        .record_data   (issue_record),
        .record_floor  (issue_floor),
        .report_reserve(issue_reserve)
    );

    // ========================================================================
    // Upper spine stage, midway between the north edge and the centre
    // ========================================================================

    logic        upper_sample_valid;
    logic [5:0]  upper_antenna;
    logic [7:0]  upper_bin;
    logic [31:0] upper_data;
    logic        upper_start;
    logic [7:0]  upper_root;
    logic        upper_end;
    logic        upper_record_push;
    logic [37:0] upper_record;
    logic [4:0]  upper_floor;
    logic        upper_reserve;

    spine_register #(
        .CONTROL_WIDTH(5),
        .DATA_WIDTH   (97)
    ) u_upper_forward (
        .clk        (core_clk),
        .rst_n      (upper_rst_n),
        .control_in ({issue_sample_valid, issue_start, issue_end, issue_record_push, issue_reserve}),
        .data_in    ({issue_floor, issue_antenna, issue_bin, issue_data, issue_root, issue_record}),
        .control_out({upper_sample_valid, upper_start, upper_end, upper_record_push, upper_reserve}),
        .data_out   ({upper_floor, upper_antenna, upper_bin, upper_data, upper_root, upper_record})
    );

    logic [7:0] centre_free;
    logic       centre_space;
    logic       detector_pop;

    always_ff @(posedge core_clk) begin
        if (!upper_rst_n) begin
            router_free  <= '0;
            router_space <= 1'b0;
            router_pop   <= 1'b0;
        end else begin
            router_free  <= centre_free;
            router_space <= centre_space;
            router_pop   <= detector_pop;
        end
    end

    // ========================================================================
    // Centre spine stage
    // ========================================================================

    // The centre registers drive the partition ports directly. The farthest
    // row pin lies about 190 um from the centre, within one stage's reach.

    logic [7:0]  centre_sample_valid;
    logic [2:0]  centre_antenna;
    logic [7:0]  centre_bin;
    logic [31:0] centre_data;
    logic        centre_start;
    logic [7:0]  centre_root;
    logic        centre_end;
    logic        centre_reserve;
    logic [7:0]  upper_sample_select;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            upper_sample_select[p] = upper_sample_valid && upper_antenna[5:3] == 3'(p);
        end
    end

    spine_register #(
        .CONTROL_WIDTH(11),
        .DATA_WIDTH   (51)
    ) u_centre_forward (
        .clk        (core_clk),
        .rst_n      (centre_rst_n),
        .control_in ({upper_sample_select, upper_start, upper_end, upper_reserve}),
        .data_in    ({upper_antenna[2:0], upper_bin, upper_data, upper_root}),
        .control_out({centre_sample_valid, centre_start, centre_end, centre_reserve}),
        .data_out   ({centre_antenna, centre_bin, centre_data, centre_root})
    );

    logic             queue_space;
    logic [7:0]       row_free_out;
    logic [3:0]       row_power_valid;
    logic [3:0]       row_eigen_valid;
    logic [3:0][36:0] row_sum;
    logic [3:0]       centre_power_valid;
    logic [3:0]       centre_eigen_valid;
    logic [3:0][36:0] centre_sum;

    spine_register #(
        .CONTROL_WIDTH(17),
        .DATA_WIDTH   (148)
    ) u_centre_return (
        .clk        (core_clk),
        .rst_n      (centre_rst_n),
        .control_in ({row_free_out, row_power_valid, row_eigen_valid, queue_space}),
        .data_in    (row_sum),
        .control_out({centre_free, centre_power_valid, centre_eigen_valid, centre_space}),
        .data_out   (centre_sum)
    );

    // ========================================================================
    // Return rows, each beside its west and east partition
    // ========================================================================

    // Power and eigenvalue beats share the row registers and the adders. A
    // partition never sends both at once, because the next occasion opens
    // only after the previous trailer and its power stream starts thousands
    // of cycles later.
    logic             candidate_valid;
    logic [7:0]       candidate_bin;
    logic [7:0]       partition_free;
    logic [7:0]       partition_power_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0][35:0] partition_power_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]       partition_eigen_valid;
    logic [7:0][35:0] partition_eigen_data;
    logic [7:0][35:0] partition_beat;
    logic [7:0]       row_power_beat;
    logic [7:0]       row_eigen_beat;
    logic [7:0][35:0] row_beat;

    // P[n] is at most 35 bits, so bit 35 of the power port is not carried
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            partition_beat[p] = partition_eigen_valid[p] ? partition_eigen_data[p]
                                                         : {1'b0, partition_power_data[p][34:0]};
        end
    end

    for (genvar r = 0; r < 4; r++) begin : g_row
        spine_register #(
            .CONTROL_WIDTH(6),
            .DATA_WIDTH   (72)
        ) u_return (
            .clk        (core_clk),
            .rst_n      (row_rst_n[r]),
            .control_in ({partition_free[r+4], partition_free[r],
                          partition_power_valid[r+4], partition_power_valid[r],
                          partition_eigen_valid[r+4], partition_eigen_valid[r]}),
            .data_in    ({partition_beat[r+4], partition_beat[r]}),
            .control_out({row_free_out[r+4], row_free_out[r],
                          row_power_beat[r+4], row_power_beat[r],
                          row_eigen_beat[r+4], row_eigen_beat[r]}),
            .data_out   ({row_beat[r+4], row_beat[r]})
        );

        // Pair add between two row registers, so that the run to the centre
        // carries no logic
        spine_register #(
            .CONTROL_WIDTH(2),
            .DATA_WIDTH   (37)
        ) u_pair (
            .clk        (core_clk),
            .rst_n      (row_rst_n[r]),
            .control_in ({row_power_beat[r] && row_power_beat[r+4], row_eigen_beat[r] && row_eigen_beat[r+4]}),
            .data_in    ({1'b0, row_beat[r]} + {1'b0, row_beat[r+4]}),
            .control_out({row_power_valid[r], row_eigen_valid[r]}),
            .data_out   (row_sum[r])
        );
    end

    // ========================================================================
    // Partitions: u_partition_0 to 3 west, 4 to 7 east, north to south
    // ========================================================================

    prach_partition u_partition_0 (
        .core_clk       (core_clk),
        .core_rst_n     (row_rst_n[0]),
        .sample_valid   (centre_sample_valid[0]),
        .sample_antenna (centre_antenna),
        .sample_bin     (centre_bin),
        .sample_data    (centre_data),
        .config_root    (centre_root),
        .occasion_start (centre_start),
        .occasion_end   (centre_end),
        .profile_free   (partition_free[0]),
        .power_valid    (partition_power_valid[0]),
        .power_data     (partition_power_data[0]),
        .candidate_valid(candidate_valid),
        .candidate_bin  (candidate_bin),
        .eigen_valid    (partition_eigen_valid[0]),
        .eigen_data     (partition_eigen_data[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4])
    );

    prach_partition u_partition_1 (
        .core_clk       (core_clk),
        .core_rst_n     (row_rst_n[1]),
        .sample_valid   (centre_sample_valid[1]),
        .sample_antenna (centre_antenna),
        .sample_bin     (centre_bin),
        .sample_data    (centre_data),
        .config_root    (centre_root),
        .occasion_start (centre_start),
        .occasion_end   (centre_end),
        .profile_free   (partition_free[1]),
        .power_valid    (partition_power_valid[1]),
        .power_data     (partition_power_data[1]),
        .candidate_valid(candidate_valid),
        .candidate_bin  (candidate_bin),
        .eigen_valid    (partition_eigen_valid[1]),
        .eigen_data     (partition_eigen_data[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );

    prach_partition u_partition_2 (
        .core_clk       (core_clk),
        .core_rst_n     (row_rst_n[2]),
        .sample_valid   (centre_sample_valid[2]),
        .sample_antenna (centre_antenna),
        .sample_bin     (centre_bin),
        .sample_data    (centre_data),
        .config_root    (centre_root),
        .occasion_start (centre_start),
        .occasion_end   (centre_end),
        .profile_free   (partition_free[2]),
        .power_valid    (partition_power_valid[2]),
        .power_data     (partition_power_data[2]),
        .candidate_valid(candidate_valid),
        .candidate_bin  (candidate_bin),
        .eigen_valid    (partition_eigen_valid[2]),
        .eigen_data     (partition_eigen_data[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );

    prach_partition u_partition_3 (
        .core_clk       (core_clk),
        .core_rst_n     (row_rst_n[3]),
        .sample_valid   (centre_sample_valid[3]),
        .sample_antenna (centre_antenna),
        .sample_bin     (centre_bin),
        .sample_data    (centre_data),
        .config_root    (centre_root),
        .occasion_start (centre_start),
        .occasion_end   (centre_end),
        .profile_free   (partition_free[3]),
        .power_valid    (partition_power_valid[3]),
        .power_data     (partition_power_data[3]),
        .candidate_valid(candidate_valid),
        .candidate_bin  (candidate_bin),
        .eigen_valid    (partition_eigen_valid[3]),
        .eigen_data     (partition_eigen_data[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[19:16]),
        .scan_out       (scan_out[19:16])
    );

    prach_partition u_partition_4 (
        .core_clk       (core_clk),
        .core_rst_n     (row_rst_n[0]),
        .sample_valid   (centre_sample_valid[4]),
        .sample_antenna (centre_antenna),
        .sample_bin     (centre_bin),
        .sample_data    (centre_data),
        .config_root    (centre_root),
        .occasion_start (centre_start),
        .occasion_end   (centre_end),
        .profile_free   (partition_free[4]),
        .power_valid    (partition_power_valid[4]),
        .power_data     (partition_power_data[4]),
        .candidate_valid(candidate_valid),
        .candidate_bin  (candidate_bin),
        .eigen_valid    (partition_eigen_valid[4]),
        .eigen_data     (partition_eigen_data[4]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[23:20]),
        .scan_out       (scan_out[23:20])
    );

    prach_partition u_partition_5 (
        .core_clk       (core_clk),
        .core_rst_n     (row_rst_n[1]),
        .sample_valid   (centre_sample_valid[5]),
        .sample_antenna (centre_antenna),
        .sample_bin     (centre_bin),
        .sample_data    (centre_data),
        .config_root    (centre_root),
        .occasion_start (centre_start),
        .occasion_end   (centre_end),
        .profile_free   (partition_free[5]),
        .power_valid    (partition_power_valid[5]),
        .power_data     (partition_power_data[5]),
        .candidate_valid(candidate_valid),
        .candidate_bin  (candidate_bin),
        .eigen_valid    (partition_eigen_valid[5]),
        .eigen_data     (partition_eigen_data[5]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[27:24]),
        .scan_out       (scan_out[27:24])
    );

    prach_partition u_partition_6 (
        .core_clk       (core_clk),
        .core_rst_n     (row_rst_n[2]),
        .sample_valid   (centre_sample_valid[6]),
        .sample_antenna (centre_antenna),
        .sample_bin     (centre_bin),
        .sample_data    (centre_data),
        .config_root    (centre_root),
        .occasion_start (centre_start),
        .occasion_end   (centre_end),
        .profile_free   (partition_free[6]),
        .power_valid    (partition_power_valid[6]),
        .power_data     (partition_power_data[6]),
        .candidate_valid(candidate_valid),
        .candidate_bin  (candidate_bin),
        .eigen_valid    (partition_eigen_valid[6]),
        .eigen_data     (partition_eigen_data[6]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[31:28]),
        .scan_out       (scan_out[31:28])
    );

    prach_partition u_partition_7 (
        .core_clk       (core_clk),
        .core_rst_n     (row_rst_n[3]),
        .sample_valid   (centre_sample_valid[7]),
        .sample_antenna (centre_antenna),
        .sample_bin     (centre_bin),
        .sample_data    (centre_data),
        .config_root    (centre_root),
        .occasion_start (centre_start),
        .occasion_end   (centre_end),
        .profile_free   (partition_free[7]),
        .power_valid    (partition_power_valid[7]),
        .power_data     (partition_power_data[7]),
        .candidate_valid(candidate_valid),
        .candidate_bin  (candidate_bin),
        .eigen_valid    (partition_eigen_valid[7]),
        .eigen_data     (partition_eigen_data[7]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[35:32]),
        .scan_out       (scan_out[35:32])
    );

    assign scan_out[3:0] = 4'd0;

    // ========================================================================
    // Summed beats
    // ========================================================================

    logic        sum_valid;
    logic        total_valid;
    logic [38:0] total_data;

    eigen_combiner u_eigen_combiner (
        .clk        (core_clk),
        .rst_n      (centre_rst_n),
        .power_valid(centre_power_valid),
        .eigen_valid(centre_eigen_valid),
        .row_sum    (centre_sum),
        .power_total(sum_valid),
        .eigen_total(total_valid),
        .total_data (total_data)
    );

    // ========================================================================
    // Power, candidates and noise
    // ========================================================================

    logic             sum_first;
    logic             guard_valid;
    logic [40:0]      guard_window;
    logic             window_valid;
    logic [3:0]       candidate_count;
    logic             noise_valid;
    logic [38:0]      noise;
    logic [7:0][7:0]  slot_bin;
    logic [7:0]       slot_filled;

    // The power sum is at most 38 bits, so bit 38 is not carried
    power_combiner u_power_combiner (
        .clk            (core_clk),
        .rst_n          (centre_rst_n),
        .sum_valid      (sum_valid),
        .sum_data       (total_data[37:0]),
        .sum_first      (sum_first),
        .guard_valid    (guard_valid),
        .guard_window   (guard_window),
        .window_valid   (window_valid),
        .candidate_count(candidate_count),
        .noise_valid    (noise_valid),
        .noise          (noise)
    );

    candidate_picker u_candidate_picker (
        .clk            (core_clk),
        .rst_n          (centre_rst_n),
        .sum_valid      (sum_valid),
        .sum_first      (sum_first),
        .sum_data       (total_data[37:0]),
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
    // Detection
    // ========================================================================

    logic        detector_write;
    logic [31:0] detector_word;

    detector u_detector (
        .clk         (core_clk),
        .rst_n       (centre_rst_n),
        .record_push (upper_record_push),
        .record_data (upper_record),
        .record_floor(upper_floor),
        .record_pop  (detector_pop),
        .total_valid (total_valid),
        .total_data  (total_data),
        .noise_valid (noise_valid),
        .noise       (noise),
        .slot_bin    (slot_bin),
        .slot_filled (slot_filled),
        .report_write(detector_write),
        .report_word (detector_word)
    );

    // ========================================================================
    // Report queue, south edge
    // ========================================================================

    report_queue u_report_queue (
        .clk         (core_clk),
        .core_rst_n  (core_rst_n),
        .rst_n       (south_rst_n),
        .write_valid (detector_write),
        .write_data  (detector_word),
        .reserve     (centre_reserve),
        .report_space(queue_space),
        .report_valid(report_valid),
        .report_data (report_data),
        .report_ready(report_ready)
    );

endmodule
