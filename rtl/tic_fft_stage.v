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
    localparam LATENCY = (STAGE % 2 == 1) ? 2 : 6;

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

    // sof and tag through the rotation or the multiplier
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
        if (STAGE % 2 == 1) begin : g_rotate
            // -j on the last quarter of each block
            reg rotate0;
            reg rotate1;

            if (STAGE == 7) begin : g_last
                always @(posedge clk) begin
                    rotate0 <= 1'b0;
                    rotate1 <= ~half;
                end
            end else begin : g_quarter
                always @(posedge clk) begin
                    rotate0 <= ~half & count[6-STAGE];
                    rotate1 <= ~half & count[6-STAGE];
                end
            end

            tic_dsp_rotate #(
                .WIDTH   (18),
                .INVERSE (0)
            ) u_rotate0 (
                .clk    (clk),
                .rotate (rotate0),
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
                .rotate (rotate1),
                .in_re  (bf1_re),
                .in_im  (bf1_im),
                .out_re (out1_re),
                .out_im (out1_im)
            );
        end else begin : g_twiddle
            // the twiddle pipeline runs two cycles ahead of the butterfly output. A frame start
            // moves the position before the frame's first element leaves the butterfly, so the
            // twiddles in flight need no clear.
            localparam [6:0] AHEAD = 7'd2 - DELAY[6:0];
            reg  [6:0] position;

            always @(posedge clk) begin
                if (!rst_n) begin
                    position <= AHEAD - 7'd1;
                end else if (in_sof_next) begin
                    position <= AHEAD;
                end else begin
                    position <= position + 7'd1;
                end
            end

            // W(0), W(b 2^(s-1)), W(b 2^(s-2)) or W(3b 2^(s-2)) by the quarter of the 2L block
            wire       outer  = position[8-STAGE];
            wire       inner  = position[7-STAGE];
            wire [7:0] fine0  = {{STAGE{1'b0}}, position[6-STAGE:0], 1'b0};
            wire [7:0] fine1  = {{STAGE{1'b0}}, position[6-STAGE:0], 1'b1};
            wire [7:0] triple0 = fine0 + {fine0[6:0], 1'b0};
            wire [7:0] triple1 = fine1 + {fine1[6:0], 1'b0};
            // stage 6 takes only the sixteenth-turn bits
            // verilator lint_off UNUSEDSIGNAL
            reg  [7:0] index0;
            reg  [7:0] index1;
            // verilator lint_on UNUSEDSIGNAL

            always @(posedge clk) begin
                case ({outer, inner})
                    2'b00: begin
                        index0 <= 8'd0;
                        index1 <= 8'd0;
                    end
                    2'b01: begin
                        index0 <= fine0 << (STAGE - 1);
                        index1 <= fine1 << (STAGE - 1);
                    end
                    2'b10: begin
                        index0 <= fine0 << (STAGE - 2);
                        index1 <= fine1 << (STAGE - 2);
                    end
                    default: begin
                        index0 <= triple0 << (STAGE - 2);
                        index1 <= triple1 << (STAGE - 2);
                    end
                endcase
            end

            if (STAGE == 6) begin : g_sixteenth
                // the index is a multiple of 16 here, and its turn waits two cycles for the data
                reg [3:0] turn0_wait;
                reg [3:0] turn1_wait;
                reg [3:0] turn0;
                reg [3:0] turn1;

                always @(posedge clk) begin
                    turn0_wait <= index0[7:4];
                    turn1_wait <= index1[7:4];
                    turn0      <= turn0_wait;
                    turn1      <= turn1_wait;
                end

                tic_dsp_sixteenth #(
                    .WIDTH (18)
                ) u_sixteenth0 (
                    .clk    (clk),
                    .turn   (turn0),
                    .in_re  (bf0_re),
                    .in_im  (bf0_im),
                    .out_re (out0_re),
                    .out_im (out0_im)
                );

                tic_dsp_sixteenth #(
                    .WIDTH (18)
                ) u_sixteenth1 (
                    .clk    (clk),
                    .turn   (turn1),
                    .in_re  (bf1_re),
                    .in_im  (bf1_im),
                    .out_re (out1_re),
                    .out_im (out1_im)
                );
            end else begin : g_general
                wire [15:0] twiddle0_re;
                wire [15:0] twiddle0_im;
                wire [15:0] twiddle1_re;
                wire [15:0] twiddle1_im;

                tic_dsp_twiddle u_twiddle0 (
                    .clk     (clk),
                    .clear   (1'b0),
                    .index   (index0),
                    .coef_re (twiddle0_re),
                    .coef_im (twiddle0_im)
                );

                tic_dsp_twiddle u_twiddle1 (
                    .clk     (clk),
                    .clear   (1'b0),
                    .index   (index1),
                    .coef_re (twiddle1_re),
                    .coef_im (twiddle1_im)
                );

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
        end
    endgenerate

endmodule
