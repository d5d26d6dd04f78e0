// ============================================================================
// partition_control.sv: occasion sequencer, memory arbitration, port registers
// ============================================================================

module partition_control #(
    parameter int BUTTERFLY_UNITS = 1
) (
    input  logic                                 core_clk,
    input  logic                                 core_rst_n,

    // Partition ports
    input  logic                                 sample_valid,
    input  logic [2:0]                           sample_antenna,
    input  logic [7:0]                           sample_bin,
    input  logic [31:0]                          sample_data,
    input  logic [7:0]                           config_root,
    input  logic                                 occasion_start,
    input  logic                                 occasion_end,
    output logic                                 profile_free,
    output logic                                 power_valid,
    output logic [35:0]                          power_data,
    input  logic                                 candidate_valid,
    input  logic [7:0]                           candidate_bin,
    output logic                                 eigen_valid,
    output logic [35:0]                          eigen_data,

    // Local reset and engine clock enables
    output logic                                 local_rst_n,
    output logic                                 loader_clock_enable,
    output logic                                 ifft_clock_enable,
    output logic                                 power_clock_enable,
    output logic                                 covariance_clock_enable,
    output logic                                 eigen_clock_enable,

    // Sample loader
    output logic                                 loader_start,
    output logic [7:0]                           loader_root,
    output logic                                 loader_sample_valid,
    output logic [2:0]                           loader_sample_antenna,
    output logic [7:0]                           loader_sample_bin,
    output logic [31:0]                          loader_sample_data,
    output logic                                 loader_end,
    input  logic                                 loader_write,
    input  logic [2:0]                           loader_write_antenna,
    input  logic [7:0]                           loader_write_address,
    input  logic [31:0]                          loader_write_data,
    input  logic                                 loader_done,

    // Inverse FFT
    output logic                                 ifft_start,
    input  logic [2*BUTTERFLY_UNITS-1:0]         ifft_read_valid,
    input  logic [2*BUTTERFLY_UNITS-1:0][2:0]    ifft_read_antenna,
    input  logic [2*BUTTERFLY_UNITS-1:0][7:0]    ifft_read_address,
    input  logic [2*BUTTERFLY_UNITS-1:0]         ifft_write_valid,
    input  logic [2*BUTTERFLY_UNITS-1:0][2:0]    ifft_write_antenna,
    input  logic [2*BUTTERFLY_UNITS-1:0][7:0]    ifft_write_address,
    input  logic [2*BUTTERFLY_UNITS-1:0][31:0]   ifft_write_data,
    input  logic                                 ifft_done,

    // Power streamer
    output logic                                 power_start,
    input  logic [7:0]                           power_read,
    input  logic [7:0]                           power_read_address,
    input  logic [1:0]                           power_sum_write,
    input  logic [6:0]                           power_sum_write_address,
    input  logic [34:0]                          power_sum_write_data,
    input  logic [1:0]                           power_sum_read,
    input  logic [6:0]                           power_sum_read_address,
    input  logic                                 streamer_power_valid,
    input  logic [35:0]                          streamer_power_data,
    input  logic                                 power_done,

    // Covariance engine
    output logic                                 covariance_start,
    output logic [7:0][7:0]                      candidate_bins,
    input  logic                                 covariance_profile_read,
    input  logic [7:0]                           covariance_profile_address,
    input  logic [1:0]                           covariance_cov_read,
    input  logic [1:0][6:0]                      covariance_cov_read_address,
    input  logic [1:0]                           covariance_cov_write,
    input  logic [1:0][6:0]                      covariance_cov_write_address,
    input  logic [1:0][63:0]                     covariance_cov_write_data,
    input  logic                                 covariance_profile_release,
    input  logic                                 covariance_done,

    // Eigen engine
    output logic                                 eigen_start,
    input  logic [1:0]                           eigen_cov_read,
    input  logic [1:0][6:0]                      eigen_cov_read_address,
    input  logic [1:0]                           eigen_cov_write,
    input  logic [6:0]                           eigen_cov_write_address,
    input  logic [35:0]                          eigen_cov_write_data,
    input  logic                                 engine_eigen_valid,
    input  logic [35:0]                          engine_eigen_data,
    input  logic                                 eigen_done,

    // Registered read data for the engines
    output logic [7:0][31:0]                     profile_data,
    output logic [1:0][63:0]                     cov_read_data,

    // Profile memories
    output logic [7:0]                           profile_enable,
    output logic [7:0]                           profile_write,
    output logic [7:0][7:0]                      profile_address,
    output logic [7:0][31:0]                     profile_write_data,
    input  logic [7:0][31:0]                     profile_read_data,

    // Covariance memories
    output logic [1:0]                           cov_memory_read,
    output logic [1:0][6:0]                      cov_memory_read_address,
    input  logic [1:0][63:0]                     cov_memory_read_data,
    output logic [1:0]                           cov_memory_write,
    output logic [1:0][6:0]                      cov_memory_write_address,
    output logic [1:0][63:0]                     cov_memory_write_data
);

    localparam int CHANNELS = 2 * BUTTERFLY_UNITS;

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        local_rst_n <= core_rst_n;
    end

    // ------------------------------------------------------------------------
    // Input port registers
    // ------------------------------------------------------------------------

    logic       occasion_start_in;
    logic       occasion_end_in;
    logic [7:0] config_root_in;
    logic       candidate_valid_in;
    logic [7:0] candidate_bin_in;

    always_ff @(posedge core_clk) begin
        if (!local_rst_n) begin
            loader_sample_valid <= 1'b0;
            occasion_start_in   <= 1'b0;
            occasion_end_in     <= 1'b0;
            candidate_valid_in  <= 1'b0;
        end else begin
            loader_sample_valid <= sample_valid;
            occasion_start_in   <= occasion_start;
            occasion_end_in     <= occasion_end;
            candidate_valid_in  <= candidate_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        loader_sample_antenna <= sample_antenna;
        loader_sample_bin     <= sample_bin;
        loader_sample_data    <= sample_data;
        config_root_in        <= config_root;
        candidate_bin_in      <= candidate_bin;
    end

    assign loader_end = occasion_end_in;

    // ------------------------------------------------------------------------
    // Occasion sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        PHASE_CLEAR,
        PHASE_FREE,
        PHASE_LOAD,
        PHASE_IFFT,
        PHASE_POWER,
        PHASE_CANDIDATES,
        PHASE_COVARIANCE
    } phase_t;

    phase_t     phase;
    logic [7:0] clear_address;
    logic       candidates_ready;
    logic       covariance_busy;
    logic       eigen_busy;
    logic       covariance_ready;
    logic       power_busy;
    logic       sums_free;

    // The eigen phase of the previous occasion must be over
    assign covariance_ready = candidates_ready && !covariance_busy && !eigen_busy && !eigen_start;

    // The power sums overwrite the covariance memories, so the eigen phase
    // of the previous occasion must be over before the power phase starts
    assign sums_free = !eigen_busy && !eigen_start;

    always_ff @(posedge core_clk) begin
        if (!local_rst_n) begin
            phase            <= PHASE_CLEAR;
            clear_address    <= '0;
            loader_start     <= 1'b0;
            ifft_start       <= 1'b0;
            power_start      <= 1'b0;
            covariance_start <= 1'b0;
        end else begin
            loader_start     <= 1'b0;
            ifft_start       <= 1'b0;
            power_start      <= 1'b0;
            covariance_start <= 1'b0;
            unique case (phase)
                PHASE_CLEAR: begin
                    clear_address <= clear_address + 1'b1;
                    if (clear_address == 8'd255) begin
                        phase <= PHASE_FREE;
                    end
                end
                PHASE_FREE: begin
                    if (occasion_start_in) begin
                        phase        <= PHASE_LOAD;
                        loader_start <= 1'b1;
                    end
                end
                PHASE_LOAD: begin
                    if (loader_done) begin
                        phase      <= PHASE_IFFT;
                        ifft_start <= 1'b1;
                    end
                end
                PHASE_IFFT: begin
                    if (ifft_done) begin
                        phase       <= PHASE_POWER;
                        power_start <= sums_free;
                    end
                end
                PHASE_POWER: begin
                    if (power_done) begin
                        phase <= PHASE_CANDIDATES;
                    end else if (!power_busy && !power_start && sums_free) begin
                        power_start <= 1'b1;
                    end
                end
                PHASE_CANDIDATES: begin
                    if (covariance_ready) begin
                        phase            <= PHASE_COVARIANCE;
                        covariance_start <= 1'b1;
                    end
                end
                PHASE_COVARIANCE: begin
                    if (covariance_profile_release) begin
                        phase         <= PHASE_CLEAR;
                        clear_address <= '0;
                    end
                end
                default: begin
                    phase <= PHASE_CLEAR;
                end
            endcase
        end
    end

    // Root latch
    always_ff @(posedge core_clk) begin
        if (phase == PHASE_FREE && occasion_start_in) begin
            loader_root <= config_root_in;
        end
    end

    // ------------------------------------------------------------------------
    // Candidate latch
    // ------------------------------------------------------------------------

    logic [2:0] candidate_slot;

    always_ff @(posedge core_clk) begin
        if (!local_rst_n) begin
            candidate_slot   <= '0;
            candidates_ready <= 1'b0;
        end else begin
            if (candidate_valid_in) begin
                candidate_slot <= candidate_slot + 1'b1;
            end
            if (candidate_valid_in && candidate_slot == 3'd7) begin
                candidates_ready <= 1'b1;
            end else if (covariance_start) begin
                candidates_ready <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (candidate_valid_in) begin
            candidate_bins[candidate_slot] <= candidate_bin_in;
        end
    end

    // ------------------------------------------------------------------------
    // Engine activity and clock enables
    // ------------------------------------------------------------------------

    logic loader_busy;
    logic ifft_busy;

    always_ff @(posedge core_clk) begin
        if (!local_rst_n) begin
            loader_busy     <= 1'b0;
            ifft_busy       <= 1'b0;
            power_busy      <= 1'b0;
            covariance_busy <= 1'b0;
            eigen_busy      <= 1'b0;
            eigen_start     <= 1'b0;
        end else begin
            loader_busy     <= loader_start || (loader_busy && !loader_done);
            ifft_busy       <= ifft_start || (ifft_busy && !ifft_done);
            power_busy      <= power_start || (power_busy && !power_done);
            covariance_busy <= covariance_start || (covariance_busy && !covariance_done);
            eigen_busy      <= eigen_start || (eigen_busy && !eigen_done);
            eigen_start     <= covariance_busy && covariance_done;
        end
    end

    // Gates stay open in reset, so gated registers see it
    assign loader_clock_enable     = loader_start || loader_busy || !local_rst_n;
    assign ifft_clock_enable       = ifft_start || ifft_busy || !local_rst_n;
    assign power_clock_enable      = power_start || power_busy || !local_rst_n;
    assign covariance_clock_enable = covariance_start || covariance_busy || !local_rst_n;
    assign eigen_clock_enable      = eigen_start || eigen_busy || !local_rst_n;

    // ------------------------------------------------------------------------
    // Profile memory arbitration
    // ------------------------------------------------------------------------

    logic [7:0]       enable_next;
    logic [7:0]       write_next;
    logic [7:0][7:0]  address_next;
    logic [7:0][31:0] write_data_next;

    always_comb begin
        for (int memory = 0; memory < 8; memory++) begin
            enable_next[memory]     = 1'b0;
            write_next[memory]      = 1'b0;
            address_next[memory]    = '0;
            write_data_next[memory] = '0;
            unique case (phase)
                PHASE_CLEAR: begin
                    enable_next[memory]  = 1'b1;
                    write_next[memory]   = 1'b1;
                    address_next[memory] = clear_address;
                end
                PHASE_LOAD: begin
                    enable_next[memory]     = loader_write && loader_write_antenna == 3'(memory);
                    write_next[memory]      = 1'b1;
                    address_next[memory]    = loader_write_address;
                    write_data_next[memory] = loader_write_data;
                end
                PHASE_IFFT: begin
                    for (int channel = 0; channel < CHANNELS; channel++) begin
                        if (ifft_read_valid[channel] && ifft_read_antenna[channel] == 3'(memory)) begin
                            enable_next[memory]  = 1'b1;
                            address_next[memory] = address_next[memory] | ifft_read_address[channel];
                        end
                        if (ifft_write_valid[channel] && ifft_write_antenna[channel] == 3'(memory)) begin
                            enable_next[memory]     = 1'b1;
                            write_next[memory]      = 1'b1;
                            address_next[memory]    = address_next[memory] | ifft_write_address[channel];
                            write_data_next[memory] = write_data_next[memory] | ifft_write_data[channel];
                        end
                    end
                end
                PHASE_POWER: begin
                    enable_next[memory]  = power_read[memory];
                    address_next[memory] = power_read_address;
                end
                PHASE_COVARIANCE: begin
                    enable_next[memory]  = covariance_profile_read;
                    address_next[memory] = covariance_profile_address;
                end
                default: begin
                end
            endcase
        end
    end

    // SRAM inputs from registers, read data into registers
    always_ff @(posedge core_clk) begin
        if (!local_rst_n) begin
            profile_enable <= '0;
        end else begin
            profile_enable <= enable_next;
        end
    end

    always_ff @(posedge core_clk) begin
        profile_write      <= write_next;
        profile_address    <= address_next;
        profile_write_data <= write_data_next;
        profile_data       <= profile_read_data;
    end

    // ------------------------------------------------------------------------
    // Covariance memory arbitration
    // ------------------------------------------------------------------------

    // Ports go to the covariance engine in its phase, else to the eigen
    // engine, which writes its results there, else to the power streamer,
    // which holds its bin sums there. Only bits [35:0] of a result or a sum
    // are read back, so the upper bits are not switched.
    always_ff @(posedge core_clk) begin
        if (!local_rst_n) begin
            cov_memory_read  <= '0;
            cov_memory_write <= '0;
        end else begin
            cov_memory_read  <= covariance_busy ? covariance_cov_read : (eigen_busy ? eigen_cov_read : power_sum_read);
            cov_memory_write <= covariance_busy ? covariance_cov_write : (eigen_busy ? eigen_cov_write : power_sum_write);
        end
    end

    always_ff @(posedge core_clk) begin
        for (int memory = 0; memory < 2; memory++) begin
            cov_memory_read_address[memory]  <= covariance_busy ? covariance_cov_read_address[memory] :
                                                (eigen_busy ? eigen_cov_read_address[memory] : power_sum_read_address);
            cov_memory_write_address[memory] <= covariance_busy ? covariance_cov_write_address[memory] :
                                                (eigen_busy ? eigen_cov_write_address : power_sum_write_address);
            cov_memory_write_data[memory]    <= {covariance_cov_write_data[memory][63:36],
                                                 covariance_busy ? covariance_cov_write_data[memory][35:0] :
                                                 (eigen_busy ? eigen_cov_write_data : {1'b0, power_sum_write_data})};
        end
        cov_read_data <= cov_memory_read_data;
    end

    // ------------------------------------------------------------------------
    // Output port registers
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!local_rst_n) begin
            profile_free <= 1'b0;
            power_valid  <= 1'b0;
            eigen_valid  <= 1'b0;
        end else begin
            profile_free <= phase == PHASE_FREE && !occasion_start_in;
            // Masked by activity, so that a valid frozen by a stopped engine
            // clock never reaches the port
            power_valid  <= streamer_power_valid && power_busy;
            eigen_valid  <= engine_eigen_valid && eigen_busy;
        end
    end

    always_ff @(posedge core_clk) begin
        power_data <= streamer_power_data;
        eigen_data <= engine_eigen_data;
    end

endmodule
