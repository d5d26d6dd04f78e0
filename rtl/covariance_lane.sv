// ============================================================================
// covariance_lane.sv: one covariance memory's product and accumulate path
// ============================================================================

module covariance_lane (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             load,
    input  logic [7:0][31:0] profile_data,
    input  logic             op_valid,
    input  logic             op_first,
    input  logic [6:0]       op_address,
    input  logic [2:0]       op_row,
    input  logic [2:0]       op_column,
    input  logic             op_diagonal,
    input  logic [63:0]      cov_read_data,
    output logic             cov_write,
    output logic [6:0]       cov_write_address,
    output logic [63:0]      cov_write_data
);

    // ------------------------------------------------------------------------
    // Bin vector
    // ------------------------------------------------------------------------

    logic [7:0][31:0] vector;

    always_ff @(posedge clk) begin
        if (load) begin
            vector <= profile_data;
        end
    end

    // ------------------------------------------------------------------------
    // Step pipeline
    // ------------------------------------------------------------------------

    // The read for a word goes out with op_valid, so the operand select
    // runs one cycle later to meet the read data with the partial products.
    logic [3:1] stage_valid;
    logic [3:1] stage_first;
    logic [6:0] stage_address [1:3];
    logic [2:0] stage_row;
    logic [2:0] stage_column;
    logic       stage_diagonal;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[2:1], op_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_first      <= {stage_first[2:1], op_first};
        stage_address[1] <= op_address;
        stage_address[2] <= stage_address[1];
        stage_address[3] <= stage_address[2];
        stage_row        <= op_row;
        stage_column     <= op_column;
        stage_diagonal   <= op_diagonal;
    end

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------

    logic [31:0] x_row;
    logic [31:0] x_column;
    logic [31:0] x_pair;

    assign x_row    = vector[stage_row];
    assign x_column = vector[stage_column];
    assign x_pair   = stage_diagonal ? x_row : x_column;

    // A forms re_i re_j + im_i im_j, or the even diagonal entry.
    // B forms im_i re_j - re_i im_j, or the odd diagonal entry. The
    // subtraction is folded into a negated 17-bit left operand.
    logic signed [15:0] a_left_1;
    logic signed [15:0] a_right_1;
    logic signed [15:0] a_left_2;
    logic signed [15:0] a_right_2;
    logic signed [15:0] b_left_1;
    logic signed [15:0] b_right_1;
    logic signed [16:0] b_left_2;
    logic signed [15:0] b_right_2;

    always_ff @(posedge clk) begin
        a_left_1  <= x_row[31:16];
        a_right_1 <= x_pair[31:16];
        a_left_2  <= x_row[15:0];
        a_right_2 <= x_pair[15:0];
        b_left_1  <= stage_diagonal ? x_column[31:16] : x_row[15:0];
        b_right_1 <= x_column[31:16];
        b_left_2  <= stage_diagonal ? 17'(signed'(x_column[15:0])) : -17'(signed'(x_row[31:16]));
        b_right_2 <= x_column[15:0];
    end

    // ------------------------------------------------------------------------
    // Partial sums
    // ------------------------------------------------------------------------

    // Each right operand is split at bit 8, high half signed and low half
    // unsigned, and the two products of A or B are summed by halves. This
    // takes the multiply over two stages.
    logic signed [24:0] a_high;
    logic signed [24:0] a_low;
    logic signed [24:0] b_high;
    logic signed [24:0] b_low;

    always_ff @(posedge clk) begin
        a_high <= a_left_1 * signed'(a_right_1[15:8]) + a_left_2 * signed'(a_right_2[15:8]);
        a_low  <= 25'(a_left_1 * signed'({1'b0, a_right_1[7:0]})) + 25'(a_left_2 * signed'({1'b0, a_right_2[7:0]}));
        b_high <= b_left_1 * signed'(b_right_1[15:8]) + b_left_2 * signed'(b_right_2[15:8]);
        b_low  <= 25'(b_left_1 * signed'({1'b0, b_right_1[7:0]})) + 25'(b_left_2 * signed'({1'b0, b_right_2[7:0]}));
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    // (base + (sum >>> 4)) mod 2^32 is bits 35:4 of 16 base + sum, so the
    // product sum and the accumulate share one adder.
    logic [35:0] a_base;
    logic [35:0] b_base;
    logic [31:0] a_total;
    logic [31:0] b_total;

    assign a_base = stage_first[3] ? '0 : {cov_read_data[63:32], 4'b0};
    assign b_base = stage_first[3] ? '0 : {cov_read_data[31:0], 4'b0};

    assign a_total = 32'((a_base + (36'(a_high) <<< 8) + 36'(a_low)) >> 4);
    assign b_total = 32'((b_base + (36'(b_high) <<< 8) + 36'(b_low)) >> 4);

    always_ff @(posedge clk) begin
        cov_write_data[63:32] <= a_total;
        cov_write_data[31:0]  <= b_total;
        cov_write_address     <= stage_address[3];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cov_write <= 1'b0;
        end else begin
            cov_write <= stage_valid[3];
        end
    end

endmodule
