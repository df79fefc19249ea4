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
    // each product is kept in carry-save form, as a sum word and a carry word
    wire [28*4-1:0] first_high;
    wire [28*4-1:0] first_low;
    wire [28*4-1:0] second_high;
    wire [28*4-1:0] second_low;
    wire [28*4-1:0] third_high;
    wire [28*4-1:0] third_low;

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

            wire [55:0] first_high_word;
            wire [55:0] first_low_word;
            wire [55:0] second_high_word;
            wire [55:0] second_low_word;
            wire [55:0] third_high_word;
            wire [55:0] third_low_word;

            tic_mul_csa #(
                .A_WIDTH   (19),
                .B_WIDTH   (8),
                .OUT_WIDTH (28)
            ) u_first_high (
                .a     (data_sum),
                .b     (re_high),
                .sum   (first_high_word[27:0]),
                .carry (first_high_word[55:28])
            );

            tic_mul_csa #(
                .A_WIDTH   (19),
                .B_WIDTH   (9),
                .OUT_WIDTH (28)
            ) u_first_low (
                .a     (data_sum),
                .b     (re_low),
                .sum   (first_low_word[27:0]),
                .carry (first_low_word[55:28])
            );

            tic_mul_csa #(
                .A_WIDTH   (18),
                .B_WIDTH   (9),
                .OUT_WIDTH (28)
            ) u_second_high (
                .a     (data_re),
                .b     (diff_high),
                .sum   (second_high_word[27:0]),
                .carry (second_high_word[55:28])
            );

            tic_mul_csa #(
                .A_WIDTH   (18),
                .B_WIDTH   (9),
                .OUT_WIDTH (28)
            ) u_second_low (
                .a     (data_re),
                .b     (diff_low),
                .sum   (second_low_word[27:0]),
                .carry (second_low_word[55:28])
            );

            tic_mul_csa #(
                .A_WIDTH   (18),
                .B_WIDTH   (9),
                .OUT_WIDTH (28)
            ) u_third_high (
                .a     (data_im),
                .b     (sum_high),
                .sum   (third_high_word[27:0]),
                .carry (third_high_word[55:28])
            );

            tic_mul_csa #(
                .A_WIDTH   (18),
                .B_WIDTH   (9),
                .OUT_WIDTH (28)
            ) u_third_low (
                .a     (data_im),
                .b     (sum_low),
                .sum   (third_low_word[27:0]),
                .carry (third_low_word[55:28])
            );

            assign first_high[56*j+:56]  = first_high_word;
            assign first_low[56*j+:56]   = first_low_word;
            assign second_high[56*j+:56] = second_high_word;
            assign second_low[56*j+:56]  = second_low_word;
            assign third_high[56*j+:56]  = third_high_word;
            assign third_low[56*j+:56]   = third_low_word;
        end
    endgenerate

    // sums over both weights, the four words of each product pair reduced to two in the product stage
    // the words wrap modulo 2 ** 28, which holds every sum
    wire [28*12-1:0] reduced;

    tic_csa42 #(.WIDTH(28)) u_first_high (
        .a     (first_high[27:0]),
        .b     (first_high[55:28]),
        .c     (first_high[83:56]),
        .d     (first_high[111:84]),
        .sum   (reduced[0+:28]),
        .carry (reduced[28+:28])
    );

    tic_csa42 #(.WIDTH(28)) u_second_high (
        .a     (second_high[27:0]),
        .b     (second_high[55:28]),
        .c     (second_high[83:56]),
        .d     (second_high[111:84]),
        .sum   (reduced[56+:28]),
        .carry (reduced[84+:28])
    );

    tic_csa42 #(.WIDTH(28)) u_third_high (
        .a     (third_high[27:0]),
        .b     (third_high[55:28]),
        .c     (third_high[83:56]),
        .d     (third_high[111:84]),
        .sum   (reduced[112+:28]),
        .carry (reduced[140+:28])
    );

    tic_csa42 #(.WIDTH(28)) u_first_low (
        .a     (first_low[27:0]),
        .b     (first_low[55:28]),
        .c     (first_low[83:56]),
        .d     (first_low[111:84]),
        .sum   (reduced[168+:28]),
        .carry (reduced[196+:28])
    );

    tic_csa42 #(.WIDTH(28)) u_second_low (
        .a     (second_low[27:0]),
        .b     (second_low[55:28]),
        .c     (second_low[83:56]),
        .d     (second_low[111:84]),
        .sum   (reduced[224+:28]),
        .carry (reduced[252+:28])
    );

    tic_csa42 #(.WIDTH(28)) u_third_low (
        .a     (third_low[27:0]),
        .b     (third_low[55:28]),
        .c     (third_low[83:56]),
        .d     (third_low[111:84]),
        .sum   (reduced[280+:28]),
        .carry (reduced[308+:28])
    );

    reg [28*12-1:0] reduced_q;

    always @(posedge clk) begin
        reduced_q <= reduced;
    end

    reg signed [27:0] first_high_sum;
    reg signed [27:0] second_high_sum;
    reg signed [27:0] third_high_sum;
    reg signed [27:0] first_low_sum;
    reg signed [27:0] second_low_sum;
    reg signed [27:0] third_low_sum;

    always @(posedge clk) begin
        first_high_sum  <= reduced_q[0+:28] + reduced_q[28+:28];
        second_high_sum <= reduced_q[56+:28] + reduced_q[84+:28];
        third_high_sum  <= reduced_q[112+:28] + reduced_q[140+:28];
        first_low_sum   <= reduced_q[168+:28] + reduced_q[196+:28];
        second_low_sum  <= reduced_q[224+:28] + reduced_q[252+:28];
        third_low_sum   <= reduced_q[280+:28] + reduced_q[308+:28];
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
