module tic_correction_fold (
    input         clk,
    input  [71:0] bin_pair,
    input  [63:0] weight,
    output [17:0] fold_re,
    output [17:0] fold_im
);

    genvar j;

    // three products per weight, re = c(a+b) - b(c+d) and im = c(a+b) + a(d-c), with bin
    // a + jb and weight c + jd
    reg [27*2-1:0] first_high;
    reg [27*2-1:0] first_low;
    reg [27*2-1:0] second_high;
    reg [27*2-1:0] second_low;
    reg [27*2-1:0] third_high;
    reg [27*2-1:0] third_low;

    generate
        for (j = 0; j < 2; j = j + 1) begin : g_product
            wire signed [17:0] bin_re = bin_pair[36*j+:18];
            wire signed [17:0] bin_im = bin_pair[36*j+18+:18];
            wire signed [15:0] weight_re = weight[32*j+:16];
            wire signed [15:0] weight_im = weight[32*j+16+:16];

            // pre-adds
            reg signed [18:0] data_sum;
            reg signed [17:0] data_re;
            reg signed [17:0] data_im;
            reg signed [15:0] coef_re;
            reg signed [16:0] coef_diff;
            reg signed [16:0] coef_sum;

            always @(posedge clk) begin
                data_sum  <= bin_re + bin_im;
                data_re   <= bin_re;
                data_im   <= bin_im;
                coef_re   <= weight_re;
                coef_diff <= weight_im - weight_re;
                coef_sum  <= weight_re + weight_im;
            end

            // byte products, weights split into a signed high part and an unsigned low byte
            wire signed [7:0] re_high   = coef_re[15:8];
            wire signed [8:0] re_low    = {1'b0, coef_re[7:0]};
            wire signed [8:0] diff_high = coef_diff[16:8];
            wire signed [8:0] diff_low  = {1'b0, coef_diff[7:0]};
            wire signed [8:0] sum_high  = coef_sum[16:8];
            wire signed [8:0] sum_low   = {1'b0, coef_sum[7:0]};

            always @(posedge clk) begin
                first_high[27*j+:27]  <= data_sum * re_high;
                first_low[27*j+:27]   <= data_sum * re_low;
                second_high[27*j+:27] <= data_re * diff_high;
                second_low[27*j+:27]  <= data_re * diff_low;
                third_high[27*j+:27]  <= data_im * sum_high;
                third_low[27*j+:27]   <= data_im * sum_low;
            end
        end
    endgenerate

    // sums over both weights
    reg signed [27:0] first_high_sum;
    reg signed [27:0] second_high_sum;
    reg signed [27:0] third_high_sum;
    reg signed [27:0] first_low_sum;
    reg signed [27:0] second_low_sum;
    reg signed [27:0] third_low_sum;

    always @(posedge clk) begin
        first_high_sum  <= $signed(first_high[26:0]) + $signed(first_high[53:27]);
        second_high_sum <= $signed(second_high[26:0]) + $signed(second_high[53:27]);
        third_high_sum  <= $signed(third_high[26:0]) + $signed(third_high[53:27]);
        first_low_sum   <= $signed(first_low[26:0]) + $signed(first_low[53:27]);
        second_low_sum  <= $signed(second_low[26:0]) + $signed(second_low[53:27]);
        third_low_sum   <= $signed(third_low[26:0]) + $signed(third_low[53:27]);
    end

    // real and imaginary parts, the low sums carry the rounding half
    reg signed [28:0] high_re_sum;
    reg signed [28:0] high_im_sum;
    // the low sums' bits 7:0 cannot reach the result
    // verilator lint_off UNUSEDSIGNAL
    reg signed [28:0] low_re_sum;
    reg signed [28:0] low_im_sum;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk) begin
        high_re_sum <= first_high_sum - third_high_sum;
        high_im_sum <= first_high_sum + second_high_sum;
        low_re_sum  <= first_low_sum - third_low_sum + 29'sd8192;
        low_im_sum  <= first_low_sum + second_low_sum + 29'sd8192;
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
