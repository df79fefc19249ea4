module tic_intake_read (
    input          clk_core,
    input          core_rst_n,
    input          adc_rst_in_core_n,
    input  [4:0]   wr_gray,
    input  [4:0]   wr_gray_fall,
    input  [319:0] words,
    input          overflow,
    input          hold_ack,
    input          phase_falling,
    output [4:0]   rd_gray,
    output         hold,
    output [19:0]  pair,
    output         pair_sof,
    output [2:0]   pair_tag,
    output         streaming,
    output         stream_restart,
    output         overflow_pulse,
    output         underflow_pulse
);

    wire [4:0]  wr_gray_rise;
    wire        overflow_sync;
    wire        hold_ack_sync;
    reg         use_falling_q;
    reg  [4:0]  wr_seen_bin;
    wire [4:0]  count;
    wire        empty;
    wire        read_block;
    wire        start;
    wire        read;
    wire        underflow;
    wire        overflow_seen;
    wire        late_phase;
    reg         streaming_next;
    reg         streaming_q;
    reg  [4:0]  rd_bin_q;
    reg  [4:0]  rd_gray_q;
    reg         hold_request_q;
    reg         hold_q;
    reg         restart_q;
    reg         overflow_pulse_q;
    reg         underflow_pulse_q;
    reg  [6:0]  pair_count_q;
    reg  [1:0]  frame_q;
    reg         first_frame_q;
    reg  [19:0] pair_q;
    reg         pair_sof_q;
    reg  [2:0]  pair_tag_q;
    wire [4:0]  rd_bin_next;
    integer     i;

    // crossings from the write side
    tic_sync #(.WIDTH(5)) u_wr_sync (
        .clk (clk_core),
        .d   (wr_gray),
        .q   (wr_gray_rise)
    );

    tic_sync #(.WIDTH(2)) u_flag_sync (
        .clk (clk_core),
        .d   ({hold_ack, overflow}),
        .q   ({hold_ack_sync, overflow_sync})
    );

    // start phase, kept for the whole stream
    always @(posedge clk_core) begin
        if (!core_rst_n || !streaming_next) begin
            use_falling_q <= phase_falling;
        end
    end

    always @(*) begin
        wr_seen_bin[4] = use_falling_q ? wr_gray_fall[4] : wr_gray_rise[4];
        for (i = 3; i >= 0; i = i - 1) begin
            wr_seen_bin[i] = wr_seen_bin[i+1] ^ (use_falling_q ? wr_gray_fall[i] : wr_gray_rise[i]);
        end
    end

    // the converted write pointer is registered, since the start decision behind it reaches the frame count and the offset registers
    reg [4:0] wr_seen_q;

    always @(posedge clk_core) begin
        wr_seen_q <= wr_seen_bin;
    end

    // start, read and errors
    assign count         = wr_seen_q - rd_bin_q;
    assign empty         = count == 5'd0;
    assign read_block    = !adc_rst_in_core_n || hold_request_q || hold_q;
    assign overflow_seen = overflow_sync && !hold_request_q && !hold_q;
    assign late_phase    = streaming_q && phase_falling && !use_falling_q;
    assign start         = !streaming_q && !read_block && count[4:2] != 3'd0;
    assign underflow     = streaming_q && !read_block && empty;
    assign read          = start || (streaming_q && !read_block && !overflow_seen && !late_phase && !empty);
    assign rd_bin_next   = rd_bin_q + 5'd1;

    always @(*) begin
        if (read_block || overflow_seen || late_phase || underflow) begin
            streaming_next = 1'b0;
        end else begin
            streaming_next = streaming_q || start;
        end
    end

    always @(posedge clk_core) begin
        if (!core_rst_n || !adc_rst_in_core_n) begin
            streaming_q <= 1'b0;
            rd_bin_q    <= 5'd0;
            rd_gray_q   <= 5'd0;
        end else begin
            streaming_q <= streaming_next;
            if (hold_q && hold_ack_sync) begin
                rd_bin_q  <= 5'd0;
                rd_gray_q <= 5'd0;
            end else if (read) begin
                rd_bin_q  <= rd_bin_next;
                rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
            end
        end
    end

    // pointer hold, a request waits for the previous acknowledge to clear
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            hold_request_q <= 1'b0;
            hold_q         <= 1'b0;
        end else begin
            if (hold_request_q && !hold_ack_sync) begin
                hold_request_q <= 1'b0;
            end else if (overflow_seen || late_phase || underflow) begin
                hold_request_q <= 1'b1;
            end

            if (hold_request_q && !hold_ack_sync) begin
                hold_q <= 1'b1;
            end else if (hold_q && hold_ack_sync && !overflow_sync && wr_seen_q == 5'd0 && rd_bin_q == 5'd0) begin
                hold_q <= 1'b0;
            end
        end
    end

    // restart and error pulses
    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            restart_q         <= 1'b0;
            overflow_pulse_q  <= 1'b0;
            underflow_pulse_q <= 1'b0;
        end else begin
            restart_q         <= start || (streaming_q && !streaming_next);
            overflow_pulse_q  <= overflow_seen && streaming_q;
            underflow_pulse_q <= underflow;
        end
    end

    // frame count
    always @(posedge clk_core) begin
        if (!core_rst_n || !streaming_next) begin
            pair_count_q  <= 7'd0;
            frame_q       <= 2'd0;
            first_frame_q <= 1'b1;
        end else if (read) begin
            pair_count_q <= pair_count_q + 7'd1;
            if (pair_count_q == 7'd0) begin
                frame_q       <= frame_q + 2'd1;
                first_frame_q <= 1'b0;
            end
        end
    end

    always @(posedge clk_core) begin
        if (!core_rst_n) begin
            pair_sof_q <= 1'b0;
        end else begin
            pair_sof_q <= read && pair_count_q == 7'd0;
        end
    end

    always @(posedge clk_core) begin
        if (read && pair_count_q == 7'd0) begin
            pair_tag_q <= {!first_frame_q, frame_q};
        end
    end

    // fifo read
    always @(posedge clk_core) begin
        pair_q <= words[20*rd_bin_q[3:0] +: 20];
    end

    assign rd_gray         = rd_gray_q;
    assign hold            = hold_q;
    assign pair            = pair_q;
    assign pair_sof        = pair_sof_q;
    assign pair_tag        = pair_tag_q;
    assign streaming       = streaming_q;
    assign stream_restart  = restart_q;
    assign overflow_pulse  = overflow_pulse_q;
    assign underflow_pulse = underflow_pulse_q;

endmodule
