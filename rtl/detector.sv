// ============================================================================
// detector.sv: threshold, preamble, timing advance and report words
// ============================================================================

module detector (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            record_push,
    input  logic [37:0]     record_data,
    input  logic [4:0]      record_floor,
    output logic            record_pop,

    input  logic            total_valid,
    input  logic [38:0]     total_data,
    input  logic            noise_valid,
    input  logic [38:0]     noise,
    input  logic [7:0][7:0] slot_bin,
    input  logic [7:0]      slot_filled,

    output logic            report_write,
    output logic [31:0]     report_word
);

    typedef enum logic [2:0] {
        IDLE,
        MULTIPLY,
        COLLECT,
        SLOT,
        TRAILER
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Occasion record
    // ------------------------------------------------------------------------

    // One entry is enough. Admission holds the next occasion until this
    // one's trailer is written, so the next end word and its record come
    // long after the pop.
    logic        record_held;
    logic [37:0] record;
    logic [4:0]  floor_exponent;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_held <= 1'b0;
        end else if (record_push) begin
            record_held <= 1'b1;
        end else if (record_pop) begin
            record_held <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (record_push) begin
            record         <= record_data;
            floor_exponent <= record_floor;
        end
    end

    // ------------------------------------------------------------------------
    // Noise and threshold
    // ------------------------------------------------------------------------

    logic        configured;
    logic [7:0]  tag;
    logic [15:0] factor;
    logic [7:0]  zone_width;
    logic [4:0]  dropped;
    logic        noise_ready;
    logic        floor_binds;
    logic [38:0] floor_value;
    logic [38:0] floored;
    logic [38:0] noise_floor;
    logic [3:0]  multiply_count;
    logic        multiply_bit;
    logic [54:0] threshold;
    logic        start_occasion;

    assign {configured, tag, factor, zone_width, dropped} = record;

    assign start_occasion = state == IDLE && record_held && noise_ready;
    assign floor_value    = 39'd1 << floor_exponent;
    assign floored        = floor_binds ? floor_value : noise;
    assign noise_floor    = floored == 39'd0 ? 39'd1 : floored;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            noise_ready <= 1'b0;
        end else if (state == TRAILER) begin
            noise_ready <= 1'b0;
        end else if (noise_valid) begin
            noise_ready <= 1'b1;
        end
    end

    // The estimate holds until the next stream, long after the trailer
    always_ff @(posedge clk) begin
        if (start_occasion) begin
            floor_binds <= noise < floor_value;
        end
    end

    // Shift-and-add over the factor bits, most significant first. Each bit
    // is picked a cycle ahead of its add.
    always_ff @(posedge clk) begin
        if (start_occasion) begin
            threshold      <= '0;
            multiply_count <= '0;
            multiply_bit   <= factor[15];
        end else if (state == MULTIPLY) begin
            threshold      <= {threshold[53:0], 1'b0} + (multiply_bit ? {16'd0, noise_floor} : 55'd0);
            multiply_count <= multiply_count + 4'd1;
            multiply_bit   <= factor[4'd14 - multiply_count];
        end
    end

    // ------------------------------------------------------------------------
    // Short floating-point form
    // ------------------------------------------------------------------------

    // The eigenvalue beats come thousands of cycles after the noise estimate,
    // so the threshold is ready for them and each beat is reduced on arrival
    // to its comparison and its short form. The noise takes the same path
    // when it arrives.
    logic [38:0] float_input;
    logic [5:0]  float_length;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [38:0] float_shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign float_input = noise_valid ? noise : total_data;

    always_comb begin
        float_length = '0;
        for (int b = 0; b < 39; b++) begin
            if (float_input[b]) begin
                float_length = 6'(b + 1);
            end
        end
    end

    assign float_shifted = float_input << (6'd39 - float_length);

    logic [5:0] noise_length;
    logic [5:0] noise_mantissa;

    always_ff @(posedge clk) begin
        if (noise_valid) begin
            noise_length   <= float_length;
            noise_mantissa <= float_shifted[37:32];
        end
    end

    // ------------------------------------------------------------------------
    // Eigenvalue beats
    // ------------------------------------------------------------------------

    // Slot 0 ends up in entry 0 and the buffer shifts once a slot
    logic [7:0]      above;
    logic [7:0][5:0] metric_length;
    logic [7:0][7:0] metric_mantissa;
    logic [3:0]      beats;
    logic            advance;

    always_ff @(posedge clk) begin
        if (total_valid || advance) begin
            above           <= {{8'd0, total_data, 8'd0} > threshold, above[7:1]};
            metric_length   <= {float_length, metric_length[7:1]};
            metric_mantissa <= {float_shifted[37:30], metric_mantissa[7:1]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beats <= '0;
        end else if (state == TRAILER) begin
            beats <= '0;
        end else if (total_valid) begin
            beats <= beats + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Preamble search
    // ------------------------------------------------------------------------

    // Each slot's preamble is found during the eigen phase, which outlasts
    // eight searches many times over. The sweep runs down from bin 255.
    // Preamble v of zone width N starts at bin x when
    // 278 x <= 512 (139 - v N) + 139, so the first start at or below the
    // slot's bin ends the search. Preamble v exists while 139 - v N >= N,
    // and a bin below every start belongs to preamble 0.
    logic            searching;
    logic [2:0]      search_slot;
    logic [7:0]      search_bin;
    logic [7:0]      sweep_bin;
    logic [16:0]     sweep_limit;
    logic [7:0]      preamble;
    logic [16:0]     preamble_bound;
    logic            preamble_open;
    logic            preamble_start;
    logic            found;
    logic [7:0][7:0] slot_preamble;
    logic [7:0][7:0] slot_advance;

    assign search_bin     = slot_bin[search_slot];
    assign preamble_open  = zone_width != 8'd0 && preamble_bound >= {zone_width, 9'd139};
    assign preamble_start = preamble_open && preamble_bound >= sweep_limit;
    assign found          = !preamble_open || (preamble_start && sweep_bin <= search_bin);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            searching <= 1'b0;
        end else if (start_occasion) begin
            searching <= 1'b1;
        end else if (searching && found && search_slot == 3'd7) begin
            searching <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start_occasion || (searching && found)) begin
            sweep_bin      <= 8'd255;
            sweep_limit    <= 17'd70890;
            preamble       <= 8'd1;
            preamble_bound <= 17'd71307 - {zone_width, 9'd0};
        end else if (searching) begin
            sweep_bin   <= sweep_bin - 8'd1;
            sweep_limit <= sweep_limit - 17'd278;
            if (preamble_start) begin
                preamble       <= preamble + 8'd1;
                preamble_bound <= preamble_bound - {zone_width, 9'd0};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_occasion) begin
            search_slot <= '0;
        end else if (searching && found) begin
            search_slot <= search_slot + 3'd1;
        end
    end

    // Results enter at slot 7 and reach slot 0 after the eighth search, then
    // shift with the eigenvalue buffer.
    always_ff @(posedge clk) begin
        if ((searching && found) || advance) begin
            slot_preamble <= {preamble_open ? preamble : 8'd0, slot_preamble[7:1]};
            slot_advance  <= {preamble_open ? search_bin - sweep_bin : search_bin, slot_advance[7:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic       hit;
    logic [2:0] slot;
    logic [3:0] detections;

    assign hit     = configured && slot_filled[slot] && above[0];
    assign advance = state == SLOT;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start_occasion) begin
                        state <= MULTIPLY;
                    end
                end
                MULTIPLY: begin
                    if (multiply_count == 4'd15) begin
                        state <= COLLECT;
                    end
                end
                COLLECT: begin
                    if (beats == 4'd8 && !searching) begin
                        state <= SLOT;
                    end
                end
                SLOT: begin
                    if (slot == 3'd7) begin
                        state <= TRAILER;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == MULTIPLY) begin
            slot       <= '0;
            detections <= '0;
        end else if (state == SLOT) begin
            slot <= slot + 3'd1;
            if (hit) begin
                detections <= detections + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Report words
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            report_write <= 1'b0;
            record_pop   <= 1'b0;
        end else begin
            report_write <= (state == SLOT && hit) || state == TRAILER;
            record_pop   <= state == TRAILER;
        end
    end

    always_ff @(posedge clk) begin
        if (state == TRAILER) begin
            report_word <= {2'b10, !configured, tag, detections, dropped, noise_length, noise_mantissa};
        end else begin
            report_word <= {2'b01, slot_preamble[0], slot_advance[0], metric_length[0], metric_mantissa[0]};
        end
    end

endmodule
