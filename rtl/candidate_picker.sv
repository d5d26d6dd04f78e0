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

    output logic            guard_valid,
    output logic [40:0]     guard_window,
    output logic            window_valid,
    output logic [3:0]      candidate_count,

    output logic [7:0][7:0] slot_bin,
    output logic [7:0]      slot_filled
);

    localparam int REACH  = 7;
    localparam int LENGTH = 9;
    localparam int REPLAY = 10;

    // ------------------------------------------------------------------------
    // Arrivals: the stream, then bins 0 to 9 again and four zeros
    // ------------------------------------------------------------------------

    // Bins 0 to 9 come round again so that bins 249 to 255 meet their
    // wrapped neighbours and bins 0 to 6 get their wrapped windows. The zeros
    // only push bins 3 to 6 out of the comparisons. Their comparisons with
    // bins 10 to 13 were made in the stream and are kept as flags.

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
            replay_buffer <= {replay_buffer[REPLAY-2:0], replaying ? 38'd0 : sum_data};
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
    // arrival of a stream clears the older entries and starts unbeaten, and
    // a zero entry is never a peak and never beats a peak.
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
            beaten[0] <= new_beaten && !arrive_first;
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
    // 255 and then bins 0 to 6 with their wrapped neighbours. Bins 0 to 6
    // also take the flags that they earned against bins 1 to 13 in the
    // stream.
    logic       peak_found;
    logic       leaving_beaten;
    logic [6:0] head_beaten;

    assign leaving_beaten = beaten[REACH-1] || !earlier_wins[REACH-1];
    assign peak_found     = arrive && !leaving_beaten && value[REACH-1] != 38'd0 && index >= 9'd14
                            && !(index >= 9'd263 && head_beaten[6]);

    // Bins 0 to 6 as they leave in the stream, then again in the replay
    always_ff @(posedge clk) begin
        if (arrive && ((index >= 9'd7 && index <= 9'd13) || index >= 9'd263)) begin
            head_beaten <= {head_beaten[5:0], leaving_beaten};
        end
    end

    // ------------------------------------------------------------------------
    // Eight largest peaks, sorted
    // ------------------------------------------------------------------------

    // The list is a ring that turns once for each insertion. The entry at its
    // head meets the carried peak in the single comparator, the winner goes
    // to the tail and the loser is carried on. After eight steps the list is
    // back in order with the carried peak in place and the smallest entry
    // dropped. Peaks complete at least eight arrivals apart, so a new peak
    // only ever lands on the last step of the previous insertion.
    logic [7:0]       ring_filled;
    logic [7:0][37:0] ring_value;
    logic [7:0][7:0]  ring_bin;
    logic [7:0][40:0] ring_window;
    logic             carry_filled;
    logic [37:0]      carry_value;
    logic [7:0]       carry_bin;
    logic [40:0]      carry_window;
    logic             head_wins;
    logic             inserting;
    logic [2:0]       insert_step;
    logic             broadcasting;
    logic             turn;
    logic             carry_free;

    assign head_wins = ring_filled[0] && (!carry_filled || ring_value[0] > carry_value
                       || (ring_value[0] == carry_value && ring_bin[0] < carry_bin));
    assign turn      = inserting || broadcasting;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inserting   <= 1'b0;
            insert_step <= '0;
        end else if (peak_found) begin
            inserting   <= 1'b1;
            insert_step <= '0;
        end else if (inserting) begin
            insert_step <= insert_step + 3'd1;
            if (insert_step == 3'd7) begin
                inserting <= 1'b0;
            end
        end
    end

    // The carry is emptied after an insertion, so the broadcast turn passes
    // every entry through unchanged.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            carry_filled <= 1'b0;
        end else if (peak_found) begin
            carry_filled <= 1'b1;
        end else if (inserting && insert_step == 3'd7) begin
            carry_filled <= 1'b0;
        end else if (turn && !head_wins) begin
            carry_filled <= ring_filled[0];
        end
    end

    // Whenever the carry is free it takes the entry leaving the comparisons,
    // so the slow peak decision steers only the filled flag and not the
    // 87 data bits.
    assign carry_free = !broadcasting && !(inserting && insert_step != 3'd7);

    always_ff @(posedge clk) begin
        if (carry_free) begin
            carry_value  <= value[REACH-1];
            carry_bin    <= index[7:0] - 8'd7;
            carry_window <= window;
        end else if (!head_wins) begin
            carry_value  <= ring_value[0];
            carry_bin    <= ring_bin[0];
            carry_window <= ring_window[0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_filled <= '0;
        end else if (take_first) begin
            ring_filled <= '0;
        end else if (turn) begin
            ring_filled <= {head_wins || carry_filled, ring_filled[7:1]};
        end
    end

    always_ff @(posedge clk) begin
        if (turn) begin
            for (int i = 0; i < 7; i++) begin
                ring_value[i]  <= ring_value[i+1];
                ring_bin[i]    <= ring_bin[i+1];
                ring_window[i] <= ring_window[i+1];
            end
            ring_value[7]  <= head_wins ? ring_value[0] : carry_value;
            ring_bin[7]    <= head_wins ? ring_bin[0] : carry_bin;
            ring_window[7] <= head_wins ? ring_window[0] : carry_window;
        end
    end

    assign slot_bin    = ring_bin;
    assign slot_filled = ring_filled;

    // ------------------------------------------------------------------------
    // Broadcast and guard windows
    // ------------------------------------------------------------------------

    // The last peak completes with arrival 269 and its insertion ends eight
    // cycles later. The broadcast then turns the ring once, slot 0 first.
    logic       finishing;
    logic [2:0] slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finishing       <= 1'b0;
            broadcasting    <= 1'b0;
            slot            <= '0;
            candidate_valid <= 1'b0;
            window_valid    <= 1'b0;
        end else begin
            candidate_valid <= broadcasting;
            window_valid    <= broadcasting && slot == 3'd7;
            if (arrive && index == 9'd269) begin
                finishing <= 1'b1;
            end else if (finishing && !inserting) begin
                finishing    <= 1'b0;
                broadcasting <= 1'b1;
                slot         <= '0;
            end else if (broadcasting) begin
                slot <= slot + 3'd1;
                if (slot == 3'd7) begin
                    broadcasting <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        candidate_bin <= ring_filled[0] ? ring_bin[0] : 8'd0;
    end

    // Each filled slot's guard window goes to the power total, which takes
    // it off as the slot passes.
    assign guard_valid  = broadcasting && ring_filled[0];
    assign guard_window = ring_window[0];

    always_ff @(posedge clk) begin
        if (finishing && !inserting) begin
            candidate_count <= '0;
        end else if (guard_valid) begin
            candidate_count <= candidate_count + 4'd1;
        end
    end

endmodule
