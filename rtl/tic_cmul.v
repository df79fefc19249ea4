module tic_cmul #(
    parameter IN_WIDTH  = 18,
    parameter OUT_WIDTH = 18,
    parameter CONJUGATE = 0
) (
    input                             clk,
    input      signed [IN_WIDTH-1:0]  in_re,
    input      signed [IN_WIDTH-1:0]  in_im,
    input      signed [15:0]          coef_re,
    input      signed [15:0]          coef_im,
    output reg signed [OUT_WIDTH-1:0] out_re,
    output reg signed [OUT_WIDTH-1:0] out_im
);

    // the product, with the coefficient conjugated under CONJUGATE, is rounded once and saturated
    // and leaves five cycles after its inputs
    localparam SUM     = IN_WIDTH + 11;
    localparam TOTAL   = IN_WIDTH + 12;
    localparam SHIFTED = IN_WIDTH + 6;

    // three products, re = c(a+b) - b(c+d) and im = c(a+b) + a(d-c)
    wire signed [17:0] coef_c  = {{2{coef_re[15]}}, coef_re};
    wire signed [17:0] coef_jw = {{2{coef_im[15]}}, coef_im};
    wire signed [17:0] coef_d  = CONJUGATE ? -coef_jw : coef_jw;

    reg signed [IN_WIDTH:0]   data_sum;
    reg signed [IN_WIDTH-1:0] data_re;
    reg signed [IN_WIDTH-1:0] data_im;
    reg signed [15:0]         coef_first;
    reg signed [17:0]         coef_diff;
    reg signed [17:0]         coef_sum;

    always @(posedge clk) begin
        data_sum   <= in_re + in_im;
        data_re    <= in_re;
        data_im    <= in_im;
        coef_first <= coef_re;
        coef_diff  <= coef_d - coef_c;
        coef_sum   <= coef_c + coef_d;
    end

    // partial products on byte halves of the coefficients
    wire signed [7:0] first_hi = coef_first[15:8];
    wire signed [8:0] first_lo = {1'b0, coef_first[7:0]};
    wire signed [9:0] diff_hi  = coef_diff[17:8];
    wire signed [8:0] diff_lo  = {1'b0, coef_diff[7:0]};
    wire signed [9:0] sum_hi   = coef_sum[17:8];
    wire signed [8:0] sum_lo   = {1'b0, coef_sum[7:0]};

    // products in carry-save form
    wire [SUM-1:0] product1_hi_sum;
    wire [SUM-1:0] product1_hi_carry;
    wire [SUM-1:0] product1_lo_sum;
    wire [SUM-1:0] product1_lo_carry;
    wire [SUM-1:0] product2_hi_sum;
    wire [SUM-1:0] product2_hi_carry;
    wire [SUM-1:0] product2_lo_sum;
    wire [SUM-1:0] product2_lo_carry;
    wire [SUM-1:0] product3_hi_sum;
    wire [SUM-1:0] product3_hi_carry;
    wire [SUM-1:0] product3_lo_sum;
    wire [SUM-1:0] product3_lo_carry;

    tic_mul_csa #(
        .A_WIDTH   (IN_WIDTH + 1),
        .B_WIDTH   (8),
        .OUT_WIDTH (SUM)
    ) u_product1_hi (
        .a     (data_sum),
        .b     (first_hi),
        .sum   (product1_hi_sum),
        .carry (product1_hi_carry)
    );

    tic_mul_csa #(
        .A_WIDTH   (IN_WIDTH + 1),
        .B_WIDTH   (9),
        .OUT_WIDTH (SUM)
    ) u_product1_lo (
        .a     (data_sum),
        .b     (first_lo),
        .sum   (product1_lo_sum),
        .carry (product1_lo_carry)
    );

    tic_mul_csa #(
        .A_WIDTH   (IN_WIDTH),
        .B_WIDTH   (10),
        .OUT_WIDTH (SUM)
    ) u_product2_hi (
        .a     (data_re),
        .b     (diff_hi),
        .sum   (product2_hi_sum),
        .carry (product2_hi_carry)
    );

    tic_mul_csa #(
        .A_WIDTH   (IN_WIDTH),
        .B_WIDTH   (9),
        .OUT_WIDTH (SUM)
    ) u_product2_lo (
        .a     (data_re),
        .b     (diff_lo),
        .sum   (product2_lo_sum),
        .carry (product2_lo_carry)
    );

    tic_mul_csa #(
        .A_WIDTH   (IN_WIDTH),
        .B_WIDTH   (10),
        .OUT_WIDTH (SUM)
    ) u_product3_hi (
        .a     (data_im),
        .b     (sum_hi),
        .sum   (product3_hi_sum),
        .carry (product3_hi_carry)
    );

    tic_mul_csa #(
        .A_WIDTH   (IN_WIDTH),
        .B_WIDTH   (9),
        .OUT_WIDTH (SUM)
    ) u_product3_lo (
        .a     (data_im),
        .b     (sum_lo),
        .sum   (product3_lo_sum),
        .carry (product3_lo_carry)
    );

    // cross sums in carry-save form, re = k1 - k3 and im = k1 + k2 for each half
    // a subtracted pair is inverted here, and its two ones join the constant of the next stage
    wire [SUM-1:0] re_hi_sum_next;
    wire [SUM-1:0] re_hi_carry_next;
    wire [SUM-1:0] re_lo_sum_next;
    wire [SUM-1:0] re_lo_carry_next;
    wire [SUM-1:0] im_hi_sum_next;
    wire [SUM-1:0] im_hi_carry_next;
    wire [SUM-1:0] im_lo_sum_next;
    wire [SUM-1:0] im_lo_carry_next;

    tic_csa42 #(.WIDTH(SUM)) u_re_hi (
        .a     (product1_hi_sum),
        .b     (product1_hi_carry),
        .c     (~product3_hi_sum),
        .d     (~product3_hi_carry),
        .sum   (re_hi_sum_next),
        .carry (re_hi_carry_next)
    );

    tic_csa42 #(.WIDTH(SUM)) u_re_lo (
        .a     (product1_lo_sum),
        .b     (product1_lo_carry),
        .c     (~product3_lo_sum),
        .d     (~product3_lo_carry),
        .sum   (re_lo_sum_next),
        .carry (re_lo_carry_next)
    );

    tic_csa42 #(.WIDTH(SUM)) u_im_hi (
        .a     (product1_hi_sum),
        .b     (product1_hi_carry),
        .c     (product2_hi_sum),
        .d     (product2_hi_carry),
        .sum   (im_hi_sum_next),
        .carry (im_hi_carry_next)
    );

    tic_csa42 #(.WIDTH(SUM)) u_im_lo (
        .a     (product1_lo_sum),
        .b     (product1_lo_carry),
        .c     (product2_lo_sum),
        .d     (product2_lo_carry),
        .sum   (im_lo_sum_next),
        .carry (im_lo_carry_next)
    );

    reg [SUM-1:0] re_hi_sum;
    reg [SUM-1:0] re_hi_carry;
    reg [SUM-1:0] re_lo_sum;
    reg [SUM-1:0] re_lo_carry;
    reg [SUM-1:0] im_hi_sum;
    reg [SUM-1:0] im_hi_carry;
    reg [SUM-1:0] im_lo_sum;
    reg [SUM-1:0] im_lo_carry;

    always @(posedge clk) begin
        re_hi_sum   <= re_hi_sum_next;
        re_hi_carry <= re_hi_carry_next;
        re_lo_sum   <= re_lo_sum_next;
        re_lo_carry <= re_lo_carry_next;
        im_hi_sum   <= im_hi_sum_next;
        im_hi_carry <= im_hi_carry_next;
        im_lo_sum   <= im_lo_sum_next;
        im_lo_carry <= im_lo_carry_next;
    end

    // cross sums, rounding constant on the low halves
    // the words wrap modulo 2 ** SUM, which holds every cross sum
    reg signed [SUM-1:0] re_hi;
    reg signed [SUM-1:0] re_lo;
    reg signed [SUM-1:0] im_hi;
    reg signed [SUM-1:0] im_lo;

    always @(posedge clk) begin
        re_hi <= re_hi_sum + re_hi_carry + 2;
        re_lo <= re_lo_sum + re_lo_carry + 8194;
        im_hi <= im_hi_sum + im_hi_carry;
        im_lo <= im_lo_sum + im_lo_carry + 8192;
    end

    // recombine, only bits 14 and up are kept
    wire signed [TOTAL-1:0] re_upper = {re_hi[SUM-1], re_hi};
    wire signed [TOTAL-1:0] im_upper = {im_hi[SUM-1], im_hi};
    wire signed [TOTAL-1:0] re_carry = {{9{re_lo[SUM-1]}}, re_lo[SUM-1:8]};
    wire signed [TOTAL-1:0] im_carry = {{9{im_lo[SUM-1]}}, im_lo[SUM-1:8]};
    reg  signed [TOTAL-1:0] re_total;
    reg  signed [TOTAL-1:0] im_total;

    always @(posedge clk) begin
        re_total <= re_upper + re_carry;
        im_total <= im_upper + im_carry;
    end

    // saturate
    wire signed [SHIFTED-1:0] re_shifted = re_total[TOTAL-1:6];
    wire signed [SHIFTED-1:0] im_shifted = im_total[TOTAL-1:6];
    wire [SHIFTED-OUT_WIDTH:0] re_top = re_shifted[SHIFTED-1:OUT_WIDTH-1];
    wire [SHIFTED-OUT_WIDTH:0] im_top = im_shifted[SHIFTED-1:OUT_WIDTH-1];
    wire re_fits = (&re_top) | ~(|re_top);
    wire im_fits = (&im_top) | ~(|im_top);

    always @(posedge clk) begin
        if (re_fits) begin
            out_re <= re_shifted[OUT_WIDTH-1:0];
        end else begin
            out_re <= {re_shifted[SHIFTED-1], {(OUT_WIDTH-1){~re_shifted[SHIFTED-1]}}};
        end
        if (im_fits) begin
            out_im <= im_shifted[OUT_WIDTH-1:0];
        end else begin
            out_im <= {im_shifted[SHIFTED-1], {(OUT_WIDTH-1){~im_shifted[SHIFTED-1]}}};
        end
    end

endmodule
