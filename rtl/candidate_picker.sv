// ============================================================================
// candidate_picker.sv: streaming peak search and candidate broadcast
// ============================================================================

module candidate_picker (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            sum_valid,
    input  logic            sum_first,
    input  logic [37:0]     sum_data,

    output logic            candidate_valid,
    output logic [7:0]      candidate_bin,

    output logic            window_valid,
    output logic [43:0]     window_sum,
    output logic [3:0]      candidate_count,

    output logic [7:0][7:0] slot_bin,
    output logic [7:0]      slot_filled
);

    localparam int REACH  = 7;
    localparam int LENGTH = 10;
    localparam int REPLAY = 14;

    // ------------------------------------------------------------------------
    // Arrivals: the stream, then bins 0 to 13 again for the wrap
    // ------------------------------------------------------------------------

    logic                    replaying;
    logic [8:0]              position;
    logic [REPLAY-1:0][37:0] replay_buffer;
    logic                    take;
    logic                    take_first;
    logic [8:0]              take_index;

    assign take       = replaying || sum_valid;
    assign take_first = !replaying && sum_valid && sum_first;
    assign take_index = take_first ? 9'd0 : position;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            position  <= '0;
            replaying <= 1'b0;
        end else if (take) begin
            position <= take_index + 9'd1;
            if (take_index == 9'd255) begin
                replaying <= 1'b1;
            end else if (take_index == 9'd269) begin
                replaying <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (replaying || (take && take_index < 9'(REPLAY))) begin
            replay_buffer <= {replay_buffer[REPLAY-2:0], sum_data};
        end
    end

    // Arrival register
    logic             arrive;
    logic             arrive_first;
    logic [8:0]       index;
    logic [37:0]      arrive_value;
    logic [REACH-1:0] wrap;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrive <= 1'b0;
        end else begin
            arrive <= take;
        end
    end

    always_ff @(posedge clk) begin
        arrive_first <= take_first;
        index        <= take_index;
        arrive_value <= replaying ? replay_buffer[REPLAY-1] : sum_data;
        for (int k = 0; k < REACH; k++) begin
            wrap[k] <= take_index >= 9'd256 && take_index <= 9'(256 + k);
        end
    end

    // ------------------------------------------------------------------------
    // Neighbour comparisons
    // ------------------------------------------------------------------------

    // Entry k was taken at position index - 1 - k. Every pair within seven
    // bins is compared once, when the later one arrives. The lower bin wins
    // a tie, which is the earlier entry except across the wrap. The first
    // arrival of a stream clears the older entries, and a zero entry is
    // never a peak and never beats a peak.
    logic [LENGTH-1:0][37:0] value;
    logic [REACH-1:0]        beaten;
    logic [REACH-1:0]        earlier_wins;
    logic                    new_beaten;
    logic [40:0]             window;

    always_comb begin
        new_beaten = 1'b0;
        for (int k = 0; k < REACH; k++) begin
            earlier_wins[k] = value[k] > arrive_value || (value[k] == arrive_value && !wrap[k]);
            new_beaten      = new_beaten || earlier_wins[k];
        end
    end

    always_ff @(posedge clk) begin
        if (arrive) begin
            if (arrive_first) begin
                value <= {{(LENGTH-1){38'd0}}, arrive_value};
            end else begin
                value <= {value[LENGTH-2:0], arrive_value};
            end
            beaten[0] <= new_beaten;
            for (int k = 0; k < REACH - 1; k++) begin
                beaten[k+1] <= beaten[k] || !earlier_wins[k];
            end
        end
    end

    // Sum of the seven entries around the one leaving the comparisons. The
    // entry and exit terms of the next arrival are taken a step ahead, so
    // each stage holds a single add.
    logic [38:0] window_step;

    always_ff @(posedge clk) begin
        if (arrive) begin
            if (arrive_first) begin
                window      <= '0;
                window_step <= '0;
            end else begin
                window      <= window + {{2{window_step[38]}}, window_step};
                window_step <= {1'b0, value[1]} - {1'b0, value[8]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Peak leaving the comparisons
    // ------------------------------------------------------------------------

    // Arrivals 14 to 269 complete positions 7 to 262, which are bins 7 to
    // 255 and then bins 0 to 6 with their wrapped neighbours.
    logic        peak_valid;
    logic [37:0] peak_value;
    logic [7:0]  peak_bin;
    logic [40:0] peak_window;
    logic        peak_found;

    assign peak_found = arrive && !beaten[REACH-1] && earlier_wins[REACH-1]
                        && value[REACH-1] != 38'd0 && index >= 9'd14;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= peak_found;
        end
    end

    always_ff @(posedge clk) begin
        if (peak_found) begin
            peak_value  <= value[REACH-1];
            peak_bin    <= index[7:0] - 8'd7;
            peak_window <= window;
        end
    end

    // ------------------------------------------------------------------------
    // Eight largest peaks, sorted
    // ------------------------------------------------------------------------

    // Peaks are at least eight arrivals apart, so the comparison with the
    // list is registered and the insertion follows a cycle later.
    logic [7:0][37:0] list_value;
    logic [7:0][40:0] list_window;
    logic [7:0]       displaced;
    logic             insert;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            displaced[i] <= !slot_filled[i] || peak_value > list_value[i]
                            || (peak_value == list_value[i] && peak_bin < slot_bin[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            insert <= 1'b0;
        end else begin
            insert <= peak_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_filled <= '0;
        end else if (take_first) begin
            slot_filled <= '0;
        end else if (insert) begin
            for (int i = 0; i < 8; i++) begin
                if (displaced[i]) begin
                    slot_filled[i] <= (i == 0 || !displaced[i-1]) ? 1'b1 : slot_filled[i-1];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (insert) begin
            for (int i = 0; i < 8; i++) begin
                if (displaced[i]) begin
                    if (i == 0 || !displaced[i-1]) begin
                        list_value[i]  <= peak_value;
                        list_window[i] <= peak_window;
                        slot_bin[i]    <= peak_bin;
                    end else begin
                        list_value[i]  <= list_value[i-1];
                        list_window[i] <= list_window[i-1];
                        slot_bin[i]    <= slot_bin[i-1];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Broadcast and guard sum
    // ------------------------------------------------------------------------

    // Steps 0 and 1 let the last peak settle into the list, steps 2 to 9
    // select slots 0 to 7, and each selected slot goes out a cycle later.
    logic        finishing;
    logic [3:0]  step;
    logic [2:0]  slot;
    logic        selected_valid;
    logic        selected_last;
    logic        selected_filled;
    logic [7:0]  selected_bin;
    logic [40:0] selected_window;

    assign slot = 3'(step - 4'd2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finishing       <= 1'b0;
            step            <= '0;
            selected_valid  <= 1'b0;
            selected_last   <= 1'b0;
            candidate_valid <= 1'b0;
            window_valid    <= 1'b0;
        end else begin
            selected_valid  <= finishing && step >= 4'd2;
            selected_last   <= finishing && step == 4'd9;
            candidate_valid <= selected_valid;
            window_valid    <= selected_last;
            if (arrive && index == 9'd269) begin
                finishing <= 1'b1;
                step      <= '0;
            end else if (finishing) begin
                step <= step + 4'd1;
                if (step == 4'd9) begin
                    finishing <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        selected_filled <= slot_filled[slot];
        selected_bin    <= slot_bin[slot];
        selected_window <= list_window[slot];
        candidate_bin   <= selected_filled ? selected_bin : 8'd0;
    end

    always_ff @(posedge clk) begin
        if (finishing && step == 4'd0) begin
            window_sum      <= '0;
            candidate_count <= '0;
        end else if (selected_valid && selected_filled) begin
            window_sum      <= window_sum + {3'd0, selected_window};
            candidate_count <= candidate_count + 4'd1;
        end
    end

endmodule
