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
        SLOT,
        CHECK,
        DETECT,
        NOISE,
        TRAILER
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Record queue, two entries
    // ------------------------------------------------------------------------

    logic [1:0][37:0] records;
    logic             write_pointer;
    logic             read_pointer;
    logic [1:0]       record_count;
    logic [37:0]      head;
    logic [1:0][4:0]  floors;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            record_count  <= '0;
        end else begin
            if (record_push) begin
                write_pointer <= !write_pointer;
            end
            if (record_pop) begin
                read_pointer <= !read_pointer;
            end
            if (record_push && !record_pop) begin
                record_count <= record_count + 2'd1;
            end else if (record_pop && !record_push) begin
                record_count <= record_count - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (record_push) begin
            records[write_pointer] <= record_data;
            floors[write_pointer]  <= record_floor;
        end
    end

    assign head = records[read_pointer];

    // ------------------------------------------------------------------------
    // Eigenvalue beats and noise
    // ------------------------------------------------------------------------

    // Slot 0 ends up in entry 0 and the buffer shifts once a slot
    logic [7:0][38:0] eigen;
    logic [3:0]       beats;
    logic             noise_ready;
    logic             advance;

    always_ff @(posedge clk) begin
        if (total_valid || advance) begin
            eigen <= {total_data, eigen[7:1]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beats       <= '0;
            noise_ready <= 1'b0;
        end else if (state == TRAILER) begin
            beats       <= '0;
            noise_ready <= 1'b0;
        end else begin
            if (total_valid) begin
                beats <= beats + 4'd1;
            end
            if (noise_valid) begin
                noise_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Occasion fields and threshold
    // ------------------------------------------------------------------------

    logic        configured;
    logic [7:0]  tag;
    logic [15:0] factor;
    logic [4:0]  floor_exponent;
    logic        floor_binds;
    logic [38:0] floor_value;
    logic [38:0] floored;
    logic [7:0]  zone_width;
    logic [4:0]  dropped;
    logic [3:0]  multiply_count;
    logic [38:0] noise_floor;
    logic [54:0] threshold;
    logic [2:0]  slot;
    logic [3:0]  detections;
    logic        hit;
    logic        hit_held;
    logic        start_occasion;

    assign start_occasion = state == IDLE && record_count != 2'd0 && beats == 4'd8 && noise_ready;
    assign floor_value    = 39'd1 << floor_exponent;
    assign floored        = floor_binds ? floor_value : noise;
    assign noise_floor    = floored == 39'd0 ? 39'd1 : floored;

    // The estimate is settled once an occasion starts and holds until its
    // trailer, so the floor's comparison is registered with the exponent.
    always_ff @(posedge clk) begin
        if (start_occasion) begin
            {configured, tag, factor, zone_width, dropped} <= head;
            floor_exponent <= floors[read_pointer];
            floor_binds    <= noise < 39'd1 << floors[read_pointer];
        end else if (state == MULTIPLY) begin
            factor <= {factor[14:0], 1'b0};
        end
    end

    // Shift-and-add over the factor bits, most significant first
    always_ff @(posedge clk) begin
        if (start_occasion) begin
            threshold      <= '0;
            multiply_count <= '0;
        end else if (state == MULTIPLY) begin
            threshold      <= {threshold[53:0], 1'b0} + (factor[15] ? {16'd0, noise_floor} : 55'd0);
            multiply_count <= multiply_count + 4'd1;
        end
    end

    // The comparison is registered before it steers the slot sequence
    assign hit = configured && slot_filled[slot] && {8'd0, eigen[0], 8'd0} > threshold;

    always_ff @(posedge clk) begin
        hit_held <= hit;
    end

    // ------------------------------------------------------------------------
    // Zone search
    // ------------------------------------------------------------------------

    // Bins are swept from 0 up to the detection's bin. Zone z + 1 starts at
    // bin x when 512 (z + 1) N + 139 < 278 (x + 1), and for N of 1 or more
    // at most one zone starts at a bin.
    logic        zone_done;
    logic [7:0]  sweep_bin;
    logic [7:0]  zone;
    logic [7:0]  zone_start;
    logic [17:0] sweep_limit;
    logic [17:0] zone_bound;
    logic [7:0]  target_bin;
    logic [16:0] zone_step;

    assign zone_step = {zone_width, 9'd0};

    always_ff @(posedge clk) begin
        if (state == CHECK && hit_held) begin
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
    // Short floating-point form
    // ------------------------------------------------------------------------

    logic        slot_done;
    logic [38:0] shifted;
    logic [5:0]  shift_count;
    logic        normal;
    logic [5:0]  length;

    assign normal = shifted[38] || shifted == 39'd0;
    assign length = shifted == 39'd0 ? 6'd0 : 6'd39 - shift_count;

    always_ff @(posedge clk) begin
        if (slot_done && slot == 3'd7) begin
            shifted     <= noise;
            shift_count <= '0;
        end else if (state == SLOT) begin
            shifted     <= eigen[0];
            shift_count <= '0;
        end else if ((state == DETECT || state == NOISE) && !normal) begin
            shifted     <= {shifted[37:0], 1'b0};
            shift_count <= shift_count + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    assign slot_done = (state == CHECK && !hit_held) || (state == DETECT && zone_done && normal);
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
                        state <= SLOT;
                    end
                end
                SLOT: begin
                    state <= CHECK;
                end
                CHECK: begin
                    if (hit_held) begin
                        state <= DETECT;
                    end else if (slot == 3'd7) begin
                        state <= NOISE;
                    end else begin
                        state <= SLOT;
                    end
                end
                DETECT: begin
                    if (slot_done) begin
                        state <= slot == 3'd7 ? NOISE : SLOT;
                    end
                end
                NOISE: begin
                    if (normal) begin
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
            report_write <= (state == DETECT && slot_done) || state == TRAILER;
            record_pop   <= state == TRAILER;
        end
    end

    always_ff @(posedge clk) begin
        if (state == TRAILER) begin
            report_word <= {2'b10, !configured, tag, detections, dropped, length, shifted[37:32]};
        end else begin
            report_word <= {2'b01, zone, target_bin - zone_start, length, shifted[37:30]};
        end
    end

endmodule
