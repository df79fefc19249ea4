module tic_intake_write (
    input          clk_adc,
    input          adc_rst_n,
    input          core_rst_in_adc_n,
    input  [9:0]   adc_d0,
    input  [9:0]   adc_d1,
    input          hold,
    input  [4:0]   rd_gray,
    output [4:0]   wr_gray,
    output [319:0] words,
    output         overflow,
    output         hold_ack,
    output         toggle
);

    reg  [9:0]  sample0_q;
    reg  [9:0]  sample1_q;
    reg         active_q;
    reg  [4:0]  wr_bin_q;
    reg  [4:0]  wr_gray_q;
    reg         overflow_q;
    reg         hold_ack_q;
    reg         toggle_q;
    reg  [19:0] fifo_q [0:15];
    wire [4:0]  rd_gray_sync;
    wire        hold_sync;
    wire [4:0]  wr_bin_next;
    wire        blocked;
    wire        full;
    wire        write;

    // west edge input registers
    always @(posedge clk_adc) begin
        sample0_q <= adc_d0;
        sample1_q <= adc_d1;
    end

    // crossings from the read side
    tic_sync #(.WIDTH(5)) u_rd_sync (
        .clk (clk_adc),
        .d   (rd_gray),
        .q   (rd_gray_sync)
    );

    tic_sync #(.WIDTH(1)) u_hold_sync (
        .clk (clk_adc),
        .d   (hold),
        .q   (hold_sync)
    );

    // write pointer
    assign blocked     = !adc_rst_n || !core_rst_in_adc_n || hold_sync;
    assign full        = wr_gray_q == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
    assign write       = active_q && !overflow_q && !full;
    assign wr_bin_next = wr_bin_q + 5'd1;

    always @(posedge clk_adc) begin
        if (blocked) begin
            active_q  <= 1'b0;
            wr_bin_q  <= 5'd0;
            wr_gray_q <= 5'd0;
        end else begin
            active_q <= 1'b1;
            if (write) begin
                wr_bin_q  <= wr_bin_next;
                wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
            end
        end
    end

    // overflow stops writing, the pointer stays until the read side holds it
    always @(posedge clk_adc) begin
        if (blocked) begin
            overflow_q <= 1'b0;
        end else if (active_q && full) begin
            overflow_q <= 1'b1;
        end
    end

    // hold acknowledge, one cycle after the pointer is cleared
    always @(posedge clk_adc) begin
        hold_ack_q <= hold_sync && !active_q && wr_gray_q == 5'd0;
    end

    // phase detector toggle
    // written as a branch so that the unreset toggle leaves X in simulation
    always @(posedge clk_adc) begin
        if (toggle_q) begin
            toggle_q <= 1'b0;
        end else begin
            toggle_q <= 1'b1;
        end
    end

    // storage
    always @(posedge clk_adc) begin
        if (write) begin
            fifo_q[wr_bin_q[3:0]] <= {sample1_q, sample0_q};
        end
    end

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_word
            assign words[20*i +: 20] = fifo_q[i];
        end
    endgenerate

    assign wr_gray  = wr_gray_q;
    assign overflow = overflow_q;
    assign hold_ack = hold_ack_q;
    assign toggle   = toggle_q;

endmodule
