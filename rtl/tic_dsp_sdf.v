module tic_dsp_sdf #(
    parameter IN_WIDTH  = 18,
    parameter OUT_WIDTH = 18,
    parameter DELAY     = 64,
    parameter MODE      = 0
) (
    input                             clk,
    input                             rst_n,
    input                             half,
    input      signed [IN_WIDTH-1:0]  in_re,
    input      signed [IN_WIDTH-1:0]  in_im,
    output reg signed [OUT_WIDTH-1:0] out_re,
    output reg signed [OUT_WIDTH-1:0] out_im
);

    // mode 0 halves both results and saturates the difference, mode 1 keeps them exact one bit
    // wider, and mode 2 halves and saturates both. OUT_WIDTH must not be below IN_WIDTH.
    localparam MEM  = OUT_WIDTH;
    localparam FULL = (MODE == 1) ? IN_WIDTH + 1 : IN_WIDTH + 2;
    localparam [FULL-1:0] ROUND = (MODE == 1) ? 0 : 1;

    reg  signed [MEM-1:0] store_re;
    reg  signed [MEM-1:0] store_im;
    wire signed [MEM-1:0] back_re;
    wire signed [MEM-1:0] back_im;

    // butterfly, u is the delayed sample
    wire [FULL-1:0] u_re = {{(FULL-IN_WIDTH){back_re[IN_WIDTH-1]}}, back_re[IN_WIDTH-1:0]};
    wire [FULL-1:0] u_im = {{(FULL-IN_WIDTH){back_im[IN_WIDTH-1]}}, back_im[IN_WIDTH-1:0]};
    wire [FULL-1:0] w_re = {{(FULL-IN_WIDTH){in_re[IN_WIDTH-1]}}, in_re};
    wire [FULL-1:0] w_im = {{(FULL-IN_WIDTH){in_im[IN_WIDTH-1]}}, in_im};
    wire [FULL-1:0] sum_re  = u_re + w_re + ROUND;
    wire [FULL-1:0] sum_im  = u_im + w_im + ROUND;
    wire [FULL-1:0] diff_re = u_re - w_re + ROUND;
    wire [FULL-1:0] diff_im = u_im - w_im + ROUND;

    wire [MEM-1:0] bf_sum_re;
    wire [MEM-1:0] bf_sum_im;
    wire [MEM-1:0] bf_diff_re;
    wire [MEM-1:0] bf_diff_im;
    wire [MEM-1:0] in_wide_re;
    wire [MEM-1:0] in_wide_im;

    generate
        if (MODE == 1) begin : g_exact
            assign bf_sum_re  = sum_re[MEM-1:0];
            assign bf_sum_im  = sum_im[MEM-1:0];
            assign bf_diff_re = diff_re[MEM-1:0];
            assign bf_diff_im = diff_im[MEM-1:0];
        end else begin : g_round
            wire [FULL-MEM-1:0] sum_re_top  = sum_re[FULL-1:MEM];
            wire [FULL-MEM-1:0] sum_im_top  = sum_im[FULL-1:MEM];
            wire [FULL-MEM-1:0] diff_re_top = diff_re[FULL-1:MEM];
            wire [FULL-MEM-1:0] diff_im_top = diff_im[FULL-1:MEM];
            wire sum_re_fits  = (MODE == 0) | (&sum_re_top) | ~(|sum_re_top);
            wire sum_im_fits  = (MODE == 0) | (&sum_im_top) | ~(|sum_im_top);
            wire diff_re_fits = (&diff_re_top) | ~(|diff_re_top);
            wire diff_im_fits = (&diff_im_top) | ~(|diff_im_top);
            wire [MEM-1:0] sum_re_limit  = {sum_re[FULL-1], {(MEM-1){~sum_re[FULL-1]}}};
            wire [MEM-1:0] sum_im_limit  = {sum_im[FULL-1], {(MEM-1){~sum_im[FULL-1]}}};
            wire [MEM-1:0] diff_re_limit = {diff_re[FULL-1], {(MEM-1){~diff_re[FULL-1]}}};
            wire [MEM-1:0] diff_im_limit = {diff_im[FULL-1], {(MEM-1){~diff_im[FULL-1]}}};
            assign bf_sum_re  = sum_re_fits ? sum_re[MEM:1] : sum_re_limit;
            assign bf_sum_im  = sum_im_fits ? sum_im[MEM:1] : sum_im_limit;
            assign bf_diff_re = diff_re_fits ? diff_re[MEM:1] : diff_re_limit;
            assign bf_diff_im = diff_im_fits ? diff_im[MEM:1] : diff_im_limit;
        end

        if (MEM > IN_WIDTH) begin : g_widen
            assign in_wide_re = {{(MEM-IN_WIDTH){in_re[IN_WIDTH-1]}}, in_re};
            assign in_wide_im = {{(MEM-IN_WIDTH){in_im[IN_WIDTH-1]}}, in_im};
        end else begin : g_same
            assign in_wide_re = in_re;
            assign in_wide_im = in_im;
        end
    endgenerate

    // first half stores the input and sends the held differences, second half the reverse
    always @(posedge clk) begin
        if (half) begin
            out_re   <= bf_sum_re;
            out_im   <= bf_sum_im;
            store_re <= bf_diff_re;
            store_im <= bf_diff_im;
        end else begin
            out_re   <= back_re;
            out_im   <= back_im;
            store_re <= in_wide_re;
            store_im <= in_wide_im;
        end
    end

    // feedback delay, DELAY-1 cycles from store to back
    generate
        if (DELAY == 1) begin : g_direct
            assign back_re = store_re;
            assign back_im = store_im;
        end else if (DELAY == 64) begin : g_rf64
            reg         delay_on;
            reg  [5:0]  write_address;
            reg  [5:0]  read_address;
            wire [63:0] read_data;
            reg  [MEM-1:0] read_re;
            reg  [MEM-1:0] read_im;

            // read three words ahead of the write, so the word returns after DELAY-1 cycles
            always @(posedge clk) begin
                if (!rst_n) begin
                    delay_on      <= 1'b0;
                    write_address <= 6'd0;
                    read_address  <= 6'd3;
                end else begin
                    delay_on      <= 1'b1;
                    write_address <= write_address + 6'd1;
                    read_address  <= read_address + 6'd1;
                end
            end

            tic_rf_64x64 u_delay (
                .wclk  (clk),
                .rclk  (clk),
                .wen   (delay_on),
                .waddr (write_address),
                .wdata ({{(64-2*MEM){1'b0}}, store_im, store_re}),
                .ren   (delay_on),
                .raddr (read_address),
                .rdata (read_data)
            );

            always @(posedge clk) begin
                read_re <= read_data[MEM-1:0];
                read_im <= read_data[2*MEM-1:MEM];
            end

            assign back_re = read_re;
            assign back_im = read_im;
        end else if (DELAY == 32) begin : g_rf32
            reg         delay_on;
            reg  [4:0]  write_address;
            reg  [4:0]  read_address;
            wire [45:0] read_data;
            reg  [MEM-1:0] read_re;
            reg  [MEM-1:0] read_im;

            always @(posedge clk) begin
                if (!rst_n) begin
                    delay_on      <= 1'b0;
                    write_address <= 5'd0;
                    read_address  <= 5'd3;
                end else begin
                    delay_on      <= 1'b1;
                    write_address <= write_address + 5'd1;
                    read_address  <= read_address + 5'd1;
                end
            end

            tic_rf_32x46 u_delay (
                .clk   (clk),
                .wen   (delay_on),
                .waddr (write_address),
                .wdata ({{(46-2*MEM){1'b0}}, store_im, store_re}),
                .ren   (delay_on),
                .raddr (read_address),
                .rdata (read_data)
            );

            always @(posedge clk) begin
                read_re <= read_data[MEM-1:0];
                read_im <= read_data[2*MEM-1:MEM];
            end

            assign back_re = read_re;
            assign back_im = read_im;
        end else begin : g_flops
            reg [2*MEM-1:0] line [0:DELAY-2];
            integer i;

            always @(posedge clk) begin
                line[0] <= {store_im, store_re};
                for (i = 1; i < DELAY - 1; i = i + 1) begin
                    line[i] <= line[i-1];
                end
            end

            assign back_re = line[DELAY-2][MEM-1:0];
            assign back_im = line[DELAY-2][2*MEM-1:MEM];
        end
    endgenerate

endmodule
