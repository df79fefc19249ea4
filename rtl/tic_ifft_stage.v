module tic_ifft_stage #(
    parameter STAGE     = 1,
    parameter IN_WIDTH  = 18,
    parameter OUT_WIDTH = 19
) (
    input                           clk,
    input                           rst_n,
    input                           restart,
    input                           in_sof_next,
    input                           in_sof,
    input            [2:0]          in_tag,
    input     signed [IN_WIDTH-1:0] in_re,
    input     signed [IN_WIDTH-1:0] in_im,
    output                          out_sof_next,
    output reg                      out_sof,
    output reg       [2:0]          out_tag,
    output    signed [OUT_WIDTH-1:0] out_re,
    output    signed [OUT_WIDTH-1:0] out_im
);

    localparam DELAY = 1 << (STAGE - 1);
    localparam MODE  = (STAGE == 6) ? 2 : 1;

    // cycles from the stage input to the butterfly
    localparam LEAD = (STAGE == 1) ? 0 : (STAGE == 2) ? 1 : (STAGE == 3) ? 5 : 6;

    // input position
    reg [6:0] count;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 7'd127;
        end else if (in_sof_next) begin
            count <= 7'd0;
        end else begin
            count <= count + 7'd1;
        end
    end

    // twiddle W'(p * 64 / DELAY) on the second half of each block
    wire signed [IN_WIDTH-1:0] turn_re;
    wire signed [IN_WIDTH-1:0] turn_im;
    wire                       lead_sof_next;
    wire                       lead_sof;
    wire [2:0]                 lead_tag;

    generate
        if (LEAD == 0) begin : g_none
            assign turn_re       = in_re;
            assign turn_im       = in_im;
            assign lead_sof_next = in_sof_next;
            assign lead_sof      = in_sof;
            assign lead_tag      = in_tag;
        end else begin : g_lead
            reg [LEAD:1] sof_pipe;
            reg [2:0]    tag_pipe [1:LEAD];
            integer k;

            always @(posedge clk) begin
                if (!rst_n) begin
                    sof_pipe <= {LEAD{1'b0}};
                    for (k = 1; k <= LEAD; k = k + 1) begin
                        tag_pipe[k] <= 3'd0;
                    end
                end else begin
                    sof_pipe[1] <= in_sof;
                    tag_pipe[1] <= {in_tag[2] & ~restart, in_tag[1:0]};
                    for (k = 2; k <= LEAD; k = k + 1) begin
                        sof_pipe[k] <= sof_pipe[k-1];
                        tag_pipe[k] <= {tag_pipe[k-1][2] & ~restart, tag_pipe[k-1][1:0]};
                    end
                end
            end

            if (LEAD == 1) begin : g_short
                assign lead_sof_next = in_sof;
            end else begin : g_long
                assign lead_sof_next = sof_pipe[LEAD-1];
            end
            assign lead_sof = sof_pipe[LEAD];
            assign lead_tag = tag_pipe[LEAD];
        end

        if (LEAD == 1) begin : g_rotate
            // stage 2 needs only W'(0) = 1 and W'(32) = +j
            tic_dsp_rotate #(
                .WIDTH   (IN_WIDTH),
                .INVERSE (1)
            ) u_rotate (
                .clk    (clk),
                .rotate (count[1] & count[0]),
                .in_re  (in_re),
                .in_im  (in_im),
                .out_re (turn_re),
                .out_im (turn_im)
            );
        end

        if (STAGE == 3) begin : g_octant
            // twiddles W'(0), W'(16), W'(32) and W'(48) only
            reg [1:0] turn;
            reg signed [IN_WIDTH-1:0] data_re;
            reg signed [IN_WIDTH-1:0] data_im;

            always @(posedge clk) begin
                turn    <= count[2] ? count[1:0] : 2'd0;
                data_re <= in_re;
                data_im <= in_im;
            end

            tic_dsp_octant #(
                .WIDTH   (IN_WIDTH),
                .INVERSE (1)
            ) u_octant (
                .clk    (clk),
                .turn   (turn),
                .in_re  (data_re),
                .in_im  (data_im),
                .out_re (turn_re),
                .out_im (turn_im)
            );
        end

        if (STAGE > 3) begin : g_twiddle
            wire [6:0] index = count[STAGE-1] ? {count[STAGE-2:0], {(8-STAGE){1'b0}}} : 7'd0;
            wire [15:0] cos_q14;
            wire [15:0] sin_q14;
            reg  [15:0] twiddle_re;
            reg  [15:0] twiddle_im;
            reg  signed [IN_WIDTH-1:0] data_re;
            reg  signed [IN_WIDTH-1:0] data_im;

            tic_twiddle_rom u_rom (
                .index   (index),
                .cos_q14 (cos_q14),
                .sin_q14 (sin_q14)
            );

            always @(posedge clk) begin
                twiddle_re <= cos_q14;
                twiddle_im <= sin_q14;
                data_re    <= in_re;
                data_im    <= in_im;
            end

            tic_cmul #(
                .IN_WIDTH  (IN_WIDTH),
                .OUT_WIDTH (IN_WIDTH),
                .CONJUGATE (0)
            ) u_cmul (
                .clk     (clk),
                .in_re   (data_re),
                .in_im   (data_im),
                .coef_re (twiddle_re),
                .coef_im (twiddle_im),
                .out_re  (turn_re),
                .out_im  (turn_im)
            );
        end
    endgenerate

    // butterfly position, framed from a sof to the next wrap
    reg  [6:0] bf_count;
    reg        framed;
    wire       half = bf_count[STAGE-1];

    always @(posedge clk) begin
        if (!rst_n) begin
            bf_count <= 7'd127;
            framed   <= 1'b0;
        end else if (lead_sof_next) begin
            bf_count <= 7'd0;
            framed   <= 1'b1;
        end else begin
            bf_count <= bf_count + 7'd1;
            if (bf_count == 7'd127) begin
                framed <= 1'b0;
            end
        end
    end

    // frame tag
    reg [2:0] tag_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_hold <= 3'd0;
        end else if (lead_sof) begin
            tag_hold <= {lead_tag[2] & ~restart, lead_tag[1:0]};
        end else if (restart) begin
            tag_hold[2] <= 1'b0;
        end
    end

    assign out_sof_next = framed & (bf_count == DELAY);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_sof <= 1'b0;
            out_tag <= 3'd0;
        end else begin
            out_sof <= out_sof_next;
            out_tag <= {tag_hold[2] & ~restart, tag_hold[1:0]};
        end
    end

    tic_dsp_sdf #(
        .IN_WIDTH  (IN_WIDTH),
        .OUT_WIDTH (OUT_WIDTH),
        .DELAY     (DELAY),
        .MODE      (MODE)
    ) u_sdf (
        .clk    (clk),
        .rst_n  (rst_n),
        .half   (half),
        .in_re  (turn_re),
        .in_im  (turn_im),
        .out_re (out_re),
        .out_im (out_im)
    );

endmodule
