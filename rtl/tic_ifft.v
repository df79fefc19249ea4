module tic_ifft (
    input             clk,
    input             rst_n,
    input             restart,
    input      [17:0] cor_re,
    input      [17:0] cor_im,
    input             cor_sof,
    input      [2:0]  cor_tag,
    input      [15:0] even_in,
    input             even_sof_in,
    input      [2:0]  even_tag_in,
    output     [23:0] ifft_re,
    output     [23:0] ifft_im,
    output            ifft_sof,
    output     [2:0]  ifft_tag,
    output reg [15:0] even_out,
    output reg        even_sof_out,
    output reg [2:0]  even_tag_out
);

    // even path
    always @(posedge clk) begin
        even_out <= even_in;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            even_sof_out <= 1'b0;
            even_tag_out <= 3'd0;
        end else begin
            even_sof_out <= even_sof_in;
            even_tag_out <= {even_tag_in[2] & ~restart, even_tag_in[1:0]};
        end
    end

    // input registers
    reg [17:0] bin_re;
    reg [17:0] bin_im;
    reg        bin_sof;
    reg [2:0]  bin_tag;

    always @(posedge clk) begin
        bin_re <= cor_re;
        bin_im <= cor_im;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bin_sof <= 1'b0;
            bin_tag <= 3'd0;
        end else begin
            bin_sof <= cor_sof;
            bin_tag <= {cor_tag[2] & ~restart, cor_tag[1:0]};
        end
    end

    // stages 1 to 7, widths 18, 19, 20, 21, 22, 23, 23 and 24 out
    wire        sof_next [0:7];
    wire        sof      [0:7];
    wire [2:0]  tag      [0:7];
    wire [23:0] data_re  [0:7];
    wire [23:0] data_im  [0:7];

    assign sof_next[0] = cor_sof;
    assign sof[0]      = bin_sof;
    assign tag[0]      = bin_tag;
    assign data_re[0]  = {{6{bin_re[17]}}, bin_re};
    assign data_im[0]  = {{6{bin_im[17]}}, bin_im};

    genvar s;
    generate
        for (s = 1; s <= 7; s = s + 1) begin : g_stage
            localparam IN_WIDTH  = (s == 7) ? 23 : 17 + s;
            localparam OUT_WIDTH = (s == 7) ? 24 : (s == 6) ? 23 : 18 + s;
            wire [OUT_WIDTH-1:0] stage_re;
            wire [OUT_WIDTH-1:0] stage_im;

            tic_ifft_stage #(
                .STAGE     (s),
                .IN_WIDTH  (IN_WIDTH),
                .OUT_WIDTH (OUT_WIDTH)
            ) u_stage (
                .clk          (clk),
                .rst_n        (rst_n),
                .restart      (restart),
                .in_sof_next  (sof_next[s-1]),
                .in_sof       (sof[s-1]),
                .in_tag       (tag[s-1]),
                .in_re        (data_re[s-1][IN_WIDTH-1:0]),
                .in_im        (data_im[s-1][IN_WIDTH-1:0]),
                .out_sof_next (sof_next[s]),
                .out_sof      (sof[s]),
                .out_tag      (tag[s]),
                .out_re       (stage_re),
                .out_im       (stage_im)
            );

            if (OUT_WIDTH < 24) begin : g_widen
                assign data_re[s] = {{(24-OUT_WIDTH){stage_re[OUT_WIDTH-1]}}, stage_re};
                assign data_im[s] = {{(24-OUT_WIDTH){stage_im[OUT_WIDTH-1]}}, stage_im};
            end else begin : g_full
                assign data_re[s] = stage_re;
                assign data_im[s] = stage_im;
            end
        end
    endgenerate

    assign ifft_re  = data_re[7];
    assign ifft_im  = data_im[7];
    assign ifft_sof = sof[7];
    assign ifft_tag = tag[7];

endmodule
