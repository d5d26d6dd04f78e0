// ============================================================================
// prach_partition.sv: eight-antenna PRACH partition
// ============================================================================

module prach_partition #(
    parameter int BUTTERFLY_UNITS = 1
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        sample_valid,
    input  logic [2:0]  sample_antenna,
    input  logic [7:0]  sample_bin,
    input  logic [31:0] sample_data,
    input  logic [7:0]  config_root,
    input  logic        occasion_start,
    input  logic        occasion_end,
    output logic        profile_free,
    output logic        power_valid,
    output logic [35:0] power_data,
    input  logic        candidate_valid,
    input  logic [7:0]  candidate_bin,
    output logic        eigen_valid,
    output logic [35:0] eigen_data,
    input  logic        scan_en,
    // Scan chains are stitched after placement, so scan_in has no reader here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    localparam int CHANNELS = 2 * BUTTERFLY_UNITS;

    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic                        local_rst_n;
    logic                        loader_clock_enable;
    logic                        ifft_clock_enable;
    logic                        power_clock_enable;
    logic                        covariance_clock_enable;
    logic                        eigen_clock_enable;

    logic                        loader_start;
    logic [7:0]                  loader_root;
    logic                        loader_sample_valid;
    logic [2:0]                  loader_sample_antenna;
    logic [7:0]                  loader_sample_bin;
    logic [31:0]                 loader_sample_data;
    logic                        loader_end;
    logic                        loader_write;
    logic [2:0]                  loader_write_antenna;
    logic [7:0]                  loader_write_address;
    logic [31:0]                 loader_write_data;
    logic                        loader_done;

    logic                        ifft_start;
    logic [CHANNELS-1:0]         ifft_read_valid;
    logic [CHANNELS-1:0][2:0]    ifft_read_antenna;
    logic [CHANNELS-1:0][7:0]    ifft_read_address;
    logic [CHANNELS-1:0]         ifft_write_valid;
    logic [CHANNELS-1:0][2:0]    ifft_write_antenna;
    logic [CHANNELS-1:0][7:0]    ifft_write_address;
    logic [CHANNELS-1:0][31:0]   ifft_write_data;
    logic                        ifft_done;

    logic                        power_start;
    logic [7:0]                  power_read;
    logic [7:0]                  power_read_address;
    logic [1:0]                  power_sum_write;
    logic [6:0]                  power_sum_write_address;
    logic [34:0]                 power_sum_write_data;
    logic [1:0]                  power_sum_read;
    logic [6:0]                  power_sum_read_address;
    logic                        streamer_power_valid;
    logic [35:0]                 streamer_power_data;
    logic                        power_done;

    logic                        covariance_start;
    logic [7:0][7:0]             candidate_bins;
    logic                        covariance_profile_read;
    logic [7:0]                  covariance_profile_address;
    logic [1:0]                  covariance_cov_read;
    logic [1:0][6:0]             covariance_cov_read_address;
    logic [1:0]                  covariance_cov_write;
    logic [1:0][6:0]             covariance_cov_write_address;
    logic [1:0][63:0]            covariance_cov_write_data;
    logic                        covariance_profile_release;
    logic                        covariance_done;

    logic                        eigen_start;
    logic [1:0]                  eigen_cov_read;
    logic [1:0][6:0]             eigen_cov_read_address;
    logic [1:0]                  eigen_cov_write;
    logic [6:0]                  eigen_cov_write_address;
    logic [35:0]                 eigen_cov_write_data;
    logic                        engine_eigen_valid;
    logic [35:0]                 engine_eigen_data;
    logic                        eigen_done;

    logic [7:0][31:0]            profile_data;
    logic [1:0][63:0]            cov_read_data;

    logic [7:0]                  profile_enable;
    logic [7:0]                  profile_write;
    logic [7:0][7:0]             profile_address;
    logic [7:0][31:0]            profile_write_data;
    logic [7:0][31:0]            profile_read_data;

    logic [1:0]                  cov_memory_read;
    logic [1:0][6:0]             cov_memory_read_address;
    logic [1:0][63:0]            cov_memory_read_data;
    logic [1:0]                  cov_memory_write;
    logic [1:0][6:0]             cov_memory_write_address;
    logic [1:0][63:0]            cov_memory_write_data;

    partition_control #(
        .BUTTERFLY_UNITS(BUTTERFLY_UNITS)
    ) u_partition_control (
        .core_clk                    (core_clk),
        .core_rst_n                  (core_rst_n),
        .sample_valid                (sample_valid),
        .sample_antenna              (sample_antenna),
        .sample_bin                  (sample_bin),
        .sample_data                 (sample_data),
        .config_root                 (config_root),
        .occasion_start              (occasion_start),
        .occasion_end                (occasion_end),
        .profile_free                (profile_free),
        .power_valid                 (power_valid),
        .power_data                  (power_data),
        .candidate_valid             (candidate_valid),
        .candidate_bin               (candidate_bin),
        .eigen_valid                 (eigen_valid),
        .eigen_data                  (eigen_data),
        .local_rst_n                 (local_rst_n),
        .loader_clock_enable         (loader_clock_enable),
        .ifft_clock_enable           (ifft_clock_enable),
        .power_clock_enable          (power_clock_enable),
        .covariance_clock_enable     (covariance_clock_enable),
        .eigen_clock_enable          (eigen_clock_enable),
        .loader_start                (loader_start),
        .loader_root                 (loader_root),
        .loader_sample_valid         (loader_sample_valid),
        .loader_sample_antenna       (loader_sample_antenna),
        .loader_sample_bin           (loader_sample_bin),
        .loader_sample_data          (loader_sample_data),
        .loader_end                  (loader_end),
        .loader_write                (loader_write),
        .loader_write_antenna        (loader_write_antenna),
        .loader_write_address        (loader_write_address),
        .loader_write_data           (loader_write_data),
        .loader_done                 (loader_done),
        .ifft_start                  (ifft_start),
        .ifft_read_valid             (ifft_read_valid),
        .ifft_read_antenna           (ifft_read_antenna),
        .ifft_read_address           (ifft_read_address),
        .ifft_write_valid            (ifft_write_valid),
        .ifft_write_antenna          (ifft_write_antenna),
        .ifft_write_address          (ifft_write_address),
        .ifft_write_data             (ifft_write_data),
        .ifft_done                   (ifft_done),
        .power_start                 (power_start),
        .power_read                  (power_read),
        .power_read_address          (power_read_address),
        .power_sum_write             (power_sum_write),
        .power_sum_write_address     (power_sum_write_address),
        .power_sum_write_data        (power_sum_write_data),
        .power_sum_read              (power_sum_read),
        .power_sum_read_address      (power_sum_read_address),
        .streamer_power_valid        (streamer_power_valid),
        .streamer_power_data         (streamer_power_data),
        .power_done                  (power_done),
        .covariance_start            (covariance_start),
        .candidate_bins              (candidate_bins),
        .covariance_profile_read     (covariance_profile_read),
        .covariance_profile_address  (covariance_profile_address),
        .covariance_cov_read         (covariance_cov_read),
        .covariance_cov_read_address (covariance_cov_read_address),
        .covariance_cov_write        (covariance_cov_write),
        .covariance_cov_write_address(covariance_cov_write_address),
        .covariance_cov_write_data   (covariance_cov_write_data),
        .covariance_profile_release  (covariance_profile_release),
        .covariance_done             (covariance_done),
        .eigen_start                 (eigen_start),
        .eigen_cov_read              (eigen_cov_read),
        .eigen_cov_read_address      (eigen_cov_read_address),
        .eigen_cov_write             (eigen_cov_write),
        .eigen_cov_write_address     (eigen_cov_write_address),
        .eigen_cov_write_data        (eigen_cov_write_data),
        .engine_eigen_valid          (engine_eigen_valid),
        .engine_eigen_data           (engine_eigen_data),
        .eigen_done                  (eigen_done),
        .profile_data                (profile_data),
        .cov_read_data               (cov_read_data),
        .profile_enable              (profile_enable),
        .profile_write               (profile_write),
        .profile_address             (profile_address),
        .profile_write_data          (profile_write_data),
        .profile_read_data           (profile_read_data),
        .cov_memory_read             (cov_memory_read),
        .cov_memory_read_address     (cov_memory_read_address),
        .cov_memory_read_data        (cov_memory_read_data),
        .cov_memory_write            (cov_memory_write),
        .cov_memory_write_address    (cov_memory_write_address),
        .cov_memory_write_data       (cov_memory_write_data)
    );

    // ------------------------------------------------------------------------
    // Engine clock gates
    // ------------------------------------------------------------------------

    // scan_en is the one input without a port register, because the gates and
    // the scan flops need it in the same shift cycle

    logic loader_clk;
    logic ifft_clk;
    logic power_clk;
    logic covariance_clk;
    logic eigen_clk;

    clock_gate u_loader_clock_gate (
        .clk        (core_clk),
        .enable     (loader_clock_enable),
        .test_enable(scan_en),
        .gated_clk  (loader_clk)
    );

    clock_gate u_ifft_clock_gate (
        .clk        (core_clk),
        .enable     (ifft_clock_enable),
        .test_enable(scan_en),
        .gated_clk  (ifft_clk)
    );

    // The shared multiplier runs whenever either of its users does
    logic multiplier_clk;

    clock_gate u_multiplier_clock_gate (
        .clk        (core_clk),
        .enable     (loader_clock_enable || ifft_clock_enable),
        .test_enable(scan_en),
        .gated_clk  (multiplier_clk)
    );

    clock_gate u_power_clock_gate (
        .clk        (core_clk),
        .enable     (power_clock_enable),
        .test_enable(scan_en),
        .gated_clk  (power_clk)
    );

    clock_gate u_covariance_clock_gate (
        .clk        (core_clk),
        .enable     (covariance_clock_enable),
        .test_enable(scan_en),
        .gated_clk  (covariance_clk)
    );

    clock_gate u_eigen_clock_gate (
        .clk        (core_clk),
        .enable     (eigen_clock_enable),
        .test_enable(scan_en),
        .gated_clk  (eigen_clk)
    );

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    logic [15:0] loader_multiplier_data_re;
    logic [15:0] loader_multiplier_data_im;
    logic [16:0] loader_multiplier_data_sum;
    logic [15:0] loader_multiplier_coefficient_re;
    logic [16:0] loader_multiplier_coefficient_sum;
    logic [16:0] loader_multiplier_coefficient_difference;
    logic [5:0]  ifft_multiplier_claim;
    logic [16:0] ifft_multiplier_data_re;
    logic [16:0] ifft_multiplier_data_im;
    logic [17:0] ifft_multiplier_data_sum;
    logic [15:0] ifft_multiplier_coefficient_re;
    logic [16:0] ifft_multiplier_coefficient_sum;
    logic [16:0] ifft_multiplier_coefficient_difference;
    logic [33:0] multiplier_common;
    logic [33:0] multiplier_imaginary_term;
    logic [33:0] multiplier_real_term;

    sample_loader u_sample_loader (
        .clk                              (loader_clk),
        .rst_n                            (local_rst_n),
        .start                            (loader_start),
        .root                             (loader_root),
        .sample_valid                     (loader_sample_valid),
        .sample_antenna                   (loader_sample_antenna),
        .sample_bin                       (loader_sample_bin),
        .sample_data                      (loader_sample_data),
        .occasion_end                     (loader_end),
        .multiplier_data_re               (loader_multiplier_data_re),
        .multiplier_data_im               (loader_multiplier_data_im),
        .multiplier_data_sum              (loader_multiplier_data_sum),
        .multiplier_coefficient_re        (loader_multiplier_coefficient_re),
        .multiplier_coefficient_sum       (loader_multiplier_coefficient_sum),
        .multiplier_coefficient_difference(loader_multiplier_coefficient_difference),
        .multiplier_common                (multiplier_common),
        .multiplier_imaginary_term        (multiplier_imaginary_term),
        .multiplier_real_term             (multiplier_real_term),
        .write                            (loader_write),
        .write_antenna                    (loader_write_antenna),
        .write_address                    (loader_write_address),
        .write_data                       (loader_write_data),
        .done                             (loader_done)
    );

    ifft_engine #(
        .BUTTERFLY_UNITS(BUTTERFLY_UNITS)
    ) u_ifft_engine (
        .clk                              (ifft_clk),
        .rst_n                            (local_rst_n),
        .start                            (ifft_start),
        .read_valid                       (ifft_read_valid),
        .read_antenna                     (ifft_read_antenna),
        .read_address                     (ifft_read_address),
        .write_valid                      (ifft_write_valid),
        .write_antenna                    (ifft_write_antenna),
        .write_address                    (ifft_write_address),
        .write_data                       (ifft_write_data),
        .profile_data                     (profile_data),
        .multiplier_claim                 (ifft_multiplier_claim),
        .multiplier_data_re               (ifft_multiplier_data_re),
        .multiplier_data_im               (ifft_multiplier_data_im),
        .multiplier_data_sum              (ifft_multiplier_data_sum),
        .multiplier_coefficient_re        (ifft_multiplier_coefficient_re),
        .multiplier_coefficient_sum       (ifft_multiplier_coefficient_sum),
        .multiplier_coefficient_difference(ifft_multiplier_coefficient_difference),
        .multiplier_common                (multiplier_common),
        .multiplier_imaginary_term        (multiplier_imaginary_term),
        .multiplier_real_term             (multiplier_real_term),
        .done                             (ifft_done)
    );

    shared_multiplier u_shared_multiplier (
        .clk                          (multiplier_clk),
        .ifft_claim                   (ifft_multiplier_claim),
        .loader_data_re               (loader_multiplier_data_re),
        .loader_data_im               (loader_multiplier_data_im),
        .loader_data_sum              (loader_multiplier_data_sum),
        .loader_coefficient_re        (loader_multiplier_coefficient_re),
        .loader_coefficient_sum       (loader_multiplier_coefficient_sum),
        .loader_coefficient_difference(loader_multiplier_coefficient_difference),
        .ifft_data_re                 (ifft_multiplier_data_re),
        .ifft_data_im                 (ifft_multiplier_data_im),
        .ifft_data_sum                (ifft_multiplier_data_sum),
        .ifft_coefficient_re          (ifft_multiplier_coefficient_re),
        .ifft_coefficient_sum         (ifft_multiplier_coefficient_sum),
        .ifft_coefficient_difference  (ifft_multiplier_coefficient_difference),
        .common                       (multiplier_common),
        .imaginary_term               (multiplier_imaginary_term),
        .real_term                    (multiplier_real_term)
    );

    power_streamer u_power_streamer (
        .clk              (power_clk),
        .rst_n            (local_rst_n),
        .start            (power_start),
        .read             (power_read),
        .read_address     (power_read_address),
        .profile_data     (profile_data),
        .sum_write        (power_sum_write),
        .sum_write_address(power_sum_write_address),
        .sum_write_data   (power_sum_write_data),
        .sum_read         (power_sum_read),
        .sum_read_address (power_sum_read_address),
        .sum_read_data    (cov_read_data),
        .power_valid      (streamer_power_valid),
        .power_data       (streamer_power_data),
        .done             (power_done)
    );

    covariance_engine u_covariance_engine (
        .clk              (covariance_clk),
        .rst_n            (local_rst_n),
        .start            (covariance_start),
        .candidate_bins   (candidate_bins),
        .profile_read     (covariance_profile_read),
        .profile_address  (covariance_profile_address),
        .profile_data     (profile_data),
        .cov_read         (covariance_cov_read),
        .cov_read_address (covariance_cov_read_address),
        .cov_read_data    (cov_read_data),
        .cov_write        (covariance_cov_write),
        .cov_write_address(covariance_cov_write_address),
        .cov_write_data   (covariance_cov_write_data),
        .profile_release  (covariance_profile_release),
        .done             (covariance_done)
    );

    eigen_engine u_eigen_engine (
        .clk              (eigen_clk),
        .rst_n            (local_rst_n),
        .start            (eigen_start),
        .cov_read         (eigen_cov_read),
        .cov_read_address (eigen_cov_read_address),
        .cov_read_data    (cov_read_data),
        .cov_write        (eigen_cov_write),
        .cov_write_address(eigen_cov_write_address),
        .cov_write_data   (eigen_cov_write_data),
        .eigen_valid      (engine_eigen_valid),
        .eigen_data       (engine_eigen_data),
        .done             (eigen_done)
    );

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    profile_memory u_profile_memory_0 (
        .clk       (core_clk),
        .enable    (profile_enable[0]),
        .write     (profile_write[0]),
        .address   (profile_address[0]),
        .write_data(profile_write_data[0]),
        .read_data (profile_read_data[0])
    );

    profile_memory u_profile_memory_1 (
        .clk       (core_clk),
        .enable    (profile_enable[1]),
        .write     (profile_write[1]),
        .address   (profile_address[1]),
        .write_data(profile_write_data[1]),
        .read_data (profile_read_data[1])
    );

    profile_memory u_profile_memory_2 (
        .clk       (core_clk),
        .enable    (profile_enable[2]),
        .write     (profile_write[2]),
        .address   (profile_address[2]),
        .write_data(profile_write_data[2]),
        .read_data (profile_read_data[2])
    );

    profile_memory u_profile_memory_3 (
        .clk       (core_clk),
        .enable    (profile_enable[3]),
        .write     (profile_write[3]),
        .address   (profile_address[3]),
        .write_data(profile_write_data[3]),
        .read_data (profile_read_data[3])
    );

    profile_memory u_profile_memory_4 (
        .clk       (core_clk),
        .enable    (profile_enable[4]),
        .write     (profile_write[4]),
        .address   (profile_address[4]),
        .write_data(profile_write_data[4]),
        .read_data (profile_read_data[4])
    );

    profile_memory u_profile_memory_5 (
        .clk       (core_clk),
        .enable    (profile_enable[5]),
        .write     (profile_write[5]),
        .address   (profile_address[5]),
        .write_data(profile_write_data[5]),
        .read_data (profile_read_data[5])
    );

    profile_memory u_profile_memory_6 (
        .clk       (core_clk),
        .enable    (profile_enable[6]),
        .write     (profile_write[6]),
        .address   (profile_address[6]),
        .write_data(profile_write_data[6]),
        .read_data (profile_read_data[6])
    );

    profile_memory u_profile_memory_7 (
        .clk       (core_clk),
        .enable    (profile_enable[7]),
        .write     (profile_write[7]),
        .address   (profile_address[7]),
        .write_data(profile_write_data[7]),
        .read_data (profile_read_data[7])
    );

    covariance_memory u_covariance_memory_0 (
        .clk          (core_clk),
        .read_enable  (cov_memory_read[0]),
        .read_address (cov_memory_read_address[0]),
        .read_data    (cov_memory_read_data[0]),
        .write_enable (cov_memory_write[0]),
        .write_address(cov_memory_write_address[0]),
        .write_data   (cov_memory_write_data[0])
    );

    covariance_memory u_covariance_memory_1 (
        .clk          (core_clk),
        .read_enable  (cov_memory_read[1]),
        .read_address (cov_memory_read_address[1]),
        .read_data    (cov_memory_read_data[1]),
        .write_enable (cov_memory_write[1]),
        .write_address(cov_memory_write_address[1]),
        .write_data   (cov_memory_write_data[1])
    );

endmodule
