module tic_correction_fold (
    input         clk,
    input  [71:0] bin_pair,
    input  [63:0] weight,
    output [17:0] fold_re,
    output [17:0] fold_im
);

    genvar j;

    wire signed [17:0] lo_re = bin_pair[17:0];
    wire signed [17:0] lo_im = bin_pair[35:18];
    wire signed [17:0] hi_re = bin_pair[53:36];
    wire signed [17:0] hi_im = bin_pair[71:54];

    // operand order per product: v0.re, v0.im, v1.re, v1.im
    wire [18*4-1:0] data_re = {hi_im, hi_re, lo_im, lo_re};
    wire [18*4-1:0] data_im = {hi_re, hi_im, lo_re, lo_im};

    // byte products, weights split into a signed high byte and an unsigned low byte
    reg [27*4-1:0] high_re;
    reg [27*4-1:0] high_im;
    reg [27*4-1:0] low_re;
    reg [27*4-1:0] low_im;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_product
            wire signed [8:0]  weight_low  = {1'b0, weight[16*j+:8]};
            wire signed [7:0]  weight_high = weight[16*j+8+:8];
            wire signed [17:0] a_re = data_re[18*j+:18];
            wire signed [17:0] a_im = data_im[18*j+:18];

            always @(posedge clk) begin
                high_re[27*j+:27] <= a_re * weight_high;
                high_im[27*j+:27] <= a_im * weight_high;
                low_re[27*j+:27] <= a_re * weight_low;
                low_im[27*j+:27] <= a_im * weight_low;
            end
        end
    endgenerate

    // first adds, the real part subtracts the imaginary weight products
    reg signed [27:0] high_re_v0;
    reg signed [27:0] high_re_v1;
    reg signed [27:0] high_im_v0;
    reg signed [27:0] high_im_v1;
    reg signed [27:0] low_re_v0;
    reg signed [27:0] low_re_v1;
    reg signed [27:0] low_im_v0;
    reg signed [27:0] low_im_v1;

    always @(posedge clk) begin
        high_re_v0 <= $signed(high_re[26:0]) - $signed(high_re[53:27]);
        high_re_v1 <= $signed(high_re[80:54]) - $signed(high_re[107:81]);
        high_im_v0 <= $signed(high_im[26:0]) + $signed(high_im[53:27]);
        high_im_v1 <= $signed(high_im[80:54]) + $signed(high_im[107:81]);
        low_re_v0 <= $signed(low_re[26:0]) - $signed(low_re[53:27]);
        low_re_v1 <= $signed(low_re[80:54]) - $signed(low_re[107:81]);
        low_im_v0 <= $signed(low_im[26:0]) + $signed(low_im[53:27]);
        low_im_v1 <= $signed(low_im[80:54]) + $signed(low_im[107:81]);
    end

    // second adds, the low sum carries the rounding half
    reg signed [28:0] high_re_sum;
    reg signed [28:0] high_im_sum;
    // the low byte sums' bits 7:0 cannot reach the result
    // verilator lint_off UNUSEDSIGNAL
    reg signed [28:0] low_re_sum;
    reg signed [28:0] low_im_sum;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk) begin
        high_re_sum <= high_re_v0 + high_re_v1;
        high_im_sum <= high_im_v0 + high_im_v1;
        low_re_sum <= low_re_v0 + low_re_v1 + 29'sd8192;
        low_im_sum <= low_im_v0 + low_im_v1 + 29'sd8192;
    end

    // combine
    wire signed [29:0] low_re_carry = {{9{low_re_sum[28]}}, low_re_sum[28:8]};
    wire signed [29:0] low_im_carry = {{9{low_im_sum[28]}}, low_im_sum[28:8]};

    reg signed [29:0] total_re;
    reg signed [29:0] total_im;

    always @(posedge clk) begin
        total_re <= high_re_sum + low_re_carry;
        total_im <= high_im_sum + low_im_carry;
    end

    // shift by 6 and saturate
    reg [17:0] result_re;
    reg [17:0] result_im;

    always @(posedge clk) begin
        if (total_re > 30'sd8388607) begin
            result_re <= 18'h1ffff;
        end else if (total_re < -30'sd8388608) begin
            result_re <= 18'h20000;
        end else begin
            result_re <= total_re[23:6];
        end

        if (total_im > 30'sd8388607) begin
            result_im <= 18'h1ffff;
        end else if (total_im < -30'sd8388608) begin
            result_im <= 18'h20000;
        end else begin
            result_im <= total_im[23:6];
        end
    end

    assign fold_re = result_re;
    assign fold_im = result_im;

endmodule
