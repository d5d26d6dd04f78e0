// ============================================================================
// complex_multiplier.sv: three exact products of a complex multiply
// ============================================================================

module complex_multiplier #(
    parameter int DATA_WIDTH = 17
) (
    input  logic                            clk,
    input  logic signed [DATA_WIDTH-1:0]    data_re,
    input  logic signed [DATA_WIDTH-1:0]    data_im,
    input  logic signed [DATA_WIDTH:0]      data_sum,
    input  logic signed [15:0]              coefficient_re,
    input  logic signed [16:0]              coefficient_sum,
    input  logic signed [16:0]              coefficient_difference,
    output logic signed [DATA_WIDTH+16:0]   common,
    output logic signed [DATA_WIDTH+16:0]   imaginary_term,
    output logic signed [DATA_WIDTH+16:0]   real_term
);

    // The caller forms data_sum = data_re + data_im, coefficient_sum = re + im
    // and coefficient_difference = re - im of the coefficient, in earlier
    // stages whose paths are short, so that three products replace four:
    // product_re = common - imaginary_term, product_im = common - real_term.
    localparam int PRODUCT_WIDTH = DATA_WIDTH + 17;

    always_ff @(posedge clk) begin
        common         <= PRODUCT_WIDTH'(coefficient_re * data_sum);
        imaginary_term <= PRODUCT_WIDTH'(data_im * coefficient_sum);
        real_term      <= PRODUCT_WIDTH'(data_re * coefficient_difference);
    end

endmodule
