// ============================================================================
// eigen_combiner.sv: sum of the four row pairs' beats
// ============================================================================

module eigen_combiner (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       power_valid,
    input  logic [3:0]       eigen_valid,
    input  logic [3:0][36:0] row_sum,

    output logic             power_total,
    output logic             eigen_total,
    output logic [38:0]      total_data
);

    logic             quad_power;
    logic             quad_eigen;
    logic [1:0][37:0] quad_sum;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quad_power  <= 1'b0;
            quad_eigen  <= 1'b0;
            power_total <= 1'b0;
            eigen_total <= 1'b0;
        end else begin
            quad_power  <= &power_valid;
            quad_eigen  <= &eigen_valid;
            power_total <= quad_power;
            eigen_total <= quad_eigen;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            quad_sum[i] <= {1'b0, row_sum[2*i]} + {1'b0, row_sum[2*i+1]};
        end
        total_data <= {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
    end

endmodule
