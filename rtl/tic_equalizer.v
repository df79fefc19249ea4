module tic_equalizer #(
    parameter EQ_TAPS = 9
) (
    input                                clk,
    input                                rst_n,
    input                                restart,
    input  [11:0]                        in_d0,
    input  [11:0]                        in_d1,
    input                                in_sof,
    input  [2:0]                         in_tag,
    input  [16*((EQ_TAPS+1)/2)-1:0]      cfg_coef,
    output [15:0]                        eq_d0,
    output [15:0]                        eq_d1,
    output                               eq_sof,
    output [2:0]                         eq_tag
);

    localparam COEFS  = (EQ_TAPS + 1) / 2;
    localparam CENTRE = (EQ_TAPS - 1) / 2;
    localparam LEAVES = 8;

    // an odd centre delay takes the taps one sample later, so the even output stays on sub-converter 0
    localparam ADVANCE = CENTRE % 2;
    localparam STAGES = 8 + ADVANCE;

    // unit response, centre tap 1.0 in q1.14
    localparam [16*COEFS-1:0] UNIT = {16'h4000, {(16*COEFS-16){1'b0}}};

    integer k;
    genvar j;
    genvar n;

    // frame marks and start rule
    reg              seen_sof;
    reg [STAGES-1:0] sof_pipe;
    reg [3*STAGES-1:0] tag_pipe;

    always @(posedge clk) begin
        if (!rst_n) begin
            seen_sof <= 1'b0;
        end else if (restart) begin
            seen_sof <= in_sof;
        end else if (in_sof) begin
            seen_sof <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sof_pipe <= {STAGES{1'b0}};
            tag_pipe <= {3*STAGES{1'b0}};
        end else begin
            sof_pipe <= {sof_pipe[STAGES-2:0], in_sof};
            tag_pipe[2:0] <= {in_tag[2] & seen_sof & ~restart, in_tag[1:0]};
            for (k = 1; k < STAGES; k = k + 1) begin
                tag_pipe[3*k+2] <= tag_pipe[3*k-1] & ~restart;
                tag_pipe[3*k+:2] <= tag_pipe[3*k-3+:2];
            end
        end
    end

    assign eq_sof = sof_pipe[STAGES-1];
    assign eq_tag = tag_pipe[3*STAGES-1-:3];

    // coefficients, taken at the frame start and moved to the multipliers with the first pair
    reg [16*COEFS-1:0] coef_frame;
    reg [16*COEFS-1:0] coef_use;

    always @(posedge clk) begin
        if (!rst_n) begin
            coef_frame <= UNIT;
            coef_use <= UNIT;
        end else begin
            if (in_sof) begin
                coef_frame <= cfg_coef;
            end
            if (sof_pipe[ADVANCE]) begin
                coef_use <= coef_frame;
            end
        end
    end

    // sample history, newest pair first
    reg [24*(COEFS+ADVANCE)-1:0] history;

    always @(posedge clk) begin
        history <= {history[24*(COEFS+ADVANCE)-25:0], in_d1, in_d0};
    end

    // e(q) = d(2m+1-q), m the newest pair
    wire [12*(EQ_TAPS+1+ADVANCE)-1:0] taps;

    generate
        for (n = 0; n <= EQ_TAPS + ADVANCE; n = n + 1) begin : g_tap
            if (n % 2 == 0) begin : g_odd
                assign taps[12*n+:12] = history[24*(n/2)+12+:12];
            end else begin : g_even
                assign taps[12*n+:12] = history[24*(n/2)+:12];
            end
        end
    endgenerate

    // pre-add, phase 0 gives y(2m), phase 1 gives y(2m+1)
    reg [13*COEFS-1:0] pre_even;
    reg [13*COEFS-1:0] pre_odd;

    generate
        for (j = 0; j < COEFS; j = j + 1) begin : g_pre
            wire signed [12:0] tap_odd_a  = {taps[12*(j+ADVANCE)+11], taps[12*(j+ADVANCE)+:12]};
            wire signed [12:0] tap_even_a = {taps[12*(j+1+ADVANCE)+11], taps[12*(j+1+ADVANCE)+:12]};

            if (j == CENTRE) begin : g_centre
                always @(posedge clk) begin
                    pre_odd[13*j+:13] <= tap_odd_a;
                    pre_even[13*j+:13] <= tap_even_a;
                end
            end else begin : g_pair
                wire signed [12:0] tap_odd_b  = {taps[12*(EQ_TAPS-1-j+ADVANCE)+11], taps[12*(EQ_TAPS-1-j+ADVANCE)+:12]};
                wire signed [12:0] tap_even_b = {taps[12*(EQ_TAPS-j+ADVANCE)+11], taps[12*(EQ_TAPS-j+ADVANCE)+:12]};

                always @(posedge clk) begin
                    pre_odd[13*j+:13] <= tap_odd_a + tap_odd_b;
                    pre_even[13*j+:13] <= tap_even_a + tap_even_b;
                end
            end
        end
    endgenerate

    // multiply, coefficient split into a signed high byte and an unsigned low byte
    // each product is kept in carry-save form, a sum word and a carry word of the first tree level's width
    // and is registered in its tree
    wire [46*LEAVES-1:0] low_even;
    wire [46*LEAVES-1:0] low_odd;
    wire [46*LEAVES-1:0] high_even;
    wire [46*LEAVES-1:0] high_odd;

    generate
        for (j = 0; j < LEAVES; j = j + 1) begin : g_mul
            if (j < COEFS) begin : g_used
                wire signed [15:0] coef      = coef_use[16*j+:16];
                wire signed [8:0]  coef_low  = {1'b0, coef[7:0]};
                wire signed [7:0]  coef_high = coef[15:8];
                wire signed [12:0] a_even    = pre_even[13*j+:13];
                wire signed [12:0] a_odd     = pre_odd[13*j+:13];

                wire [45:0] word_low_even;
                wire [45:0] word_low_odd;
                wire [45:0] word_high_even;
                wire [45:0] word_high_odd;

                tic_mul_csa #(
                    .A_WIDTH   (13),
                    .B_WIDTH   (9),
                    .OUT_WIDTH (23)
                ) u_low_even (
                    .a     (a_even),
                    .b     (coef_low),
                    .sum   (word_low_even[22:0]),
                    .carry (word_low_even[45:23])
                );

                tic_mul_csa #(
                    .A_WIDTH   (13),
                    .B_WIDTH   (9),
                    .OUT_WIDTH (23)
                ) u_low_odd (
                    .a     (a_odd),
                    .b     (coef_low),
                    .sum   (word_low_odd[22:0]),
                    .carry (word_low_odd[45:23])
                );

                tic_mul_csa #(
                    .A_WIDTH   (13),
                    .B_WIDTH   (8),
                    .OUT_WIDTH (23)
                ) u_high_even (
                    .a     (a_even),
                    .b     (coef_high),
                    .sum   (word_high_even[22:0]),
                    .carry (word_high_even[45:23])
                );

                tic_mul_csa #(
                    .A_WIDTH   (13),
                    .B_WIDTH   (8),
                    .OUT_WIDTH (23)
                ) u_high_odd (
                    .a     (a_odd),
                    .b     (coef_high),
                    .sum   (word_high_odd[22:0]),
                    .carry (word_high_odd[45:23])
                );

                // the trees register the products after their first reduction
                assign low_even[46*j+:46] = word_low_even;
                assign low_odd[46*j+:46] = word_low_odd;
                assign high_even[46*j+:46] = word_high_even;
                assign high_odd[46*j+:46] = word_high_odd;
            end else begin : g_unused
                assign low_even[46*j+:46] = 46'd0;
                assign low_odd[46*j+:46] = 46'd0;
                assign high_even[46*j+:46] = 46'd0;
                assign high_odd[46*j+:46] = 46'd0;
            end
        end
    endgenerate

    // adder trees
    // the low byte sums' bits 7:0 cannot reach the result
    // verilator lint_off UNUSEDSIGNAL
    wire signed [24:0] low_even_sum;
    wire signed [24:0] low_odd_sum;
    // verilator lint_on UNUSEDSIGNAL
    wire signed [24:0] high_even_sum;
    wire signed [24:0] high_odd_sum;

    tic_equalizer_tree u_tree_low_even (
        .clk   (clk),
        .terms (low_even),
        .sum   (low_even_sum)
    );

    tic_equalizer_tree u_tree_low_odd (
        .clk   (clk),
        .terms (low_odd),
        .sum   (low_odd_sum)
    );

    tic_equalizer_tree u_tree_high_even (
        .clk   (clk),
        .terms (high_even),
        .sum   (high_even_sum)
    );

    tic_equalizer_tree u_tree_high_odd (
        .clk   (clk),
        .terms (high_odd),
        .sum   (high_odd_sum)
    );

    // combine, the low sum carries the rounding half of 512 as 2 after its shift by 8
    wire signed [25:0] low_even_shifted = {{9{low_even_sum[24]}}, low_even_sum[24:8]};
    wire signed [25:0] low_odd_shifted  = {{9{low_odd_sum[24]}}, low_odd_sum[24:8]};

    reg signed [25:0] combined_even;
    reg signed [25:0] combined_odd;

    always @(posedge clk) begin
        combined_even <= high_even_sum + low_even_shifted + 26'sd2;
        combined_odd <= high_odd_sum + low_odd_shifted + 26'sd2;
    end

    // shift by 2 and saturate
    reg [15:0] y_even;
    reg [15:0] y_odd;

    always @(posedge clk) begin
        if (combined_even > 26'sd131071) begin
            y_even <= 16'h7fff;
        end else if (combined_even < -26'sd131072) begin
            y_even <= 16'h8000;
        end else begin
            y_even <= combined_even[17:2];
        end

        if (combined_odd > 26'sd131071) begin
            y_odd <= 16'h7fff;
        end else if (combined_odd < -26'sd131072) begin
            y_odd <= 16'h8000;
        end else begin
            y_odd <= combined_odd[17:2];
        end
    end

    assign eq_d0 = y_even;
    assign eq_d1 = y_odd;

endmodule
