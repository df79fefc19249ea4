module tic_fft_stage #(
    parameter STAGE = 1
) (
    input                    clk,
    input                    rst_n,
    input                    restart,
    input                    in_sof_next,
    input                    in_sof,
    input             [2:0]  in_tag,
    input      signed [17:0] in0_re,
    input      signed [17:0] in0_im,
    input      signed [17:0] in1_re,
    input      signed [17:0] in1_im,
    output                   out_sof_next,
    output                   out_sof,
    output            [2:0]  out_tag,
    output     signed [17:0] out0_re,
    output     signed [17:0] out0_im,
    output     signed [17:0] out1_re,
    output     signed [17:0] out1_im
);

    localparam DELAY   = 64 >> (STAGE - 1);
    localparam LATENCY = (STAGE == 7) ? 2 : (STAGE == 6) ? 5 : 6;

    // position in the lane, framed from a sof to the next wrap
    reg  [6:0] count;
    reg        framed;
    wire       half = count[7-STAGE];

    always @(posedge clk) begin
        if (!rst_n) begin
            count  <= 7'd127;
            framed <= 1'b0;
        end else if (in_sof_next) begin
            count  <= 7'd0;
            framed <= 1'b1;
        end else begin
            count <= count + 7'd1;
            if (count == 7'd127) begin
                framed <= 1'b0;
            end
        end
    end

    // frame tag
    reg [2:0] tag_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_hold <= 3'd0;
        end else if (in_sof) begin
            tag_hold <= {in_tag[2] & ~restart, in_tag[1:0]};
        end else if (restart) begin
            tag_hold[2] <= 1'b0;
        end
    end

    // sof and tag through the twiddle pipeline
    reg [LATENCY:1] sof_pipe;
    reg [2:0]       tag_pipe [1:LATENCY];
    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            sof_pipe <= {LATENCY{1'b0}};
            for (k = 1; k <= LATENCY; k = k + 1) begin
                tag_pipe[k] <= 3'd0;
            end
        end else begin
            sof_pipe[1] <= framed & (count == DELAY);
            tag_pipe[1] <= {tag_hold[2] & ~restart, tag_hold[1:0]};
            for (k = 2; k <= LATENCY; k = k + 1) begin
                sof_pipe[k] <= sof_pipe[k-1];
                tag_pipe[k] <= {tag_pipe[k-1][2] & ~restart, tag_pipe[k-1][1:0]};
            end
        end
    end

    assign out_sof_next = sof_pipe[LATENCY-1];
    assign out_sof      = sof_pipe[LATENCY];
    assign out_tag      = tag_pipe[LATENCY];

    // butterflies
    wire signed [17:0] bf0_re;
    wire signed [17:0] bf0_im;
    wire signed [17:0] bf1_re;
    wire signed [17:0] bf1_im;

    tic_dsp_sdf #(
        .IN_WIDTH  (18),
        .OUT_WIDTH (18),
        .DELAY     (DELAY),
        .MODE      (0)
    ) u_sdf0 (
        .clk    (clk),
        .rst_n  (rst_n),
        .half   (half),
        .in_re  (in0_re),
        .in_im  (in0_im),
        .out_re (bf0_re),
        .out_im (bf0_im)
    );

    tic_dsp_sdf #(
        .IN_WIDTH  (18),
        .OUT_WIDTH (18),
        .DELAY     (DELAY),
        .MODE      (0)
    ) u_sdf1 (
        .clk    (clk),
        .rst_n  (rst_n),
        .half   (half),
        .in_re  (in1_re),
        .in_im  (in1_im),
        .out_re (bf1_re),
        .out_im (bf1_im)
    );

    generate
        if (STAGE == 7) begin : g_rotate
            // the lane 1 differences take W(64) = -j, every other output W(0) = 1
            reg rotate;

            always @(posedge clk) begin
                rotate <= ~half;
            end

            tic_dsp_rotate #(
                .WIDTH   (18),
                .INVERSE (0)
            ) u_rotate0 (
                .clk    (clk),
                .rotate (1'b0),
                .in_re  (bf0_re),
                .in_im  (bf0_im),
                .out_re (out0_re),
                .out_im (out0_im)
            );

            tic_dsp_rotate #(
                .WIDTH   (18),
                .INVERSE (0)
            ) u_rotate1 (
                .clk    (clk),
                .rotate (rotate),
                .in_re  (bf1_re),
                .in_im  (bf1_im),
                .out_re (out1_re),
                .out_im (out1_im)
            );
        end else if (STAGE == 6) begin : g_octant
            // twiddles W(0), W(32), W(64) and W(96) only
            reg [1:0] turn0;
            reg [1:0] turn1;

            always @(posedge clk) begin
                turn0 <= half ? 2'd0 : {count[0], 1'b0};
                turn1 <= half ? 2'd0 : {count[0], 1'b1};
            end

            tic_dsp_octant #(
                .WIDTH   (18),
                .INVERSE (0)
            ) u_octant0 (
                .clk    (clk),
                .turn   (turn0),
                .in_re  (bf0_re),
                .in_im  (bf0_im),
                .out_re (out0_re),
                .out_im (out0_im)
            );

            tic_dsp_octant #(
                .WIDTH   (18),
                .INVERSE (0)
            ) u_octant1 (
                .clk    (clk),
                .turn   (turn1),
                .in_re  (bf1_re),
                .in_im  (bf1_im),
                .out_re (out1_re),
                .out_im (out1_im)
            );
        end else begin : g_twiddle
            // twiddle W(((2*count + lane) << (STAGE-1)) mod 128) on the differences
            wire [6:0] position0 = {count[5:0], 1'b0};
            wire [6:0] position1 = {count[5:0], 1'b1};
            wire [6:0] index0 = half ? 7'd0 : position0 << (STAGE - 1);
            wire [6:0] index1 = half ? 7'd0 : position1 << (STAGE - 1);
            wire [15:0] cos0;
            wire [15:0] sin0;
            wire [15:0] cos1;
            wire [15:0] sin1;
            reg  [15:0] twiddle0_re;
            reg  [15:0] twiddle0_im;
            reg  [15:0] twiddle1_re;
            reg  [15:0] twiddle1_im;

            tic_twiddle_rom u_rom0 (
                .index   (index0),
                .cos_q14 (cos0),
                .sin_q14 (sin0)
            );

            tic_twiddle_rom u_rom1 (
                .index   (index1),
                .cos_q14 (cos1),
                .sin_q14 (sin1)
            );

            always @(posedge clk) begin
                twiddle0_re <= cos0;
                twiddle0_im <= sin0;
                twiddle1_re <= cos1;
                twiddle1_im <= sin1;
            end

            tic_cmul #(
                .IN_WIDTH  (18),
                .OUT_WIDTH (18),
                .CONJUGATE (1)
            ) u_cmul0 (
                .clk     (clk),
                .in_re   (bf0_re),
                .in_im   (bf0_im),
                .coef_re (twiddle0_re),
                .coef_im (twiddle0_im),
                .out_re  (out0_re),
                .out_im  (out0_im)
            );

            tic_cmul #(
                .IN_WIDTH  (18),
                .OUT_WIDTH (18),
                .CONJUGATE (1)
            ) u_cmul1 (
                .clk     (clk),
                .in_re   (bf1_re),
                .in_im   (bf1_im),
                .coef_re (twiddle1_re),
                .coef_im (twiddle1_im),
                .out_re  (out1_re),
                .out_im  (out1_im)
            );
        end
    endgenerate

endmodule
