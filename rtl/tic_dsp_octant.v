module tic_dsp_octant #(
    parameter WIDTH   = 18,
    parameter INVERSE = 0
) (
    input                         clk,
    input             [1:0]       turn,
    input      signed [WIDTH-1:0] in_re,
    input      signed [WIDTH-1:0] in_im,
    output reg signed [WIDTH-1:0] out_re,
    output reg signed [WIDTH-1:0] out_im
);

    // multiplies by the twiddle of turn eighths of a circle, clockwise unless INVERSE, with the
    // table's Q1.14 values, and leaves rounded and saturated four cycles after its inputs
    localparam SUM     = WIDTH + 2;
    localparam PRODUCT = WIDTH + 17;
    localparam [0:0] BACKWARD = INVERSE;

    wire [SUM-1:0] re = {{2{in_re[WIDTH-1]}}, in_re};
    wire [SUM-1:0] im = {{2{in_im[WIDTH-1]}}, in_im};
    wire [SUM-1:0] zero = {SUM{1'b0}};

    // both outputs are a signed sum of the two inputs, scaled by 16384 or 11585
    reg  [SUM-1:0] sum_re;
    reg  [SUM-1:0] sum_im;
    reg            diagonal;

    always @(posedge clk) begin
        diagonal <= turn[0];
        case ({BACKWARD, turn})
            3'b000: begin
                sum_re <= re;
                sum_im <= im;
            end
            3'b001: begin
                sum_re <= re + im;
                sum_im <= im - re;
            end
            3'b010: begin
                sum_re <= im;
                sum_im <= zero - re;
            end
            3'b011: begin
                sum_re <= im - re;
                sum_im <= zero - re - im;
            end
            3'b100: begin
                sum_re <= re;
                sum_im <= im;
            end
            3'b101: begin
                sum_re <= re - im;
                sum_im <= re + im;
            end
            3'b110: begin
                sum_re <= zero - im;
                sum_im <= re;
            end
            default: begin
                sum_re <= zero - re - im;
                sum_im <= re - im;
            end
        endcase
    end

    // 11585 = 11 * 1024 + 321, 16384 = 16 * 1024
    wire [PRODUCT-1:0] wide_re = {{(PRODUCT-SUM){sum_re[SUM-1]}}, sum_re};
    wire [PRODUCT-1:0] wide_im = {{(PRODUCT-SUM){sum_im[SUM-1]}}, sum_im};
    reg  [PRODUCT-1:0] high_re;
    reg  [PRODUCT-1:0] high_im;
    reg  [PRODUCT-1:0] low_re;
    reg  [PRODUCT-1:0] low_im;

    always @(posedge clk) begin
        if (diagonal) begin
            high_re <= (wide_re << 3) + (wide_re << 1) + wide_re;
            high_im <= (wide_im << 3) + (wide_im << 1) + wide_im;
            low_re  <= (wide_re << 8) + (wide_re << 6) + wide_re + 8192;
            low_im  <= (wide_im << 8) + (wide_im << 6) + wide_im + 8192;
        end else begin
            high_re <= wide_re << 4;
            high_im <= wide_im << 4;
            low_re  <= 8192;
            low_im  <= 8192;
        end
    end

    reg [PRODUCT-1:0] total_re;
    reg [PRODUCT-1:0] total_im;

    always @(posedge clk) begin
        total_re <= (high_re << 10) + low_re;
        total_im <= (high_im << 10) + low_im;
    end

    // saturate
    wire [PRODUCT-WIDTH-14:0] re_top = total_re[PRODUCT-1:WIDTH+13];
    wire [PRODUCT-WIDTH-14:0] im_top = total_im[PRODUCT-1:WIDTH+13];
    wire re_fits = (&re_top) | ~(|re_top);
    wire im_fits = (&im_top) | ~(|im_top);

    always @(posedge clk) begin
        if (re_fits) begin
            out_re <= total_re[WIDTH+13:14];
        end else begin
            out_re <= {total_re[PRODUCT-1], {(WIDTH-1){~total_re[PRODUCT-1]}}};
        end
        if (im_fits) begin
            out_im <= total_im[WIDTH+13:14];
        end else begin
            out_im <= {total_im[PRODUCT-1], {(WIDTH-1){~total_im[PRODUCT-1]}}};
        end
    end

endmodule
