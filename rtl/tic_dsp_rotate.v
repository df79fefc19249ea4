module tic_dsp_rotate #(
    parameter WIDTH   = 18,
    parameter INVERSE = 0
) (
    input                         clk,
    input                         rotate,
    input      signed [WIDTH-1:0] in_re,
    input      signed [WIDTH-1:0] in_im,
    output reg signed [WIDTH-1:0] out_re,
    output reg signed [WIDTH-1:0] out_im
);

    // multiply by -j, or by +j with INVERSE, where rotate is set
    wire signed [WIDTH:0] negate_re = -in_re;
    wire signed [WIDTH:0] negate_im = -in_im;
    wire signed [WIDTH-1:0] limit = {1'b0, {(WIDTH-1){1'b1}}};
    wire signed [WIDTH-1:0] minus_re = (negate_re[WIDTH] != negate_re[WIDTH-1]) ? limit : negate_re[WIDTH-1:0];
    wire signed [WIDTH-1:0] minus_im = (negate_im[WIDTH] != negate_im[WIDTH-1]) ? limit : negate_im[WIDTH-1:0];

    always @(posedge clk) begin
        if (!rotate) begin
            out_re <= in_re;
            out_im <= in_im;
        end else if (INVERSE) begin
            out_re <= minus_im;
            out_im <= in_re;
        end else begin
            out_re <= in_im;
            out_im <= minus_re;
        end
    end

endmodule
