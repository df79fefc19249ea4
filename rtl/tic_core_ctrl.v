module tic_core_ctrl #(
    parameter EQ_TAPS = 9
) (
    input clk,
    input rst_n,
    input apb_rst_n,
    input run_q,

    input cmd_req,
    input [1:0] cmd_opcode,
    input cmd_mem_write,
    input [5:0] cmd_clear,
    input [2:0] cmd_set,
    input [11:0] cmd_offset0,
    input [11:0] cmd_offset1,
    input [16*((EQ_TAPS+1)/2)-1:0] cmd_coef,
    input [3:0] cmd_mem_select,
    input [7:0] cmd_mem_address,
    input [63:0] cmd_mem_wdata,
    output reg cmd_ack,
    output reg cmd_refused,
    output [11:0] status,
    output reg [10:0] status_held,
    output reg status_req,
    input status_ack,
    output reg [63:0] mem_rdata,

    output reg [11:0] cfg_offset0,
    output reg [11:0] cfg_offset1,
    output reg [16*((EQ_TAPS+1)/2)-1:0] cfg_coef,
    output reg [19:0] frame_config,

    input frame_start,
    input [1:0] frame_number,
    input streaming,
    input overflow_pulse,
    input underflow_pulse,
    input out_saturated,
    input phase_falling,

    input [2:0] active_set,
    output reg cor_acc_req,
    output cor_acc_write,
    output [2:0] cor_acc_set,
    output [6:0] cor_acc_address,
    output [63:0] cor_acc_wdata,
    input cor_acc_ack,
    input [63:0] cor_acc_rdata,

    output reg snap_req,
    input snap_ack,
    input snap_active,
    input snap_lost,
    output reg snap_acc_req,
    output snap_acc_write,
    output snap_acc_select,
    output [7:0] snap_acc_address,
    output [63:0] snap_acc_wdata,
    input snap_acc_ack,
    input [63:0] snap_acc_rdata,
    output snap_region_enable
);

    localparam COEFS = (EQ_TAPS + 1) / 2;
    localparam [16*COEFS-1:0] UNIT_COEF = {16'h4000, {(16*(COEFS-1)){1'b0}}};

    localparam [1:0] OP_CLEAR = 2'd0;
    localparam [1:0] OP_APPLY = 2'd1;
    localparam [1:0] OP_ARM = 2'd2;
    localparam [1:0] OP_MEM = 2'd3;

    // request edge
    wire req_sync;
    reg req_prev;

    tic_sync #(.WIDTH(1)) req_synchronizer (
        .clk(clk),
        .d(cmd_req),
        .q(req_sync)
    );

    // the handshake takes the apb reset only, so that every request gets one
    // answer from the core, a refusal while the core is in reset
    // the previous-request flop follows the request through an apb reset too,
    // so that a request that rose just before the reset is still taken once
    always @(posedge clk) begin
        req_prev <= req_sync;
    end

    wire command = req_sync & ~req_prev & ~cmd_ack;
    wire command_run = command & rst_n;

    // decision
    reg mem_busy;
    reg mem_snapshot;
    reg snap_busy;

    reg [2:0] cfg_set;
    reg [7:0] cfg_loaded;
    reg apply_waiting;
    reg [2:0] pending_set;

    wire switch_pending = apply_waiting | (cfg_set != active_set);
    wire to_set = ~cmd_mem_select[3];
    wire to_snapshot = cmd_mem_select[3] & (cmd_mem_select[2:1] == 2'd0);

    // every set that a frame in flight may still read
    wire [2:0] select_set = cmd_mem_select[2:0];
    wire set_in_table = (select_set == frame_config[2:0]) | (select_set == frame_config[7:5])
                      | (select_set == frame_config[12:10]) | (select_set == frame_config[17:15]);
    wire set_in_use = (select_set == active_set) | (select_set == cfg_set)
                    | (apply_waiting & (select_set == pending_set)) | set_in_table;

    wire apply_refused = (run_q & switch_pending) | mem_busy;
    wire arm_refused = ~run_q | snap_busy | (mem_busy & mem_snapshot);
    wire mem_refused = ~run_q | mem_busy | ~(to_set | to_snapshot) | (to_set & cmd_mem_address[7]) | (to_set & set_in_use) | (to_snapshot & snap_busy);

    reg refused;

    always @(*) begin
        case (cmd_opcode)
            OP_APPLY: refused = apply_refused;
            OP_ARM: refused = arm_refused;
            OP_MEM: refused = mem_refused;
            default: refused = 1'b0;
        endcase
        if (!rst_n)
            refused = 1'b1;
    end

    wire clear_accept = command_run & (cmd_opcode == OP_CLEAR);
    wire apply_accept = command_run & (cmd_opcode == OP_APPLY) & ~apply_refused;
    wire arm_accept = command_run & (cmd_opcode == OP_ARM) & ~arm_refused;
    wire mem_accept = command_run & (cmd_opcode == OP_MEM) & ~mem_refused;

    // acknowledge
    always @(posedge clk) begin
        if (!apb_rst_n)
            cmd_ack <= 1'b0;
        else if (command)
            cmd_ack <= 1'b1;
        else if (!req_sync)
            cmd_ack <= 1'b0;
    end

    // held without reset so that no reset changes it while the pclk side may
    // be sampling it
    always @(posedge clk) begin
        if (command)
            cmd_refused <= refused;
    end

    // accepted apply, held until the intake's next frame start
    reg [11:0] pending_offset0;
    reg [11:0] pending_offset1;
    reg [16*COEFS-1:0] pending_coef;

    always @(posedge clk) begin
        if (apply_accept) begin
            pending_offset0 <= cmd_offset0;
            pending_offset1 <= cmd_offset1;
            pending_coef <= cmd_coef;
            pending_set <= cmd_set;
        end
    end

    // with no stream in flight an apply is taken over at once and marks no frame
    wire take_over = apply_waiting & (frame_start | ~streaming);
    wire frame_take_over = take_over & frame_start;

    always @(posedge clk) begin
        if (!rst_n)
            apply_waiting <= 1'b0;
        else if (apply_accept)
            apply_waiting <= 1'b1;
        else if (take_over)
            apply_waiting <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            cfg_loaded <= 8'd0;
        else if (apply_accept)
            cfg_loaded <= cfg_loaded | (8'd1 << cmd_set);
    end

    // applied configuration
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_offset0 <= 12'd0;
            cfg_offset1 <= 12'd0;
            cfg_coef <= UNIT_COEF;
            cfg_set <= 3'd0;
        end else if (take_over) begin
            cfg_offset0 <= pending_offset0;
            cfg_offset1 <= pending_offset1;
            cfg_coef <= pending_coef;
            cfg_set <= pending_set;
        end
    end

    // frame configuration table, written at each intake frame start
    wire [2:0] entry_set = take_over ? pending_set : cfg_set;
    wire [4:0] entry = {frame_take_over, cfg_loaded[entry_set], entry_set};

    always @(posedge clk) begin
        if (!rst_n)
            frame_config <= 20'd0;
        else if (frame_start) begin
            case (frame_number)
                2'd0: frame_config[4:0] <= entry;
                2'd1: frame_config[9:5] <= entry;
                2'd2: frame_config[14:10] <= entry;
                default: frame_config[19:15] <= entry;
            endcase
        end
    end

    // memory access fields
    reg mem_write;
    reg [2:0] mem_select;
    reg [7:0] mem_address;
    reg [63:0] mem_wdata;

    always @(posedge clk) begin
        if (mem_accept) begin
            mem_write <= cmd_mem_write;
            mem_select <= cmd_mem_select[2:0];
            mem_address <= cmd_mem_address;
            mem_wdata <= cmd_mem_wdata;
        end
    end

    assign cor_acc_write = mem_write;
    assign cor_acc_set = mem_select;
    assign cor_acc_address = mem_address[6:0];
    assign cor_acc_wdata = mem_wdata;

    assign snap_acc_write = mem_write;
    assign snap_acc_select = mem_select[0];
    assign snap_acc_address = mem_address;
    assign snap_acc_wdata = mem_wdata;

    // acknowledges and capture state come from units across the strip, so they are registered here before any use
    reg cor_acc_ack_q;
    reg snap_acc_ack_q;
    reg snap_ack_q;
    reg snap_active_q;
    reg snap_lost_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            cor_acc_ack_q <= 1'b0;
            snap_acc_ack_q <= 1'b0;
            snap_ack_q <= 1'b0;
            snap_active_q <= 1'b0;
            snap_lost_q <= 1'b0;
        end else begin
            cor_acc_ack_q <= cor_acc_ack;
            snap_acc_ack_q <= snap_acc_ack;
            snap_ack_q <= snap_ack;
            snap_active_q <= snap_active;
            snap_lost_q <= snap_lost;
        end
    end

    // memory access handshakes
    wire snap_unit_idle = ~snap_req & ~snap_ack_q & ~snap_active_q & ~snap_acc_req & ~snap_acc_ack_q;
    wire cor_done = cor_acc_req & cor_acc_ack_q;
    wire snap_acc_done = snap_acc_req & snap_acc_ack_q;
    wire cor_start = mem_busy & ~mem_snapshot & ~cor_acc_req & ~cor_acc_ack_q;
    wire snap_acc_start = mem_busy & mem_snapshot & snap_unit_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            mem_busy <= 1'b0;
            mem_snapshot <= 1'b0;
        end else if (mem_accept) begin
            mem_busy <= 1'b1;
            mem_snapshot <= cmd_mem_select[3];
        end else if (cor_done | snap_acc_done) begin
            mem_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            cor_acc_req <= 1'b0;
        else if (cor_start)
            cor_acc_req <= 1'b1;
        else if (cor_done)
            cor_acc_req <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            snap_acc_req <= 1'b0;
        else if (snap_acc_start)
            snap_acc_req <= 1'b1;
        else if (snap_acc_done)
            snap_acc_req <= 1'b0;
    end

    always @(posedge clk) begin
        if (cor_done & ~mem_write)
            mem_rdata <= cor_acc_rdata;
        else if (snap_acc_done & ~mem_write)
            mem_rdata <= snap_acc_rdata;
    end

    // snapshot arm
    wire snap_done = snap_req & snap_ack_q;
    // a capture is abandoned at a stop of run, or when the stream stops after
    // the capture has begun, since its pairs would not be consecutive
    // the lost flag counts only while the request stands, since a stop of
    // run can freeze it in the gated unit until after the next arm
    wire snap_abort = snap_busy & (~run_q | (snap_req & snap_lost_q)) & ~snap_done;
    wire snap_start = snap_busy & snap_unit_idle;

    always @(posedge clk) begin
        if (!rst_n)
            snap_busy <= 1'b0;
        else if (arm_accept)
            snap_busy <= 1'b1;
        else if (snap_done | snap_abort)
            snap_busy <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            snap_req <= 1'b0;
        else if (snap_done | snap_abort)
            snap_req <= 1'b0;
        else if (snap_start)
            snap_req <= 1'b1;
    end

    // snap region enable
    assign snap_region_enable = snap_req | snap_ack_q | snap_active_q | snap_acc_req | snap_acc_ack_q;

    // sticky status
    reg [5:0] sticky;

    wire [5:0] sticky_set = {out_saturated, snap_abort, snap_done, command & refused, underflow_pulse, overflow_pulse};
    wire [5:0] sticky_clear = clear_accept ? cmd_clear : 6'd0;

    always @(posedge clk) begin
        if (!rst_n)
            sticky <= 6'd0;
        else
            sticky <= (sticky & ~sticky_clear) | sticky_set;
    end

    // state status
    reg apply_pending;
    reg streaming_q;
    reg phase_falling_q;
    reg in_reset;
    wire status_sent;

    // apply_pending falls only once the register file holds the new set and loaded flags
    always @(posedge clk) begin
        if (!rst_n) begin
            apply_pending <= 1'b0;
            streaming_q <= 1'b0;
        end else begin
            apply_pending <= switch_pending | ~status_sent;
            streaming_q <= streaming;
        end
    end

    always @(posedge clk) begin
        phase_falling_q <= phase_falling;
        in_reset <= ~rst_n;
    end

    assign status = {sticky[5], streaming_q, phase_falling_q, in_reset, apply_pending, mem_busy, snap_busy, sticky[4:0]};

    // active set and loaded flags, held for pclk by a four-phase handshake
    // the handshake takes the apb reset only, and the held word has no reset, so
    // that a core reset never changes the word while pclk may be taking it
    wire status_ack_sync;
    reg status_stale;

    tic_sync #(.WIDTH(1)) status_ack_synchronizer (
        .clk(clk),
        .d(status_ack),
        .q(status_ack_sync)
    );

    wire [10:0] status_now = {cfg_loaded, active_set};
    wire status_idle = ~status_req & ~status_ack_sync;
    wire status_changed = status_stale | (status_held != status_now);
    wire status_load = apb_rst_n & status_idle & status_changed;

    assign status_sent = ~status_req & ~status_changed;

    always @(posedge clk) begin
        if (status_load)
            status_held <= status_now;
    end

    always @(posedge clk) begin
        if (!apb_rst_n)
            status_req <= 1'b0;
        else if (status_load)
            status_req <= 1'b1;
        else if (status_ack_sync)
            status_req <= 1'b0;
    end

    // after an apb reset the register file holds zeros, so the word is sent again
    always @(posedge clk) begin
        if (!apb_rst_n)
            status_stale <= 1'b1;
        else if (status_load)
            status_stale <= 1'b0;
    end

endmodule
