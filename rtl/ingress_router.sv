// ============================================================================
// ingress_router.sv: ingress decode, admission and sample distribution
// ============================================================================

module ingress_router (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        rst_n,

    input  logic        ingress_valid,
    input  logic [63:0] ingress_data,
    output logic        ingress_ready,

    input  logic [7:0]  profile_free,
    input  logic        report_space,
    input  logic        record_pop,

    output logic        sample_valid,
    output logic [5:0]  sample_antenna,
    output logic [7:0]  sample_bin,
    output logic [31:0] sample_data,
    output logic        occasion_start,
    output logic [7:0]  config_root,
    output logic        occasion_end,
    output logic        record_push,
    output logic [37:0] record_data,
    output logic [4:0]  record_floor,
    output logic        report_reserve
);

    localparam logic [1:0] KIND_SAMPLE = 2'b01;
    localparam logic [1:0] KIND_CONFIG = 2'b10;
    localparam logic [1:0] KIND_END    = 2'b11;
    localparam logic [7:0] LAST_BIN    = 8'd138;
    localparam logic [7:0] SETUP_COUNT = 8'd159;

    typedef enum logic [2:0] {
        DISCARD,
        CLOSED,
        IDLE,
        OPENING,
        WAIT,
        ACTIVE
    } mode_t;

    mode_t       mode;
    mode_t       mode_next;
    logic        ready_next;
    logic [7:0]  setup_count;
    logic [7:0]  freed;
    logic [7:0]  busy_seen;
    logic        all_free;
    logic [1:0]  records;
    logic        admit;

    logic        word_valid;
    logic        word_discard;
    logic [63:0] word;

    logic        pending_valid;
    logic [7:0]  pending_root;
    logic [7:0]  pending_zone;
    logic [15:0] pending_factor;
    logic [7:0]  pending_tag;
    logic [4:0]  pending_floor;
    logic        configured;
    logic [7:0]  active_root;
    logic [7:0]  active_zone;
    logic [15:0] active_factor;
    logic [4:0]  active_floor;
    logic [7:0]  active_tag;
    logic [4:0]  dropped;

    // ------------------------------------------------------------------------
    // Port word seen before it moves
    // ------------------------------------------------------------------------

    // Ready is decided from the word held at the port, so a sample or end
    // word that opens an occasion is left waiting at the port while the
    // partitions set up the root.
    logic [1:0] port_kind;
    logic       port_moves;
    logic       port_end;
    logic       port_opens;
    logic       port_idle_word;

    assign port_kind      = ingress_data[63:62];
    assign port_moves     = ingress_valid && ingress_ready;
    assign port_end       = ingress_valid && port_kind == KIND_END;
    assign port_opens     = ingress_valid && (port_end || (port_kind == KIND_SAMPLE && ingress_data[55:48] <= LAST_BIN));
    assign port_idle_word = ingress_valid && !port_opens;

    // Report space and record pops reach the router a few cycles late. The
    // next admission is at least 160 cycles after a reservation, so the lag
    // never admits an occasion twice.
    assign all_free = &freed;
    assign admit    = report_space && records != 2'd2;

    // ------------------------------------------------------------------------
    // Mode and ready
    // ------------------------------------------------------------------------

    always_comb begin
        mode_next  = mode;
        ready_next = 1'b0;
        case (mode)
            DISCARD: begin
                ready_next = all_free && !(port_moves && port_end);
                if (port_moves && port_end) begin
                    mode_next = IDLE;
                end
            end
            CLOSED: begin
                if (all_free) begin
                    mode_next = IDLE;
                end
            end
            IDLE: begin
                ready_next = port_idle_word && !port_moves;
                if (port_opens && !port_moves && admit) begin
                    mode_next = OPENING;
                end
            end
            OPENING: begin
                mode_next = WAIT;
            end
            WAIT: begin
                if (setup_count == 8'd1) begin
                    mode_next  = ACTIVE;
                    ready_next = 1'b1;
                end
            end
            ACTIVE: begin
                ready_next = !(port_moves && port_end);
                if (port_moves && port_end) begin
                    mode_next = CLOSED;
                end
            end
            default: begin
                mode_next = DISCARD;
            end
        endcase
    end

    // Ready takes the reset pin itself, so it falls at the first edge that
    // samples the reset.
    always_ff @(posedge clk) begin
        if (!core_rst_n || !rst_n) begin
            ingress_ready <= 1'b0;
        end else begin
            ingress_ready <= ready_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mode <= DISCARD;
        end else begin
            mode <= mode_next;
        end
    end

    // Root setup wait
    always_ff @(posedge clk) begin
        if (mode == OPENING) begin
            setup_count <= SETUP_COUNT;
        end else if (mode == WAIT) begin
            setup_count <= setup_count - 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Partition free events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freed     <= '0;
            busy_seen <= '1;
        end else if (mode == OPENING) begin
            freed     <= '0;
            busy_seen <= '0;
        end else begin
            busy_seen <= busy_seen | ~profile_free;
            freed     <= freed | (busy_seen & profile_free);
        end
    end

    // Record queue occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            records <= '0;
        end else if (record_push && !record_pop) begin
            records <= records + 2'd1;
        end else if (record_pop && !record_push) begin
            records <= records - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Accepted word decode
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= port_moves;
        end
    end

    always_ff @(posedge clk) begin
        word_discard <= mode == DISCARD;
        word         <= ingress_data;
    end

    logic [1:0] word_kind;
    logic       word_taken;
    logic       word_sample;
    logic       word_config;
    logic       word_end;
    logic       word_malformed;

    assign word_kind      = word[63:62];
    assign word_taken     = word_valid && !word_discard;
    assign word_sample    = word_kind == KIND_SAMPLE && word[55:48] <= LAST_BIN;
    assign word_config    = word_kind == KIND_CONFIG && word[61:54] != 8'd0 && word[61:54] <= LAST_BIN && word[53:46] <= LAST_BIN;
    assign word_end       = word_kind == KIND_END;
    assign word_malformed = !word_sample && !word_config && !word_end;

    // Dropped word count, cleared as the record leaves. Ingress is closed in
    // that cycle, so no malformed word can be lost to the clear.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dropped <= '0;
        end else if (record_push) begin
            dropped <= '0;
        end else if (word_taken && word_malformed && dropped != 5'd31) begin
            dropped <= dropped + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration shadow
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (word_taken && word_config) begin
            pending_valid <= 1'b1;
        end else if (mode == OPENING) begin
            pending_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (word_taken && word_config) begin
            pending_root   <= word[61:54];
            pending_zone   <= word[53:46];
            pending_factor <= word[45:30];
            pending_tag    <= word[29:22];
            pending_floor  <= word[20:16];
        end
    end

    // A configuration takes effect when the next occasion opens
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            configured <= 1'b0;
        end else if (mode == OPENING && pending_valid) begin
            configured <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (mode == OPENING && pending_valid) begin
            active_root   <= pending_root;
            active_zone   <= pending_zone;
            active_factor <= pending_factor;
            active_tag    <= pending_tag;
            active_floor  <= pending_floor;
        end
    end

    // ------------------------------------------------------------------------
    // Issue to the spine
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sample_valid   <= 1'b0;
            occasion_start <= 1'b0;
            occasion_end   <= 1'b0;
            record_push    <= 1'b0;
            report_reserve <= 1'b0;
        end else begin
            sample_valid   <= word_taken && word_sample;
            occasion_start <= mode == OPENING;
            occasion_end   <= word_taken && word_end;
            record_push    <= word_taken && word_end;
            report_reserve <= mode == OPENING;
        end
    end

    always_ff @(posedge clk) begin
        sample_antenna <= word[61:56];
        sample_bin     <= word[55:48];
        sample_data    <= word[31:0];
    end

    // Unconfigured occasions run with root 1
    always_ff @(posedge clk) begin
        if (mode == OPENING) begin
            if (pending_valid) begin
                config_root <= pending_root;
            end else if (configured) begin
                config_root <= active_root;
            end else begin
                config_root <= 8'd1;
            end
        end
    end

    // Record: configured, tag, factor, zone width, dropped count. It is
    // taken by the upper spine stage with record_push.
    assign record_data  = {configured, configured ? active_tag : 8'd0, active_factor, active_zone, dropped};
    assign record_floor = active_floor;

endmodule
