// ============================================================================
// detector.sv: threshold, zone, timing advance and report words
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
        DETECT,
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
    // Zone search
    // ------------------------------------------------------------------------

    // Bins are swept from 0 up to the detection's bin. Zone z + 1 starts at
    // bin x when 512 (z + 1) N + 139 < 278 (x + 1), and for N of 1 or more
    // at most one zone starts at a bin.
    logic [2:0]  slot;
    logic        hit;
    logic        zone_done;
    logic [7:0]  sweep_bin;
    logic [7:0]  zone;
    logic [7:0]  zone_start;
    logic [17:0] sweep_limit;
    logic [17:0] zone_bound;
    logic [7:0]  target_bin;
    logic [16:0] zone_step;

    assign hit       = configured && slot_filled[slot] && above[0];
    assign zone_step = {zone_width, 9'd0};

    always_ff @(posedge clk) begin
        if (state == SLOT && hit) begin
            zone_done   <= zone_width == 8'd0;
            target_bin  <= slot_bin[slot];
            sweep_bin   <= '0;
            zone        <= '0;
            zone_start  <= '0;
            sweep_limit <= 18'd278;
            zone_bound  <= {1'b0, zone_step} + 18'd139;
        end else if (state == DETECT && !zone_done) begin
            if (sweep_limit > zone_bound) begin
                zone       <= zone + 8'd1;
                zone_start <= sweep_bin;
                zone_bound <= zone_bound + {1'b0, zone_step};
            end
            if (sweep_bin == target_bin) begin
                zone_done <= 1'b1;
            end else begin
                sweep_bin   <= sweep_bin + 8'd1;
                sweep_limit <= sweep_limit + 18'd278;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic       slot_done;
    logic [3:0] detections;

    assign slot_done = (state == SLOT && !hit) || (state == DETECT && zone_done);
    assign advance   = slot_done;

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
                    if (beats == 4'd8) begin
                        state <= SLOT;
                    end
                end
                SLOT: begin
                    if (hit) begin
                        state <= DETECT;
                    end else if (slot == 3'd7) begin
                        state <= TRAILER;
                    end
                end
                DETECT: begin
                    if (zone_done) begin
                        state <= slot == 3'd7 ? TRAILER : SLOT;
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
        end else if (slot_done) begin
            slot <= slot + 3'd1;
            if (state == DETECT) begin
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
            report_write <= (state == DETECT && zone_done) || state == TRAILER;
            record_pop   <= state == TRAILER;
        end
    end

    always_ff @(posedge clk) begin
        if (state == TRAILER) begin
            report_word <= {2'b10, !configured, tag, detections, dropped, noise_length, noise_mantissa};
        end else begin
            report_word <= {2'b01, zone, target_bin - zone_start, metric_length[0], metric_mantissa[0]};
        end
    end

endmodule
