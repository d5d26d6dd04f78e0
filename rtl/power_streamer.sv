// ============================================================================
// power_streamer.sv: per-bin power summed over eight antennas
// ============================================================================

module power_streamer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    output logic             read,
    output logic [7:0]       read_address,
    input  logic [7:0][31:0] profile_data,
    output logic             power_valid,
    output logic [35:0]      power_data,
    output logic             done
);

    // ------------------------------------------------------------------------
    // Bin order
    // ------------------------------------------------------------------------

    logic       reading;
    logic [7:0] bin;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            bin     <= '0;
        end else if (start) begin
            reading <= 1'b1;
            bin     <= '0;
        end else if (reading) begin
            reading <= (bin != 8'd255);
            bin     <= bin + 1'b1;
        end
    end

    // Bin n stands at address bitrev8(n) after the last stage
    logic [7:0] reversed_bin;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            reversed_bin[i] = bin[7-i];
        end
    end

    // Read requests
    logic last_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read      <= 1'b0;
            last_read <= 1'b0;
        end else begin
            read      <= reading;
            last_read <= reading && bin == 8'd255;
        end
    end

    always_ff @(posedge clk) begin
        read_address <= reversed_bin;
    end

    // Read data returns three cycles after the request
    logic [5:0] beat_valid;
    logic [5:0] beat_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= '0;
            beat_last  <= '0;
        end else begin
            beat_valid <= {beat_valid[4:0], read};
            beat_last  <= {beat_last[4:0], last_read};
        end
    end

    // ------------------------------------------------------------------------
    // Squares from byte products
    // ------------------------------------------------------------------------

    // x = 256 xh + xl with xh signed and xl unsigned, so
    // x^2 = 65536 xh^2 + 512 xh xl + xl^2, summed over re and im.
    logic [7:0][15:0] high_squares;
    logic [7:0][16:0] low_squares;
    logic [7:0][16:0] re_cross;
    logic [7:0][16:0] im_cross;

    for (genvar antenna = 0; antenna < 8; antenna++) begin : g_square
        logic signed [7:0] re_high;
        logic signed [7:0] im_high;
        logic signed [8:0] re_low;
        logic signed [8:0] im_low;

        assign re_high = profile_data[antenna][31:24];
        assign re_low  = {1'b0, profile_data[antenna][23:16]};
        assign im_high = profile_data[antenna][15:8];
        assign im_low  = {1'b0, profile_data[antenna][7:0]};

        always_ff @(posedge clk) begin
            high_squares[antenna] <= 16'(re_high * re_high) + 16'(im_high * im_high);
            low_squares[antenna]  <= 17'(re_low * re_low) + 17'(im_low * im_low);
            re_cross[antenna]     <= 17'(re_high * re_low);
            im_cross[antenna]     <= 17'(im_high * im_low);
        end
    end

    // ------------------------------------------------------------------------
    // Antenna sums
    // ------------------------------------------------------------------------

    // Cross terms can be negative. The pair sum is never negative and below
    // 2^33, so sign-extended terms added modulo 2^33 give it exactly.
    logic [3:0][32:0] pair_power;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        always_ff @(posedge clk) begin
            pair_power[pair] <= (33'(high_squares[2*pair]) << 16)
                              + (33'(high_squares[2*pair+1]) << 16)
                              + (33'($signed(re_cross[2*pair])) << 9)
                              + (33'($signed(im_cross[2*pair])) << 9)
                              + (33'($signed(re_cross[2*pair+1])) << 9)
                              + (33'($signed(im_cross[2*pair+1])) << 9)
                              + 33'(low_squares[2*pair])
                              + 33'(low_squares[2*pair+1]);
        end
    end

    always_ff @(posedge clk) begin
        power_data <= 36'(pair_power[0]) + 36'(pair_power[1]) + 36'(pair_power[2]) + 36'(pair_power[3]);
    end

    assign power_valid = beat_valid[5];
    assign done        = beat_last[5];

endmodule
