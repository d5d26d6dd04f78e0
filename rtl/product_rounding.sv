// ============================================================================
// product_rounding.sv: rounded, saturated complex product from three terms
// ============================================================================

module product_rounding #(
    parameter int PRODUCT_WIDTH = 34,
    parameter int SHIFT         = 16
) (
    input  logic                            clk,
    input  logic signed [PRODUCT_WIDTH-1:0] common,
    input  logic signed [PRODUCT_WIDTH-1:0] imaginary_term,
    input  logic signed [PRODUCT_WIDTH-1:0] real_term,
    output logic signed [15:0]              product_re,
    output logic signed [15:0]              product_im
);

    localparam int                              WIDE_WIDTH = PRODUCT_WIDTH - SHIFT;
    localparam logic signed [PRODUCT_WIDTH-1:0] ROUNDING   = PRODUCT_WIDTH'(1) <<< (SHIFT - 1);

    // ------------------------------------------------------------------------
    // Rounded sums, low bits dropped
    // ------------------------------------------------------------------------

    logic signed [PRODUCT_WIDTH-1:0] full_re;
    logic signed [PRODUCT_WIDTH-1:0] full_im;
    logic signed [WIDE_WIDTH-1:0]    shifted_re;
    logic signed [WIDE_WIDTH-1:0]    shifted_im;

    assign full_re    = common - imaginary_term + ROUNDING;
    assign full_im    = common - real_term + ROUNDING;
    assign shifted_re = WIDE_WIDTH'(full_re >>> SHIFT);
    assign shifted_im = WIDE_WIDTH'(full_im >>> SHIFT);

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------

    function automatic logic signed [15:0] saturate(input logic signed [WIDE_WIDTH-1:0] value);
        if (value > WIDE_WIDTH'(32767)) begin
            return 16'sh7fff;
        end
        if (value < -WIDE_WIDTH'(32768)) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    always_ff @(posedge clk) begin
        product_re <= saturate(shifted_re);
        product_im <= saturate(shifted_im);
    end

endmodule
