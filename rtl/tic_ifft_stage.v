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
    localparam LEAD = (STAGE == 1) ? 0 : (STAGE % 2 == 1) ? 1 : (STAGE == 2) ? 4 : 5;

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

    // +j or a twiddle on the input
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
            // +j on the last quarter of each block of 2H
            tic_dsp_rotate #(
                .WIDTH   (IN_WIDTH),
                .INVERSE (1)
            ) u_rotate (
                .clk    (clk),
                .rotate (count[STAGE-1] & count[STAGE-2]),
                .in_re  (in_re),
                .in_im  (in_im),
                .out_re (turn_re),
                .out_im (turn_im)
            );
        end

        if (STAGE == 2) begin : g_octant
            // W'(0), W'(16), W'(32) and W'(48) only, chosen one cycle ahead
            reg [2:0] position;
            reg [1:0] turn;

            always @(posedge clk) begin
                if (!rst_n) begin
                    position <= 3'd0;
                end else if (in_sof_next) begin
                    position <= 3'd1;
                end else begin
                    position <= position + 3'd1;
                end
            end

            // a frame start can move the position, so the first element takes W'(0) outright
            always @(posedge clk) begin
                if (in_sof_next) begin
                    turn <= 2'd0;
                end else begin
                    turn <= position[0] ? {position[1], position[2]} : 2'd0;
                end
            end

            tic_dsp_octant #(
                .WIDTH   (IN_WIDTH),
                .INVERSE (1)
            ) u_octant (
                .clk    (clk),
                .turn   (turn),
                .in_re  (in_re),
                .in_im  (in_im),
                .out_re (turn_re),
                .out_im (turn_im)
            );
        end

        if (STAGE == 4 || STAGE == 6) begin : g_twiddle
            // the twiddle pipeline runs three cycles ahead of the input
            reg [6:0] position;

            always @(posedge clk) begin
                if (!rst_n) begin
                    position <= 7'd2;
                end else if (in_sof_next) begin
                    position <= 7'd3;
                end else begin
                    position <= position + 7'd1;
                end
            end

            // W'(0), W'(64b/H), W'(32b/H) or W'(96b/H) by the quarter of the 4H block, as W(2m)
            wire       outer  = position[STAGE];
            wire       inner  = position[STAGE-1];
            wire [7:0] fine   = {{(9-STAGE){1'b0}}, position[STAGE-2:0]};
            wire [7:0] triple = fine + {fine[6:0], 1'b0};
            reg  [7:0] index;

            // a frame start can move the position, so the twiddles already in the pipeline are
            // replaced by W'(0), which is right for the first H elements of every frame
            always @(posedge clk) begin
                if (in_sof_next) begin
                    index <= 8'd0;
                end else begin
                    case ({outer, inner})
                        2'b00: begin
                            index <= 8'd0;
                        end
                        2'b01: begin
                            index <= fine << (8 - STAGE);
                        end
                        2'b10: begin
                            index <= fine << (7 - STAGE);
                        end
                        default: begin
                            index <= triple << (7 - STAGE);
                        end
                    endcase
                end
            end

            wire [15:0] twiddle_re;
            wire [15:0] twiddle_im;

            tic_dsp_twiddle u_twiddle (
                .clk     (clk),
                .clear   (in_sof_next),
                .index   (index),
                .coef_re (twiddle_re),
                .coef_im (twiddle_im)
            );

            tic_cmul #(
                .IN_WIDTH  (IN_WIDTH),
                .OUT_WIDTH (IN_WIDTH),
                .CONJUGATE (0)
            ) u_cmul (
                .clk     (clk),
                .in_re   (in_re),
                .in_im   (in_im),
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
