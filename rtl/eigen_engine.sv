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
    output logic             eigen_valid,
    output logic [35:0]      eigen_data,
    output logic             done
);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // Product 0 reads the diagonal, one word a cycle. Products 1 to 8 take
    // two cycles a step, the real part of w in the first (half 0) and the
    // imaginary part in the second. Products 1 to 7 end with five idle
    // cycles for the row-end pipeline to settle the next normalization.
    // Each row of product 8 starts with a denominator step and a numerator
    // step for the row before, which must come at least four cycles after
    // that row's last entry.
    logic       running;
    logic [2:0] slot;
    logic [3:0] product;
    logic [3:0] row;
    logic [3:0] column;
    logic       half;
    logic       single;
    logic       product_end;
    logic       row_end;

    assign single = product == 4'd0 || (row == 4'd8 && product != 4'd8);

    always_comb begin
        if (product == 4'd0) begin
            row_end     = column == 4'd6;
            product_end = row_end;
        end else if (product == 4'd8) begin
            row_end     = half && (row == 4'd8 ? column == 4'd1 : column == 4'd9);
            product_end = row_end && row == 4'd8;
        end else begin
            row_end     = row == 4'd8 ? column == 4'd4 : half && column == 4'd7;
            product_end = row_end && row == 4'd8;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            slot    <= '0;
            product <= '0;
            row     <= '0;
            column  <= '0;
            half    <= 1'b0;
        end else if (start && !running) begin
            running <= 1'b1;
            slot    <= '0;
            product <= '0;
            row     <= '0;
            column  <= '0;
            half    <= 1'b0;
        end else if (running) begin
            half <= !single && !half;
            if (single || half) begin
                column <= row_end ? 4'd0 : column + 4'd1;
            end
            if (product_end) begin
                row     <= '0;
                product <= product == 4'd8 ? 4'd0 : product + 4'd1;
                if (product == 4'd8) begin
                    slot <= slot + 3'd1;
                    if (slot == 3'd7) begin
                        running <= 1'b0;
                    end
                end
            end else if (row_end) begin
                row <= row + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Step decode
    // ------------------------------------------------------------------------

    logic       step_diagonal;
    logic       step_product;
    logic       step_denominator;
    logic       step_numerator;
    logic [2:0] step_index;
    logic [3:0] entry_column;

    assign entry_column = product == 4'd8 ? column - 4'd2 : column;

    always_comb begin
        step_diagonal    = running && product == 4'd0 && column < 4'd4;
        step_product     = running && product != 4'd0 && row != 4'd8 && entry_column < 4'd8;
        step_denominator = running && product == 4'd8 && row != 4'd8 && column == 4'd0 && !half;
        step_numerator   = running && product == 4'd8 && row != 4'd0 && column == 4'd1;
        if (step_numerator) begin
            step_index = 3'(row - 4'd1);
        end else if (step_denominator) begin
            step_index = row[2:0];
        end else begin
            step_index = entry_column[2:0];
        end
    end

    // Entry (row, column) of R, found in the upper triangle
    logic [2:0] entry_low;
    logic [2:0] entry_high;
    logic [4:0] entry_base;
    logic [4:0] entry_word;

    assign entry_low  = row[2:0] < entry_column[2:0] ? row[2:0] : entry_column[2:0];
    assign entry_high = row[2:0] < entry_column[2:0] ? entry_column[2:0] : row[2:0];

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
        if (product == 4'd0) begin
            entry_word = {3'b111, column[1:0]};
        end else if (entry_low == entry_high) begin
            entry_word = {3'b111, entry_low[2:1]};
        end else begin
            entry_word = entry_base + 5'(entry_high - entry_low) - 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Memory requests
    // ------------------------------------------------------------------------

    logic       read_step;
    logic [6:0] read_address;

    assign read_step = step_diagonal || (step_product && !half);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cov_read <= '0;
        end else begin
            cov_read[0] <= read_step && !slot[2];
            cov_read[1] <= read_step && slot[2];
        end
    end

    always_ff @(posedge clk) begin
        read_address <= {slot[1:0], entry_word};
    end

    assign cov_read_address[0] = read_address;
    assign cov_read_address[1] = read_address;

    // ------------------------------------------------------------------------
    // Step pipeline
    // ------------------------------------------------------------------------

    // Stage k holds the cycle whose request was visible k - 1 cycles ago.
    // Read data is in stage 4, operands in stage 5, partial sums in stage 6.
    logic [4:1] tag_diagonal;
    logic [6:1] tag_product;
    logic [6:1] tag_denominator;
    logic [6:1] tag_numerator;
    logic [6:1] tag_last_numerator;
    logic [6:1] tag_half;
    logic [6:1] tag_row_first;
    logic [6:1] tag_row_last;
    logic [6:1] tag_first_row;
    logic [4:1] tag_conjugate;
    logic [4:1] tag_on_diagonal;
    logic [4:1] tag_odd;
    logic [4:1] tag_lane;
    logic [2:0] tag_index [1:4];
    logic [2:0] tag_row [1:6];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_diagonal       <= '0;
            tag_product        <= '0;
            tag_denominator    <= '0;
            tag_numerator      <= '0;
            tag_last_numerator <= '0;
            tag_row_last       <= '0;
        end else begin
            tag_diagonal       <= {tag_diagonal[3:1], step_diagonal};
            tag_product        <= {tag_product[5:1], step_product};
            tag_denominator    <= {tag_denominator[5:1], step_denominator};
            tag_numerator      <= {tag_numerator[5:1], step_numerator};
            tag_last_numerator <= {tag_last_numerator[5:1], step_numerator && half && row == 4'd8};
            tag_row_last       <= {tag_row_last[5:1], step_product && entry_column == 4'd7};
        end
    end

    always_ff @(posedge clk) begin
        tag_half        <= {tag_half[5:1], half};
        tag_row_first   <= {tag_row_first[5:1], entry_column == 4'd0 || (step_numerator && row == 4'd1) || (step_denominator && row == 4'd0)};
        tag_first_row   <= {tag_first_row[5:1], row == 4'd0};
        tag_conjugate   <= {tag_conjugate[3:1], row[2:0] > entry_column[2:0]};
        tag_on_diagonal <= {tag_on_diagonal[3:1], row[2:0] == entry_column[2:0]};
        tag_odd         <= {tag_odd[3:1], row[0]};
        tag_lane        <= {tag_lane[3:1], slot[2]};
        tag_index[1]    <= step_index;
        tag_row[1]      <= row[2:0];
        for (int k = 2; k <= 4; k++) begin
            tag_index[k] <= tag_index[k - 1];
        end
        for (int k = 2; k <= 6; k++) begin
            tag_row[k] <= tag_row[k - 1];
        end
    end

    logic [63:0] read_data;

    assign read_data = tag_lane[4] ? cov_read_data[1] : cov_read_data[0];

    // ------------------------------------------------------------------------
    // Start index
    // ------------------------------------------------------------------------

    logic               pair_valid;
    logic               pair_first;
    logic signed [31:0] pair_value;
    logic [2:0]         pair_index;
    logic signed [31:0] largest;
    logic [2:0]         start_index;
    logic               pair_odd;

    assign pair_odd = $signed(read_data[31:0]) > $signed(read_data[63:32]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= tag_diagonal[4];
        end
    end

    always_ff @(posedge clk) begin
        pair_first <= tag_index[4] == 3'd0;
        pair_value <= pair_odd ? read_data[31:0] : read_data[63:32];
        pair_index <= {tag_index[4][1:0], pair_odd};
        if (pair_valid && (pair_first || pair_value > largest)) begin
            largest     <= pair_value;
            start_index <= pair_index;
        end
    end

    // ------------------------------------------------------------------------
    // Vector and row results
    // ------------------------------------------------------------------------

    logic signed [15:0] vector_re [8];
    logic signed [15:0] vector_im [8];
    logic signed [15:0] mantissa_re [8];
    logic signed [15:0] mantissa_im [8];
    logic [5:0]         exponent [8];
    logic [5:0]         length_max;
    logic signed [51:0] row_re;
    logic signed [51:0] row_im;

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    logic signed [31:0] entry_re;
    logic signed [31:0] entry_im;

    always_comb begin
        if (tag_on_diagonal[4]) begin
            entry_re = tag_odd[4] ? read_data[31:0] : read_data[63:32];
            entry_im = '0;
        end else begin
            entry_re = read_data[63:32];
            entry_im = read_data[31:0];
        end
    end

    // In half 0 the products are re R v_re and im R v_im, in half 1
    // re R v_im and im R v_re. The second term is negated by its vector
    // operand, above the diagonal in half 0 and below it in half 1.
    logic signed [31:0] operand_a [2];
    logic signed [16:0] operand_b [2];
    logic signed [15:0] select_re;
    logic signed [15:0] select_im;
    logic signed [15:0] select_second;
    logic               negate_second;

    assign select_re     = vector_re[tag_index[4]];
    assign select_im     = vector_im[tag_index[4]];
    assign select_second = tag_product[4] && tag_half[4] ? select_re : select_im;
    assign negate_second = tag_product[4] && tag_half[4] == tag_conjugate[4];

    always_ff @(posedge clk) begin
        if (tag_numerator[4]) begin
            if (tag_half[4]) begin
                operand_a[0] <= 32'(signed'(row_re[51:31]));
                operand_a[1] <= 32'(signed'(row_im[51:31]));
            end else begin
                operand_a[0] <= {1'b0, row_re[30:0]};
                operand_a[1] <= {1'b0, row_im[30:0]};
            end
        end else if (tag_denominator[4]) begin
            operand_a[0] <= 32'(select_re);
            operand_a[1] <= 32'(select_im);
        end else if (!tag_half[4]) begin
            operand_a[0] <= entry_re;
            operand_a[1] <= entry_im;
        end
        if (tag_product[4] && tag_half[4]) begin
            operand_b[0] <= 17'(select_im);
        end else begin
            operand_b[0] <= 17'(select_re);
        end
        if (negate_second) begin
            operand_b[1] <= -17'(select_second);
        end else begin
            operand_b[1] <= 17'(select_second);
        end
    end

    // ------------------------------------------------------------------------
    // Partial sums
    // ------------------------------------------------------------------------

    // Each vector operand is split at bit 8, high part signed and low part
    // unsigned, and the two products are summed by parts. This takes the
    // multiply over two stages.
    logic signed [41:0] part_high;
    logic signed [40:0] part_low;

    always_ff @(posedge clk) begin
        part_high <= 42'(operand_a[0] * signed'(operand_b[0][16:8])) + 42'(operand_a[1] * signed'(operand_b[1][16:8]));
        part_low  <= 41'(operand_a[0] * signed'({1'b0, operand_b[0][7:0]})) + 41'(operand_a[1] * signed'({1'b0, operand_b[1][7:0]}));
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    logic signed [51:0] accumulator_re;
    logic signed [51:0] accumulator_im;
    logic signed [51:0] numerator_low;
    logic signed [51:0] numerator_high;
    logic [34:0]        denominator;
    logic signed [51:0] base;
    logic signed [51:0] sum;

    always_comb begin
        if (tag_row_first[6]) begin
            base = '0;
        end else if (tag_numerator[6]) begin
            base = tag_half[6] ? numerator_high : numerator_low;
        end else if (tag_denominator[6]) begin
            base = 52'(signed'({1'b0, denominator}));
        end else begin
            base = tag_half[6] ? accumulator_im : accumulator_re;
        end
    end

    assign sum = base + (52'(part_high) <<< 8) + 52'(part_low);

    always_ff @(posedge clk) begin
        if (tag_product[6] && !tag_half[6]) begin
            accumulator_re <= sum;
            if (tag_row_last[6]) begin
                row_re <= sum;
            end
        end
        if (tag_product[6] && tag_half[6]) begin
            accumulator_im <= sum;
            if (tag_row_last[6]) begin
                row_im <= sum;
            end
        end
        if (tag_numerator[6] && !tag_half[6]) begin
            numerator_low <= sum;
        end
        if (tag_numerator[6] && tag_half[6]) begin
            numerator_high <= sum;
        end
        if (tag_denominator[6]) begin
            denominator <= sum[34:0];
        end
    end

    // ------------------------------------------------------------------------
    // Row length and mantissa
    // ------------------------------------------------------------------------

    function automatic logic [5:0] magnitude_bits(input logic [51:0] value);
        logic [51:0] magnitude;
        magnitude      = value[51] ? ~value : value;
        magnitude_bits = '0;
        for (int b = 0; b < 52; b++) begin
            if (magnitude[b]) begin
                magnitude_bits = 6'(b + 1);
            end
        end
    endfunction

    logic       length_valid;
    logic       length_first;
    logic [2:0] length_row;
    logic [5:0] length_re;
    logic [5:0] length_im;
    logic       store_valid;
    logic       store_first;
    logic [2:0] store_row;
    logic [5:0] row_length;
    logic [5:0] row_shift;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            length_valid <= 1'b0;
            store_valid  <= 1'b0;
        end else begin
            length_valid <= tag_product[6] && tag_row_last[6] && tag_half[6];
            store_valid  <= length_valid;
        end
    end

    assign length_re = magnitude_bits(row_re);
    assign length_im = magnitude_bits(row_im);

    always_ff @(posedge clk) begin
        length_first <= tag_first_row[6];
        length_row   <= tag_row[6];
        store_first  <= length_first;
        store_row    <= length_row;
        row_length   <= length_re > length_im ? length_re : length_im;
    end

    assign row_shift = row_length > 6'd15 ? row_length - 6'd15 : 6'd0;

    always_ff @(posedge clk) begin
        if (store_valid) begin
            mantissa_re[store_row] <= 16'(row_re >>> row_shift);
            mantissa_im[store_row] <= 16'(row_im >>> row_shift);
            exponent[store_row]    <= row_shift;
            if (store_first || row_length > length_max) begin
                length_max <= row_length;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Normalization
    // ------------------------------------------------------------------------

    // The next vector is written one entry a cycle from the third cycle of
    // a product on, each entry just before its first use.
    logic       convert;
    logic       convert_start;
    logic [2:0] convert_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            convert       <= 1'b0;
            convert_start <= 1'b0;
            convert_index <= '0;
        end else if (running && product != 4'd0 && row == 4'd0 && column == 4'd1 && !half) begin
            convert       <= 1'b1;
            convert_start <= product == 4'd1;
            convert_index <= '0;
        end else if (convert) begin
            convert_index <= convert_index + 3'd1;
            if (convert_index == 3'd7) begin
                convert <= 1'b0;
            end
        end
    end

    logic [5:0]         right_shift;
    logic [3:0]         left_shift;
    logic signed [15:0] shifted_re;
    logic signed [15:0] shifted_im;

    assign right_shift = length_max - 6'd15 - exponent[convert_index];
    assign left_shift  = 4'(6'd15 - length_max);

    always_comb begin
        if (length_max > 6'd15) begin
            shifted_re = mantissa_re[convert_index] >>> right_shift;
            shifted_im = mantissa_im[convert_index] >>> right_shift;
        end else begin
            shifted_re = mantissa_re[convert_index] <<< left_shift;
            shifted_im = mantissa_im[convert_index] <<< left_shift;
        end
    end

    always_ff @(posedge clk) begin
        if (convert) begin
            if (convert_start) begin
                vector_re[convert_index] <= convert_index == start_index ? 16'sd16384 : 16'sd0;
                vector_im[convert_index] <= '0;
            end else begin
                vector_re[convert_index] <= shifted_re;
                vector_im[convert_index] <= shifted_im;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Division
    // ------------------------------------------------------------------------

    logic        divide_start;
    logic        divide_done;
    logic [71:0] dividend;
    logic [35:0] quotient;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            divide_start <= 1'b0;
        end else begin
            divide_start <= tag_last_numerator[6];
        end
    end

    assign dividend = ({{20{numerator_high[51]}}, numerator_high} << 31) + {{20{numerator_low[51]}}, numerator_low};

    // The denominator is next written in the following slot, long after
    // the division has ended, so the divider reads it in place.
    sequential_divider u_divider (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (divide_start),
        .numerator   (dividend),
        .denominator (denominator),
        .done        (divide_done),
        .quotient    (quotient)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    logic [35:0] result [8];
    logic [2:0]  result_count;
    logic [2:0]  beat;
    logic        shift_result;

    assign eigen_data   = result[0];
    assign shift_result = divide_done || eigen_valid;

    always_ff @(posedge clk) begin
        if (shift_result) begin
            for (int k = 0; k < 7; k++) begin
                result[k] <= result[k + 1];
            end
            result[7] <= quotient;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_count <= '0;
            eigen_valid  <= 1'b0;
            beat         <= '0;
            done         <= 1'b0;
        end else begin
            done <= 1'b0;
            if (divide_done) begin
                result_count <= result_count + 3'd1;
                if (result_count == 3'd7) begin
                    eigen_valid <= 1'b1;
                    beat        <= '0;
                end
            end else if (eigen_valid) begin
                beat <= beat + 3'd1;
                if (beat == 3'd7) begin
                    eigen_valid <= 1'b0;
                end
                if (beat == 3'd6) begin
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
