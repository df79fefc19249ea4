module tic_regs #(
    parameter EQ_TAPS = 9
) (
    input pclk,
    input rst_n,
    input core_in_reset,

    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,

    output reg cmd_req,
    output reg [1:0] cmd_opcode,
    output reg cmd_mem_write,
    output reg [5:0] cmd_clear,
    output reg [2:0] cmd_set,
    output reg [11:0] cmd_offset0,
    output reg [11:0] cmd_offset1,
    output [16*((EQ_TAPS+1)/2)-1:0] cmd_coef,
    output reg [3:0] cmd_mem_select,
    output reg [7:0] cmd_mem_address,
    output reg [63:0] cmd_mem_wdata,
    input cmd_ack,
    input cmd_refused,
    input [11:0] status,
    input [10:0] status_held,
    input status_req,
    output reg status_ack,
    input [63:0] mem_rdata
);

    localparam COEFS = (EQ_TAPS + 1) / 2;
    localparam [31:0] TAPS = EQ_TAPS;
    localparam [31:0] ID = {16'h5449, TAPS[7:0], 8'h01};

    localparam [1:0] OP_CLEAR = 2'd0;
    localparam [1:0] OP_APPLY = 2'd1;
    localparam [1:0] OP_ARM = 2'd2;
    localparam [1:0] OP_MEM = 2'd3;

    localparam [11:0] ADDR_ID = 12'h000;
    localparam [11:0] ADDR_CONTROL = 12'h004;
    localparam [11:0] ADDR_STATUS = 12'h008;
    localparam [11:0] ADDR_OFFSET0 = 12'h00C;
    localparam [11:0] ADDR_OFFSET1 = 12'h010;
    localparam [11:0] ADDR_APPLY = 12'h014;
    localparam [11:0] ADDR_SNAP_ARM = 12'h018;
    localparam [11:0] ADDR_EQ_COEF = 12'h020;
    localparam [11:0] ADDR_MEM_SELECT = 12'h040;
    localparam [11:0] ADDR_MEM_ADDRESS = 12'h044;
    localparam [11:0] ADDR_MEM_WDATA_LO = 12'h048;
    localparam [11:0] ADDR_MEM_WDATA_HI = 12'h04C;
    localparam [11:0] ADDR_MEM_RDATA_LO = 12'h050;
    localparam [11:0] ADDR_MEM_RDATA_HI = 12'h054;
    localparam [11:0] ADDR_MEM_COMMAND = 12'h058;

    // crossings from the core
    wire ack_sync;
    wire [11:0] level_sync;
    wire status_req_sync;
    reg core_reset_seen;

    tic_sync #(.WIDTH(1)) ack_synchronizer (
        .clk(pclk),
        .d(cmd_ack),
        .q(ack_sync)
    );

    tic_sync #(.WIDTH(12)) status_synchronizer (
        .clk(pclk),
        .d(status),
        .q(level_sync)
    );

    tic_sync #(.WIDTH(1)) status_req_synchronizer (
        .clk(pclk),
        .d(status_req),
        .q(status_req_sync)
    );

    // active set and loaded flags, taken whole at the rise of the request
    reg [10:0] status_held_q;

    wire status_capture = status_req_sync & ~status_ack;

    always @(posedge pclk) begin
        if (!rst_n)
            status_ack <= 1'b0;
        else
            status_ack <= status_req_sync;
    end

    always @(posedge pclk) begin
        if (!rst_n)
            status_held_q <= 11'd0;
        else if (status_capture)
            status_held_q <= status_held;
    end

    wire [22:0] status_sync = {level_sync[11:9], status_held_q, level_sync[8:0]};

    // one more flop so that the asynchronous assertion never reaches the apb outputs
    always @(posedge pclk) begin
        core_reset_seen <= core_in_reset;
    end

    // transfer decode
    wire access = rst_n & apb_psel & apb_penable;
    wire write = access & apb_pwrite;

    reg [1:0] opcode;
    reg is_command;

    always @(*) begin
        is_command = 1'b1;
        opcode = OP_CLEAR;
        case (apb_paddr)
            ADDR_APPLY: opcode = OP_APPLY;
            ADDR_SNAP_ARM: opcode = OP_ARM;
            ADDR_MEM_COMMAND: opcode = OP_MEM;
            ADDR_STATUS: opcode = OP_CLEAR;
            default: is_command = 1'b0;
        endcase
    end

    wire command = write & is_command;
    wire register_write = write & ~is_command;

    // command handshake
    // a command seen during a core reset is refused here and never sent; once
    // sent, the transfer waits for the core's answer whatever the reset does,
    // since the core answers every request and refuses one taken in reset
    reg response_q;

    wire command_open = command & ~response_q;
    wire handshake_idle = ~cmd_req & ~ack_sync;
    wire command_start = command_open & handshake_idle & ~core_reset_seen;
    wire command_reset = command_open & handshake_idle & core_reset_seen;
    wire command_done = command_open & cmd_req & ack_sync;

    // registered response, one wait state on every transfer, so that no apb
    // input or core flop reaches an apb output in the same cycle
    reg error_q;
    reg [31:0] prdata_q;
    reg [31:0] read_value;

    wire respond = access & ~response_q & (~command | command_done | command_reset);

    always @(posedge pclk) begin
        if (!rst_n) begin
            response_q <= 1'b0;
            error_q <= 1'b0;
        end else begin
            response_q <= respond;
            error_q <= command_reset | (command_done & cmd_refused);
        end
    end

    always @(posedge pclk) begin
        if (respond)
            prdata_q <= read_value;
    end

    assign apb_pready = response_q;
    assign apb_pslverr = error_q;
    assign apb_prdata = prdata_q;

    always @(posedge pclk) begin
        if (!rst_n)
            cmd_req <= 1'b0;
        else if (command_start)
            cmd_req <= 1'b1;
        else if (command_done)
            cmd_req <= 1'b0;
    end

    always @(posedge pclk) begin
        if (!rst_n) begin
            cmd_opcode <= OP_CLEAR;
            cmd_mem_write <= 1'b0;
            cmd_clear <= 6'd0;
        end else if (command_start) begin
            cmd_opcode <= opcode;
            cmd_mem_write <= apb_pwdata[0];
            cmd_clear <= {apb_pwdata[22], apb_pwdata[4:0]};
        end
    end

    // register shadows
    always @(posedge pclk) begin
        if (!rst_n) begin
            cmd_set <= 3'd0;
            cmd_offset0 <= 12'd0;
            cmd_offset1 <= 12'd0;
            cmd_mem_select <= 4'd0;
            cmd_mem_address <= 8'd0;
            cmd_mem_wdata <= 64'd0;
        end else if (register_write) begin
            case (apb_paddr)
                ADDR_CONTROL: cmd_set <= apb_pwdata[2:0];
                ADDR_OFFSET0: cmd_offset0 <= apb_pwdata[11:0];
                ADDR_OFFSET1: cmd_offset1 <= apb_pwdata[11:0];
                ADDR_MEM_SELECT: cmd_mem_select <= apb_pwdata[3:0];
                ADDR_MEM_ADDRESS: cmd_mem_address <= apb_pwdata[7:0];
                ADDR_MEM_WDATA_LO: cmd_mem_wdata[31:0] <= apb_pwdata;
                ADDR_MEM_WDATA_HI: cmd_mem_wdata[63:32] <= apb_pwdata;
                default: ;
            endcase
        end
    end

    reg [COEFS-1:0] coef_hit;

    genvar tap;
    generate
        for (tap = 0; tap < COEFS; tap = tap + 1) begin : coefficient
            localparam [15:0] RESET_VALUE = (tap == COEFS - 1) ? 16'h4000 : 16'h0000;
            reg [15:0] value;

            always @(posedge pclk) begin
                if (!rst_n)
                    value <= RESET_VALUE;
                else if (register_write & coef_hit[tap])
                    value <= apb_pwdata[15:0];
            end

            assign cmd_coef[16*tap +: 16] = value;
        end
    endgenerate

    integer hit_index;

    always @(*) begin
        for (hit_index = 0; hit_index < COEFS; hit_index = hit_index + 1)
            coef_hit[hit_index] = apb_paddr == ADDR_EQ_COEF + 12'd4 * hit_index[11:0];
    end

    // read data of the last completed read
    // it is taken once MEM_BUSY is seen low after an accepted read, and never
    // while a memory command is in flight, since the core may then start the
    // next read and change the word
    reg read_pending;
    reg [63:0] mem_rdata_q;

    wire mem_command_active = cmd_req & (cmd_opcode == OP_MEM);
    wire read_accepted = command_done & ~core_reset_seen & (cmd_opcode == OP_MEM) & ~cmd_mem_write & ~cmd_refused;
    wire read_capture = read_pending & ~status_sync[6] & ~mem_command_active & ~core_reset_seen;

    always @(posedge pclk) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else if (core_reset_seen)
            read_pending <= 1'b0;
        else if (read_accepted)
            read_pending <= 1'b1;
        else if (read_capture)
            read_pending <= 1'b0;
    end

    always @(posedge pclk) begin
        if (!rst_n)
            mem_rdata_q <= 64'd0;
        else if (read_capture)
            mem_rdata_q <= mem_rdata;
    end

    // read mux
    integer index;

    always @(*) begin
        read_value = 32'd0;
        case (apb_paddr)
            ADDR_ID: read_value = ID;
            ADDR_CONTROL: read_value = {29'd0, cmd_set};
            ADDR_STATUS: read_value = {9'd0, status_sync};
            ADDR_OFFSET0: read_value = {20'd0, cmd_offset0};
            ADDR_OFFSET1: read_value = {20'd0, cmd_offset1};
            ADDR_MEM_SELECT: read_value = {28'd0, cmd_mem_select};
            ADDR_MEM_ADDRESS: read_value = {24'd0, cmd_mem_address};
            ADDR_MEM_WDATA_LO: read_value = cmd_mem_wdata[31:0];
            ADDR_MEM_WDATA_HI: read_value = cmd_mem_wdata[63:32];
            ADDR_MEM_RDATA_LO: read_value = mem_rdata_q[31:0];
            ADDR_MEM_RDATA_HI: read_value = mem_rdata_q[63:32];
            default: ;
        endcase
        for (index = 0; index < COEFS; index = index + 1)
            if (coef_hit[index])
                read_value = {16'd0, cmd_coef[16*index +: 16]};
    end

endmodule
