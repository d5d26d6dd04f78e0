// ============================================================================
// eigen_engine.sv: power method and Rayleigh quotient per candidate
// ============================================================================

module eigen_engine (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    output logic [1:0]       cov_read,
    output logic [1:0][6:0]  cov_read_address,
    input  logic [1:0][63:0] cov_read_data,
    output logic [1:0]       cov_write,
    output logic [6:0]       cov_write_address,
    output logic [35:0]      cov_write_data,
    output logic             eigen_valid,
    output logic [35:0]      eigen_data,
    output logic             done
);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // One request a cycle enters the pipeline at stage 0. Entry (i, j) of a
    // product takes three requests, the Gauss products -b (c + d), a (d - c)
    // and c (a + b) of R[i][j] = a + jb and v[j] = c + jd. The first adds to
    // the real sum only and the second to the imaginary sum only, so that the
    // next row overwrites the real sum of a row two cycles after it is
    // complete and the imaginary sum three. Columns come in the order the
    // vector rings present them, so that j = phase + 6 when an entry starts. Rows of products 1 to 7 take 25 cycles and start at
    // phase i + 1, so that row i reaches the mantissa rings at phase i.
    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_SCAN,
        STATE_CONVERT,
        STATE_ALIGN,
        STATE_ROWS,
        STATE_SETTLE,
        STATE_DENOMINATOR,
        STATE_READOUT
    } state_t;

    typedef enum logic [2:0] {
        OP_NONE,
        OP_ENTRY,
        OP_NUMERATOR,
        OP_DENOMINATOR,
        OP_SCAN,
        OP_COMBINE,
        OP_READ
    } op_t;

    state_t     state;
    logic [2:0] phase;
    logic [5:0] count;
    logic [2:0] entry;
    logic [1:0] step;
    logic [2:0] row;
    logic [3:0] product;
    logic [2:0] slot;
    logic       unit;
    logic       result_pending;
    logic       final_row;

    logic       row_end;
    logic [2:0] column;

    assign final_row = product == 4'd8;
    assign row_end   = count == (final_row ? 6'd32 : 6'd24);
    assign column    = 3'(phase + 3'd6 - 3'(step));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state   <= STATE_IDLE;
            phase   <= '0;
            count   <= '0;
            entry   <= '0;
            step    <= '0;
            row     <= '0;
            product <= '0;
            slot    <= '0;
            unit    <= 1'b0;
        end else begin
            phase <= phase + 3'd1;
            count <= count + 6'd1;
            unique case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state   <= STATE_SCAN;
                        phase   <= '0;
                        count   <= '0;
                        entry   <= '0;
                        step    <= '0;
                        slot    <= '0;
                        product <= 4'd1;
                    end
                end

                // Diagonal entries every third cycle, each compared before the next
                STATE_SCAN: begin
                    step <= step == 2'd2 ? 2'd0 : step + 2'd1;
                    if (step == 2'd2) begin
                        entry <= entry + 3'd1;
                    end
                    if (count == 6'd26) begin
                        state <= STATE_CONVERT;
                        count <= '0;
                        unit  <= 1'b1;
                    end
                end

                // Real parts in the first eight cycles, imaginary in the next
                STATE_CONVERT: begin
                    if (count == 6'd15) begin
                        state <= STATE_ALIGN;
                    end
                end

                // Product 8 starts at phase 7, where the numerator steps of row
                // i find v[i] at positions 3 to 0. Product 1 also waits for the
                // division, which holds the denominator in acc_re.
                STATE_ALIGN: begin
                    if (phase == (final_row ? 3'd6 : 3'd0) && !(product == 4'd1 && result_pending)) begin
                        state <= STATE_ROWS;
                        count <= '0;
                        entry <= '0;
                        step  <= '0;
                        row   <= '0;
                    end
                end

                STATE_ROWS: begin
                    if (count < 6'd24) begin
                        step <= step == 2'd2 ? 2'd0 : step + 2'd1;
                        if (step == 2'd2) begin
                            entry <= entry + 3'd1;
                        end
                    end
                    if (row_end) begin
                        count <= '0;
                        row   <= row + 3'd1;
                        if (row == 3'd7) begin
                            state <= final_row ? STATE_DENOMINATOR : STATE_SETTLE;
                        end
                    end
                end

                STATE_SETTLE: begin
                    if (count == 6'd6) begin
                        state   <= STATE_CONVERT;
                        count   <= '0;
                        unit    <= 1'b0;
                        product <= product + 4'd1;
                    end
                end

                STATE_DENOMINATOR: begin
                    if (count == 6'd15) begin
                        count   <= '0;
                        entry   <= '0;
                        step    <= '0;
                        product <= 4'd1;
                        slot    <= slot + 3'd1;
                        state   <= slot == 3'd7 ? STATE_READOUT : STATE_SCAN;
                    end
                end

                // Waits for the last result to be written, then reads all eight
                STATE_READOUT: begin
                    if (result_pending) begin
                        count <= '0;
                    end else if (count == 6'd12) begin
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    op_t        request_op;
    logic [1:0] request_sub;
    logic       request_first;
    logic       request_last;
    logic       request_diagonal;
    logic       request_conjugate;
    logic       request_odd;
    logic       request_lane;
    logic       request_read;
    logic [4:0] request_word;

    always_comb begin
        request_op        = OP_NONE;
        request_sub       = step;
        request_first     = 1'b0;
        request_last      = 1'b0;
        request_diagonal  = column == row;
        request_conjugate = row > column;
        request_odd       = row[0];
        request_lane      = slot[2];
        request_read      = 1'b0;
        request_word      = '0;
        unique case (state)
            STATE_SCAN: begin
                request_first    = entry == 3'd0;
                request_diagonal = 1'b1;
                request_odd      = entry[0];
                request_sub      = entry[2:1];
                request_word     = {3'b111, entry[2:1]};
                if (count < 6'd24 && step == 2'd0) begin
                    request_op   = OP_SCAN;
                    request_read = 1'b1;
                end
            end
            STATE_ROWS: begin
                if (count < 6'd24) begin
                    request_op    = OP_ENTRY;
                    request_first = entry == 3'd0;
                    request_last  = entry == 3'd7 && step == 2'd2 && !final_row;
                    request_read  = step == 2'd0;
                end else if (final_row && count >= 6'd26 && count < 6'd30) begin
                    request_op    = OP_NUMERATOR;
                    request_sub   = 2'(count - 6'd26);
                    request_first = row == 3'd0;
                end else if (final_row && row == 3'd7 && count == 6'd31) begin
                    request_op = OP_COMBINE;
                end
            end
            STATE_DENOMINATOR: begin
                request_op    = OP_DENOMINATOR;
                request_sub   = {1'b0, count[3]};
                request_first = count == 6'd0;
                request_last  = count == 6'd15;
            end
            STATE_READOUT: begin
                if (!result_pending && count < 6'd8) begin
                    request_op   = OP_READ;
                    request_read = 1'b1;
                    request_lane = count[2];
                    request_last = count == 6'd7;
                end
            end
            default: begin
            end
        endcase
    end

    // Word of entry (i, j) in the upper triangle
    logic [2:0] entry_low;
    logic [2:0] entry_high;
    logic [4:0] entry_base;
    logic [4:0] entry_word;

    assign entry_low  = row < column ? row : column;
    assign entry_high = row < column ? column : row;

    always_comb begin
        case (entry_low)
            3'd0:    entry_base = 5'd0;
            3'd1:    entry_base = 5'd7;
            3'd2:    entry_base = 5'd13;
            3'd3:    entry_base = 5'd18;
            3'd4:    entry_base = 5'd22;
            3'd5:    entry_base = 5'd25;
            default: entry_base = 5'd27;
        endcase
        if (entry_low == entry_high) begin
            entry_word = {3'b111, entry_low[2:1]};
        end else begin
            entry_word = entry_base + 5'(entry_high - entry_low) - 5'd1;
        end
    end

    logic [6:0] read_address;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cov_read <= '0;
        end else begin
            cov_read[0] <= request_read && !request_lane;
            cov_read[1] <= request_read && request_lane;
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_READOUT) begin
            read_address <= {count[1:0], 5'd0};
        end else if (state == STATE_ROWS) begin
            read_address <= {slot[1:0], entry_word};
        end else begin
            read_address <= {slot[1:0], request_word};
        end
    end

    assign cov_read_address[0] = read_address;
    assign cov_read_address[1] = read_address;

    // ------------------------------------------------------------------------
    // Request pipeline
    // ------------------------------------------------------------------------

    // Stage k holds the request made k cycles ago. Read data is in stage 4,
    // operands in stage 5, products in stage 6, sums in stage 7.
    op_t        tag_op [1:4];
    logic [1:0] tag_sub [1:4];
    logic [4:1] tag_first;
    logic [4:1] tag_last;
    logic [4:1] tag_diagonal;
    logic [4:1] tag_conjugate;
    logic [4:1] tag_odd;
    logic [4:1] tag_lane;

    // Tags and stage flags take no reset. The sequencer idles in reset with
    // its clock open, which clears them within nine cycles.
    always_ff @(posedge clk) begin
        tag_op[1]     <= request_op;
        tag_sub[1]    <= request_sub;
        tag_first     <= {tag_first[3:1], request_first};
        tag_last      <= {tag_last[3:1], request_last};
        tag_diagonal  <= {tag_diagonal[3:1], request_diagonal};
        tag_conjugate <= {tag_conjugate[3:1], request_conjugate};
        tag_odd       <= {tag_odd[3:1], request_odd};
        tag_lane      <= {tag_lane[3:1], request_lane};
        for (int k = 2; k <= 4; k++) begin
            tag_op[k]  <= tag_op[k - 1];
            tag_sub[k] <= tag_sub[k - 1];
        end
    end

    op_t        operation;
    logic [1:0] sub;
    logic       first;
    logic       last;
    logic       diagonal;
    logic       conjugate;

    assign operation = tag_op[4];
    assign sub       = tag_sub[4];
    assign first     = tag_first[4];
    assign last      = tag_last[4];
    assign diagonal  = tag_diagonal[4];
    assign conjugate = tag_conjugate[4];

    logic [63:0] read_data;

    assign read_data = tag_lane[4] ? cov_read_data[1] : cov_read_data[0];

    // ------------------------------------------------------------------------
    // Vector rings
    // ------------------------------------------------------------------------

    // Position k of the real ring holds v_re[(phase + k) mod 8], so an entry
    // stays in view for three cycles as it moves from position 2 to 0. The
    // imaginary ring lags one position. Odd positions hold the complement, so
    // that each flop takes its neighbour's inverted output.
    logic [15:0] real_store [8];
    logic [15:0] imaginary_store [8];
    logic [15:0] vector_in;
    logic        real_load;
    logic        imaginary_load;
    logic [15:0] real_tap [4];
    logic [15:0] imaginary_tap [1:3];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 7; k++) begin
            real_store[k]      <= ~real_store[k + 1];
            imaginary_store[k] <= ~imaginary_store[k + 1];
        end
        real_store[7]      <= real_load ? ~vector_in : ~real_store[0];
        imaginary_store[7] <= imaginary_load ? ~vector_in : ~imaginary_store[0];
    end

    assign real_tap[0]      = real_store[0];
    assign real_tap[1]      = ~real_store[1];
    assign real_tap[2]      = real_store[2];
    assign real_tap[3]      = ~real_store[3];
    assign imaginary_tap[1] = ~imaginary_store[1];
    assign imaginary_tap[2] = imaginary_store[2];
    assign imaginary_tap[3] = ~imaginary_store[3];

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    logic [1:0]         tap;
    logic signed [15:0] vector_re;
    logic signed [15:0] vector_im;

    always_comb begin
        unique case (operation)
            OP_ENTRY:     tap = 2'(2'd2 - sub);
            OP_NUMERATOR: tap = 2'(2'd3 - sub);
            default:      tap = 2'd0;
        endcase
    end

    // Imaginary parts are never taken from real position 3
    assign vector_re = real_tap[tap];

    always_comb begin
        unique case (tap)
            2'd0:    vector_im = imaginary_tap[1];
            2'd1:    vector_im = imaginary_tap[2];
            default: vector_im = imaginary_tap[3];
        endcase
    end

    logic signed [31:0] entry_re;
    logic signed [31:0] entry_im;

    assign entry_re = diagonal && tag_odd[4] ? read_data[31:0] : read_data[63:32];
    assign entry_im = read_data[31:0];

    logic signed [51:0] accumulator_re;
    logic signed [51:0] accumulator_im;
    logic signed [51:0] numerator_low;
    logic signed [40:0] numerator_high;

    // X = first + second, Y = real part + imaginary part. X is 32 bits wide
    // because the covariance sums of the interface specification, section
    // 5.5, keep |a| + |b| below 1.42 * 2^30.
    logic signed [31:0] first_operand;
    logic signed [31:0] second_operand;
    logic               second_negate;
    logic signed [16:0] real_part;
    logic signed [16:0] imaginary_part;
    logic               real_negate;
    logic               unit_operand;

    always_comb begin
        first_operand  = '0;
        second_operand = '0;
        second_negate  = 1'b0;
        real_part      = 17'(vector_re);
        imaginary_part = '0;
        real_negate    = 1'b0;
        unit_operand   = 1'b0;
        unique case (operation)
            OP_ENTRY: begin
                if (diagonal) begin
                    first_operand = entry_re;
                    if (sub == 2'd1) begin
                        real_part      = '0;
                        imaginary_part = 17'(vector_im);
                    end
                end else begin
                    unique case (sub)
                        2'd0: begin
                            second_operand = entry_im;
                            second_negate  = !conjugate;
                            imaginary_part = 17'(vector_im);
                        end
                        2'd1: begin
                            first_operand  = entry_re;
                            imaginary_part = 17'(vector_im);
                            real_negate    = 1'b1;
                        end
                        default: begin
                            first_operand  = entry_re;
                            second_operand = entry_im;
                            second_negate  = conjugate;
                        end
                    endcase
                end
            end
            OP_NUMERATOR: begin
                unique case (sub)
                    2'd0: first_operand = 32'({1'b0, accumulator_re[30:0]});
                    2'd1: first_operand = 32'($signed(accumulator_re[51:31]));
                    2'd2: first_operand = 32'({1'b0, accumulator_im[30:0]});
                    default: first_operand = 32'($signed(accumulator_im[51:31]));
                endcase
                if (sub[1]) begin
                    real_part      = '0;
                    imaginary_part = 17'(vector_im);
                end
            end
            OP_DENOMINATOR: begin
                if (sub[0]) begin
                    first_operand  = 32'(vector_im);
                    real_part      = '0;
                    imaginary_part = 17'(vector_im);
                end else begin
                    first_operand = 32'(vector_re);
                end
            end
            OP_SCAN: begin
                first_operand = entry_re;
                real_part     = '0;
                unit_operand  = 1'b1;
            end
            OP_COMBINE: begin
                first_operand = 32'($signed(numerator_low[51:31]));
                real_part     = '0;
                unit_operand  = 1'b1;
            end
            default: begin
                real_part = '0;
            end
        endcase
    end

    logic signed [31:0] operand_x;
    logic signed [16:0] operand_y;
    logic signed [16:0] y_sum;

    assign y_sum = imaginary_part + (real_negate ? -real_part : real_part);

    always_ff @(posedge clk) begin
        operand_x <= first_operand + (second_negate ? -second_operand : second_operand);
        operand_y <= {y_sum[16:1], y_sum[0] | unit_operand};
    end

    // ------------------------------------------------------------------------
    // Start index
    // ------------------------------------------------------------------------

    // The largest diagonal entry so far is held in acc_im, written through
    // the multiplier two cycles after the compare.
    logic       scan_compare;
    logic       scan_first;
    logic [2:0] scan_index;
    logic [2:0] start_index;
    logic       scan_larger;

    always_ff @(posedge clk) begin
        scan_compare <= operation == OP_SCAN;
        scan_first   <= first;
        scan_index   <= {sub, tag_odd[4]};
    end

    assign scan_larger = scan_compare && (scan_first || operand_x > $signed(accumulator_im[31:0]));

    always_ff @(posedge clk) begin
        if (scan_larger) begin
            start_index <= scan_index;
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------

    logic signed [48:0] product_value;

    always_ff @(posedge clk) begin
        product_value <= 49'(operand_x * operand_y);
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    // Writes decoded in stage 4 apply to the sums of stage 6
    logic sum_re_write;
    logic sum_im_write;
    logic sum_re_clear;
    logic sum_im_clear;
    logic sum_re_numerator;
    logic sum_im_numerator;
    logic write_re;
    logic write_im;
    logic clear_re;
    logic clear_im;
    logic numerator_re;
    logic numerator_im;
    logic row_last [5:7];
    logic denominator_last [5:7];

    always_comb begin
        sum_re_write     = 1'b0;
        sum_im_write     = 1'b0;
        sum_re_clear     = 1'b0;
        sum_im_clear     = 1'b0;
        sum_re_numerator = 1'b0;
        sum_im_numerator = 1'b0;
        unique case (operation)
            OP_ENTRY: begin
                sum_re_write = sub == 2'd0 || (sub == 2'd2 && !diagonal);
                sum_im_write = sub == 2'd1 || (sub == 2'd2 && !diagonal);
                sum_re_clear = first && sub == 2'd0;
                sum_im_clear = first && sub == 2'd1;
            end
            OP_NUMERATOR: begin
                sum_re_numerator = !sub[0];
                sum_im_numerator = sub[0];
                sum_re_clear     = first && sub == 2'd0;
                sum_im_clear     = first && sub == 2'd1;
            end
            OP_DENOMINATOR: begin
                sum_re_write = 1'b1;
                sum_re_clear = first;
            end
            OP_COMBINE: begin
                sum_im_numerator = 1'b1;
            end
            default: begin
            end
        endcase
    end

    logic stage_re_write;
    logic stage_im_write;
    logic stage_re_numerator;
    logic stage_im_numerator;
    logic stage_re_clear;
    logic stage_im_clear;

    always_ff @(posedge clk) begin
        stage_re_write      <= sum_re_write;
        stage_im_write      <= sum_im_write;
        stage_re_numerator  <= sum_re_numerator;
        stage_im_numerator  <= sum_im_numerator;
        stage_re_clear      <= sum_re_clear;
        stage_im_clear      <= sum_im_clear;
        write_re            <= stage_re_write;
        write_im            <= stage_im_write || scan_larger;
        numerator_re        <= stage_re_numerator;
        numerator_im        <= stage_im_numerator;
        clear_re            <= stage_re_clear;
        clear_im            <= stage_im_clear || scan_larger;
        row_last[5]         <= operation == OP_ENTRY && last;
        row_last[6]         <= row_last[5];
        row_last[7]         <= row_last[6];
        denominator_last[5] <= operation == OP_DENOMINATOR && last;
        denominator_last[6] <= denominator_last[5];
        denominator_last[7] <= denominator_last[6];
    end

    logic signed [51:0] base_re;
    logic signed [51:0] base_im;
    logic signed [51:0] sum_re;
    logic signed [51:0] sum_im;

    always_comb begin
        if (clear_re) begin
            base_re = '0;
        end else if (numerator_re) begin
            base_re = numerator_low;
        end else begin
            base_re = accumulator_re;
        end
        if (clear_im) begin
            base_im = '0;
        end else if (numerator_im) begin
            base_im = 52'(numerator_high);
        end else begin
            base_im = accumulator_im;
        end
    end

    assign sum_re = base_re + 52'(product_value);
    assign sum_im = base_im + 52'(product_value);

    // ------------------------------------------------------------------------
    // Division
    // ------------------------------------------------------------------------

    // The dividend is {numerator_high, numerator_low[30:0]} after the combine
    // step, the denominator acc_re[34:0]. Both are held in place.
    logic        dividing;
    logic [5:0]  divide_count;
    logic [2:0]  result_slot;
    logic        zero;
    logic        saturate;
    logic [70:0] dividend;
    logic [35:0] shifted;
    logic [36:0] trial;
    logic [70:0] dividend_next;
    logic        divide_check;

    assign divide_check  = denominator_last[7];
    assign dividend      = {numerator_high[39:0], numerator_low[30:0]};
    assign shifted       = dividend[70:35];
    assign trial         = {1'b0, shifted} - {2'b0, accumulator_re[34:0]};
    assign dividend_next = {trial[36] ? shifted[34:0] : trial[34:0], dividend[34:0], !trial[36]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dividing       <= 1'b0;
            divide_count   <= '0;
            result_pending <= 1'b0;
            cov_write      <= '0;
        end else begin
            cov_write <= '0;
            if (state == STATE_DENOMINATOR && count == 6'd15) begin
                result_pending <= 1'b1;
            end
            if (divide_check) begin
                dividing     <= 1'b1;
                divide_count <= '0;
            end else if (dividing) begin
                divide_count <= divide_count + 6'd1;
                if (divide_count == 6'd35) begin
                    dividing                  <= 1'b0;
                    result_pending            <= 1'b0;
                    cov_write[result_slot[2]] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_DENOMINATOR && count == 6'd15) begin
            result_slot <= slot;
        end
        if (divide_check) begin
            zero     <= accumulator_re[34:0] == '0 || numerator_high[40] || dividend == '0;
            saturate <= dividend[70:36] >= accumulator_re[34:0];
        end
    end

    // Each result goes to word 0 of its own slot, which that slot no longer
    // reads, and is read back for the output after the last slot.
    always_ff @(posedge clk) begin
        cov_write_address <= {result_slot[1:0], 5'd0};
    end

    assign cov_write_data = zero ? '0 : (saturate ? '1 : dividend[35:0]);

    // ------------------------------------------------------------------------
    // Accumulator registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (write_re) begin
            accumulator_re <= sum_re;
        end
        if (write_im) begin
            accumulator_im <= sum_im;
        end
        if (numerator_re) begin
            numerator_low <= sum_re;
        end else if (dividing) begin
            numerator_low[30:0] <= dividend_next[30:0];
        end
        if (numerator_im) begin
            numerator_high <= sum_im[40:0];
        end else if (dividing) begin
            numerator_high[39:0] <= dividend_next[70:31];
        end
    end

    // ------------------------------------------------------------------------
    // Row length and mantissa
    // ------------------------------------------------------------------------

    // The sums hold w[i] from stage 7 of the row's last request
    logic [51:0] magnitude;
    logic [5:0]  length;
    logic [5:0]  row_length;
    logic [5:0]  length_max;
    logic        store;
    logic [5:0]  row_shift;

    assign magnitude = (accumulator_re ^ {52{accumulator_re[51]}}) | (accumulator_im ^ {52{accumulator_im[51]}});

    // Leading one, first by byte and then within the byte
    logic [55:0] search;
    logic [6:0]  byte_any;
    logic [2:0]  byte_index;
    logic [7:0]  byte_bits;
    logic [2:0]  bit_index;

    assign search = {4'd0, magnitude};

    always_comb begin
        for (int g = 0; g < 7; g++) begin
            byte_any[g] = |search[8*g +: 8];
        end
        byte_index = '0;
        for (int g = 1; g < 7; g++) begin
            if (byte_any[g]) begin
                byte_index = 3'(g);
            end
        end
        byte_bits = search[8*byte_index +: 8];
        bit_index = '0;
        for (int b = 1; b < 8; b++) begin
            if (byte_bits[b]) begin
                bit_index = 3'(b);
            end
        end
    end

    assign length = byte_any == '0 ? 6'd0 : {byte_index, bit_index} + 6'd1;

    logic store_imaginary;

    always_ff @(posedge clk) begin
        store           <= row_last[7];
        store_imaginary <= store;
    end

    always_ff @(posedge clk) begin
        row_length <= length;
        if (store) begin
            if (phase == 3'd0 || row_length > length_max) begin
                length_max <= row_length;
            end
        end
    end

    assign row_shift = row_length > 6'd15 ? row_length - 6'd15 : 6'd0;

    // ------------------------------------------------------------------------
    // Mantissa rings
    // ------------------------------------------------------------------------

    // Same order as the vector rings. The real part and the row's shift
    // enter at phase i, the imaginary part a cycle later through the same
    // shifter.
    logic [21:0] real_mantissa [8];
    logic [15:0] imaginary_mantissa [8];
    logic [15:0] extracted;

    assign extracted = 16'((store ? accumulator_re : accumulator_im) >>> row_shift);

    always_ff @(posedge clk) begin
        for (int k = 0; k < 7; k++) begin
            real_mantissa[k]      <= ~real_mantissa[k + 1];
            imaginary_mantissa[k] <= ~imaginary_mantissa[k + 1];
        end
        real_mantissa[7]      <= store ? ~{extracted, row_shift} : ~real_mantissa[0];
        imaginary_mantissa[7] <= store_imaginary ? ~extracted : ~imaginary_mantissa[0];
    end

    // ------------------------------------------------------------------------
    // Normalization
    // ------------------------------------------------------------------------

    // In the imaginary half the row's shift is one position behind
    logic               convert_imaginary;
    logic [5:0]         stored_shift;
    logic signed [15:0] stored;
    logic [5:0]         right_shift;
    logic [3:0]         left_shift;
    logic signed [15:0] normalized;

    assign convert_imaginary = count[3];
    assign stored_shift      = convert_imaginary ? ~real_mantissa[7][5:0] : real_mantissa[0][5:0];
    assign stored            = convert_imaginary ? imaginary_mantissa[0] : real_mantissa[0][21:6];
    assign right_shift       = length_max - 6'd15 - stored_shift;
    assign left_shift        = 4'(6'd15 - length_max);
    assign normalized        = length_max > 6'd15 ? stored >>> right_shift : stored <<< left_shift;

    assign real_load      = state == STATE_CONVERT && !convert_imaginary;
    assign imaginary_load = state == STATE_CONVERT && convert_imaginary;

    always_comb begin
        if (unit) begin
            vector_in = phase == start_index && !convert_imaginary ? 16'sd16384 : '0;
        end else begin
            vector_in = normalized;
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    // The port holds the last beat until the next occasion's first
    logic [35:0] result;

    always_ff @(posedge clk) begin
        if (operation == OP_READ) begin
            result <= read_data[35:0];
        end
    end

    assign eigen_data = result;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eigen_valid <= 1'b0;
            done        <= 1'b0;
        end else begin
            eigen_valid <= operation == OP_READ;
            done        <= operation == OP_READ && last;
        end
    end

endmodule
