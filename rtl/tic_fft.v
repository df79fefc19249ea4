module tic_fft (
    input             clk,
    input             rst_n,
    input             restart,
    input      [15:0] eq_d0,
    input      [15:0] eq_d1,
    input             eq_sof,
    input      [2:0]  eq_tag,
    input      [15:0] even_in,
    input             even_sof_in,
    input      [2:0]  even_tag_in,
    output reg [17:0] fft_lo_re,
    output reg [17:0] fft_lo_im,
    output reg [17:0] fft_hi_re,
    output reg [17:0] fft_hi_im,
    output reg        fft_sof,
    output reg [2:0]  fft_tag,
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
    reg [15:0] new_d0;
    reg [15:0] new_d1;
    reg        new_sof;
    reg [2:0]  new_tag;

    always @(posedge clk) begin
        new_d0 <= eq_d0;
        new_d1 <= eq_d1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            new_sof <= 1'b0;
            new_tag <= 3'd0;
        end else begin
            new_sof <= eq_sof;
            new_tag <= {eq_tag[2] & ~restart, eq_tag[1:0]};
        end
    end

    // frame delay
    // the read address runs two words ahead of the write, which gives 64 cycles from new to old
    reg         delay_on;
    reg  [5:0]  write_address;
    reg  [5:0]  read_address;
    wire [63:0] read_data;
    reg  [15:0] old_d0;
    reg  [15:0] old_d1;

    // the macro stays disabled until reset has set the addresses apart
    always @(posedge clk) begin
        if (!rst_n) begin
            delay_on      <= 1'b0;
            write_address <= 6'd0;
            read_address  <= 6'd2;
        end else begin
            delay_on      <= 1'b1;
            write_address <= write_address + 6'd1;
            read_address  <= read_address + 6'd1;
        end
    end

    tic_rf_64x64 u_frame_delay (
        .wclk  (clk),
        .rclk  (clk),
        .wen   (delay_on),
        .waddr (write_address),
        .wdata ({32'd0, new_d1, new_d0}),
        .ren   (delay_on),
        .raddr (read_address),
        .rdata (read_data)
    );

    always @(posedge clk) begin
        old_d0 <= read_data[15:0];
        old_d1 <= read_data[31:16];
    end

    // stages 1 to 7 in two lanes
    wire        sof_next [0:7];
    wire        sof      [0:7];
    wire [2:0]  tag      [0:7];
    wire [17:0] lane0_re [0:7];
    wire [17:0] lane0_im [0:7];
    wire [17:0] lane1_re [0:7];
    wire [17:0] lane1_im [0:7];

    assign sof_next[0] = eq_sof;
    assign sof[0]      = new_sof;
    assign tag[0]      = new_tag;
    assign lane0_re[0] = {new_d0[15], new_d0, 1'b0};
    assign lane0_im[0] = {old_d0[15], old_d0, 1'b0};
    assign lane1_re[0] = {new_d1[15], new_d1, 1'b0};
    assign lane1_im[0] = {old_d1[15], old_d1, 1'b0};

    genvar s;
    generate
        for (s = 1; s <= 7; s = s + 1) begin : g_stage
            tic_fft_stage #(
                .STAGE (s)
            ) u_stage (
                .clk          (clk),
                .rst_n        (rst_n),
                .restart      (restart),
                .in_sof_next  (sof_next[s-1]),
                .in_sof       (sof[s-1]),
                .in_tag       (tag[s-1]),
                .in0_re       (lane0_re[s-1]),
                .in0_im       (lane0_im[s-1]),
                .in1_re       (lane1_re[s-1]),
                .in1_im       (lane1_im[s-1]),
                .out_sof_next (sof_next[s]),
                .out_sof      (sof[s]),
                .out_tag      (tag[s]),
                .out0_re      (lane0_re[s]),
                .out0_im      (lane0_im[s]),
                .out1_re      (lane1_re[s]),
                .out1_im      (lane1_im[s])
            );
        end
    endgenerate

    // stage 8 across the lanes, twiddle 1
    wire [19:0] u_re = {{2{lane0_re[7][17]}}, lane0_re[7]};
    wire [19:0] u_im = {{2{lane0_im[7][17]}}, lane0_im[7]};
    wire [19:0] w_re = {{2{lane1_re[7][17]}}, lane1_re[7]};
    wire [19:0] w_im = {{2{lane1_im[7][17]}}, lane1_im[7]};
    wire [19:0] sum_re  = u_re + w_re + 20'd1;
    wire [19:0] sum_im  = u_im + w_im + 20'd1;
    wire [19:0] diff_re = u_re - w_re + 20'd1;
    wire [19:0] diff_im = u_im - w_im + 20'd1;
    wire diff_re_fits = (diff_re[19:18] == 2'b00) | (diff_re[19:18] == 2'b11);
    wire diff_im_fits = (diff_im[19:18] == 2'b00) | (diff_im[19:18] == 2'b11);

    always @(posedge clk) begin
        fft_lo_re <= sum_re[18:1];
        fft_lo_im <= sum_im[18:1];
        fft_hi_re <= diff_re_fits ? diff_re[18:1] : {diff_re[19], {17{~diff_re[19]}}};
        fft_hi_im <= diff_im_fits ? diff_im[18:1] : {diff_im[19], {17{~diff_im[19]}}};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fft_sof <= 1'b0;
            fft_tag <= 3'd0;
        end else begin
            fft_sof <= sof[7];
            fft_tag <= {tag[7][2] & ~restart, tag[7][1:0]};
        end
    end

endmodule
