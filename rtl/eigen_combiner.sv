// ============================================================================
// eigen_combiner.sv: per-slot sum of the partitions' eigenvalues
// ============================================================================

module eigen_combiner (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [7:0]       eigen_valid,
    input  logic [7:0][35:0] eigen_data,

    output logic             total_valid,
    output logic [38:0]      total_data
);

    logic             pair_valid;
    logic [3:0][36:0] pair_sum;
    logic             quad_valid;
    logic [1:0][37:0] quad_sum;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_valid  <= 1'b0;
            quad_valid  <= 1'b0;
            total_valid <= 1'b0;
        end else begin
            pair_valid  <= &eigen_valid;
            quad_valid  <= pair_valid;
            total_valid <= quad_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            pair_sum[i] <= {1'b0, eigen_data[2*i]} + {1'b0, eigen_data[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            quad_sum[i] <= {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
        end
        total_data <= {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
    end

endmodule
