module tic_dsp_sixteenth #(
    parameter WIDTH = 18
) (
    input                         clk,
    input             [3:0]       turn,
    input      signed [WIDTH-1:0] in_re,
    input      signed [WIDTH-1:0] in_im,
    output reg signed [WIDTH-1:0] out_re,
    output reg signed [WIDTH-1:0] out_im
);

    // multiplies by the clockwise twiddle of turn sixteenths of a circle with the table's Q1.14
    // values, and leaves rounded and saturated five cycles after its inputs
    localparam SUM     = WIDTH + 2;
    localparam PRODUCT = WIDTH + 17;
    localparam SMALL   = WIDTH + 8;
    localparam REST    = WIDTH + 14;
    localparam SPLIT   = 18;
    localparam UPPER   = PRODUCT - SPLIT;

    wire [SUM-1:0] re = {{2{in_re[WIDTH-1]}}, in_re};
    wire [SUM-1:0] im = {{2{in_im[WIDTH-1]}}, in_im};
    wire [SUM-1:0] zero = {SUM{1'b0}};

    // each output is p times 16384, 15137 or 17855 plus q times 6270, where the diagonal
    // 11585 = 17855 - 6270 takes q = -p
    reg [SUM-1:0] p_re;
    reg [SUM-1:0] q_re;
    reg [SUM-1:0] p_im;
    reg [SUM-1:0] q_im;
    reg           odd;
    reg           diagonal;

    always @(posedge clk) begin
        odd      <= turn[0];
        diagonal <= turn[1] & ~turn[0];
        case (turn)
            4'd0: begin
                p_re <= re;
                q_re <= zero;
                p_im <= im;
                q_im <= zero;
            end
            4'd1: begin
                p_re <= re;
                q_re <= im;
                p_im <= im;
                q_im <= zero - re;
            end
            4'd2: begin
                p_re <= re + im;
                q_re <= zero - re - im;
                p_im <= im - re;
                q_im <= re - im;
            end
            4'd3: begin
                p_re <= im;
                q_re <= re;
                p_im <= zero - re;
                q_im <= im;
            end
            4'd4: begin
                p_re <= im;
                q_re <= zero;
                p_im <= zero - re;
                q_im <= zero;
            end
            4'd5: begin
                p_re <= im;
                q_re <= zero - re;
                p_im <= zero - re;
                q_im <= zero - im;
            end
            4'd6: begin
                p_re <= im - re;
                q_re <= re - im;
                p_im <= zero - re - im;
                q_im <= re + im;
            end
            4'd7: begin
                p_re <= zero - re;
                q_re <= im;
                p_im <= zero - im;
                q_im <= zero - re;
            end
            4'd8: begin
                p_re <= zero - re;
                q_re <= zero;
                p_im <= zero - im;
                q_im <= zero;
            end
            4'd9: begin
                p_re <= zero - re;
                q_re <= zero - im;
                p_im <= zero - im;
                q_im <= re;
            end
            4'd10: begin
                p_re <= zero - re - im;
                q_re <= re + im;
                p_im <= re - im;
                q_im <= im - re;
            end
            4'd11: begin
                p_re <= zero - im;
                q_re <= zero - re;
                p_im <= re;
                q_im <= zero - im;
            end
            4'd12: begin
                p_re <= zero - im;
                q_re <= zero;
                p_im <= re;
                q_im <= zero;
            end
            4'd13: begin
                p_re <= zero - im;
                q_re <= re;
                p_im <= re;
                q_im <= im;
            end
            4'd14: begin
                p_re <= re - im;
                q_re <= im - re;
                p_im <= re + im;
                q_im <= zero - re - im;
            end
            default: begin
                p_re <= re;
                q_re <= zero - im;
                p_im <= im;
                q_im <= re;
            end
        endcase
    end

    // 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1, 17855 = 2^14 + 2^10 + 2^9 - 2^6 - 1,
    // 6270 = 2^12 + 2^11 + 2^7 - 2^1
    // negative terms are inverted, and their ones join the rounding half in the offset
    wire [PRODUCT-1:0] wide_p_re = {{(PRODUCT-SUM){p_re[SUM-1]}}, p_re};
    wire [PRODUCT-1:0] wide_q_re = {{(PRODUCT-SUM){q_re[SUM-1]}}, q_re};
    wire [PRODUCT-1:0] wide_p_im = {{(PRODUCT-SUM){p_im[SUM-1]}}, p_im};
    wire [PRODUCT-1:0] wide_q_im = {{(PRODUCT-SUM){q_im[SUM-1]}}, q_im};
    wire [PRODUCT-1:0] none = {PRODUCT{1'b0}};

    wire [PRODUCT-1:0] shift10_re = odd ? ~wide_p_re : (diagonal ? wide_p_re : none);
    wire [PRODUCT-1:0] shift8_re  = odd ? ~wide_p_re << 8 : (diagonal ? wide_p_re << 9 : none);
    wire [PRODUCT-1:0] shift5_re  = odd ? wide_p_re << 5 : (diagonal ? ~wide_p_re << 6 : none);
    wire [PRODUCT-1:0] shift0_re  = odd ? wide_p_re : (diagonal ? ~wide_p_re : none);
    wire [PRODUCT-1:0] shift10_im = odd ? ~wide_p_im : (diagonal ? wide_p_im : none);
    wire [PRODUCT-1:0] shift8_im  = odd ? ~wide_p_im << 8 : (diagonal ? wide_p_im << 9 : none);
    wire [PRODUCT-1:0] shift5_im  = odd ? wide_p_im << 5 : (diagonal ? ~wide_p_im << 6 : none);
    wire [PRODUCT-1:0] shift0_im  = odd ? wide_p_im : (diagonal ? ~wide_p_im : none);
    wire [PRODUCT-1:0] offset     = odd ? 9474 : (diagonal ? 8259 : 8194);

    // the dropped bits are zero or repeat the sign
    // verilator lint_off UNUSEDSIGNAL
    wire [PRODUCT-1:0] big_re_next   = (wide_p_re << 14) + (shift10_re << 10) + shift8_re;
    wire [PRODUCT-1:0] small_re_next = shift5_re + shift0_re + offset;
    wire [PRODUCT-1:0] rest_re_next  = (wide_q_re << 12) + (wide_q_re << 11) + (wide_q_re << 7) + (~wide_q_re << 1);
    wire [PRODUCT-1:0] big_im_next   = (wide_p_im << 14) + (shift10_im << 10) + shift8_im;
    wire [PRODUCT-1:0] small_im_next = shift5_im + shift0_im + offset;
    wire [PRODUCT-1:0] rest_im_next  = (wide_q_im << 12) + (wide_q_im << 11) + (wide_q_im << 7) + (~wide_q_im << 1);
    // verilator lint_on UNUSEDSIGNAL

    // only the bits that can be set are kept
    reg [PRODUCT-1:8] big_re;
    reg [SMALL-1:0]   small_re;
    reg [REST-1:1]    rest_re;
    reg [PRODUCT-1:8] big_im;
    reg [SMALL-1:0]   small_im;
    reg [REST-1:1]    rest_im;

    always @(posedge clk) begin
        big_re   <= big_re_next[PRODUCT-1:8];
        small_re <= small_re_next[SMALL-1:0];
        rest_re  <= rest_re_next[REST-1:1];
        big_im   <= big_im_next[PRODUCT-1:8];
        small_im <= small_im_next[SMALL-1:0];
        rest_im  <= rest_im_next[REST-1:1];
    end

    // three-term sums below and above the split
    wire [PRODUCT-1:0] all_big_re   = {big_re, 8'd0};
    wire [PRODUCT-1:0] all_small_re = {{(PRODUCT-SMALL){small_re[SMALL-1]}}, small_re};
    wire [PRODUCT-1:0] all_rest_re  = {{(PRODUCT-REST){rest_re[REST-1]}}, rest_re, 1'b0};
    wire [PRODUCT-1:0] all_big_im   = {big_im, 8'd0};
    wire [PRODUCT-1:0] all_small_im = {{(PRODUCT-SMALL){small_im[SMALL-1]}}, small_im};
    wire [PRODUCT-1:0] all_rest_im  = {{(PRODUCT-REST){rest_im[REST-1]}}, rest_im, 1'b0};

    // bits 13:0 of the lower sums only carry
    // verilator lint_off UNUSEDSIGNAL
    reg [SPLIT+1:0] lower_re;
    reg [SPLIT+1:0] lower_im;
    // verilator lint_on UNUSEDSIGNAL
    reg [UPPER-1:0] upper_re;
    reg [UPPER-1:0] upper_im;

    always @(posedge clk) begin
        lower_re <= {2'd0, all_big_re[SPLIT-1:0]} + {2'd0, all_small_re[SPLIT-1:0]} + {2'd0, all_rest_re[SPLIT-1:0]};
        upper_re <= all_big_re[PRODUCT-1:SPLIT] + all_small_re[PRODUCT-1:SPLIT] + all_rest_re[PRODUCT-1:SPLIT];
        lower_im <= {2'd0, all_big_im[SPLIT-1:0]} + {2'd0, all_small_im[SPLIT-1:0]} + {2'd0, all_rest_im[SPLIT-1:0]};
        upper_im <= all_big_im[PRODUCT-1:SPLIT] + all_small_im[PRODUCT-1:SPLIT] + all_rest_im[PRODUCT-1:SPLIT];
    end

    // carry into the upper part, only bits 14 and up are kept
    reg [UPPER-1:0]   total_re;
    reg [UPPER-1:0]   total_im;
    reg [SPLIT-1:14]  fraction_re;
    reg [SPLIT-1:14]  fraction_im;

    always @(posedge clk) begin
        total_re    <= upper_re + {{(UPPER-2){1'b0}}, lower_re[SPLIT+1:SPLIT]};
        total_im    <= upper_im + {{(UPPER-2){1'b0}}, lower_im[SPLIT+1:SPLIT]};
        fraction_re <= lower_re[SPLIT-1:14];
        fraction_im <= lower_im[SPLIT-1:14];
    end

    // saturate
    wire [PRODUCT-1:14] result_re = {total_re, fraction_re};
    wire [PRODUCT-1:14] result_im = {total_im, fraction_im};
    wire [PRODUCT-WIDTH-14:0] re_top = result_re[PRODUCT-1:WIDTH+13];
    wire [PRODUCT-WIDTH-14:0] im_top = result_im[PRODUCT-1:WIDTH+13];
    wire re_fits = (&re_top) | ~(|re_top);
    wire im_fits = (&im_top) | ~(|im_top);

    always @(posedge clk) begin
        if (re_fits) begin
            out_re <= result_re[WIDTH+13:14];
        end else begin
            out_re <= {result_re[PRODUCT-1], {(WIDTH-1){~result_re[PRODUCT-1]}}};
        end
        if (im_fits) begin
            out_im <= result_im[WIDTH+13:14];
        end else begin
            out_im <= {result_im[PRODUCT-1], {(WIDTH-1){~result_im[PRODUCT-1]}}};
        end
    end

endmodule
