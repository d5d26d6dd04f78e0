// ============================================================================
// covariance_lane.sv: shared product and accumulate path
// ============================================================================

module covariance_lane (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [7:0][31:0] profile_data,
    input  logic             op_valid,
    input  logic             op_first,
    input  logic             op_second,
    input  logic             op_memory,
    input  logic [6:0]       op_address,
    input  logic [1:0][63:0] cov_read_data,
    output logic [1:0]       cov_write,
    output logic [6:0]       cov_write_address,
    output logic [63:0]      cov_write_data
);

    // ------------------------------------------------------------------------
    // Step pipeline
    // ------------------------------------------------------------------------

    // The read for a step goes out with op_valid, and its data meets the
    // products three cycles later.
    logic [3:1] stage_valid;
    logic [3:1] stage_first;
    logic [3:1] stage_memory;
    logic [6:0] stage_address [1:3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[2:1], op_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_first      <= {stage_first[2:1], op_first};
        stage_memory     <= {stage_memory[2:1], op_memory};
        stage_address[1] <= op_address;
        stage_address[2] <= stage_address[1];
        stage_address[3] <= stage_address[2];
    end

    // ------------------------------------------------------------------------
    // Word to entry
    // ------------------------------------------------------------------------

    // A diagonal word takes two steps with row and column on one antenna,
    // 2i in the first and 2i + 1 in the second.
    logic [2:0] entry_row;
    logic [2:0] entry_column;

    always_comb begin
        case (op_address[4:0])
            5'd0:    {entry_row, entry_column} = {3'd0, 3'd1};
            5'd1:    {entry_row, entry_column} = {3'd0, 3'd2};
            5'd2:    {entry_row, entry_column} = {3'd0, 3'd3};
            5'd3:    {entry_row, entry_column} = {3'd0, 3'd4};
            5'd4:    {entry_row, entry_column} = {3'd0, 3'd5};
            5'd5:    {entry_row, entry_column} = {3'd0, 3'd6};
            5'd6:    {entry_row, entry_column} = {3'd0, 3'd7};
            5'd7:    {entry_row, entry_column} = {3'd1, 3'd2};
            5'd8:    {entry_row, entry_column} = {3'd1, 3'd3};
            5'd9:    {entry_row, entry_column} = {3'd1, 3'd4};
            5'd10:   {entry_row, entry_column} = {3'd1, 3'd5};
            5'd11:   {entry_row, entry_column} = {3'd1, 3'd6};
            5'd12:   {entry_row, entry_column} = {3'd1, 3'd7};
            5'd13:   {entry_row, entry_column} = {3'd2, 3'd3};
            5'd14:   {entry_row, entry_column} = {3'd2, 3'd4};
            5'd15:   {entry_row, entry_column} = {3'd2, 3'd5};
            5'd16:   {entry_row, entry_column} = {3'd2, 3'd6};
            5'd17:   {entry_row, entry_column} = {3'd2, 3'd7};
            5'd18:   {entry_row, entry_column} = {3'd3, 3'd4};
            5'd19:   {entry_row, entry_column} = {3'd3, 3'd5};
            5'd20:   {entry_row, entry_column} = {3'd3, 3'd6};
            5'd21:   {entry_row, entry_column} = {3'd3, 3'd7};
            5'd22:   {entry_row, entry_column} = {3'd4, 3'd5};
            5'd23:   {entry_row, entry_column} = {3'd4, 3'd6};
            5'd24:   {entry_row, entry_column} = {3'd4, 3'd7};
            5'd25:   {entry_row, entry_column} = {3'd5, 3'd6};
            5'd26:   {entry_row, entry_column} = {3'd5, 3'd7};
            5'd27:   {entry_row, entry_column} = {3'd6, 3'd7};
            default: {entry_row, entry_column} = {op_address[1:0], op_second, op_address[1:0], op_second};
        endcase
    end

    logic [2:0] stage_row;
    logic [2:0] stage_column;
    logic       stage_second;

    always_ff @(posedge clk) begin
        stage_row    <= entry_row;
        stage_column <= entry_column;
        stage_second <= op_second;
    end

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------

    // profile_data is the bin vector itself. The profile memories hold their
    // read data between fetches, so no copy of the vector is kept here.
    logic signed [15:0] row_re;
    logic signed [15:0] row_im;
    logic signed [15:0] column_re;
    logic signed [15:0] column_im;
    logic signed [16:0] column_sum;
    logic signed [16:0] column_difference;

    assign {row_re, row_im}       = profile_data[stage_row];
    assign {column_re, column_im} = profile_data[stage_column];
    assign column_sum             = 17'(column_re) + 17'(column_im);
    assign column_difference      = 17'(column_re) - 17'(column_im);

    // With r the row and c the column value, A = k1 + k3 and B = k1 + k2
    // are re_r re_c + im_r im_c and im_r re_c - re_r im_c for
    //   k1 = im_c (im_r - re_r), k2 = im_r (re_c - im_c), k3 = re_r (re_c + im_c).
    // On a diagonal word r = c, so A is the first entry and B is zero. The
    // second step swaps the operands of k2 and k3, which makes A zero and B
    // the second entry.
    logic signed [16:0] k1_left;
    logic signed [15:0] k1_right;
    logic signed [16:0] k2_left;
    logic signed [15:0] k2_right;
    logic signed [16:0] k3_left;
    logic signed [15:0] k3_right;

    always_ff @(posedge clk) begin
        k1_left  <= 17'(row_im) - 17'(row_re);
        k1_right <= column_im;
        k2_left  <= stage_second ? column_sum : column_difference;
        k2_right <= stage_second ? row_re : row_im;
        k3_left  <= stage_second ? column_difference : column_sum;
        k3_right <= stage_second ? row_im : row_re;
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    // Each 17 x 16 product takes one whole stage, about 21 cells deep. The
    // select and accumulate stages on either side keep some slack.
    logic signed [32:0] k1;
    logic signed [32:0] k2;
    logic signed [32:0] k3;

    always_ff @(posedge clk) begin
        k1 <= k1_left * k1_right;
        k2 <= k2_left * k2_right;
        k3 <= k3_left * k3_right;
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    // (base + (sum >>> 4)) mod 2^32 is bits 35:4 of 16 base + sum, so the
    // product sum and the accumulate share one adder. The write goes out
    // unregistered, because partition_control registers it.
    logic [63:0] base;
    logic [35:0] a_sum;
    logic [35:0] b_sum;

    always_comb begin
        base = '0;
        if (!stage_first[3]) begin
            base = cov_read_data[stage_memory[3]];
        end
    end

    assign a_sum = {base[63:32], 4'b0} + 36'(k1) + 36'(k3);
    assign b_sum = {base[31:0], 4'b0} + 36'(k1) + 36'(k2);

    assign cov_write_data    = {a_sum[35:4], b_sum[35:4]};
    assign cov_write_address = stage_address[3];
    assign cov_write[0]      = stage_valid[3] && !stage_memory[3];
    assign cov_write[1]      = stage_valid[3] && stage_memory[3];

endmodule
