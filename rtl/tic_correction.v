module tic_correction (
    input         clk,
    input         rst_n,
    input         test_enable,
    input         restart,
    input  [17:0] fft_lo_re,
    input  [17:0] fft_lo_im,
    input  [17:0] fft_hi_re,
    input  [17:0] fft_hi_im,
    input         fft_sof,
    input  [2:0]  fft_tag,
    input  [19:0] frame_config,
    output [2:0]  active_set,
    input         acc_req,
    input         acc_write,
    input  [2:0]  acc_set,
    input  [6:0]  acc_address,
    input  [63:0] acc_wdata,
    output        acc_ack,
    output [63:0] acc_rdata,
    output [17:0] cor_re,
    output [17:0] cor_im,
    output        cor_sof,
    output [2:0]  cor_tag,
    input  [15:0] even_in,
    input         even_sof_in,
    input  [2:0]  even_tag_in,
    output [15:0] even_out,
    output        even_sof_out,
    output [2:0]  even_tag_out
);

    localparam STAGES = 9;

    integer k;
    genvar s;

    // even path
    reg [15:0] even_q;
    reg        even_sof_q;
    reg [2:0]  even_tag_q;

    always @(posedge clk) begin
        even_q <= even_in;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            even_sof_q <= 1'b0;
            even_tag_q <= 3'd0;
        end else begin
            even_sof_q <= even_sof_in;
            even_tag_q <= {even_tag_in[2] & ~restart, even_tag_in[1:0]};
        end
    end

    assign even_out = even_q;
    assign even_sof_out = even_sof_q;
    assign even_tag_out = even_tag_q;

    // frame configuration entry, {apply taken, loaded, set}, by frame number
    // the table comes from the east end, and an entry is written long before the transform's frame reaches here, so it is registered first
    reg  [19:0] frame_config_q;
    reg  [4:0]  frame_entry;
    reg  [4:0]  previous_entry;

    always @(posedge clk) begin
        frame_config_q <= frame_config;
    end

    always @(*) begin
        case (fft_tag[1:0])
            2'd0: begin
                frame_entry = frame_config_q[4:0];
                previous_entry = frame_config_q[19:15];
            end
            2'd1: begin
                frame_entry = frame_config_q[9:5];
                previous_entry = frame_config_q[4:0];
            end
            2'd2: begin
                frame_entry = frame_config_q[14:10];
                previous_entry = frame_config_q[9:5];
            end
            default: begin
                frame_entry = frame_config_q[19:15];
                previous_entry = frame_config_q[14:10];
            end
        endcase
    end

    wire [2:0] cfg_set = frame_entry[2:0];

    // a frame also holds samples of the frame before, so an apply at either one leaves it invalid
    wire frame_ok = frame_entry[3] & ~frame_entry[4] & ~previous_entry[4];

    // frame marks, the set and its validity are taken at the frame start
    reg [STAGES-1:0]   sof_pipe;
    reg [3*STAGES-1:0] tag_pipe;
    reg [2:0]          read_set;
    reg [2:0]          mux_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            sof_pipe <= {STAGES{1'b0}};
            tag_pipe <= {3*STAGES{1'b0}};
            read_set <= 3'd0;
            mux_set <= 3'd0;
        end else begin
            sof_pipe <= {sof_pipe[STAGES-2:0], fft_sof};
            tag_pipe[2:0] <= {fft_tag[2] & frame_ok & ~restart, fft_tag[1:0]};
            for (k = 1; k < STAGES; k = k + 1) begin
                tag_pipe[3*k+2] <= tag_pipe[3*k-1] & ~restart;
                tag_pipe[3*k+:2] <= tag_pipe[3*k-3+:2];
            end
            if (fft_sof) begin
                read_set <= cfg_set;
            end
            mux_set <= read_set;
        end
    end

    assign active_set = read_set;
    assign cor_sof = sof_pipe[STAGES-1];
    assign cor_tag = tag_pipe[3*STAGES-1-:3];

    // weight address, bit-reversed bin order from the frame start
    reg  [6:0] bin_count;
    wire [6:0] count_next = fft_sof ? 7'd0 : bin_count;
    wire [6:0] weight_address;
    wire [2:0] set_next = fft_sof ? cfg_set : read_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            bin_count <= 7'd0;
        end else begin
            bin_count <= count_next + 7'd1;
        end
    end

    generate
        for (s = 0; s < 7; s = s + 1) begin : g_reverse
            assign weight_address[s] = count_next[6-s];
        end
    endgenerate

    // requests and acknowledges are registered beside the unit, since the core control stands at the east end of the strip
    reg        acc_req_q;
    reg        acc_write_q;
    reg [2:0]  acc_set_q;
    reg [6:0]  acc_address_q;
    reg [63:0] acc_wdata_q;
    reg        acc_ack_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            acc_req_q <= 1'b0;
        end else begin
            acc_req_q <= acc_req;
        end
    end

    always @(posedge clk) begin
        acc_write_q <= acc_write;
        acc_set_q <= acc_set;
        acc_address_q <= acc_address;
        acc_wdata_q <= acc_wdata;
    end

    // host access, never to the set that the datapath reads next
    localparam IDLE   = 2'd0;
    localparam ACCESS = 2'd1;
    localparam READ   = 2'd2;
    localparam DONE   = 2'd3;

    reg  [1:0] host_state;
    reg  [2:0] host_set;
    wire       host_fire = (host_state == IDLE) && acc_req_q && (acc_set_q != set_next);

    always @(posedge clk) begin
        if (!rst_n) begin
            host_state <= IDLE;
        end else begin
            case (host_state)
                IDLE: begin
                    if (host_fire) begin
                        host_state <= ACCESS;
                    end
                end
                ACCESS: begin
                    host_state <= READ;
                end
                READ: begin
                    host_state <= DONE;
                end
                default: begin
                    if (!acc_req_q) begin
                        host_state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (host_fire) begin
            host_set <= acc_set_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            acc_ack_q <= 1'b0;
        end else begin
            acc_ack_q <= (host_state == DONE);
        end
    end

    assign acc_ack = acc_ack_q;

    // coefficient sets
    reg  [7:0]    ram_ce;
    reg  [7:0]    ram_we;
    reg  [55:0]   ram_address;
    reg  [63:0]   ram_wdata;
    wire [511:0]  ram_rdata;

    always @(posedge clk) begin
        if (host_fire) begin
            ram_wdata <= acc_wdata_q;
        end
    end

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_set
            wire host_here = host_fire && (acc_set_q == s);

            always @(posedge clk) begin
                if (!rst_n) begin
                    ram_ce[s] <= 1'b0;
                    ram_we[s] <= 1'b0;
                end else begin
                    ram_ce[s] <= host_here || (set_next == s);
                    ram_we[s] <= host_here && acc_write_q;
                end
            end

            always @(posedge clk) begin
                ram_address[7*s+:7] <= host_here ? acc_address_q : weight_address;
            end

            // the macro is charged for every clock edge, so its clock runs only where its chip enable does
            wire set_clock;

            tic_clock_gate u_set_gate (
                .clk         (clk),
                .enable      (ram_ce[s]),
                .test_enable (test_enable),
                .gclk        (set_clock)
            );

            tic_ram_128x64 u_set (
                .clk   (set_clock),
                .ce    (ram_ce[s]),
                .we    (ram_we[s]),
                .addr  (ram_address[7*s+:7]),
                .wdata (ram_wdata),
                .rdata (ram_rdata[64*s+:64])
            );
        end
    endgenerate

    // read flops and read multiplexers
    reg [63:0] weight;
    reg [63:0] host_rdata;

    always @(posedge clk) begin
        weight <= ram_rdata[64*mux_set+:64];
    end

    always @(posedge clk) begin
        if (host_state == READ) begin
            host_rdata <= ram_rdata[64*host_set+:64];
        end
    end

    assign acc_rdata = host_rdata;

    // bins, delayed to meet their weights
    reg [71:0] bin_pair_in;
    reg [71:0] bin_pair_wait;
    reg [71:0] bin_pair;

    always @(posedge clk) begin
        bin_pair_in <= {fft_hi_im, fft_hi_re, fft_lo_im, fft_lo_re};
        bin_pair_wait <= bin_pair_in;
        bin_pair <= bin_pair_wait;
    end

    // weighted fold
    wire [17:0] fold_re;
    wire [17:0] fold_im;

    tic_correction_fold u_fold (
        .clk     (clk),
        .bin_pair (bin_pair),
        .weight  (weight),
        .fold_re (fold_re),
        .fold_im (fold_im)
    );

    assign cor_re = fold_re;
    assign cor_im = fold_im;

endmodule
