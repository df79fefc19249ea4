module tic_output (
    input         clk,
    input         clk_free,
    input         rst_n,
    input         test_enable,
    input         restart,
    input         out_enable,
    input  [23:0] ifft_re,
    input  [23:0] ifft_im,
    input         ifft_sof,
    input  [2:0]  ifft_tag,
    input  [15:0] even_in,
    input         even_sof_in,
    // verilator lint_off UNUSEDSIGNAL
    input  [2:0]  even_tag_in,
    // verilator lint_on UNUSEDSIGNAL
    output [11:0] out_d0,
    output [11:0] out_d1,
    output        out_vld,
    output        out_saturated
);

    // inverse transform output and its position in the frame
    reg [23:0] point_re;
    reg [23:0] point_im;
    reg [6:0]  position;
    reg [6:0]  position_d;
    reg [1:0]  a_slot_pipe;
    reg [1:0]  frame_number;
    reg        frame_valid;
    reg        slot_valid;

    always @(posedge clk) begin
        point_re <= ifft_re;
        point_im <= ifft_im;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            position <= 7'd0;
            position_d <= 7'd0;
            a_slot_pipe <= 2'd0;
            frame_number <= 2'd0;
            frame_valid <= 1'b0;
            slot_valid <= 1'b0;
        end else begin
            position <= ifft_sof ? 7'd0 : position + 7'd1;
            position_d <= position;
            a_slot_pipe <= {a_slot_pipe[0], ~(position[6] ^ position[5])};

            if (ifft_sof) begin
                frame_number <= ifft_tag[1:0];
            end

            if (restart) begin
                frame_valid <= 1'b0;
            end else if (ifft_sof) begin
                frame_valid <= ifft_tag[2];
            end else if (position == 7'd127) begin
                frame_valid <= 1'b0;
            end

            if (restart) begin
                slot_valid <= 1'b0;
            end else if (position == 7'd33) begin
                slot_valid <= frame_valid;
            end
        end
    end

    // odd samples, rounded by 4 and saturated to 12 bits
    wire [11:0] odd_a;
    wire [11:0] odd_b;
    wire        clip_a;
    wire        clip_b;

    tic_output_round #(
        .WIDTH (24),
        .SHIFT (4)
    ) u_round_a (
        .clk    (clk),
        .value   (point_re),
        .result  (odd_a),
        .clipped (clip_a)
    );

    tic_output_round #(
        .WIDTH (24),
        .SHIFT (4)
    ) u_round_b (
        .clk    (clk),
        .value   (point_im),
        .result  (odd_b),
        .clipped (clip_b)
    );

    // output buffer for frame a's centre half, positions 32 to 95 written, then read in the next 64 slots
    // bit 12 carries the sample's clip flag to its output slot
    wire [6:0] slot_next = position + 7'd1;
    wire       buffer_wen_next = position_d[6] ^ position_d[5];
    wire [5:0] buffer_waddr_next = {~position_d[5], position_d[4:0]};
    wire       buffer_ren_next = ~(slot_next[6] ^ slot_next[5]);
    wire [5:0] buffer_raddr_next = {~slot_next[5], slot_next[4:0]};
    wire       buffer_collision = buffer_wen_next && (buffer_waddr_next == buffer_raddr_next);

    reg        buffer_wen;
    reg        buffer_ren;
    reg [5:0]  buffer_waddr;
    reg [5:0]  buffer_raddr;
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0] buffer_rdata;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_wen <= 1'b0;
            buffer_ren <= 1'b0;
        end else begin
            buffer_wen <= buffer_wen_next;
            buffer_ren <= buffer_ren_next && !buffer_collision;
        end
    end

    always @(posedge clk) begin
        buffer_waddr <= buffer_waddr_next;
        buffer_raddr <= buffer_raddr_next;
    end

    // each port's clock runs only in the cycles that its enable is high, since the macro is charged for every edge
    wire buffer_wclk;
    wire buffer_rclk;

    tic_clock_gate u_buffer_write_gate (
        .clk         (clk),
        .enable      (buffer_wen),
        .test_enable (test_enable),
        .gclk        (buffer_wclk)
    );

    tic_clock_gate u_buffer_read_gate (
        .clk         (clk),
        .enable      (buffer_ren),
        .test_enable (test_enable),
        .gclk        (buffer_rclk)
    );

    tic_rf_64x64 u_buffer (
        .wclk  (buffer_wclk),
        .rclk  (buffer_rclk),
        .wen   (buffer_wen),
        .waddr (buffer_waddr),
        .wdata ({51'd0, clip_a, odd_a}),
        .ren   (buffer_ren),
        .raddr (buffer_raddr),
        .rdata (buffer_rdata)
    );

    reg [11:0] buffered;
    reg        buffered_clip;

    always @(posedge clk) begin
        buffered <= buffer_rdata[11:0];
        buffered_clip <= buffer_rdata[12];
    end

    // even samples in, four to a word, addressed by frame number and pair count
    reg [6:0]  even_count;
    reg [1:0]  even_frame;
    reg [63:0] even_word;

    wire [6:0] even_count_now = even_sof_in ? 7'd0 : even_count;
    wire [1:0] even_frame_now = even_sof_in ? even_tag_in[1:0] : even_frame;
    wire       even_wen_next = (even_count_now[1:0] == 2'd3);
    wire [6:0] even_waddr_next = {even_frame_now, even_count_now[6:2]};

    always @(posedge clk) begin
        if (!rst_n) begin
            even_count <= 7'd0;
            even_frame <= 2'd0;
        end else begin
            even_count <= even_count_now + 7'd1;
            even_frame <= even_frame_now;
        end
    end

    always @(posedge clk) begin
        even_word <= {even_in, even_word[63:16]};
    end

    // even samples out, pair address of the slot two cycles ahead
    reg  [8:0] pair_address;
    wire [8:0] pair_address_next = (position == 7'd30) ? {frame_number - 2'd1, 7'd96} : pair_address + 9'd1;
    wire       even_ren_next = (pair_address_next[1:0] == 2'd0);
    wire [6:0] even_raddr_next = pair_address_next[8:2];
    wire       even_collision = even_wen_next && (even_waddr_next == even_raddr_next);

    reg        even_wen;
    reg        even_ren;
    reg [6:0]  even_waddr;
    reg [6:0]  even_raddr;
    wire [63:0] even_rdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_address <= 9'd0;
            even_wen <= 1'b0;
            even_ren <= 1'b0;
        end else begin
            pair_address <= pair_address_next;
            even_wen <= even_wen_next;
            even_ren <= even_ren_next && !even_collision;
        end
    end

    always @(posedge clk) begin
        even_waddr <= even_waddr_next;
        even_raddr <= even_raddr_next;
    end

    wire even_wclk;
    wire even_rclk;

    tic_clock_gate u_even_write_gate (
        .clk         (clk),
        .enable      (even_wen),
        .test_enable (test_enable),
        .gclk        (even_wclk)
    );

    tic_clock_gate u_even_read_gate (
        .clk         (clk),
        .enable      (even_ren),
        .test_enable (test_enable),
        .gclk        (even_rclk)
    );

    tic_rf_128x64 u_even_delay (
        .wclk  (even_wclk),
        .rclk  (even_rclk),
        .wen   (even_wen),
        .waddr (even_waddr),
        .wdata (even_word),
        .ren   (even_ren),
        .raddr (even_raddr),
        .rdata (even_rdata)
    );

    reg [63:0] even_read;
    reg [5:0]  lane_pipe;
    reg [12:0] even_sample;

    always @(posedge clk) begin
        even_read <= even_rdata;
        lane_pipe <= {lane_pipe[3:0], pair_address_next[1:0]};
        even_sample <= even_read[16*lane_pipe[5:4]+3+:13];
    end

    // outputs
    wire        a_slot = a_slot_pipe[1];
    wire [12:0] even_rounded = {even_sample[12], even_sample[12:1]} + {12'd0, even_sample[0]};

    wire        even_clip = (even_rounded[12:11] == 2'b01);

    reg [11:0] sample_even;
    reg [11:0] sample_odd;
    reg        sample_even_clip;
    reg        sample_odd_clip;
    reg        valid;
    reg        saturated;

    always @(posedge clk) begin
        sample_even <= even_clip ? 12'h7ff : even_rounded[11:0];
        sample_odd <= a_slot ? buffered : odd_b;
        sample_even_clip <= even_clip;
        sample_odd_clip <= a_slot ? buffered_clip : clip_b;
    end

    // the slot flag is stale at the first edge after a stop, until restart clears it
    always @(posedge clk_free) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= out_enable & slot_valid & ~restart;
        end
    end

    // a clipped sample in a valid cycle, one cycle after it stood on the outputs
    always @(posedge clk_free) begin
        if (!rst_n) begin
            saturated <= 1'b0;
        end else begin
            saturated <= valid & (sample_even_clip | sample_odd_clip);
        end
    end

    assign out_d0 = sample_even;
    assign out_d1 = sample_odd;
    assign out_vld = valid;
    assign out_saturated = saturated;

endmodule
