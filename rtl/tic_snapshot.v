module tic_snapshot (
    input         clk,
    input         rst_n,
    input  [9:0]  raw_d0,
    input  [9:0]  raw_d1,
    input         in_sof,
    input         snap_req,
    output        snap_ack,
    output        snap_active,
    input         acc_req,
    input         acc_write,
    input         acc_select,
    input  [7:0]  acc_address,
    input  [63:0] acc_wdata,
    output        acc_ack,
    output [63:0] acc_rdata
);

    // raw pairs
    reg [9:0] sample_d0;
    reg [9:0] sample_d1;
    reg       sample_sof;

    always @(posedge clk) begin
        sample_d0 <= raw_d0;
        sample_d1 <= raw_d1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sample_sof <= 1'b0;
        end else begin
            sample_sof <= in_sof;
        end
    end

    // capture control
    localparam IDLE    = 2'd0;
    localparam ARMED   = 2'd1;
    localparam CAPTURE = 2'd2;
    localparam DONE    = 2'd3;

    localparam HOST_IDLE   = 2'd0;
    localparam HOST_ACCESS = 2'd1;
    localparam HOST_READ   = 2'd2;
    localparam HOST_DONE   = 2'd3;

    reg  [1:0] state;
    reg  [1:0] host_state;
    reg  [2:0] lane;
    reg  [7:0] word_count;

    wire capture_start = (state == ARMED) && sample_sof && snap_req;
    wire capturing = (state == CAPTURE) || capture_start;
    wire word_full = capturing && (lane == 3'd5);
    wire host_fire = (host_state == HOST_IDLE) && (state == IDLE) && acc_req;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            lane <= 3'd0;
            word_count <= 8'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (snap_req && !host_fire && (host_state == HOST_IDLE)) begin
                        state <= ARMED;
                    end
                end
                ARMED: begin
                    if (!snap_req) begin
                        state <= IDLE;
                    end else if (sample_sof) begin
                        state <= CAPTURE;
                    end
                end
                CAPTURE: begin
                    if (!snap_req) begin
                        state <= IDLE;
                    end else if (word_full && (word_count == 8'd255)) begin
                        state <= DONE;
                    end
                end
                default: begin
                    if (!snap_req) begin
                        state <= IDLE;
                    end
                end
            endcase

            if (capturing) begin
                lane <= (lane == 3'd5) ? 3'd0 : lane + 3'd1;
            end else begin
                lane <= 3'd0;
            end

            if (word_full) begin
                word_count <= word_count + 8'd1;
            end else if (!capturing) begin
                word_count <= 8'd0;
            end
        end
    end

    assign snap_ack = (state == DONE);
    assign snap_active = (state != IDLE);

    // host access, only while no capture is armed
    reg select;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_state <= HOST_IDLE;
        end else begin
            case (host_state)
                HOST_IDLE: begin
                    if (host_fire) begin
                        host_state <= HOST_ACCESS;
                    end
                end
                HOST_ACCESS: begin
                    host_state <= HOST_READ;
                end
                HOST_READ: begin
                    host_state <= HOST_DONE;
                end
                default: begin
                    if (!acc_req) begin
                        host_state <= HOST_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (host_fire) begin
            select <= acc_select;
        end
    end

    assign acc_ack = (host_state == HOST_DONE);

    // memory inputs, six samples shift into each word from the top
    reg         ram_ce0;
    reg         ram_ce1;
    reg         ram_we;
    reg  [7:0]  ram_address;
    reg  [63:0] ram_wdata0;
    reg  [63:0] ram_wdata1;
    wire [63:0] ram_rdata0;
    wire [63:0] ram_rdata1;

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_ce0 <= 1'b0;
            ram_ce1 <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce0 <= word_full || (host_fire && !acc_select);
            ram_ce1 <= word_full || (host_fire && acc_select);
            ram_we <= word_full || (host_fire && acc_write);
        end
    end

    always @(posedge clk) begin
        if (host_fire) begin
            ram_address <= acc_address;
            ram_wdata0 <= acc_wdata;
            ram_wdata1 <= acc_wdata;
        end else if (capturing) begin
            ram_address <= word_count;
            ram_wdata0 <= {4'd0, sample_d0, ram_wdata0[59:10]};
            ram_wdata1 <= {4'd0, sample_d1, ram_wdata1[59:10]};
        end
    end

    tic_ram_256x64 u_ram0 (
        .clk   (clk),
        .ce    (ram_ce0),
        .we    (ram_we),
        .addr  (ram_address),
        .wdata (ram_wdata0),
        .rdata (ram_rdata0)
    );

    tic_ram_256x64 u_ram1 (
        .clk   (clk),
        .ce    (ram_ce1),
        .we    (ram_we),
        .addr  (ram_address),
        .wdata (ram_wdata1),
        .rdata (ram_rdata1)
    );

    // read data
    reg [63:0] read_word;

    always @(posedge clk) begin
        if (host_state == HOST_READ) begin
            read_word <= select ? ram_rdata1 : ram_rdata0;
        end
    end

    assign acc_rdata = read_word;

endmodule
