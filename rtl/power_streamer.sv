// ============================================================================
// power_streamer.sv: per-bin power summed over eight antennas
// ============================================================================

module power_streamer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    output logic [7:0]       read,
    output logic [7:0]       read_address,
    input  logic [7:0][31:0] profile_data,
    output logic [1:0]       sum_write,
    output logic [6:0]       sum_write_address,
    output logic [34:0]      sum_write_data,
    output logic [1:0]       sum_read,
    output logic [6:0]       sum_read_address,
    input  logic [1:0][63:0] sum_read_data,
    output logic             power_valid,
    output logic [35:0]      power_data,
    output logic             done
);

    // The stream reads bin 255 in the cycle after its sum is written
    localparam logic [9:0] STREAM_STEP = 10'd774;

    // ------------------------------------------------------------------------
    // Sum pass order
    // ------------------------------------------------------------------------

    // Two antennas a cycle, four cycles a bin
    logic       filling;
    logic [9:0] fill_step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            filling   <= 1'b0;
            fill_step <= '0;
        end else if (start) begin
            filling   <= 1'b1;
            fill_step <= '0;
        end else if (filling) begin
            filling   <= (fill_step != 10'd1023);
            fill_step <= fill_step + 1'b1;
        end
    end

    // Bin n stands at address bitrev8(n) after the last stage
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            read_address[i] = fill_step[9-i];
        end
        for (int memory = 0; memory < 8; memory++) begin
            read[memory] = filling && fill_step[1:0] == 2'(memory / 2);
        end
    end

    // Read data returns three cycles after the request
    logic [2:0]      fill_valid;
    logic [1:0][1:0] fill_pair;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_valid <= '0;
        end else begin
            fill_valid <= {fill_valid[1:0], filling};
        end
    end

    always_ff @(posedge clk) begin
        fill_pair <= {fill_pair[0], fill_step[1:0]};
    end

    // ------------------------------------------------------------------------
    // Squares from byte products
    // ------------------------------------------------------------------------

    // Antenna pair of the beat, one-hot for a shallow select
    logic [3:0] pair_select;

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 4; pair++) begin
            pair_select[pair] <= fill_pair[1] == 2'(pair);
        end
    end

    logic [1:0][31:0] pair_next;
    logic [1:0][31:0] pair_data;

    always_comb begin
        pair_next = '0;
        for (int pair = 0; pair < 4; pair++) begin
            pair_next = pair_next | ({profile_data[2*pair+1], profile_data[2*pair]} & {64{pair_select[pair]}});
        end
    end

    always_ff @(posedge clk) begin
        pair_data <= pair_next;
    end

    // x = 256 xh + xl with xh signed and xl unsigned, so
    // x^2 = 65536 xh^2 + 512 xh xl + xl^2, summed over re and im.
    logic [1:0][15:0] high_squares;
    logic [1:0][16:0] low_squares;
    logic [1:0][17:0] cross_products;

    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_square
        logic signed [7:0] re_high;
        logic signed [7:0] im_high;
        logic signed [8:0] re_low;
        logic signed [8:0] im_low;

        assign re_high = pair_data[antenna][31:24];
        assign re_low  = {1'b0, pair_data[antenna][23:16]};
        assign im_high = pair_data[antenna][15:8];
        assign im_low  = {1'b0, pair_data[antenna][7:0]};

        always_ff @(posedge clk) begin
            high_squares[antenna]   <= 16'(re_high * re_high) + 16'(im_high * im_high);
            low_squares[antenna]    <= 17'(re_low * re_low) + 17'(im_low * im_low);
            cross_products[antenna] <= 18'(re_high * re_low) + 18'(im_high * im_low);
        end
    end

    // First and last pair of a bin, through the select and square stages
    logic [1:0] first_pair;
    logic [1:0] last_pair;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_pair <= '0;
        end else begin
            last_pair <= {last_pair[0], fill_valid[2] && pair_select[3]};
        end
    end

    always_ff @(posedge clk) begin
        first_pair <= {first_pair[0], pair_select[0]};
    end

    // ------------------------------------------------------------------------
    // Bin sums
    // ------------------------------------------------------------------------

    // Cross terms can be negative. Each partial sum is never negative and
    // below 2^35, so sign-extended terms added modulo 2^35 give it exactly.
    logic [34:0] partial_sum;

    always_comb begin
        partial_sum = (35'(high_squares[0]) << 16)
                    + (35'(high_squares[1]) << 16)
                    + (35'($signed(cross_products[0])) << 9)
                    + (35'($signed(cross_products[1])) << 9)
                    + 35'(low_squares[0])
                    + 35'(low_squares[1]);
        if (!first_pair[1]) begin
            partial_sum = partial_sum + sum_write_data;
        end
    end

    always_ff @(posedge clk) begin
        sum_write_data <= partial_sum;
    end

    // Bin n goes to covariance memory n[0] at word n[7:1]
    logic [7:0] store_bin;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_write <= '0;
            store_bin <= '0;
        end else begin
            sum_write[0] <= last_pair[1] && !store_bin[0];
            sum_write[1] <= last_pair[1] && store_bin[0];
            if (start) begin
                store_bin <= '0;
            end else if (|sum_write) begin
                store_bin <= store_bin + 1'b1;
            end
        end
    end

    assign sum_write_address = store_bin[7:1];

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    logic       streaming;
    logic [7:0] stream_bin;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            streaming  <= 1'b0;
            stream_bin <= '0;
        end else if (start) begin
            streaming  <= 1'b0;
            stream_bin <= '0;
        end else if (filling && fill_step == STREAM_STEP) begin
            streaming <= 1'b1;
        end else if (streaming) begin
            streaming  <= (stream_bin != 8'd255);
            stream_bin <= stream_bin + 1'b1;
        end
    end

    assign sum_read[0]      = streaming && !stream_bin[0];
    assign sum_read[1]      = streaming && stream_bin[0];
    assign sum_read_address = stream_bin[7:1];

    // Sum words return three cycles after the request
    logic [2:0] beat_valid;
    logic [2:0] beat_last;
    logic [2:0] beat_memory;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= '0;
            beat_last  <= '0;
        end else begin
            beat_valid <= {beat_valid[1:0], streaming};
            beat_last  <= {beat_last[1:0], streaming && stream_bin == 8'd255};
        end
    end

    always_ff @(posedge clk) begin
        beat_memory <= {beat_memory[1:0], stream_bin[0]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
            done        <= 1'b0;
        end else begin
            power_valid <= beat_valid[2];
            done        <= beat_last[2];
        end
    end

    // Held between streams, because the port shows the last beat
    logic [34:0] beat_power;

    always_ff @(posedge clk) begin
        if (beat_valid[2]) begin
            beat_power <= sum_read_data[beat_memory[2]][34:0];
        end
    end

    assign power_data = {1'b0, beat_power};

endmodule
