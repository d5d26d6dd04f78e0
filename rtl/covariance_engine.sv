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

    // vector holds {slot in lane, window position}. It starts at the last
    // vector with leading set, so the first fetch comes from the same word
    // compare as every later one.
    logic       running;
    logic       leading;
    logic [4:0] vector;
    logic [4:0] word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            leading <= 1'b0;
            vector  <= '0;
            word    <= '0;
        end else if (start) begin
            running <= 1'b1;
            leading <= 1'b1;
            vector  <= 5'd31;
            word    <= 5'd28;
        end else if (running) begin
            word <= word + 5'd1;
            if (word == 5'd31) begin
                leading <= 1'b0;
                vector  <= vector + 5'd1;
                if (!leading && vector == 5'd31) begin
                    running <= 1'b0;
                end
            end
        end
    end

    logic op_valid;
    logic op_last;

    assign op_valid = running && !leading;
    assign op_last  = vector == 5'd31 && word == 5'd31;

    // ------------------------------------------------------------------------
    // Word to entry
    // ------------------------------------------------------------------------

    logic [2:0] entry_row;
    logic [2:0] entry_column;

    always_comb begin
        case (word)
            5'd0:    {entry_row, entry_column} = {3'd0, 3'd1};
            5'd1:    {entry_row, entry_column} = {3'd0, 3'd2};
            5'd2:    {entry_row, entry_column} = {3'd0, 3'd3};
            5'd3:    {entry_row, entry_column} = {3'd0, 3'd4};
            5'd4:    {entry_row, entry_column} = {3'd0, 3'd5};
            5'd5:    {entry_row, entry_column} = {3'd0, 3'd6};
            5'd6:    {entry_row, entry_column} = {3'd0, 3'd7};
            5'd7:    {entry_row, entry_column} = {3'd1, 3'd2};
            5'd8:    {entry_row, entry_column} = {3'd1, 3'd3};
            5'd9:    {entry_row, entry_column} = {3'd1, 3'd4};
            5'd10:   {entry_row, entry_column} = {3'd1, 3'd5};
            5'd11:   {entry_row, entry_column} = {3'd1, 3'd6};
            5'd12:   {entry_row, entry_column} = {3'd1, 3'd7};
            5'd13:   {entry_row, entry_column} = {3'd2, 3'd3};
            5'd14:   {entry_row, entry_column} = {3'd2, 3'd4};
            5'd15:   {entry_row, entry_column} = {3'd2, 3'd5};
            5'd16:   {entry_row, entry_column} = {3'd2, 3'd6};
            5'd17:   {entry_row, entry_column} = {3'd2, 3'd7};
            5'd18:   {entry_row, entry_column} = {3'd3, 3'd4};
            5'd19:   {entry_row, entry_column} = {3'd3, 3'd5};
            5'd20:   {entry_row, entry_column} = {3'd3, 3'd6};
            5'd21:   {entry_row, entry_column} = {3'd3, 3'd7};
            5'd22:   {entry_row, entry_column} = {3'd4, 3'd5};
            5'd23:   {entry_row, entry_column} = {3'd4, 3'd6};
            5'd24:   {entry_row, entry_column} = {3'd4, 3'd7};
            5'd25:   {entry_row, entry_column} = {3'd5, 3'd6};
            5'd26:   {entry_row, entry_column} = {3'd5, 3'd7};
            5'd27:   {entry_row, entry_column} = {3'd6, 3'd7};
            default: {entry_row, entry_column} = {word[1:0], 1'b0, word[1:0], 1'b1};
        endcase
    end

    // ------------------------------------------------------------------------
    // Lane 0 issue, lane 1 one cycle later
    // ------------------------------------------------------------------------

    logic [1:0] issue_valid;
    logic [1:0] issue_first;
    logic [1:0] issue_last;
    logic [2:0] issue_row [2];
    logic [2:0] issue_column [2];
    logic [1:0] issue_diagonal;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= '0;
            issue_last  <= '0;
            cov_read    <= '0;
        end else begin
            issue_valid <= {issue_valid[0], op_valid};
            issue_last  <= {issue_last[0], op_valid && op_last};
            cov_read    <= {cov_read[0], op_valid && vector[2:0] != 3'd0};
        end
    end

    always_ff @(posedge clk) begin
        issue_first         <= {issue_first[0], vector[2:0] == 3'd0};
        issue_row[0]        <= entry_row;
        issue_row[1]        <= issue_row[0];
        issue_column[0]     <= entry_column;
        issue_column[1]     <= issue_column[0];
        issue_diagonal      <= {issue_diagonal[0], word[4:2] == 3'b111};
        cov_read_address[0] <= {vector[4:3], word};
        cov_read_address[1] <= cov_read_address[0];
    end

    // ------------------------------------------------------------------------
    // Profile fetch
    // ------------------------------------------------------------------------

    // The vector for the next 32 words is fetched at word 29 for lane 0 and
    // word 30 for lane 1, so each lands as its lane finishes word 31.
    logic [4:0] fetch_vector;
    logic       fetch_lane;
    logic       fetch;
    logic [7:0] fetch_center;
    logic [7:0] fetch_bin;

    assign fetch_vector = vector + 5'd1;
    assign fetch_lane   = word[1];
    assign fetch        = running && word[4:2] == 3'b111 && word[1] != word[0] && (leading || vector != 5'd31);
    assign fetch_center = candidate_bins[{fetch_lane, fetch_vector[4:3]}];
    assign fetch_bin    = fetch_center + {5'b0, fetch_vector[2:0]} - 8'd4;

    logic       fetch_final;
    logic       profile_address_lane;
    logic [2:0] return_lane_0;
    logic [2:0] return_lane_1;
    logic [1:0] return_final;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            profile_read    <= 1'b0;
            fetch_final     <= 1'b0;
            return_lane_0   <= '0;
            return_lane_1   <= '0;
            return_final    <= '0;
            profile_release <= 1'b0;
        end else begin
            profile_read    <= fetch;
            fetch_final     <= fetch && fetch_lane && fetch_vector == 5'd31;
            return_lane_0   <= {return_lane_0[1:0], profile_read && !profile_address_lane};
            return_lane_1   <= {return_lane_1[1:0], profile_read && profile_address_lane};
            return_final    <= {return_final[0], fetch_final};
            profile_release <= return_final[1];
        end
    end

    always_ff @(posedge clk) begin
        profile_address_lane <= fetch_lane;
        for (int b = 0; b < 8; b++) begin
            profile_address[b] <= fetch_bin[7 - b];
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    for (genvar l = 0; l < 2; l++) begin : g_lane
        covariance_lane u_lane (
            .clk               (clk),
            .rst_n             (rst_n),
            .load              (l == 0 ? return_lane_0[2] : return_lane_1[2]),
            .profile_data      (profile_data),
            .op_valid          (issue_valid[l]),
            .op_first          (issue_first[l]),
            .op_address        (cov_read_address[l]),
            .op_row            (issue_row[l]),
            .op_column         (issue_column[l]),
            .op_diagonal       (issue_diagonal[l]),
            .cov_read_data     (cov_read_data[l]),
            .cov_write         (cov_write[l]),
            .cov_write_address (cov_write_address[l]),
            .cov_write_data    (cov_write_data[l])
        );
    end

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------

    // Lane 1 writes its last word four cycles after issuing it. done follows
    // one cycle later, when the word is in the memory.
    logic [3:0] final_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            final_write <= '0;
            done        <= 1'b0;
        end else begin
            final_write <= {final_write[2:0], issue_last[1]};
            done        <= final_write[3];
        end
    end

endmodule
