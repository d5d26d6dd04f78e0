// ============================================================================
// shared_multiplier.sv: loader and inverse FFT complex products
// ============================================================================

module shared_multiplier (
    input  logic               clk,
    input  logic [5:0]         ifft_claim,
    input  logic signed [15:0] loader_data_re,
    input  logic signed [15:0] loader_data_im,
    input  logic signed [16:0] loader_data_sum,
    input  logic signed [15:0] loader_coefficient_re,
    input  logic signed [16:0] loader_coefficient_sum,
    input  logic signed [16:0] loader_coefficient_difference,
    input  logic signed [16:0] ifft_data_re,
    input  logic signed [16:0] ifft_data_im,
    input  logic signed [17:0] ifft_data_sum,
    input  logic signed [15:0] ifft_coefficient_re,
    input  logic signed [16:0] ifft_coefficient_sum,
    input  logic signed [16:0] ifft_coefficient_difference,
    output logic signed [33:0] common,
    output logic signed [33:0] imaginary_term,
    output logic signed [33:0] real_term
);

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------

    // The load and the inverse FFT never overlap, so the inverse FFT's valid
    // train alone picks the operands. The claim arrives in six copies, one for
    // each operand, to keep the fan-out of each near 17.
    logic signed [16:0] data_re;
    logic signed [16:0] data_im;
    logic signed [17:0] data_sum;
    logic signed [15:0] coefficient_re;
    logic signed [16:0] coefficient_sum;
    logic signed [16:0] coefficient_difference;

    always_ff @(posedge clk) begin
        data_re                <= ifft_claim[0] ? ifft_data_re : 17'(loader_data_re);
        data_im                <= ifft_claim[1] ? ifft_data_im : 17'(loader_data_im);
        data_sum               <= ifft_claim[2] ? ifft_data_sum : 18'(loader_data_sum);
        coefficient_re         <= ifft_claim[3] ? ifft_coefficient_re : loader_coefficient_re;
        coefficient_sum        <= ifft_claim[4] ? ifft_coefficient_sum : loader_coefficient_sum;
        coefficient_difference <= ifft_claim[5] ? ifft_coefficient_difference : loader_coefficient_difference;
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    complex_multiplier #(
        .DATA_WIDTH(17)
    ) u_products (
        .clk                   (clk),
        .data_re               (data_re),
        .data_im               (data_im),
        .data_sum              (data_sum),
        .coefficient_re        (coefficient_re),
        .coefficient_sum       (coefficient_sum),
        .coefficient_difference(coefficient_difference),
        .common                (common),
        .imaginary_term        (imaginary_term),
        .real_term             (real_term)
    );

endmodule
