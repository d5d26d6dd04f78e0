// ============================================================================
// covariance_engine.sv: candidate window covariances into two memories
// ============================================================================

module covariance_engine (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic [7:0][7:0]  candidate_bins,
    output logic             profile_read,
    output logic [7:0]       profile_address,
    input  logic [7:0][31:0] profile_data,
    output logic [1:0]       cov_read,
    output logic [1:0][6:0]  cov_read_address,
    input  logic [1:0][63:0] cov_read_data,
    output logic [1:0]       cov_write,
    output logic [1:0][6:0]  cov_write_address,
    output logic [1:0][63:0] cov_write_data,
    output logic             profile_release,
    output logic             done
);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // vector holds {memory, slot, window position}. Steps 0 to 31 of a vector
    // go to words 0 to 31 and steps 32 to 35 finish the diagonal words 28 to
    // 31. The sequencer starts at the last vector with leading set, so the
    // first fetch comes from the same step compare as every later one.
    localparam logic [5:0] LAST_STEP = 6'd35;

    logic       running;
    logic       leading;
    logic [5:0] vector;
    logic [5:0] step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            leading <= 1'b0;
            vector  <= '0;
            step    <= '0;
        end else if (start) begin
            running <= 1'b1;
            leading <= 1'b1;
            vector  <= 6'd63;
            step    <= LAST_STEP - 6'd1;
        end else if (running) begin
            step <= step + 6'd1;
            if (step == LAST_STEP) begin
                step    <= '0;
                leading <= 1'b0;
                vector  <= vector + 6'd1;
                if (!leading && vector == 6'd63) begin
                    running <= 1'b0;
                end
            end
        end
    end

    logic       op_valid;
    logic       op_first;
    logic       op_second;
    logic       op_last;
    logic [4:0] op_word;

    assign op_valid  = running && !leading;
    assign op_first  = vector[2:0] == 3'd0 && !op_second;
    assign op_second = step[5];
    assign op_last   = vector == 6'd63 && step == LAST_STEP;
    assign op_word   = op_second ? {3'b111, step[1:0]} : step[4:0];

    // ------------------------------------------------------------------------
    // Covariance read
    // ------------------------------------------------------------------------

    // Read requests go out unregistered, because partition_control registers
    // them. The second step of a diagonal word reads the word written by its
    // first step four cycles earlier, the least distance at which the
    // memory returns the new value.
    assign cov_read[0]         = op_valid && !vector[5] && !op_first;
    assign cov_read[1]         = op_valid && vector[5] && !op_first;
    assign cov_read_address[0] = {vector[4:3], op_word};
    assign cov_read_address[1] = cov_read_address[0];

    // ------------------------------------------------------------------------
    // Profile fetch
    // ------------------------------------------------------------------------

    // A profile memory's read data is lost after a cycle without a read, so
    // the memories read the vector's bin in every cycle that it is in use.
    // The read for a step goes out two steps ahead, so the next vector's bin
    // is read from step 34 on, and the profile data register changes just as
    // its step 0 reaches the operand select.
    logic [5:0] fetch_vector;
    logic [7:0] fetch_center;
    logic [7:0] fetch_bin;
    logic       fetch_next;

    assign fetch_next   = step >= LAST_STEP - 6'd1;
    assign fetch_vector = fetch_next ? vector + 6'd1 : vector;
    assign fetch_center = candidate_bins[fetch_vector[5:3]];
    assign fetch_bin    = fetch_center + {5'b0, fetch_vector[2:0]} - 8'd4;
    assign profile_read = running && (leading || !(vector == 6'd63 && fetch_next));

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            profile_address[b] = fetch_bin[7 - b];
        end
    end

    // ------------------------------------------------------------------------
    // Lane
    // ------------------------------------------------------------------------

    covariance_lane u_lane (
        .clk               (clk),
        .rst_n             (rst_n),
        .profile_data      (profile_data),
        .op_valid          (op_valid),
        .op_first          (op_first),
        .op_second         (op_second),
        .op_memory         (vector[5]),
        .op_address        (cov_read_address[0]),
        .cov_read_data     (cov_read_data),
        .cov_write         (cov_write),
        .cov_write_address (cov_write_address[0]),
        .cov_write_data    (cov_write_data[0])
    );

    assign cov_write_address[1] = cov_write_address[0];
    assign cov_write_data[1]    = cov_write_data[0];

    // ------------------------------------------------------------------------
    // Release and completion
    // ------------------------------------------------------------------------

    // profile_release goes out as the last step takes its operands. The clear
    // that it starts reaches profile_data four cycles later, so the vector
    // read from the memories' held output stays valid to the end. done
    // follows in the cycle in which the last word goes into the memory.
    logic [2:0] final_step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            final_step <= '0;
            done       <= 1'b0;
        end else begin
            final_step <= {final_step[1:0], op_valid && op_last};
            done       <= final_step[2];
        end
    end

    assign profile_release = final_step[0];

endmodule
