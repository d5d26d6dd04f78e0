// ============================================================================
// complex_multiplier.sv: three-stage rounded, saturated complex product
// ============================================================================

module complex_multiplier #(
    parameter int DATA_WIDTH = 17,
    parameter int SHIFT      = 16
) (
    input  logic                         clk,
    input  logic signed [DATA_WIDTH-1:0] data_re,
    input  logic signed [DATA_WIDTH-1:0] data_im,
    input  logic signed [15:0]           coefficient_re,
    input  logic signed [15:0]           coefficient_im,
    output logic signed [15:0]           product_re,
    output logic signed [15:0]           product_im
);

    localparam int HIGH_WIDTH  = DATA_WIDTH - 8;
    localparam int PIECE_WIDTH = DATA_WIDTH + 1;
    localparam int SUM_WIDTH   = DATA_WIDTH + 18;
    localparam int WIDE_WIDTH  = SUM_WIDTH - SHIFT;

    // Byte halves, the low ones unsigned
    logic signed [HIGH_WIDTH-1:0] re_high;
    logic signed [HIGH_WIDTH-1:0] im_high;
    logic signed [8:0]            re_low;
    logic signed [8:0]            im_low;
    logic signed [7:0]            coefficient_re_high;
    logic signed [7:0]            coefficient_im_high;
    logic signed [8:0]            coefficient_re_low;
    logic signed [8:0]            coefficient_im_low;

    assign re_high             = data_re[DATA_WIDTH-1:8];
    assign im_high             = data_im[DATA_WIDTH-1:8];
    assign re_low              = {1'b0, data_re[7:0]};
    assign im_low              = {1'b0, data_im[7:0]};
    assign coefficient_re_high = coefficient_re[15:8];
    assign coefficient_im_high = coefficient_im[15:8];
    assign coefficient_re_low  = {1'b0, coefficient_re[7:0]};
    assign coefficient_im_low  = {1'b0, coefficient_im[7:0]};

    // Stage 1: byte products, so that no carry chain is longer than a piece
    typedef logic signed [PIECE_WIDTH-1:0] piece_t;

    piece_t re_times_re [4];
    piece_t im_times_im [4];
    piece_t re_times_im [4];
    piece_t im_times_re [4];

    always_ff @(posedge clk) begin
        re_times_re[0] <= PIECE_WIDTH'(re_high * coefficient_re_high);
        re_times_re[1] <= PIECE_WIDTH'(re_high * coefficient_re_low);
        re_times_re[2] <= PIECE_WIDTH'(re_low * coefficient_re_high);
        re_times_re[3] <= PIECE_WIDTH'(re_low * coefficient_re_low);
        im_times_im[0] <= PIECE_WIDTH'(im_high * coefficient_im_high);
        im_times_im[1] <= PIECE_WIDTH'(im_high * coefficient_im_low);
        im_times_im[2] <= PIECE_WIDTH'(im_low * coefficient_im_high);
        im_times_im[3] <= PIECE_WIDTH'(im_low * coefficient_im_low);
        re_times_im[0] <= PIECE_WIDTH'(re_high * coefficient_im_high);
        re_times_im[1] <= PIECE_WIDTH'(re_high * coefficient_im_low);
        re_times_im[2] <= PIECE_WIDTH'(re_low * coefficient_im_high);
        re_times_im[3] <= PIECE_WIDTH'(re_low * coefficient_im_low);
        im_times_re[0] <= PIECE_WIDTH'(im_high * coefficient_re_high);
        im_times_re[1] <= PIECE_WIDTH'(im_high * coefficient_re_low);
        im_times_re[2] <= PIECE_WIDTH'(im_low * coefficient_re_high);
        im_times_re[3] <= PIECE_WIDTH'(im_low * coefficient_re_low);
    end

    function automatic logic signed [SUM_WIDTH-1:0] product(input piece_t pieces [4]);
        return (SUM_WIDTH'(pieces[0]) <<< 16)
             + (SUM_WIDTH'(pieces[1]) <<< 8)
             + (SUM_WIDTH'(pieces[2]) <<< 8)
             + SUM_WIDTH'(pieces[3]);
    endfunction

    // Stage 2: rounded sums, low bits dropped
    localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< (SHIFT - 1);

    logic signed [SUM_WIDTH-1:0] full_re;
    logic signed [SUM_WIDTH-1:0] full_im;
    logic signed [WIDE_WIDTH-1:0] shifted_re;
    logic signed [WIDE_WIDTH-1:0] shifted_im;

    assign full_re = product(re_times_re) - product(im_times_im) + ROUNDING;
    assign full_im = product(re_times_im) + product(im_times_re) + ROUNDING;

    always_ff @(posedge clk) begin
        shifted_re <= WIDE_WIDTH'(full_re >>> SHIFT);
        shifted_im <= WIDE_WIDTH'(full_im >>> SHIFT);
    end

    // Stage 3: saturation
    always_ff @(posedge clk) begin
        product_re <= saturate(shifted_re);
        product_im <= saturate(shifted_im);
    end

    function automatic logic signed [15:0] saturate(input logic signed [WIDE_WIDTH-1:0] value);
        if (value > WIDE_WIDTH'(32767)) begin
            return 16'sh7fff;
        end
        if (value < -WIDE_WIDTH'(32768)) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

endmodule
