`timescale 1ns/1ps

module auckland_tic_tb;

    localparam DEPTH = 8192;
    localparam RING = 4096;
    localparam FILE_SETS = 4;
    localparam EPOCHS = 64;
    localparam SEQ = 64;
    localparam LOCK_PAIRS = 48;
    localparam RESUME = 900;
    // cycles from the ports to the equalizer, and pairs of equalizer taps, with margin
    localparam INTAKE_MARGIN = 24;
    localparam EQ_MARGIN = 8;

    localparam ADDR_ID = 12'h000;
    localparam ADDR_CONTROL = 12'h004;
    localparam ADDR_STATUS = 12'h008;
    localparam ADDR_OFFSET0 = 12'h00C;
    localparam ADDR_OFFSET1 = 12'h010;
    localparam ADDR_APPLY = 12'h014;
    localparam ADDR_SNAP_ARM = 12'h018;
    localparam ADDR_EQ_COEF = 12'h020;
    localparam ADDR_MEM_SELECT = 12'h040;
    localparam ADDR_MEM_ADDRESS = 12'h044;
    localparam ADDR_MEM_WDATA_LO = 12'h048;
    localparam ADDR_MEM_WDATA_HI = 12'h04C;
    localparam ADDR_MEM_RDATA_LO = 12'h050;
    localparam ADDR_MEM_RDATA_HI = 12'h054;
    localparam ADDR_MEM_COMMAND = 12'h058;
    localparam ADDR_UNMAPPED = 12'h3F0;

    localparam OP_READ = 0;
    localparam OP_WRITE = 1;
    localparam OP_EXPECT = 2;
    localparam OP_COMMAND = 3;
    localparam OP_WAIT_STATUS = 4;
    localparam OP_CLEAR = 5;
    localparam OP_REFUSED = 6;
    localparam OP_MEM_WRITE = 7;
    localparam OP_MEM_READ = 8;

    localparam BIT_OVERFLOW = 0;
    localparam BIT_UNDERFLOW = 1;
    localparam BIT_CMD_ERROR = 2;
    localparam BIT_SNAP_DONE = 3;
    localparam BIT_SNAP_ABORTED = 4;
    localparam BIT_SNAP_BUSY = 5;
    localparam BIT_MEM_BUSY = 6;
    localparam BIT_APPLY_PENDING = 7;
    localparam BIT_CORE_RESET = 8;
    localparam BIT_ACTIVE_SET = 9;
    localparam BIT_LOADED = 12;
    localparam BIT_PHASE_FALLING = 20;
    localparam BIT_STREAMING = 21;

    // ports
    reg clk_core;
    reg clk_adc;
    reg pclk;
    reg rst_core_n;
    reg rst_adc_n;
    reg apb_presetn;
    reg [9:0] adc_d0;
    reg [9:0] adc_d1;
    wire [11:0] out_d0;
    wire [11:0] out_d1;
    wire out_vld;
    reg run;
    reg apb_psel;
    reg apb_penable;
    reg apb_pwrite;
    reg [11:0] apb_paddr;
    reg [31:0] apb_pwdata;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    reg scan_en;
    reg test_mode;
    reg [15:0] scan_in;
    wire [15:0] scan_out;

    auckland_tic dut (
        .clk_core(clk_core),
        .clk_adc(clk_adc),
        .pclk(pclk),
        .rst_core_n(rst_core_n),
        .rst_adc_n(rst_adc_n),
        .apb_presetn(apb_presetn),
        .adc_d0(adc_d0),
        .adc_d1(adc_d1),
        .out_d0(out_d0),
        .out_d1(out_d1),
        .out_vld(out_vld),
        .run(run),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // case data
    reg [23:0] adc_mem [0:DEPTH-1];
    reg [15:0] even_mem [0:DEPTH-1];
    reg [15:0] ideal_mem [0:DEPTH-1];
    reg [15:0] odd_mem [0:FILE_SETS*DEPTH-1];
    reg [67:0] set_mem [0:FILE_SETS*128-1];
    reg [15:0] eq_mem [0:7];
    reg [15:0] offset_mem [0:1];
    integer case_pairs;
    integer drive_pairs;
    integer file_sets;
    integer taps;
    integer coefs;

    // run settings
    reg [8*32-1:0] test_name;
    reg [8*200-1:0] file_name;
    reg [8*160-1:0] case_root;
    real period;
    real pclk_period;
    integer max_errors;
    integer errors;
    integer checked_pairs;
    integer unchecked_pairs;

    // clk_adc control
    real adc_phase;
    real adc_next;
    real adc_drift;
    integer adc_drift_edges;
    integer adc_jitter_ps;
    reg adc_phase_request;
    real adc_phase_new;
    integer adc_seed;
    integer adc_edges;

    // stimulus and sample bookkeeping
    integer core_cycle;
    integer adc_pair;
    integer adc_high;
    reg adc_accepting;
    reg adc_start_pending;
    reg first_start_pending;
    reg adc_assert_request;
    reg adc_release_request;
    reg adc_rewind_request;
    integer adc_rewind_target;
    integer adc_release_cycle;
    reg core_up;
    reg epoch_started;
    reg drift_active;
    integer ring_tag [0:RING-1];
    integer ring_pair [0:RING-1];
    integer ring_epoch [0:RING-1];
    reg ring_acc [0:RING-1];
    reg hist_vld [0:RING-1];
    reg [11:0] hist_d0 [0:RING-1];
    reg [11:0] hist_d1 [0:RING-1];
    reg [11:0] pair_d1 [0:DEPTH-1];
    reg pair_seen [0:DEPTH-1];

    // framing epochs
    integer epoch_cur;
    integer epoch_origin [0:EPOCHS-1];
    reg epoch_known [0:EPOCHS-1];
    reg epoch_exact [0:EPOCHS-1];
    integer epoch_n96 [0:EPOCHS-1];

    // latency
    integer lat;
    reg lat_known;
    integer lat_phase;
    integer lat_figure;
    reg measure_pending;
    integer measure_after;
    reg lock_pending;
    reg relock;
    integer lock_ready;
    integer lock_lo;
    integer lock_hi;
    reg check_suspend;
    integer clean_even_from;
    integer clean_odd_from;

    // output monitor state
    integer run_low;
    integer core_low;
    reg vld_forbidden;
    reg stream_loaded;
    integer quiet_from;
    integer last_quiet;
    integer resume_worst;
    integer steady_cycles;
    integer event_last;
    integer gap_start;
    integer apply_ring [0:7];
    integer apply_count;
    integer apply_gaps;
    integer gap_due;
    integer first_apply;
    integer first_lead;
    reg prev_vld;
    integer stretch_start;
    integer last_pair;
    integer last_epoch;
    integer valid_total;
    integer tp_state;
    integer tp_cycles;
    integer tp_valid;
    integer pclk_low;
    integer pclk_high;

    // stop checks
    integer core_high;
    reg runq_cur;
    reg runq_last;
    integer stop_e1;
    integer stop_count;
    integer stop_edges;
    integer last_disturb;
    reg cont_active;
    reg cont_even;
    integer cont_shift;
    integer cont_last_pair;
    integer cont_epoch;
    integer cont_stops;
    integer cont_even_checked;
    integer cont_odd_checked;

    // coefficient set sequence
    integer seq_set [0:SEQ-1];
    integer seq_file [0:SEQ-1];
    integer seq_done [0:SEQ-1];
    integer seq_n;
    integer seq_cur;
    integer blk_cur;
    reg [SEQ-1:0] blk_mask;
    integer hw_file [0:7];

    // apb master state
    reg apb_req;
    reg apb_req_write;
    reg [11:0] apb_req_address;
    reg [31:0] apb_req_wdata;
    reg [31:0] apb_rsp_data;
    reg apb_rsp_error;
    real apb_done_time;
    reg op_req;
    integer op_code;
    reg [31:0] op_address;
    reg [63:0] op_data;
    reg [31:0] op_mask;
    integer op_argument;
    reg [63:0] op_result;
    reg op_flag;
    reg apb_aborted;
    integer apb_waits;
    reg [31:0] ctrl_set;
    reg [63:0] mem_shadow;
    reg [7:0] loaded_sets;
    integer snap_start;

    // output saturation
    localparam BIT_SATURATED = 22;
    localparam EDGES = 64;
    localparam NO_PAIR = -1000000;

    // model flags of each pair, a file for each set of the case
    reg [3:0] flag_mem [0:FILE_SETS*DEPTH-1];
    reg [8*32-1:0] run_name;
    reg [8*40-1:0] flag_case;
    reg saturation_judged;
    integer model_first;
    integer model_last;

    // pclk edges, and STATUS reads as the port shows them
    integer pclk_count;
    real pclk_rise [0:EDGES-1];
    real status_setup_time;
    integer status_edge;
    reg [31:0] status_data;
    integer status_previous_edge;
    reg [31:0] status_previous_data;

    // saturated pairs presented valid, and saturated samples held back
    integer reset_edges;
    integer set_early;
    integer set_late;
    integer first_set_pair;
    reg [11:0] first_set_d0;
    reg [11:0] first_set_d1;
    integer hidden_count;
    integer boundary_count;
    integer forbid_lo;
    integer forbid_hi;
    integer stop_edge;
    reg [11:0] stop_d0;
    reg stop_vld;

    // expected OUT_SATURATED, as times of the core's set and clear
    real must_time;
    real may_time;
    real zero_time;
    real window_first;
    reg clear_open;
    reg strict_one;
    integer zero_reads;
    integer one_reads;

    // error reporting
    task note_error;
        begin
            errors = errors + 1;
            if (errors >= max_errors) begin
                $display("stopping after %0d errors", errors);
                $display("BENCH FAIL");
                $finish;
            end
        end
    endtask

    function integer signed12;
        input [11:0] value;
        begin
            signed12 = value[11] ? value - 4096 : value;
        end
    endfunction

    function integer frame_offset;
        input integer p;
        input integer origin;
        begin
            frame_offset = (p - origin) % 128;
            if (frame_offset < 0) frame_offset = frame_offset + 128;
        end
    endfunction

    // clocks
    initial begin : core_clock
        real rise;
        clk_core = 1'b0;
        if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
        #0.01;
        forever begin
            rise = (core_cycle + 0.5) * period;
            #(rise - $realtime);
            clk_core = 1'b1;
            core_cycle = core_cycle + 1;
            #(period * 0.25);
            core_monitor;
            #(period * 0.25);
            clk_core = 1'b0;
        end
    end

    initial begin : apb_clock
        pclk = 1'b0;
        #3.3;
        forever begin
            #(pclk_period * 0.5);
            pclk = 1'b1;
            apb_monitor;
            #(pclk_period * 0.5);
            pclk = 1'b0;
        end
    end

    initial begin : adc_clock
        real rise;
        integer jitter;
        clk_adc = 1'b0;
        #0.02;
        adc_next = (0.5 + adc_phase) * period;
        forever begin
            jitter = 0;
            if (adc_jitter_ps > 0) jitter = $random(adc_seed) % (adc_jitter_ps + 1);
            rise = adc_next + jitter / 1000.0;
            #(rise - $realtime);
            clk_adc = 1'b1;
            adc_rise;
            #(period * 0.5);
            clk_adc = 1'b0;
            adc_fall;
            adc_next = adc_next + period - adc_drift;
            if (adc_drift_edges > 0) begin
                adc_drift_edges = adc_drift_edges - 1;
                if (adc_drift_edges == 0) begin
                    adc_drift = 0.0;
                    adc_next = ($rtoi(adc_next / period - 0.5 - adc_phase + 0.5) + 0.5 + adc_phase) * period;
                end
            end
            if (adc_phase_request) begin
                adc_phase_request = 1'b0;
                adc_phase = adc_phase_new;
                adc_next = ($rtoi($realtime / period + 1.0) + 0.5 + adc_phase) * period;
            end
        end
    end

    // converter side
    task adc_rise;
        integer n;
        integer slot;
        begin
            adc_edges = adc_edges + 1;
            n = $rtoi(adc_next / period + 0.5 + 0.000001);
            if (rst_adc_n) adc_high = adc_high + 1;
            else adc_high = 0;
            if (!rst_adc_n) adc_accepting = 1'b0;
            if (adc_start_pending && adc_high == 3) begin
                adc_start_pending = 1'b0;
                adc_accepting = 1'b1;
                if (epoch_started) epoch_cur = epoch_cur + 1;
                epoch_started = 1'b1;
                epoch_origin[epoch_cur] = adc_pair;
                epoch_known[epoch_cur] = 1'b1;
                epoch_exact[epoch_cur] = (epoch_cur == 0);
                epoch_n96[epoch_cur] = -1;
            end
            if (adc_accepting && epoch_known[epoch_cur] && adc_pair - epoch_origin[epoch_cur] == 96 && epoch_n96[epoch_cur] < 0)
                epoch_n96[epoch_cur] = n;
            slot = n % RING;
            ring_tag[slot] = n;
            ring_pair[slot] = adc_pair;
            ring_epoch[slot] = epoch_cur;
            ring_acc[slot] = adc_accepting && core_up;
        end
    endtask

    task adc_fall;
        reg [23:0] word;
        begin
            if (adc_assert_request) begin
                adc_assert_request = 1'b0;
                rst_adc_n = 1'b0;
            end
            if (adc_rewind_request) begin
                adc_rewind_request = 1'b0;
                adc_pair = adc_rewind_target - 1;
            end
            if (adc_release_request) begin
                adc_release_request = 1'b0;
                rst_adc_n = 1'b1;
                adc_release_cycle = core_cycle;
                adc_start_pending = 1'b1;
                if (first_start_pending) begin
                    first_start_pending = 1'b0;
                    adc_pair = -3;
                end
            end
            adc_pair = adc_pair + 1;
            if (adc_pair >= 0 && adc_pair < drive_pairs) word = adc_mem[adc_pair];
            else if (adc_pair >= drive_pairs) word = 24'd0;
            else word = $random(adc_seed);
            adc_d0 = word[9:0];
            adc_d1 = word[19:10];
        end
    endtask

    // apb side checks
    task apb_monitor;
        begin
            if (!apb_presetn) begin
                pclk_low = pclk_low + 1;
                pclk_high = 0;
            end else begin
                pclk_high = pclk_high + 1;
                pclk_low = 0;
            end
            if (pclk_low >= 3 && apb_pready !== 1'b0) begin
                $display("ERROR %0.1f ns: apb_pready is %b while apb_presetn is low", $realtime, apb_pready);
                note_error;
            end
            if (pclk_high >= 3 && (^{apb_pready, apb_pslverr}) === 1'bx) begin
                $display("ERROR %0.1f ns: apb_pready or apb_pslverr unknown after reset", $realtime);
                note_error;
            end
        end
    endtask

    // output side checks
    task core_monitor;
        integer c;
        begin
            c = core_cycle;
            if (run === 1'b1) run_low = 0;
            else run_low = run_low + 1;
            if (rst_core_n === 1'b0) core_low = core_low + 1;
            else core_low = 0;
            if (run !== 1'b1 || rst_core_n !== 1'b1 || rst_adc_n !== 1'b1 || drift_active) begin
                hold_output(c);
                event_last = c;
            end
            if (rst_core_n === 1'b1) core_high = core_high + 1;
            else core_high = 0;
            if (rst_core_n !== 1'b1 || rst_adc_n !== 1'b1 || drift_active || adc_jitter_ps > 0) last_disturb = c;
            runq_last = runq_cur;
            runq_cur = (run === 1'b1);
            stop_monitor(c);
            if (cont_active) stop_continuation(c);
            hist_vld[c % RING] = (out_vld === 1'b1);
            hist_d0[c % RING] = out_d0;
            hist_d1[c % RING] = out_d1;
            if (c >= 8) begin
                if (out_vld === 1'bx || out_vld === 1'bz) begin
                    $display("ERROR %0.1f ns: out_vld unknown after reset", $realtime);
                    note_error;
                end
                if (run_low > 2 && out_vld === 1'b1) begin
                    $display("ERROR %0.1f ns: out_vld high with run low for %0d cycles", $realtime, run_low);
                    note_error;
                end
                if (core_low >= 3 && out_vld === 1'b1) begin
                    $display("ERROR %0.1f ns: out_vld high during core reset", $realtime);
                    note_error;
                end
                if (vld_forbidden && out_vld === 1'b1) begin
                    $display("ERROR %0.1f ns: out_vld high while no coefficient set is loaded", $realtime);
                    note_error;
                end
                if (stream_loaded && c >= quiet_from) steady_cycles = steady_cycles + 1;
                if (stream_loaded && c >= quiet_from && out_vld !== 1'b1) begin
                    $display("ERROR %0.1f ns: out_vld low at cycle %0d, %0d cycles after the last stop, reset or apply",
                             $realtime, c, c - last_quiet);
                    note_error;
                end
                if (out_vld === 1'b1 && !prev_vld && c - last_quiet > resume_worst) resume_worst = c - last_quiet;
                if (out_vld !== 1'b1 && prev_vld) begin
                    gap_start = c;
                    gap_due = -1;
                end
                if (gap_due >= 0 && event_last >= apply_ring[(apply_count - 1) % 8]) gap_due = -1;
                if (gap_due >= 0 && c > gap_due) begin
                    $display("ERROR %0.1f ns: no invalid frames in the %0d cycles after an apply", $realtime,
                             c - apply_ring[(apply_count - 1) % 8]);
                    note_error;
                    gap_due = -1;
                end
                if (out_vld === 1'b1 && !prev_vld && gap_start >= 0) gap_check(c);
                if (out_vld === 1'b1 && !prev_vld && first_apply >= 0) begin
                    if (event_last < first_apply && (first_lead < 0 || c - first_apply < first_lead)) first_lead = c - first_apply;
                    first_apply = -1;
                end
                if (tp_state == 1 && out_vld === 1'b1) tp_state = 2;
                if (tp_state == 2) begin
                    tp_cycles = tp_cycles + 1;
                    if (out_vld === 1'b1) tp_valid = tp_valid + 1;
                end
                if (out_vld === 1'b1) begin
                    if (!prev_vld) stretch_start = c;
                    valid_total = valid_total + 1;
                    valid_output(c);
                end
                prev_vld = (out_vld === 1'b1);
            end
        end
    endtask

    // E1 is the edge at which run_q falls and the regions' last one, R1 the edge at which it rises.
    // No region is clocked from E1+1 to R1, so out_d0 and out_d1 hold and out_vld is low there.
    task stop_monitor;
        input integer c;
        integer shift;
        integer n;
        integer slot;
        integer last_apply;
        begin
            if (core_high > 8) begin
                if (runq_last && !runq_cur) begin
                    stop_e1 = c;
                    stop_count = stop_count + 1;
                end
                if (!runq_last) begin
                    stop_edges = stop_edges + 1;
                    if (out_d0 !== hist_d0[(c - 1) % RING] || out_d1 !== hist_d1[(c - 1) % RING]) begin
                        $display("ERROR %0.1f ns: out_d0 %h out_d1 %h changed from %h %h at edge E1+%0d of a stop (E1: run_q falls); the out region must be stopped",
                                 $realtime, out_d0, out_d1, hist_d0[(c - 1) % RING], hist_d1[(c - 1) % RING], c - stop_e1);
                        note_error;
                    end
                    if (out_vld !== 1'b0) begin
                        $display("ERROR %0.1f ns: out_vld is %b at edge E1+%0d of a stop (E1: run_q falls)", $realtime, out_vld,
                                 c - stop_e1);
                        note_error;
                    end
                end
                if (!runq_last && runq_cur) begin
                    shift = c - stop_e1;
                    last_apply = (apply_count > 0) ? apply_ring[(apply_count - 1) % 8] : -100000;
                    n = stop_e1 - INTAKE_MARGIN;
                    slot = (n < 0) ? 0 : n % RING;
                    // a stop of whole frames keeps the framing, so the pairs held in the regions come out as without the stop
                    if (shift % 128 == 0 && lat_known && !check_suspend && !lock_pending && seq_n > 0
                        && last_disturb < stop_e1 - 2000 && last_apply < stop_e1 - 1600
                        && n >= 0 && ring_tag[slot] == n && ring_acc[slot] && epoch_known[ring_epoch[slot]]) begin
                        cont_active = 1'b1;
                        cont_even = (shift % 512 == 0);
                        cont_shift = shift;
                        cont_last_pair = ring_pair[slot] - EQ_MARGIN;
                        cont_epoch = ring_epoch[slot];
                        cont_stops = cont_stops + 1;
                        $display("%0.1f ns: run_q low for %0d cycles; the pairs up to %0d that were in the regions must continue after the stop",
                                 $realtime, shift, cont_last_pair);
                    end
                end
            end
        end
    endtask

    // output at R1+1+i is the one at E1+1+i without the stop, for pairs whose frame was in before E1
    task stop_continuation;
        input integer c;
        integer n;
        integer slot;
        integer p;
        integer e;
        integer o;
        integer frame_end;
        integer diff;
        reg [11:0] expected;
        begin
            n = c - cont_shift - lat;
            slot = (n < 0) ? 0 : n % RING;
            if (core_high <= 8 || !runq_cur || n < 0 || ring_tag[slot] != n || ring_epoch[slot] != cont_epoch) cont_active = 1'b0;
            else begin
                p = ring_pair[slot];
                e = cont_epoch;
                if (p > cont_last_pair) cont_active = 1'b0;
                else begin
                    if (cont_even && p >= 0 && p < case_pairs - 32 && n >= clean_even_from) begin
                        cont_even_checked = cont_even_checked + 1;
                        if (out_d0 !== even_mem[p][11:0]) begin
                            $display("ERROR %0.1f ns: at edge R1+%0d after a stop (R1: run_q rises), out_d0 %h, expected %h of pair %0d, which was in the regions when they stopped",
                                     $realtime, c - cont_shift - stop_e1, out_d0, even_mem[p][11:0], p);
                            note_error;
                        end
                    end
                    o = frame_offset(p, epoch_origin[e]);
                    frame_end = p - o + ((o >= 96) ? 255 : 127);
                    if (frame_end <= cont_last_pair && n >= clean_odd_from && p >= 96 && p < case_pairs - 160) begin
                        cont_odd_checked = cont_odd_checked + 1;
                        if (epoch_exact[e]) begin
                            expected = odd_mem[seq_file[seq_n - 1] * DEPTH + p][11:0];
                            if (out_d1 !== expected) begin
                                $display("ERROR %0.1f ns: at edge R1+%0d after a stop (R1: run_q rises), out_d1 %h, expected %h of pair %0d, whose frame was in the regions when they stopped",
                                         $realtime, c - cont_shift - stop_e1, out_d1, expected, p);
                                note_error;
                            end
                        end else begin
                            diff = signed12(out_d1) - signed12(ideal_mem[p][11:0]);
                            if (diff > 2 || diff < -2) begin
                                $display("ERROR %0.1f ns: at edge R1+%0d after a stop (R1: run_q rises), out_d1 %h of pair %0d, ideal %h, off by %0d",
                                         $realtime, c - cont_shift - stop_e1, out_d1, p, ideal_mem[p][11:0], diff);
                                note_error;
                            end
                        end
                    end
                end
            end
        end
    endtask

    // out_vld may stay low for RESUME cycles after a stop, a reset, an apply or a fifo error
    task hold_output;
        input integer c;
        begin
            last_quiet = c;
            quiet_from = c + RESUME;
        end
    endtask

    // a gap with no stop, reset or fifo error nearby is two frames for each apply
    task gap_check;
        input integer c;
        integer i;
        integer applies;
        integer gap;
        begin
            gap = c - gap_start;
            applies = 0;
            for (i = 0; i < 8; i = i + 1)
                if (apply_ring[i] >= gap_start - RESUME && apply_ring[i] <= c) applies = applies + 1;
            if (event_last < gap_start - RESUME) begin
                apply_gaps = apply_gaps + 1;
                if (applies == 0 || gap % 256 != 0 || gap > 256 * applies) begin
                    $display("ERROR %0.1f ns: out_vld low for %0d cycles, with no stop or reset and %0d applies", $realtime, gap,
                             applies);
                    note_error;
                end
            end
            gap_start = -1;
        end
    endtask

    task valid_output;
        input integer c;
        integer n96;
        integer measured;
        begin
            if (measure_pending && c >= measure_after) begin
                measure_pending = 1'b0;
                n96 = epoch_n96[epoch_cur];
                if (n96 < 0 || n96 >= c) begin
                    $display("ERROR %0.1f ns: valid pair at cycle %0d before pair 96 of the stream started at pair %0d was sampled",
                             $realtime, c, epoch_origin[epoch_cur]);
                    note_error;
                end else begin
                    measured = c - n96;
                    $display("%0.1f ns: first valid pair after the start at pair %0d, latency %0d cycles (clk_adc phase %0.3f ns)",
                             $realtime, epoch_origin[epoch_cur], measured, adc_phase * period);
                    if (lat_phase < 0) begin
                        lat_phase = measured;
                        if (lat_figure < 0) lat_figure = measured;
                    end else if (measured != lat_phase) begin
                        $display("ERROR %0.1f ns: latency %0d cycles differs from %0d cycles measured before at this phase",
                                 $realtime, measured, lat_phase);
                        note_error;
                    end
                    lat = measured;
                    lat_known = 1'b1;
                end
            end
            if (lock_pending) try_lock(c);
            if (lat_known && !check_suspend) check_pair(c);
            else unchecked_pairs = unchecked_pairs + 1;
        end
    endtask

    task try_lock;
        input integer c;
        integer i;
        integer candidate;
        integer hits;
        integer chosen;
        integer n;
        integer p;
        integer slot;
        reg ok;
        reg ready;
        begin
            ready = (c >= lock_ready);
            for (i = 0; i < LOCK_PAIRS; i = i + 1)
                if (!hist_vld[(c - i) % RING]) ready = 1'b0;
            if (ready) begin
                hits = 0;
                chosen = -1;
                for (candidate = lock_lo; candidate <= lock_hi; candidate = candidate + 1) begin
                    ok = 1'b1;
                    for (i = 0; i < LOCK_PAIRS && ok; i = i + 1) begin
                        n = c - i - candidate;
                        slot = (n < 0) ? 0 : n % RING;
                        if (n < 0 || n < clean_even_from || ring_tag[slot] != n) ok = 1'b0;
                        else begin
                            p = ring_pair[slot];
                            if (p < 0 || p >= case_pairs) ok = 1'b0;
                            else if (even_mem[p][11:0] != hist_d0[(c - i) % RING]) ok = 1'b0;
                        end
                    end
                    if (ok) begin
                        hits = hits + 1;
                        if (chosen < 0 || candidate == lat_phase) chosen = candidate;
                    end
                end
                if (hits == 0) begin
                    if (c > lock_ready + 2000) begin
                        $display("ERROR %0.1f ns: out_d0 matches the driven stream at no latency from %0d to %0d cycles",
                                 $realtime, lock_lo, lock_hi);
                        note_error;
                        lock_pending = 1'b0;
                        check_suspend = 1'b0;
                    end
                end else if (hits > 1 && chosen != lat_phase) begin
                    $display("ERROR %0.1f ns: out_d0 matches the stream at %0d latencies", $realtime, hits);
                    note_error;
                    lock_pending = 1'b0;
                    check_suspend = 1'b0;
                end else begin
                    lock_pending = 1'b0;
                    check_suspend = 1'b0;
                    lat = chosen;
                    lat_known = 1'b1;
                    if (lat_phase < 0 || relock) begin
                        if (lat_figure == lat_phase) lat_figure = chosen;
                        lat_phase = chosen;
                    end
                    relock = 1'b0;
                    $display("%0.1f ns: out_d0 follows the stream at a latency of %0d cycles", $realtime, chosen);
                    n = stretch_start - lat;
                    slot = (n < 0) ? 0 : n % RING;
                    if (n >= 0 && ring_tag[slot] == n) begin
                        p = ring_pair[slot];
                        if (epoch_known[ring_epoch[slot]] && p - epoch_origin[ring_epoch[slot]] >= 96 + 128
                            && epoch_n96[ring_epoch[slot]] >= 0 && stretch_start - epoch_n96[ring_epoch[slot]] < 2 * 520) begin
                            $display("ERROR %0.1f ns: the first valid pair after the start at pair %0d is pair %0d, not pair %0d",
                                     $realtime, epoch_origin[ring_epoch[slot]], p, epoch_origin[ring_epoch[slot]] + 96);
                            note_error;
                        end
                        align_check(p, ring_epoch[slot]);
                    end
                end
            end
        end
    endtask

    task align_check;
        input integer p;
        input integer e;
        begin
            if (!epoch_known[e]) begin
                epoch_origin[e] = p - 96;
                epoch_known[e] = 1'b1;
            end else if (frame_offset(p, epoch_origin[e]) != 96) begin
                $display("ERROR %0.1f ns: valid pairs resume at pair %0d, which is not the first centre pair of a frame (frames start at pair %0d)",
                         $realtime, p, epoch_origin[e]);
                note_error;
            end
        end
    endtask

    task check_pair;
        input integer c;
        integer n;
        integer slot;
        integer p;
        integer e;
        integer diff;
        begin
            n = c - lat;
            slot = (n < 0) ? 0 : n % RING;
            if (n < 0 || ring_tag[slot] != n) begin
                $display("ERROR %0.1f ns: valid output at cycle %0d maps to cycle %0d, where no pair was sampled", $realtime, c, n);
                note_error;
            end else begin
                p = ring_pair[slot];
                e = ring_epoch[slot];
                if (!ring_acc[slot]) begin
                    $display("ERROR %0.1f ns: valid output of pair %0d, sampled while the stream was held in reset", $realtime, p);
                    note_error;
                end
                if (c == stretch_start) align_check(p, e);
                if (e == last_epoch && p <= last_pair) begin
                    $display("ERROR %0.1f ns: pair %0d repeated or out of order", $realtime, p);
                    note_error;
                end
                last_pair = p;
                last_epoch = e;
                if (p >= 0 && p < DEPTH) begin
                    pair_d1[p] = out_d1;
                    pair_seen[p] = 1'b1;
                end
                if (p < 0 || p >= case_pairs - 32) unchecked_pairs = unchecked_pairs + 1;
                else begin
                    checked_pairs = checked_pairs + 1;
                    if (n >= clean_even_from && out_d0 !== even_mem[p][11:0]) begin
                        $display("ERROR %0.1f ns: pair %0d out_d0 %h, expected %h", $realtime, p, out_d0, even_mem[p][11:0]);
                        note_error;
                        if (!lock_pending) begin
                            relock = 1'b1;
                            lock_pending = 1'b1;
                            lock_lo = lat - 400;
                            lock_hi = lat + 400;
                            lock_ready = c + LOCK_PAIRS;
                            check_suspend = 1'b1;
                        end
                    end
                    if (n >= clean_odd_from && p < case_pairs - 160) begin
                        if (epoch_exact[e]) check_set(p, n);
                        else begin
                            diff = signed12(out_d1) - signed12(ideal_mem[p][11:0]);
                            if (diff > 2 || diff < -2) begin
                                $display("ERROR %0.1f ns: pair %0d out_d1 %h, ideal %h, off by %0d", $realtime, p, out_d1,
                                         ideal_mem[p][11:0], diff);
                                note_error;
                            end
                        end
                    end
                end
            end
        end
    endtask

    task check_set;
        input integer p;
        input integer n;
        integer b;
        integer i;
        integer first;
        integer minimum;
        begin
            if (p < 96) begin
                $display("ERROR %0.1f ns: valid pair %0d in the first frame after the start", $realtime, p);
                note_error;
            end else begin
                b = (p - 96) / 128;
                if (b != blk_cur) begin
                    for (i = SEQ - 1; i >= 0; i = i - 1)
                        if (blk_mask[i]) seq_cur = i;
                    blk_cur = b;
                    first = n - (p - 96) % 128;
                    minimum = seq_cur;
                    for (i = seq_cur + 1; i < seq_n; i = i + 1)
                        if (seq_done[i] <= first - 256) minimum = i;
                    blk_mask = 0;
                    for (i = minimum; i < seq_n; i = i + 1) blk_mask[i] = 1'b1;
                end
                for (i = 0; i < seq_n; i = i + 1)
                    if (blk_mask[i] && odd_mem[seq_file[i] * DEPTH + p][11:0] != out_d1) blk_mask[i] = 1'b0;
                if (blk_mask == 0) begin
                    $display("ERROR %0.1f ns: pair %0d out_d1 %h matches no allowed set; with set %0d in use it is %h", $realtime, p,
                             out_d1, seq_set[seq_cur], odd_mem[seq_file[seq_cur] * DEPTH + p][11:0]);
                    if (minimum > seq_cur)
                        $display("  set %0d, applied at cycle %0d, should be in use for the frame whose first pair was sampled at cycle %0d",
                                 seq_set[minimum], seq_done[minimum], first);
                    note_error;
                    for (i = seq_cur; i < seq_n; i = i + 1) blk_mask[i] = 1'b1;
                end
            end
        end
    endtask

    // apb master, a single process serving every task below
    task apb_access;
        input write;
        input [11:0] address;
        input [31:0] wdata;
        output [31:0] rdata;
        output error;
        begin
            apb_req_write = write;
            apb_req_address = address;
            apb_req_wdata = wdata;
            apb_req = 1'b1;
            wait (!apb_req);
            rdata = apb_rsp_data;
            error = apb_rsp_error;
        end
    endtask

    initial begin : apb_master
        #0.005;
        forever begin
            wait (apb_req);
            if ($realtime != apb_done_time) @(posedge pclk);
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_req_write;
            apb_paddr <= apb_req_address;
            apb_pwdata <= apb_req_wdata;
            @(posedge pclk);
            apb_penable <= 1'b1;
            @(negedge pclk);
            apb_waits = 0;
            apb_aborted = 1'b0;
            while (apb_pready !== 1'b1 && !apb_aborted) begin
                if (!apb_presetn) apb_aborted = 1'b1;
                else begin
                    apb_waits = apb_waits + 1;
                    if (apb_waits == 2000) begin
                        $display("ERROR %0.1f ns: apb transfer to %h never completes", $realtime, apb_req_address);
                        $display("BENCH FAIL");
                        $finish;
                    end
                    @(negedge pclk);
                end
            end
            apb_rsp_data = apb_prdata;
            apb_rsp_error = (apb_pslverr === 1'b1) || apb_aborted;
            if (!apb_aborted && (^{apb_prdata, apb_pslverr}) === 1'bx) begin
                $display("ERROR %0.1f ns: unknown apb_prdata or apb_pslverr", $realtime);
                note_error;
            end
            @(posedge pclk);
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_done_time = $realtime;
            apb_req = 1'b0;
        end
    end

    task do_write_reg;
        input [11:0] address;
        input [31:0] data;
        reg [31:0] rdata;
        reg error;
        begin
            apb_access(1'b1, address, data, rdata, error);
            if (error) begin
                $display("ERROR %0.1f ns: register write to %h refused", $realtime, address);
                note_error;
            end
        end
    endtask

    task do_read_reg;
        input [11:0] address;
        output [31:0] data;
        reg error;
        begin
            apb_access(1'b0, address, 32'd0, data, error);
            if (error) begin
                $display("ERROR %0.1f ns: register read of %h refused", $realtime, address);
                note_error;
            end
        end
    endtask

    task do_expect_reg;
        input [11:0] address;
        input [31:0] mask;
        input [31:0] expected;
        reg [31:0] data;
        begin
            do_read_reg(address, data);
            if ((data & mask) !== (expected & mask)) begin
                $display("ERROR %0.1f ns: register %h reads %h, expected %h", $realtime, address, data & mask, expected & mask);
                note_error;
            end
        end
    endtask

    // outcome 0 accepted, 1 refused, 2 either
    task do_command;
        input [11:0] address;
        input [31:0] data;
        input integer outcome;
        output refused;
        reg [31:0] rdata;
        begin
            apb_access(1'b1, address, data, rdata, refused);
            if (outcome == 0 && refused) begin
                $display("ERROR %0.1f ns: do_command to %h (data %h) refused", $realtime, address, data);
                note_error;
            end
            if (outcome == 1 && !refused) begin
                $display("ERROR %0.1f ns: do_command to %h (data %h) accepted, expected a refusal", $realtime, address, data);
                note_error;
            end
        end
    endtask

    task do_wait_status;
        input integer bit_index;
        input value;
        input integer reads;
        reg [31:0] status;
        integer i;
        reg done;
        begin
            done = 1'b0;
            for (i = 0; i < reads && !done; i = i + 1) begin
                do_read_reg(ADDR_STATUS, status);
                if (status[bit_index] === value) done = 1'b1;
            end
            if (!done) begin
                $display("ERROR %0.1f ns: STATUS bit %0d did not read %b within %0d reads (STATUS %h)", $realtime, bit_index,
                         value, reads, status);
                note_error;
            end
        end
    endtask

    task do_clear_sticky;
        input integer bit_index;
        reg refused;
        begin
            do_wait_status(bit_index, 1'b1, 10);
            do_command(ADDR_STATUS, 32'd1 << bit_index, 0, refused);
            do_wait_status(bit_index, 1'b0, 10);
        end
    endtask

    task do_refused_command;
        input [11:0] address;
        input [31:0] data;
        reg refused;
        begin
            do_command(address, data, 1, refused);
            do_clear_sticky(BIT_CMD_ERROR);
        end
    endtask

    // coefficient and snapshot memories
    task do_mem_write;
        input integer select;
        input integer address;
        input [63:0] word;
        input integer outcome;
        reg refused;
        begin
            do_write_reg(ADDR_MEM_SELECT, select);
            do_write_reg(ADDR_MEM_ADDRESS, address);
            do_write_reg(ADDR_MEM_WDATA_LO, word[31:0]);
            do_write_reg(ADDR_MEM_WDATA_HI, word[63:32]);
            do_wait_status(BIT_MEM_BUSY, 1'b0, 50);
            do_command(ADDR_MEM_COMMAND, 32'd1, outcome, refused);
            if (refused) do_clear_sticky(BIT_CMD_ERROR);
        end
    endtask

    task do_mem_read;
        input integer select;
        input integer address;
        output [63:0] word;
        reg refused;
        begin
            do_write_reg(ADDR_MEM_SELECT, select);
            do_write_reg(ADDR_MEM_ADDRESS, address);
            do_wait_status(BIT_MEM_BUSY, 1'b0, 50);
            do_command(ADDR_MEM_COMMAND, 32'd0, 0, refused);
            do_wait_status(BIT_MEM_BUSY, 1'b0, 50);
            do_read_reg(ADDR_MEM_RDATA_LO, word[31:0]);
            do_read_reg(ADDR_MEM_RDATA_HI, word[63:32]);
        end
    endtask

    // register operations, served one at a time by the process below
    task operation;
        input integer code;
        input [31:0] address;
        input [63:0] data;
        input [31:0] mask;
        input integer argument;
        begin
            op_code = code;
            op_address = address;
            op_data = data;
            op_mask = mask;
            op_argument = argument;
            op_req = 1'b1;
            wait (!op_req);
        end
    endtask

    initial begin : operation_server
        reg [31:0] word;
        reg [63:0] long_word;
        reg flag;
        #0.005;
        forever begin
            wait (op_req);
            case (op_code)
                OP_READ: begin
                    do_read_reg(op_address, word);
                    op_result = {32'd0, word};
                end
                OP_WRITE: do_write_reg(op_address, op_data[31:0]);
                OP_EXPECT: do_expect_reg(op_address, op_mask, op_data[31:0]);
                OP_COMMAND: begin
                    do_command(op_address, op_data[31:0], op_argument, flag);
                    op_flag = flag;
                end
                OP_WAIT_STATUS: do_wait_status(op_address, op_data[0], op_argument);
                OP_CLEAR: do_clear_sticky(op_address);
                OP_REFUSED: do_refused_command(op_address, op_data[31:0]);
                OP_MEM_WRITE: do_mem_write(op_mask, op_address, op_data, op_argument);
                OP_MEM_READ: begin
                    do_mem_read(op_mask, op_address, long_word);
                    op_result = long_word;
                end
                default: ;
            endcase
            op_req = 1'b0;
        end
    end

    task write_reg;
        input [11:0] address;
        input [31:0] data;
        operation(OP_WRITE, address, data, 0, 0);
    endtask

    task read_reg;
        input [11:0] address;
        output [31:0] data;
        begin
            operation(OP_READ, address, 0, 0, 0);
            data = op_result[31:0];
        end
    endtask

    task expect_reg;
        input [11:0] address;
        input [31:0] mask;
        input [31:0] expected;
        operation(OP_EXPECT, address, expected, mask, 0);
    endtask

    task command;
        input [11:0] address;
        input [31:0] data;
        input integer outcome;
        output refused;
        begin
            operation(OP_COMMAND, address, data, 0, outcome);
            refused = op_flag;
        end
    endtask

    task wait_status;
        input integer bit_index;
        input value;
        input integer reads;
        operation(OP_WAIT_STATUS, bit_index, value, 0, reads);
    endtask

    task clear_sticky;
        input integer bit_index;
        operation(OP_CLEAR, bit_index, 0, 0, 0);
    endtask

    task refused_command;
        input [11:0] address;
        input [31:0] data;
        operation(OP_REFUSED, address, data, 0, 0);
    endtask

    task mem_write;
        input integer select;
        input integer address;
        input [63:0] word;
        input integer outcome;
        operation(OP_MEM_WRITE, address, word, select, outcome);
    endtask

    task mem_read;
        input integer select;
        input integer address;
        output [63:0] word;
        begin
            operation(OP_MEM_READ, address, 0, select, 0);
            word = op_result;
        end
    endtask

    task load_set;
        input integer hardware_set;
        input integer file_set;
        integer k;
        reg [63:0] word;
        reg refused;
        begin
            write_reg(ADDR_MEM_SELECT, hardware_set);
            for (k = 0; k < 128; k = k + 1) begin
                word = set_mem[file_set * 128 + k][63:0];
                write_reg(ADDR_MEM_ADDRESS, k);
                write_reg(ADDR_MEM_WDATA_LO, word[31:0]);
                write_reg(ADDR_MEM_WDATA_HI, word[63:32]);
                wait_status(BIT_MEM_BUSY, 1'b0, 50);
                command(ADDR_MEM_COMMAND, 32'd1, 0, refused);
            end
            wait_status(BIT_MEM_BUSY, 1'b0, 50);
            hw_file[hardware_set] = file_set;
        end
    endtask

    task verify_words;
        input integer hardware_set;
        input integer file_set;
        integer i;
        integer k;
        reg [63:0] word;
        begin
            for (i = 0; i < 4; i = i + 1) begin
                k = (i == 0) ? 0 : (i == 1) ? 1 : (i == 2) ? 64 : 127;
                mem_read(hardware_set, k, word);
                if (word !== set_mem[file_set * 128 + k][63:0]) begin
                    $display("ERROR %0.1f ns: set %0d word %0d reads %h, written %h", $realtime, hardware_set, k, word,
                             set_mem[file_set * 128 + k][63:0]);
                    note_error;
                end
            end
        end
    endtask

    task write_config;
        input integer hardware_set;
        integer j;
        begin
            write_reg(ADDR_OFFSET0, {{20{offset_mem[0][11]}}, offset_mem[0][11:0]});
            write_reg(ADDR_OFFSET1, {{20{offset_mem[1][11]}}, offset_mem[1][11:0]});
            for (j = 0; j < coefs; j = j + 1)
                write_reg(ADDR_EQ_COEF + 4 * j, {{16{eq_mem[j][15]}}, eq_mem[j]});
            write_reg(ADDR_CONTROL, hardware_set);
            ctrl_set = hardware_set;
            expect_reg(ADDR_OFFSET0, 32'h0000_0FFF, {20'd0, offset_mem[0][11:0]});
            expect_reg(ADDR_OFFSET1, 32'h0000_0FFF, {20'd0, offset_mem[1][11:0]});
            for (j = 0; j < coefs; j = j + 1)
                expect_reg(ADDR_EQ_COEF + 4 * j, 32'h0000_FFFF, {16'd0, eq_mem[j]});
            expect_reg(ADDR_CONTROL, 32'h0000_0007, hardware_set);
        end
    endtask

    task select_set;
        input integer hardware_set;
        begin
            write_reg(ADDR_CONTROL, hardware_set);
            ctrl_set = hardware_set;
        end
    endtask

    // apply with the set in CONTROL; outcome as for command
    task apply;
        input integer outcome;
        output refused;
        begin
            command(ADDR_APPLY, 32'd0, outcome, refused);
            if (!refused) begin
                if (out_vld === 1'b1 && run === 1'b1 && event_last < core_cycle - RESUME && gap_due < 0)
                    gap_due = core_cycle + 128 + ((lat_figure >= 0) ? lat_figure : 520);
                if (!stream_loaded && adc_accepting && core_up) first_apply = core_cycle;
                hold_output(core_cycle);
                apply_ring[apply_count % 8] = core_cycle;
                apply_count = apply_count + 1;
                stream_loaded = 1'b1;
                loaded_sets[ctrl_set] = 1'b1;
                seq_set[seq_n] = ctrl_set;
                seq_file[seq_n] = hw_file[ctrl_set];
                seq_done[seq_n] = core_cycle;
                seq_n = seq_n + 1;
            end
        end
    endtask

    // status after the last accepted apply has reached the correction unit
    task expect_switched;
        reg [2:0] last;
        begin
            last = seq_set[seq_n - 1];
            wait_status(BIT_APPLY_PENDING, 1'b0, 60);
            expect_reg(ADDR_STATUS, 32'h000F_FE00, {12'd0, loaded_sets, last, 9'd0});
        end
    endtask

    // resets and stream control
    task boot_core;
        integer j;
        reg [31:0] data;
        begin
            repeat (3) @(posedge pclk);
            @(negedge pclk);
            apb_presetn = 1'b1;
            repeat (2) @(posedge pclk);
            @(negedge clk_core);
            rst_core_n = 1'b1;
            wait_status(BIT_CORE_RESET, 1'b0, 20);
            core_up = 1'b1;
            read_reg(ADDR_ID, data);
            taps = data[15:8];
            coefs = (taps + 1) / 2;
            $display("ID %h, %0d equalizer taps", data, taps);
            if (data[31:16] !== 16'h5449 || data[7:0] !== 8'h01 || taps < 7 || taps > 15 || taps % 2 == 0) begin
                $display("ERROR %0.1f ns: ID reads %h", $realtime, data);
                note_error;
            end
            expect_reg(ADDR_STATUS, ~(32'd1 << BIT_PHASE_FALLING), 32'd0);
            expect_reg(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0);
            expect_reg(ADDR_OFFSET0, 32'hFFFF_FFFF, 32'd0);
            expect_reg(ADDR_OFFSET1, 32'hFFFF_FFFF, 32'd0);
            for (j = 0; j < coefs; j = j + 1)
                expect_reg(ADDR_EQ_COEF + 4 * j, 32'h0000_FFFF, (j == coefs - 1) ? 32'h4000 : 32'h0);
            for (j = coefs; j < 8; j = j + 1)
                if (eq_mem[j] != 16'd0) begin
                    $display("ERROR: the case has coefficient %0d for more than %0d taps", j, taps);
                    note_error;
                end
            expect_reg(ADDR_MEM_SELECT, 32'hFFFF_FFFF, 32'd0);
            expect_reg(ADDR_MEM_ADDRESS, 32'hFFFF_FFFF, 32'd0);
            expect_reg(ADDR_MEM_RDATA_LO, 32'hFFFF_FFFF, 32'd0);
            expect_reg(ADDR_MEM_RDATA_HI, 32'hFFFF_FFFF, 32'd0);
            write_reg(ADDR_UNMAPPED, 32'hFFFF_FFFF);
            expect_reg(ADDR_UNMAPPED, 32'hFFFF_FFFF, 32'd0);
            write_reg(12'h01C, 32'hFFFF_FFFF);
            expect_reg(12'h01C, 32'hFFFF_FFFF, 32'd0);
            write_reg(12'h05C, 32'hFFFF_FFFF);
            expect_reg(12'h05C, 32'hFFFF_FFFF, 32'd0);
            write_reg(ADDR_ID, 32'd0);
            expect_reg(ADDR_ID, 32'hFFFF_FFFF, data);
            write_reg(ADDR_MEM_RDATA_LO, 32'hFFFF_FFFF);
            write_reg(ADDR_MEM_RDATA_HI, 32'hFFFF_FFFF);
            expect_reg(ADDR_MEM_RDATA_LO, 32'hFFFF_FFFF, 32'd0);
            expect_reg(ADDR_MEM_RDATA_HI, 32'hFFFF_FFFF, 32'd0);
            register_fields(32'h9E37_79B9);
            register_fields(32'h61C8_8646);
            for (j = 0; j < 7 + coefs; j = j + 1) write_reg(field_address(j), (j == 6 + coefs) ? 32'h4000 : 32'd0);
        end
    endtask

    function [11:0] field_address;
        input integer j;
        begin
            case (j)
                0: field_address = ADDR_CONTROL;
                1: field_address = ADDR_OFFSET0;
                2: field_address = ADDR_OFFSET1;
                3: field_address = ADDR_MEM_SELECT;
                4: field_address = ADDR_MEM_ADDRESS;
                5: field_address = ADDR_MEM_WDATA_LO;
                6: field_address = ADDR_MEM_WDATA_HI;
                default: field_address = ADDR_EQ_COEF + 4 * (j - 7);
            endcase
        end
    endfunction

    function [31:0] field_mask;
        input integer j;
        begin
            case (j)
                0: field_mask = 32'h0000_0007;
                1: field_mask = 32'h0000_0FFF;
                2: field_mask = 32'h0000_0FFF;
                3: field_mask = 32'h0000_000F;
                4: field_mask = 32'h0000_00FF;
                5: field_mask = 32'hFFFF_FFFF;
                6: field_mask = 32'hFFFF_FFFF;
                default: field_mask = 32'h0000_FFFF;
            endcase
        end
    endfunction

    task register_fields;
        input [31:0] seed;
        integer j;
        reg [31:0] pattern;
        begin
            pattern = seed;
            for (j = 0; j < 7 + coefs; j = j + 1) begin
                write_reg(field_address(j), pattern);
                pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]} ^ 32'h0001_0203;
            end
            pattern = seed;
            for (j = 0; j < 7 + coefs; j = j + 1) begin
                expect_reg(field_address(j), field_mask(j), pattern);
                pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]} ^ 32'h0001_0203;
            end
        end
    endtask

    task start_stream;
        begin
            adc_release_request = 1'b1;
            wait (!adc_release_request);
        end
    endtask

    task wait_cycles;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clk_core);
        end
    endtask

    task wait_pair_out;
        input integer p;
        integer limit;
        begin
            limit = core_cycle + 30000;
            while (!(lat_known && last_pair >= p && last_epoch == epoch_cur) && core_cycle < limit) @(negedge clk_core);
            if (core_cycle >= limit) begin
                $display("ERROR %0.1f ns: pair %0d of the current stream never reached the output", $realtime, p);
                note_error;
                $display("BENCH FAIL");
                $finish;
            end
        end
    endtask

    // first transfer in the pclk cycle after a release
    task first_access;
        reg [31:0] data;
        begin
            apb_done_time = -1.0;
            read_reg(ADDR_ID, data);
            if (data !== {16'h5449, taps[7:0], 8'h01}) begin
                $display("ERROR %0.1f ns: ID reads %h in the first transfer after a release", $realtime, data);
                note_error;
            end
        end
    endtask

    task adc_reset;
        input integer hold;
        input integer rewind;
        input integer command_write;
        reg refused;
        reg [63:0] word;
        begin
            measure_after = core_cycle + 16;
            if (command_write) begin
                write_reg(ADDR_MEM_SELECT, 5);
                write_reg(ADDR_MEM_ADDRESS, 17);
                write_reg(ADDR_MEM_WDATA_LO, 32'h1357_2468);
                write_reg(ADDR_MEM_WDATA_HI, 32'h0ace_bdf0);
                fork
                    command(ADDR_MEM_COMMAND, 32'd1, 0, refused);
                    begin
                        wait (apb_psel && apb_penable);
                        adc_assert_request = 1'b1;
                    end
                join
            end else adc_assert_request = 1'b1;
            wait (!adc_assert_request);
            measure_after = core_cycle + 16;
            measure_pending = 1'b1;
            adc_rewind_target = rewind;
            adc_rewind_request = 1'b1;
            wait_status(BIT_STREAMING, 1'b0, 20);
            while (core_cycle < measure_after + hold) @(negedge clk_core);
            adc_release_request = 1'b1;
            wait (!adc_release_request);
            @(negedge pclk);
            first_access;
            if (command_write) begin
                mem_read(5, 17, word);
                if (word !== 64'h0ace_bdf0_1357_2468) begin
                    $display("ERROR %0.1f ns: set 5 word 17 reads %h after a command during converter reset", $realtime, word);
                    note_error;
                end
            end
        end
    endtask

    task core_reset;
        input integer hold;
        input integer rewind;
        input integer command_write;
        reg refused;
        reg [63:0] word;
        integer released;
        begin
            if (command_write) begin
                mem_read(6, 33, word);
                mem_shadow = word;
                write_reg(ADDR_MEM_SELECT, 6);
                write_reg(ADDR_MEM_ADDRESS, 33);
                write_reg(ADDR_MEM_WDATA_LO, ~word[31:0]);
                write_reg(ADDR_MEM_WDATA_HI, ~word[63:32]);
                fork
                    command(ADDR_MEM_COMMAND, 32'd1, 1, refused);
                    begin
                        wait (apb_psel && apb_penable);
                        @(negedge clk_core);
                        rst_core_n = 1'b0;
                    end
                join
            end else begin
                @(negedge clk_core);
                rst_core_n = 1'b0;
            end
            core_up = 1'b0;
            stream_loaded = 1'b0;
            loaded_sets = 8'd0;
            lat_known = 1'b0;
            adc_rewind_target = rewind;
            adc_rewind_request = 1'b1;
            wait_cycles(2);
            vld_forbidden = 1'b1;
            command(ADDR_APPLY, 32'd0, 1, refused);
            if (apb_waits > 2) begin
                $display("ERROR %0.1f ns: a command during core reset waited %0d cycles for its refusal", $realtime, apb_waits);
                note_error;
            end
            expect_reg(ADDR_STATUS, 32'd1 << BIT_CORE_RESET | 32'd1 << BIT_CMD_ERROR, 32'd1 << BIT_CORE_RESET);
            write_reg(ADDR_OFFSET0, {{20{offset_mem[0][11]}}, offset_mem[0][11:0]});
            expect_reg(ADDR_OFFSET0, 32'h0000_0FFF, {20'd0, offset_mem[0][11:0]});
            wait_cycles(hold);
            @(negedge clk_core);
            rst_core_n = 1'b1;
            released = core_cycle;
            fork
                begin
                    @(negedge pclk);
                    first_access;
                end
                begin
                    wait (core_cycle >= released + 3);
                    epoch_cur = epoch_cur + 1;
                    epoch_known[epoch_cur] = 1'b0;
                    epoch_exact[epoch_cur] = 1'b0;
                    epoch_n96[epoch_cur] = -1;
                    core_up = 1'b1;
                    lat_known = 1'b1;
                end
            join
            wait_status(BIT_CORE_RESET, 1'b0, 20);
            expect_reg(ADDR_STATUS, 32'h000F_FFFF, 32'd0);
            if (command_write) begin
                mem_read(6, 33, word);
                if (word !== mem_shadow) begin
                    $display("ERROR %0.1f ns: set 6 word 33 reads %h after a command dropped by core reset, held %h", $realtime,
                             word, mem_shadow);
                    note_error;
                end
            end
            wait_cycles(300);
            vld_forbidden = 1'b0;
            apply(0, refused);
            clean_even_from = core_cycle + 200;
            clean_odd_from = core_cycle + 360;
        end
    endtask


    task apb_reset;
        input integer hold;
        input integer command_write;
        reg refused;
        reg [63:0] word;
        begin
            if (command_write) begin
                write_reg(ADDR_MEM_SELECT, 6);
                write_reg(ADDR_MEM_ADDRESS, 77);
                write_reg(ADDR_MEM_WDATA_LO, 32'h8badf00d);
                write_reg(ADDR_MEM_WDATA_HI, 32'h0dec0de5);
                fork
                    command(ADDR_MEM_COMMAND, 32'd1, 1, refused);
                    begin
                        wait (apb_psel && apb_penable);
                        @(negedge pclk);
                        @(negedge pclk);
                        if (apb_pready) begin
                            $display("ERROR %0.1f ns: command completed before apb_presetn could be asserted", $realtime);
                            note_error;
                        end
                        apb_presetn = 1'b0;
                    end
                join
                if (!apb_aborted) begin
                    $display("ERROR %0.1f ns: command transfer completed although apb_presetn fell during it", $realtime);
                    note_error;
                end
            end else begin
                @(negedge pclk);
                apb_presetn = 1'b0;
            end
            repeat (hold) @(negedge pclk);
            apb_presetn = 1'b1;
            first_access;
            expect_reg(ADDR_OFFSET0, 32'hFFFF_FFFF, 32'd0);
            expect_reg(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0);
            expect_reg(ADDR_EQ_COEF + 4 * (coefs - 1), 32'h0000_FFFF, 32'h4000);
            wait_status(BIT_MEM_BUSY, 1'b0, 20);
            expect_reg(ADDR_STATUS, 32'd1 << BIT_CMD_ERROR, 32'd0);
            if (command_write) begin
                mem_read(6, 77, word);
                if (word !== 64'h0dec0de5_8badf00d) begin
                    $display("ERROR %0.1f ns: set 6 word 77 reads %h, the command in flight at apb reset was not carried out",
                             $realtime, word);
                    note_error;
                end
            end
        end
    endtask

    task stop_run;
        input integer cycles;
        begin
            @(negedge clk_core);
            tp_state = 0;
            run = 1'b0;
            wait_cycles(cycles);
            @(negedge clk_core);
            run = 1'b1;
        end
    endtask

    task change_phase;
        input real phase;
        input integer jitter_ps;
        begin
            adc_assert_request = 1'b1;
            wait (!adc_assert_request);
            lat_known = 1'b0;
            adc_jitter_ps = jitter_ps;
            adc_phase_new = phase;
            adc_phase_request = 1'b1;
            wait (!adc_phase_request);
            adc_rewind_target = 200;
            adc_rewind_request = 1'b1;
            wait_cycles(20);
            adc_release_request = 1'b1;
            wait (!adc_release_request);
            @(negedge pclk);
            apb_presetn = 1'b0;
            repeat (3) @(negedge pclk);
            apb_presetn = 1'b1;
            wait_cycles(400);
            lat_phase = -1;
        end
    endtask

    task drift;
        input real step;
        input integer edges;
        input integer low;
        input integer high;
        integer ended;
        begin
            check_suspend = 1'b1;
            drift_active = 1'b1;
            epoch_cur = epoch_cur + 1;
            epoch_known[epoch_cur] = 1'b0;
            epoch_exact[epoch_cur] = 1'b0;
            epoch_n96[epoch_cur] = -1;
            adc_drift = step * period;
            adc_drift_edges = edges;
            wait (adc_drift_edges == 0);
            ended = core_cycle;
            drift_active = 1'b0;
            lat_known = 1'b0;
            lock_lo = low;
            lock_hi = high;
            lock_ready = ended + high + LOCK_PAIRS + 16;
            clean_even_from = ended + 8;
            lock_pending = 1'b1;
            wait (!lock_pending);
        end
    endtask

    // runs
    task run_workload;
        reg refused;
        begin
            boot_core;
            load_set(1, 0);
            write_config(1);
            apply(0, refused);
            measure_pending = 1'b1;
            tp_state = 1;
            start_stream;
            expect_reg(ADDR_STATUS, 32'd1 << (12 + 1), 32'd1 << (12 + 1));
            wait_pair_out(2400);
            expect_switched;
            // four whole frames
            stop_run(511);
            tp_state = 1;
            wait_pair_out(case_pairs - 40);
            tp_state = 0;
            expect_switched;
            $display("FIGURE out_samples_per_cycle %0.4f", 2.0 * tp_valid / tp_cycles);
            if (tp_valid != tp_cycles || tp_cycles < case_pairs / 2) begin
                $display("ERROR %0.1f ns: %0d valid pairs in %0d cycles of the streaming windows", $realtime, tp_valid, tp_cycles);
                note_error;
            end
        end
    endtask

    task run_reset_core;
        reg refused;
        begin
            boot_core;
            load_set(2, 0);
            write_config(2);
            apply(0, refused);
            measure_pending = 1'b1;
            start_stream;
            wait_pair_out(600);
            expect_switched;
            core_reset(40, 300, 1);
            wait_pair_out(1300);
            expect_switched;
            core_reset(20, 300, 0);
            wait_pair_out(case_pairs - 40);
            expect_switched;
        end
    endtask

    task run_reset_adc;
        reg refused;
        reg [63:0] word;
        begin
            boot_core;
            load_set(3, 0);
            write_config(3);
            apply(0, refused);
            measure_pending = 1'b1;
            start_stream;
            wait_pair_out(600);
            adc_reset(120, 300, 1);
            wait_pair_out(1000);
            adc_reset(30, 371, 0);
            wait_pair_out(case_pairs - 40);
            expect_reg(ADDR_STATUS, 32'h0000_00FF, 32'd0);
            expect_switched;
        end
    endtask

    task run_reset_apb;
        reg refused;
        begin
            boot_core;
            load_set(4, 0);
            write_config(4);
            apply(0, refused);
            measure_pending = 1'b1;
            start_stream;
            wait_pair_out(600);
            apb_reset(4, 1);
            wait_pair_out(1200);
            expect_switched;
            apb_reset(2, 0);
            wait_pair_out(2000);
            write_config(4);
            wait_pair_out(2400);
        end
    endtask

    task run_coef_switch;
        reg refused;
        reg [63:0] word;
        integer attempt;
        integer refusals;
        integer trial;
        integer held;
        integer accepted;
        integer rejected;
        reg [31:0] status;
        begin
            boot_core;
            load_set(1, 0);
            load_set(3, 2);
            verify_words(1, 0);
            verify_words(3, 2);

            // refused commands
            write_config(1);
            mem_write(10, 0, 64'd0, 1);
            mem_write(15, 0, 64'd0, 1);
            mem_write(3, 128, 64'd0, 1);
            mem_write(0, 5, 64'd0, 1);
            mem_read(9, 255, word);

            // commands meeting a fall of run
            mem_write(6, 10, 64'h0f1e_2d3c_4b5a_6978, 0);
            accepted = 0;
            rejected = 0;
            held = 0;
            for (trial = 0; trial < 20; trial = trial + 1) begin
                mem_read(7, 9, word);
                write_reg(ADDR_MEM_WDATA_LO, 32'hc0de0000 + trial);
                write_reg(ADDR_MEM_WDATA_HI, 32'h5eed0000 + trial);
                fork
                    command(ADDR_MEM_COMMAND, 32'd1, 2, refused);
                    begin
                        wait (apb_psel && !apb_penable);
                        #(trial * 2.0);
                        @(negedge clk_core);
                        run = 1'b0;
                    end
                join
                wait_cycles(30);
                read_reg(ADDR_STATUS, status);
                if (status[BIT_MEM_BUSY]) begin
                    held = held + 1;
                    refused_command(ADDR_APPLY, 32'd0);
                    expect_reg(ADDR_STATUS, 32'h000F_F000, 32'd0);

                    // the held command keeps the fields it was accepted with
                    write_reg(ADDR_MEM_SELECT, 6);
                    write_reg(ADDR_MEM_ADDRESS, 10);
                    write_reg(ADDR_MEM_WDATA_LO, ~(32'hc0de0000 + trial));
                    write_reg(ADDR_MEM_WDATA_HI, ~(32'h5eed0000 + trial));
                end
                @(negedge clk_core);
                run = 1'b1;
                wait_status(BIT_MEM_BUSY, 1'b0, 20);
                if (refused) begin
                    rejected = rejected + 1;
                    clear_sticky(BIT_CMD_ERROR);
                end else accepted = accepted + 1;
                mem_shadow = word;
                mem_read(7, 9, word);
                if (refused && word !== mem_shadow) begin
                    $display("ERROR %0.1f ns: a refused command changed set 7 word 9 to %h", $realtime, word);
                    note_error;
                end
                if (!refused && word !== {32'h5eed0000 + trial, 32'hc0de0000 + trial}) begin
                    $display("ERROR %0.1f ns: an accepted command left set 7 word 9 at %h", $realtime, word);
                    note_error;
                end
            end
            $display("commands meeting a fall of run: %0d refused, %0d accepted, %0d of them held over the stop",
                     rejected, accepted, held);
            mem_read(6, 10, word);
            if (word !== 64'h0f1e_2d3c_4b5a_6978) begin
                $display("ERROR %0.1f ns: set 6 word 10 reads %h after registers were rewritten under held commands", $realtime,
                         word);
                note_error;
            end
            if (rejected == 0 || accepted == 0 || held == 0) begin
                $display("ERROR %0.1f ns: the sweep saw no refused, accepted or held command", $realtime);
                note_error;
            end

            // stream with set 1
            apply(0, refused);
            expect_reg(ADDR_STATUS, 32'h000F_F000, 32'd1 << (BIT_LOADED + 1));
            measure_pending = 1'b1;
            start_stream;
            wait_pair_out(300);

            // applies while run is low, the last one wins
            @(negedge clk_core);
            run = 1'b0;
            wait_cycles(20);
            select_set(3);
            apply(0, refused);
            select_set(1);
            apply(0, refused);
            @(negedge clk_core);
            run = 1'b1;
            expect_switched;

            // switches with a second apply at once
            refusals = 0;
            for (attempt = 0; attempt < 3; attempt = attempt + 1) begin
                wait_status(BIT_APPLY_PENDING, 1'b0, 40);
                select_set(attempt % 2 == 0 ? 3 : 1);
                apply(0, refused);
                select_set(attempt % 2 == 0 ? 1 : 3);
                apply(2, refused);
                if (refused) begin
                    refusals = refusals + 1;
                    clear_sticky(BIT_CMD_ERROR);
                end
                mem_write(attempt % 2 == 0 ? 3 : 1, 3, 64'd0, 1);
                wait_cycles(100 + 37 * attempt);
            end
            $display("second apply at once: %0d of 3 refused", refusals);
            if (refusals == 0) begin
                $display("ERROR %0.1f ns: no apply during a pending switch was refused", $realtime);
                note_error;
            end

            // idle set rewrite and read-back while streaming
            for (trial = 0; trial < 3; trial = trial + 1)
                mem_write(5, trial * 60 + 3, {32'hfeed0000 + trial, 32'hbeef0000 + trial}, 0);
            for (trial = 0; trial < 3; trial = trial + 1) begin
                mem_read(5, trial * 60 + 3, word);
                if (word !== {32'hfeed0000 + trial, 32'hbeef0000 + trial}) begin
                    $display("ERROR %0.1f ns: set 5 word %0d reads %h", $realtime, trial * 60 + 3, word);
                    note_error;
                end
            end
            expect_switched;
            read_reg(ADDR_STATUS, status);
            wait_pair_out(case_pairs - 40);
            expect_reg(ADDR_STATUS, 32'h0000_0E00 | 32'd1 << BIT_CMD_ERROR, {20'd0, status[11:9], 9'd0});
        end
    endtask

    task run_boot;
        reg refused;
        begin
            boot_core;
            load_set(5, 0);
            vld_forbidden = 1'b1;
            start_stream;
            wait_cycles(200);
            expect_reg(ADDR_STATUS, 32'h000F_F000 | 32'd1 << BIT_STREAMING | 32'd1 << BIT_APPLY_PENDING,
                       32'd1 << BIT_STREAMING);
            wait_cycles(700);
            write_config(5);
            vld_forbidden = 1'b0;
            lock_lo = 300;
            lock_hi = 700;
            apply(0, refused);
            clean_even_from = core_cycle + 200;
            clean_odd_from = core_cycle + 360;
            lock_ready = clean_even_from + lock_hi + LOCK_PAIRS;
            lock_pending = 1'b1;
            expect_reg(ADDR_STATUS, 32'd1 << (12 + 5), 32'd1 << (12 + 5));
            wait (!lock_pending);
            expect_switched;
            wait_pair_out(case_pairs - 40);
        end
    endtask

    function integer snapshot_word;
        input integer k;
        begin
            case (k)
                0: snapshot_word = 0;
                1: snapshot_word = 255;
                2: snapshot_word = 1;
                3: snapshot_word = 128;
                4: snapshot_word = 2;
                5: snapshot_word = 3;
                6: snapshot_word = 4;
                7: snapshot_word = 5;
                8: snapshot_word = 7;
                9: snapshot_word = 8;
                10: snapshot_word = 15;
                11: snapshot_word = 16;
                12: snapshot_word = 31;
                13: snapshot_word = 32;
                14: snapshot_word = 63;
                15: snapshot_word = 64;
                16: snapshot_word = 127;
                17: snapshot_word = 129;
                18: snapshot_word = 170;
                19: snapshot_word = 191;
                20: snapshot_word = 223;
                21: snapshot_word = 240;
                22: snapshot_word = 254;
                default: snapshot_word = 85;
            endcase
        end
    endfunction

    task snapshot_check;
        input integer earliest;
        input integer latest;
        input integer words;
        integer start;
        integer candidate;
        integer w;
        integer i;
        integer k;
        reg [63:0] word0;
        reg [63:0] word1;
        reg [63:0] expect0;
        reg [63:0] expect1;
        begin
            mem_read(8, 0, word0);
            start = -1;
            for (candidate = earliest - frame_offset(earliest, epoch_origin[epoch_cur]); candidate <= latest;
                 candidate = candidate + 128) begin
                for (i = 0; i < 6; i = i + 1) expect0[10 * i +: 10] = adc_mem[candidate + i][9:0];
                expect0[63:60] = 4'd0;
                if (expect0 === word0 && start < 0) start = candidate;
            end
            if (start < 0) begin
                $display("ERROR %0.1f ns: snapshot word 0 %h matches no frame start from pair %0d to %0d", $realtime, word0,
                         earliest, latest);
                note_error;
            end else begin
                snap_start = start;
                $display("%0.1f ns: snapshot holds pairs %0d to %0d", $realtime, start, start + 1535);
                for (k = 0; k < words; k = k + 1) begin
                    w = snapshot_word(k);
                    mem_read(8, w, word0);
                    mem_read(9, w, word1);
                    for (i = 0; i < 6; i = i + 1) begin
                        expect0[10 * i +: 10] = adc_mem[start + 6 * w + i][9:0];
                        expect1[10 * i +: 10] = adc_mem[start + 6 * w + i][19:10];
                    end
                    expect0[63:60] = 4'd0;
                    expect1[63:60] = 4'd0;
                    if (word0 !== expect0 || word1 !== expect1) begin
                        $display("ERROR %0.1f ns: snapshot word %0d reads %h %h, driven %h %h", $realtime, w, word0, word1,
                                 expect0, expect1);
                        note_error;
                    end
                end
            end
        end
    endtask

    task snapshot_write;
        input integer select;
        input integer w;
        input [63:0] word;
        integer i;
        integer other;
        reg [63:0] data;
        reg [63:0] captured;
        begin
            other = (select == 8) ? 9 : 8;
            for (i = 0; i < 6; i = i + 1)
                captured[10 * i +: 10] = (other == 8) ? adc_mem[snap_start + 6 * w + i][9:0] : adc_mem[snap_start + 6 * w + i][19:10];
            captured[63:60] = 4'd0;
            mem_write(select, w, word, 0);
            mem_read(select, w, data);
            if (data !== word) begin
                $display("ERROR %0.1f ns: snapshot memory %0d word %0d reads %h after a host write of %h", $realtime, select, w,
                         data, word);
                note_error;
            end
            mem_read(other, w, data);
            if (data !== captured) begin
                $display("ERROR %0.1f ns: snapshot memory %0d word %0d reads %h after a host write to memory %0d, captured %h",
                         $realtime, other, w, data, select, captured);
                note_error;
            end
        end
    endtask

    task run_snapshot;
        reg refused;
        reg [63:0] word;
        integer armed;
        begin
            boot_core;
            load_set(6, 0);
            write_config(6);
            apply(0, refused);
            measure_pending = 1'b1;
            start_stream;
            wait_pair_out(200);

            // capture with a second arm and a memory command during it
            armed = adc_pair;
            command(ADDR_SNAP_ARM, 32'd1, 0, refused);
            wait_status(BIT_SNAP_BUSY, 1'b1, 10);
            refused_command(ADDR_SNAP_ARM, 32'd1);
            write_reg(ADDR_MEM_SELECT, 9);
            refused_command(ADDR_MEM_COMMAND, 32'd0);
            wait_status(BIT_SNAP_DONE, 1'b1, 400);
            expect_reg(ADDR_STATUS, 32'd1 << BIT_SNAP_BUSY | 32'd1 << BIT_SNAP_ABORTED, 32'd0);
            wait_pair_out(2400);

            // read back with the converter side held in reset
            adc_assert_request = 1'b1;
            wait (!adc_assert_request);
            measure_pending = 1'b1;
            measure_after = core_cycle + 16;
            snapshot_check(armed - 128, armed + 512, 24);
            expect_switched;

            // a refusal and status writes leave SNAP_DONE alone
            write_reg(ADDR_MEM_SELECT, 10);
            refused_command(ADDR_MEM_COMMAND, 32'd0);
            command(ADDR_STATUS, 32'd0, 0, refused);
            expect_reg(ADDR_STATUS, 32'h0000_001F, 32'd1 << BIT_SNAP_DONE);

            // a host write to one snapshot memory leaves the other's capture
            snapshot_write(8, 100, 64'h9a5c_3e71_d24b_806f);
            snapshot_write(9, 200, 64'h1f0e_2d3c_4b5a_6978);
            clear_sticky(BIT_SNAP_DONE);
            adc_rewind_target = 200;
            adc_rewind_request = 1'b1;
            adc_release_request = 1'b1;
            wait (!adc_release_request);
            wait_pair_out(400);

            // a stop during a capture
            command(ADDR_SNAP_ARM, 32'd1, 0, refused);
            wait_cycles(600);
            expect_reg(ADDR_STATUS, 32'd1 << BIT_SNAP_BUSY, 32'd1 << BIT_SNAP_BUSY);
            @(negedge clk_core);
            run = 1'b0;
            wait_status(BIT_SNAP_ABORTED, 1'b1, 10);
            expect_reg(ADDR_STATUS, 32'd1 << BIT_SNAP_BUSY | 32'd1 << BIT_SNAP_DONE, 32'd0);
            refused_command(ADDR_SNAP_ARM, 32'd1);
            write_reg(ADDR_MEM_SELECT, 8);
            refused_command(ADDR_MEM_COMMAND, 32'd0);
            @(negedge clk_core);
            run = 1'b1;
            clear_sticky(BIT_SNAP_ABORTED);

            // capture again
            armed = adc_pair;
            command(ADDR_SNAP_ARM, 32'd1, 0, refused);
            wait_status(BIT_SNAP_DONE, 1'b1, 400);
            adc_assert_request = 1'b1;
            wait (!adc_assert_request);
            snapshot_check(armed - 128, armed + 512, 4);
            expect_reg(ADDR_STATUS, 32'h0000_00FF, 32'd1 << BIT_SNAP_DONE);
        end
    endtask

    task run_fifo;
        reg refused;
        begin
            boot_core;
            load_set(7, 0);
            write_config(7);
            apply(0, refused);
            measure_pending = 1'b1;
            start_stream;
            wait_pair_out(300);
            expect_reg(ADDR_STATUS, 32'h0000_0003, 32'd0);

            // base phase
            change_phase(0.30, 0);
            expect_reg(ADDR_STATUS, 32'd1 << BIT_PHASE_FALLING | 32'h0000_0003, 32'd0);
            adc_reset(20, 200, 0);
            wait_pair_out(500);
            if (lat_phase != lat_figure) begin
                $display("ERROR %0.1f ns: latency %0d differs from %0d at the start of the run at the same phase", $realtime,
                         lat_phase, lat_figure);
                note_error;
            end

            // late phase
            change_phase(0.80, 0);
            expect_reg(ADDR_STATUS, 32'd1 << BIT_PHASE_FALLING | 32'h0000_0003, 32'd0);
            adc_reset(20, 233, 0);
            wait_pair_out(500);
            adc_reset(20, 261, 0);
            wait_pair_out(500);

            // jitter around the clk_core edge
            change_phase(0.0, 20);
            expect_reg(ADDR_STATUS, 32'd1 << BIT_PHASE_FALLING | 32'h0000_0003, 32'd1 << BIT_PHASE_FALLING);
            adc_reset(20, 287, 0);
            wait_pair_out(500);
            adc_reset(20, 301, 0);
            wait_pair_out(500);

            // back to the base phase
            change_phase(0.30, 0);
            adc_reset(20, 200, 0);
            wait_pair_out(500);
            if (lat_phase != lat_figure) begin
                $display("ERROR %0.1f ns: latency %0d differs from %0d at the start of the run at the same phase", $realtime,
                         lat_phase, lat_figure);
                note_error;
            end

            // drift to overflow, then to underflow
            command(ADDR_STATUS, 32'h0000_0003, 0, refused);
            expect_reg(ADDR_STATUS, 32'h0000_0003, 32'd0);
            drift(0.05, 280, lat_figure - 8, lat_figure + 24);
            wait_cycles(300);
            wait_status(BIT_OVERFLOW, 1'b1, 5);
            expect_reg(ADDR_STATUS, 32'h0000_0003, 32'd1 << BIT_OVERFLOW);
            clear_sticky(BIT_OVERFLOW);
            adc_reset(20, 200, 0);
            wait_pair_out(500);
            command(ADDR_STATUS, 32'h0000_0003, 0, refused);
            expect_reg(ADDR_STATUS, 32'h0000_0003, 32'd0);
            drift(-0.05, 160, lat_figure - 16, lat_figure + 16);
            wait_cycles(300);
            wait_status(BIT_UNDERFLOW, 1'b1, 5);
            expect_reg(ADDR_STATUS, 32'h0000_0003, 32'd1 << BIT_UNDERFLOW);
            clear_sticky(BIT_UNDERFLOW);
            adc_reset(20, 200, 0);
            wait_pair_out(1600);
            expect_reg(ADDR_STATUS, 32'h0000_0003, 32'd0);
            expect_switched;
        end
    endtask

    // square wave of period 16 samples at full scale, a quarter period later from the start of frame a
    function [9:0] square_sample;
        input integer j;
        begin
            square_sample = ((j + ((j < 128) ? 2 : 6)) % 16 < 8) ? 10'h1ff : 10'h201;
        end
    endfunction

    // Words 16 and 80 of set 1 go to full scale so that this wave clips bin 16 in the fold and the
    // eighth-turn product of bins 16 and 80 ahead of the second inverse stage. The frame two later
    // carries the negated wave, which must give the negated odd samples within 1.
    task saturation_frames;
        reg refused;
        reg [23:0] word;
        reg [9:0] sample;
        integer delay;
        integer origin;
        integer k;
        integer first;
        integer last;
        integer j;
        integer n;
        integer p;
        integer q;
        integer sum;
        begin
            mem_write(1, 16, 64'h8000_8000_8000_8000, 0);
            mem_write(1, 80, 64'h7fff_8000_8000_8000, 0);
            write_reg(ADDR_OFFSET0, 32'd0);
            write_reg(ADDR_OFFSET1, 32'd0);
            for (j = 0; j < coefs; j = j + 1)
                write_reg(ADDR_EQ_COEF + 4 * j, (j == coefs - 1) ? 32'h4000 : 32'd0);
            select_set(1);
            apply(0, refused);

            // stimulus, y(n) = 16 d(n - delay) with the unit equalizer
            delay = (taps - 1) / 2 - ((taps - 1) / 2) % 2;
            origin = epoch_origin[epoch_cur];
            k = (adc_pair - origin) / 128 + 5;
            first = 2 * (origin + 128 * k - 64) - delay;
            last = (first + 512 + 383) / 2;
            if (last >= DEPTH) begin
                $display("ERROR: the saturating frames end at pair %0d, beyond the stimulus memory", last);
                note_error;
            end
            for (p = adc_pair + 1; p <= last; p = p + 1) begin
                adc_mem[p] = 24'd0;
                pair_seen[p] = 1'b0;
            end
            for (j = 0; j < 384; j = j + 1) begin
                sample = square_sample(j);
                n = first + j;
                word = adc_mem[n / 2];
                word[10 * (n % 2) +: 10] = sample;
                adc_mem[n / 2] = word;
                n = n + 512;
                word = adc_mem[n / 2];
                word[10 * (n % 2) +: 10] = -sample;
                adc_mem[n / 2] = word;
            end
            drive_pairs = last + 1;

            // odd samples of the two centre halves
            wait_pair_out(origin + 128 * (k + 2) + 95);
            for (j = 0; j < 128; j = j + 1) begin
                p = origin + 128 * k - 32 + j;
                q = p + 256;
                sum = signed12(pair_d1[p]) + signed12(pair_d1[q]);
                if (!pair_seen[p] || !pair_seen[q]) begin
                    $display("ERROR %0.1f ns: pair %0d or pair %0d of the saturating frames was not valid", $realtime, p, q);
                    note_error;
                end else if (sum > 1 || sum < -1) begin
                    $display("ERROR %0.1f ns: out_d1 is %h at pair %0d and %h at pair %0d of the negated wave", $realtime,
                             pair_d1[p], p, pair_d1[q], q);
                    note_error;
                end
            end
            $display("saturating frames %0d and %0d compared", k, k + 2);
            expect_switched;
        end
    endtask

    task run_full_scale;
        reg refused;
        begin
            boot_core;
            load_set(1, 0);
            load_set(2, 1);
            load_set(3, 2);
            write_config(1);
            apply(0, refused);
            measure_pending = 1'b1;
            start_stream;
            wait_pair_out(1200);
            expect_switched;
            select_set(2);
            apply(0, refused);
            expect_reg(ADDR_STATUS, 32'h000F_FE80, 32'd1 << BIT_APPLY_PENDING | 32'h6 << BIT_LOADED | 32'd1 << BIT_ACTIVE_SET);
            wait_pair_out(1900);
            expect_switched;
            select_set(3);
            apply(0, refused);
            wait_pair_out(2600);
            expect_switched;
            stop_run(60);
            wait_pair_out(case_pairs - 40);
            expect_reg(ADDR_STATUS, 32'h0000_0E00, 32'd3 << 9);
            saturation_frames;
        end
    endtask

    // output saturation: model flags
    // the flags hold bit 0 even sample clipped, bit 1 odd sample clipped and bit 2 valid frame,
    // both in the framing of pair 0, and bit 3 odd sample clipped in a valid frame of any framing
    function integer model_next;
        input integer p;
        integer i;
        begin
            model_next = -1;
            for (i = case_pairs - 1; i >= p; i = i - 1)
                if (flag_mem[i][2] && (flag_mem[i][0] || flag_mem[i][1])) model_next = i;
        end
    endfunction

    task load_flags;
        input [8*40-1:0] folder;
        integer i;
        integer s;
        begin
            for (i = 0; i < FILE_SETS * DEPTH; i = i + 1) flag_mem[i] = 4'hF;
            for (s = 0; s < file_sets; s = s + 1) begin
                if (s == 0) $sformat(file_name, "%0s/%0s/saturated.hex", case_root, folder);
                else $sformat(file_name, "%0s/%0s/saturated_set%0d.hex", case_root, folder, s);
                $readmemh(file_name, flag_mem, s * DEPTH);
                if (flag_mem[s * DEPTH + case_pairs - 1] == 4'hF) begin
                    $display("ERROR: flags of set %0d in %0s are missing", s, folder);
                    note_error;
                end
            end
            flag_case = folder;
            model_last = -1;
            for (i = 0; i < case_pairs; i = i + 1)
                if (flag_mem[i][2]) model_last = i;
            model_first = model_next(0);
            saturation_judged = 1'b1;
            $display("flags %0s: first valid saturated pair %0d, model valid to pair %0d", folder, model_first, model_last);
        end
    endtask

    // the saturating case of the even lane in place of the run's own, with the converter held in reset
    task load_saturation_case;
        begin
            run_name = test_name;
            test_name = "out_saturated_even";
            file_sets = 1;
            load_case;
            test_name = run_name;
            load_flags("out_saturated_even");
            first_set_pair = -1;
        end
    endtask

    // 2 saturated, 0 not saturated, 1 unknown to the model
    // after a restart the framing moves, and only the flag taken over every framing holds for the odd lane;
    // with several sets, the flag is taken from the sets whose odd sample out_d1 matches
    function integer clip_class;
        input integer p;
        input integer e;
        input [11:0] d1;
        integer s;
        integer verdict;
        integer saturated;
        integer clear;
        reg [3:0] flags;
        begin
            if (p < 0 || p >= case_pairs - 32) clip_class = 1;
            else if (flag_mem[p][0]) clip_class = 2;
            else if (p >= case_pairs - 160 || (epoch_exact[e] && p > model_last)) clip_class = 1;
            else begin
                saturated = 0;
                clear = 0;
                for (s = 0; s < file_sets; s = s + 1) begin
                    flags = flag_mem[s * DEPTH + p];
                    if (!epoch_exact[e]) verdict = flags[3] ? 1 : 0;
                    else if (!flags[2]) verdict = 1;
                    else verdict = flags[1] ? 2 : 0;
                    if (file_sets == 1 || !epoch_exact[e] || odd_mem[s * DEPTH + p][11:0] == d1) begin
                        if (verdict == 2) saturated = saturated + 1;
                        else if (verdict == 0) clear = clear + 1;
                        else begin
                            saturated = saturated + 1;
                            clear = clear + 1;
                        end
                    end
                end
                if (saturated > 0 && clear == 0) clip_class = 2;
                else if (clear > 0 && saturated == 0) clip_class = 0;
                else clip_class = 1;
            end
        end
    endfunction

    // output saturation: expected bit
    task record_set;
        input real t;
        input definite;
        begin
            if (clear_open) begin
                if (window_first < 0.0) window_first = t;
            end else begin
                if (definite && must_time < 0.0) must_time = t;
                if (may_time < 0.0) may_time = t;
            end
        end
    endtask

    task core_clear;
        input real t;
        begin
            must_time = -1.0;
            may_time = -1.0;
            window_first = -1.0;
            zero_time = t;
            first_set_pair = -1;
        end
    endtask

    // pclk rising edges up to edge r that came after time t, counted up to 8
    function integer edges_since;
        input real t;
        input integer r;
        integer j;
        integer count;
        begin
            count = 0;
            j = r;
            while (count < 8 && j > 0 && pclk_rise[j % EDGES] > t) begin
                count = count + 1;
                j = j - 1;
            end
            edges_since = count;
        end
    endfunction

    // 1 or 0 as the interface requires for a read registered at edge r, 2 for either
    function integer expected_bit;
        input integer r;
        begin
            if (must_time >= 0.0 && edges_since(must_time, r) >= 4) expected_bit = 1;
            else if ((may_time < 0.0 || edges_since(may_time, r) <= 2) && (zero_time < 0.0 || edges_since(zero_time, r) >= 4))
                expected_bit = 0;
            else expected_bit = 2;
            if (strict_one) expected_bit = 1;
        end
    endfunction

    task status_judge;
        input [31:0] data;
        input integer r;
        integer expected;
        begin
            expected = expected_bit(r);
            if (data[31:23] !== 9'd0) begin
                $display("ERROR %0.1f ns: STATUS %h has unused bits set", $realtime, data);
                note_error;
            end
            if (expected != 2 && data[BIT_SATURATED] !== expected[0]) begin
                $display("ERROR %0.1f ns: OUT_SATURATED reads %b, expected %0d (core set %0.1f ns, possible set %0.1f ns, core clear %0.1f ns, pclk edge %0d)",
                         $realtime, data[BIT_SATURATED], expected, must_time, may_time, zero_time, r);
                note_error;
            end
            if (expected == 0) zero_reads = zero_reads + 1;
            if (expected == 1) one_reads = one_reads + 1;
            status_previous_edge = status_edge;
            status_previous_data = status_data;
            status_edge = r;
            status_data = data;
        end
    endtask

    // a clear of bit 22 may meet a set from its setup until it completes
    task clear_done;
        input refused;
        begin
            clear_open = 1'b0;
            if (!refused) begin
                must_time = -1.0;
                may_time = window_first;
            end else if (window_first >= 0.0 && may_time < 0.0) may_time = window_first;
        end
    endtask

    // output saturation: monitors
    always @(posedge pclk) begin
        pclk_count = pclk_count + 1;
        pclk_rise[pclk_count % EDGES] = $realtime;
    end

    // STATUS transfers seen at the port; a read's data was registered at the last rising edge
    always @(negedge pclk) begin : status_monitor
        if (saturation_judged && apb_psel === 1'b1 && apb_paddr == ADDR_STATUS) begin
            if (apb_penable !== 1'b1) begin
                if (!apb_pwrite) status_setup_time = pclk_rise[pclk_count % EDGES];
                else if (apb_pwdata[BIT_SATURATED] && !clear_open) begin
                    clear_open = 1'b1;
                    window_first = -1.0;
                end
            end else if (apb_pready === 1'b1 && apb_presetn === 1'b1) begin
                if (!apb_pwrite) status_judge(apb_prdata, pclk_count);
                else if (clear_open) clear_done(apb_pslverr === 1'b1);
            end
        end
        // a clear cut short by apb_presetn may or may not have been carried out
        if (clear_open && apb_presetn !== 1'b1) begin
            clear_open = 1'b0;
            if (must_time >= 0.0 && (may_time < 0.0 || must_time < may_time)) may_time = must_time;
            if (may_time < 0.0) may_time = window_first;
            must_time = -1.0;
        end
    end

    // each pair presented valid, classed by the model
    always @(posedge clk_core) begin : saturation_monitor
        real edge_time;
        integer n;
        integer slot;
        integer p;
        integer e;
        integer verdict;
        edge_time = $realtime;
        #(period * 0.375);
        if (saturation_judged) begin
            if (rst_core_n === 1'b0) reset_edges = reset_edges + 1;
            else reset_edges = 0;

            // the core sets the bit at the second edge after the one that presented the pair,
            // and core reset clears it at the second edge after its fall
            if (reset_edges < 2) begin
                if (set_late == 2) record_set(edge_time, 1'b1);
                else if (set_late == 1) record_set(edge_time, 1'b0);
            end
            if (reset_edges == 2) core_clear(edge_time);
            set_late = set_early;
            set_early = 0;

            p = NO_PAIR;
            e = 0;
            n = core_cycle - lat;
            slot = (n < 0) ? 0 : n % RING;
            if (lat_known && n >= 0 && ring_tag[slot] == n && ring_acc[slot]) begin
                p = ring_pair[slot];
                e = ring_epoch[slot];
            end
            if (core_cycle == stop_edge) begin
                stop_d0 = out_d0;
                stop_vld = out_vld;
            end

            if (core_cycle > 8 && out_vld === 1'b1) begin
                verdict = (p == NO_PAIR) ? 1 : clip_class(p, e, out_d1);
                if (p != NO_PAIR && p >= forbid_lo && p <= forbid_hi) begin
                    $display("ERROR %0.1f ns: pair %0d presented valid, its frame was in flight at a stop or reset", $realtime, p);
                    note_error;
                end
                if (verdict == 0 && (out_d0 == 12'h7ff || out_d0 == 12'h800 || out_d1 == 12'h7ff || out_d1 == 12'h800))
                    boundary_count = boundary_count + 1;
                if (verdict == 2 && first_set_pair < 0) begin
                    first_set_pair = p;
                    first_set_d0 = out_d0;
                    first_set_d1 = out_d1;
                    $display("%0.1f ns: pair %0d, the first saturated pair presented valid since the last clear, out_d0 %h out_d1 %h",
                             $realtime, p, out_d0, out_d1);
                end
                if (reset_edges == 0) set_early = verdict;
            end else if (rst_core_n === 1'b1 && out_d0 == 12'h7ff) hidden_count = hidden_count + 1;
        end
    end

    // output saturation: host steps
    task poll_status;
        reg [31:0] data;
        read_reg(ADDR_STATUS, data);
    endtask

    task poll_cycles;
        input integer cycles;
        integer limit;
        begin
            limit = core_cycle + cycles;
            while (core_cycle < limit) poll_status;
        end
    endtask

    task poll_pair_out;
        input integer p;
        integer limit;
        begin
            limit = core_cycle + 30000;
            while (!(lat_known && last_pair >= p && last_epoch == epoch_cur) && core_cycle < limit) poll_status;
            if (core_cycle >= limit) begin
                $display("ERROR %0.1f ns: pair %0d of the current stream never reached the output", $realtime, p);
                note_error;
                $display("BENCH FAIL");
                $finish;
            end
        end
    endtask

    task expect_saturated;
        input value;
        reg [31:0] data;
        begin
            read_reg(ADDR_STATUS, data);
            if (data[BIT_SATURATED] !== value) begin
                $display("ERROR %0.1f ns: OUT_SATURATED reads %b, expected %b", $realtime, data[BIT_SATURATED], value);
                note_error;
            end
        end
    endtask

    task clear_saturated;
        reg refused;
        begin
            command(ADDR_STATUS, 32'd1 << BIT_SATURATED, 0, refused);
            first_set_pair = -1;
        end
    endtask

    // STATUS read set up at the first pclk edge after a release
    task first_read;
        input real release_time;
        input value;
        input [8*40-1:0] label;
        reg [31:0] data;
        begin
            apb_done_time = -1.0;
            read_reg(ADDR_STATUS, data);
            $display("%0.1f ns: first read after %0s, set up %0.1f ns after the release, STATUS %h", $realtime, label,
                     status_setup_time - release_time, data);
            if (status_setup_time <= release_time || status_setup_time > release_time + pclk_period) begin
                $display("ERROR: the read after %0s was set up at %0.1f ns, the release was at %0.1f ns", label,
                         status_setup_time, release_time);
                note_error;
            end
            if (data[BIT_SATURATED] !== value) begin
                $display("ERROR %0.1f ns: OUT_SATURATED reads %b in the first read after %0s, expected %b", $realtime,
                         data[BIT_SATURATED], label, value);
                note_error;
            end
        end
    endtask

    task wait_first_set;
        integer limit;
        begin
            limit = core_cycle + 20000;
            while (first_set_pair < 0 && core_cycle < limit) poll_status;
            if (first_set_pair < 0) begin
                $display("ERROR %0.1f ns: no saturated pair presented valid", $realtime);
                note_error;
                $display("BENCH FAIL");
                $finish;
            end
            // the read that sees it is registered no later than the fourth pclk edge after the set
            poll_cycles(60);
        end
    endtask

    task check_first_set;
        input integer expected;
        begin
            $display("first saturated valid pair %0d, model %0d", first_set_pair, expected);
            if (first_set_pair != expected) begin
                $display("ERROR %0.1f ns: the first saturated valid pair is %0d, the model's is %0d", $realtime, first_set_pair,
                         expected);
                note_error;
            end
        end
    endtask

    // cycle at which pair p of the current stream was sampled
    function integer pair_cycle;
        input integer p;
        integer i;
        begin
            pair_cycle = -1;
            for (i = 0; i < RING; i = i + 1)
                if (ring_tag[i] >= 0 && ring_pair[i] == p && ring_epoch[i] == epoch_cur && ring_acc[i]) pair_cycle = ring_tag[i];
        end
    endfunction

    // two back-to-back STATUS reads, registered at the given pclk edge after the predicted set of pair p
    // and three edges later; the prediction holds only if no stop or reset comes before p is presented
    task aim_reads;
        input integer p;
        input integer first_edge;
        reg [31:0] data;
        integer n;
        real set_time;
        real edge_time;
        real setup;
        begin
            while (!(rst_adc_n && adc_pair > p + 2)) poll_status;
            n = pair_cycle(p);
            if (n < 0 || !lat_known) begin
                $display("ERROR %0.1f ns: pair %0d was not sampled in this stream", $realtime, p);
                note_error;
            end
            set_time = (n + lat + 2 - 0.5) * period;
            edge_time = pclk_rise[pclk_count % EDGES];
            while (edge_time <= set_time) edge_time = edge_time + pclk_period;
            setup = edge_time + (first_edge - 3) * pclk_period;
            if (setup - 0.5 * pclk_period < $realtime) begin
                $display("ERROR %0.1f ns: reads aimed at the set of pair %0d planned too late", $realtime, p);
                note_error;
            end
            #(setup - 0.5 * pclk_period - $realtime);
            read_reg(ADDR_STATUS, data);
            read_reg(ADDR_STATUS, data);
            $display("%0.1f ns: reads registered at pclk edges %0d and %0d after the set of pair %0d at %0.1f ns return %b and %b",
                     $realtime, edges_since(set_time, status_previous_edge), edges_since(set_time, status_edge), p, set_time,
                     status_previous_data[BIT_SATURATED], status_data[BIT_SATURATED]);
            if (edges_since(set_time, status_edge) != first_edge + 3 || status_previous_data[BIT_SATURATED] !== 1'b0
                || status_data[BIT_SATURATED] !== 1'b1) begin
                $display("ERROR %0.1f ns: reads aimed at the set of pair %0d", $realtime, p);
                note_error;
            end
        end
    endtask

    task saturation_boot;
        input integer hardware_set;
        reg refused;
        begin
            boot_core;
            load_set(hardware_set, 0);
            write_config(hardware_set);
            apply(0, refused);
            measure_pending = 1'b1;
            start_stream;
        end
    endtask

    // the stream from pair 0 of the saturating case, after the run's own case
    task saturation_restart;
        input integer hardware_set;
        reg refused;
        begin
            adc_assert_request = 1'b1;
            wait (!adc_assert_request);
            measure_after = core_cycle + 16;
            measure_pending = 1'b1;
            wait_status(BIT_STREAMING, 1'b0, 20);
            wait_cycles(600);
            load_saturation_case;
            load_set(hardware_set, 0);
            write_config(hardware_set);
            apply(0, refused);

            // the model knows nothing of the pairs after the run's own case, so the bit starts from a clear
            clear_saturated;
            expect_saturated(1'b0);
            // the third rising edge after the release takes the first pair
            adc_rewind_target = -2;
            adc_rewind_request = 1'b1;
            adc_release_request = 1'b1;
            wait (!adc_release_request);
        end
    endtask

    // core reset with the bookkeeping of core_reset, and a STATUS read as the first access after it
    task saturation_core_reset;
        input integer hold;
        input integer rewind_at;
        input integer rewind;
        input [8*40-1:0] label;
        integer fall;
        integer released;
        real release_time;
        reg [31:0] data;
        begin
            @(negedge clk_core);
            rst_core_n = 1'b0;
            fall = core_cycle;
            core_up = 1'b0;
            stream_loaded = 1'b0;
            loaded_sets = 8'd0;
            lat_known = 1'b0;
            wait_cycles(2);
            vld_forbidden = 1'b1;
            if (hold > 70) begin
                wait_cycles(58);
                read_reg(ADDR_STATUS, data);
                if (data[BIT_CORE_RESET] !== 1'b1 || data[BIT_SATURATED] !== 1'b0) begin
                    $display("ERROR %0.1f ns: STATUS reads %h during core reset", $realtime, data);
                    note_error;
                end
            end
            if (rewind_at >= 0) begin
                if (core_cycle >= fall + rewind_at) begin
                    $display("ERROR %0.1f ns: the stream is rewound late in the core reset", $realtime);
                    note_error;
                end
                while (core_cycle < fall + rewind_at) @(negedge clk_core);
                adc_rewind_target = rewind;
                adc_rewind_request = 1'b1;
            end
            while (core_cycle < fall + hold) @(negedge clk_core);
            rst_core_n = 1'b1;
            release_time = $realtime;
            released = core_cycle;
            fork
                first_read(release_time, 1'b0, label);
                begin
                    wait (core_cycle >= released + 3);
                    epoch_cur = epoch_cur + 1;
                    epoch_known[epoch_cur] = 1'b0;
                    epoch_exact[epoch_cur] = 1'b0;
                    epoch_n96[epoch_cur] = -1;
                    core_up = 1'b1;
                    lat_known = 1'b1;
                end
            join
            wait_status(BIT_CORE_RESET, 1'b0, 20);
        end
    endtask

    task saturation_adc_assert;
        begin
            adc_assert_request = 1'b1;
            wait (!adc_assert_request);
            measure_after = core_cycle + 16;
            measure_pending = 1'b1;
        end
    endtask

    // release at the first clk_adc fall after a pclk edge; the first pair taken is two after rewind
    task saturation_adc_release;
        input integer rewind;
        input value;
        real release_time;
        begin
            @(posedge pclk);
            adc_rewind_target = rewind;
            adc_rewind_request = 1'b1;
            adc_release_request = 1'b1;
            wait (!adc_release_request);
            release_time = $realtime;
            first_read(release_time, value, "converter reset");
        end
    endtask

    task saturation_apb_reset;
        input integer hold;
        input value;
        real release_time;
        begin
            @(negedge pclk);
            apb_presetn = 1'b0;
            repeat (hold) @(negedge pclk);
            apb_presetn = 1'b1;
            release_time = $realtime;
            first_read(release_time, value, "apb reset");
        end
    endtask

    // output saturation: runs and the steps added to the locked runs
    task run_odd;
        reg refused;
        begin
            saturation_boot(1);
            write_reg(ADDR_MEM_SELECT, 10);
            command(ADDR_MEM_COMMAND, 32'd0, 1, refused);

            // odd lane saturates from the model's first valid saturated pair
            aim_reads(model_first, 1);
            wait_first_set;
            check_first_set(model_first);
            expect_saturated(1'b1);
            poll_pair_out(1700);

            // each sticky bit clears alone
            command(ADDR_STATUS, 32'd1 << BIT_CMD_ERROR, 0, refused);
            expect_reg(ADDR_STATUS, 32'd1 << BIT_SATURATED | 32'd1 << BIT_CMD_ERROR, 32'd1 << BIT_SATURATED);
            clear_saturated;
            expect_reg(ADDR_STATUS, 32'd1 << BIT_SATURATED | 32'd1 << BIT_CMD_ERROR, 32'd0);
            command(ADDR_MEM_COMMAND, 32'd0, 1, refused);
            clear_saturated;
            expect_reg(ADDR_STATUS, 32'd1 << BIT_SATURATED | 32'd1 << BIT_CMD_ERROR, 32'd1 << BIT_CMD_ERROR);
            clear_sticky(BIT_CMD_ERROR);

            // no saturated pair follows
            poll_pair_out(model_last);
            if (model_next(1700) >= 0) begin
                $display("ERROR: the case saturates after pair 1700");
                note_error;
            end
            expect_saturated(1'b0);
        end
    endtask

    // one odd sample saturates in each event, frame B then frame A, each positive then negative
    task run_odd_halves;
        integer event_index;
        integer from;
        integer expected;
        reg frame_b;
        reg [11:0] clipped_to;
        begin
            saturation_boot(1);
            from = 0;
            for (event_index = 0; event_index < 4; event_index = event_index + 1) begin
                expected = model_next(from);
                if (expected < 0) begin
                    $display("ERROR: the case has too few saturated pairs");
                    note_error;
                end
                aim_reads(expected, 1);
                wait_first_set;
                check_first_set(expected);
                frame_b = (expected + 32) % 128 < 64;
                clipped_to = event_index[0] ? 12'h800 : 12'h7ff;
                $display("event %0d: pair %0d in frame %0s, out_d0 %h out_d1 %h", event_index, expected, frame_b ? "B" : "A",
                         first_set_d0, first_set_d1);
                if (frame_b !== !event_index[1] || first_set_d1 !== clipped_to || flag_mem[expected][0]) begin
                    $display("ERROR: the saturated pair %0d is not in the planned half or sign", expected);
                    note_error;
                end
                expect_saturated(1'b1);
                poll_pair_out(expected + 100);
                clear_saturated;
                expect_saturated(1'b0);
                from = expected + 1;
            end

            poll_pair_out(model_last);
            if (model_next(from) >= 0) begin
                $display("ERROR: the case saturates after its fourth event");
                note_error;
            end
            expect_saturated(1'b0);
        end
    endtask

    task run_even;
        integer stop_pair;
        integer stop_cycles;
        integer target;
        integer seen;
        integer i;
        reg refused;
        begin
            saturation_boot(1);

            // the first frame saturates with out_vld low, samples of exactly 0x7ff and 0x800 set nothing
            poll_pair_out(700);
            seen = hidden_count;
            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low, %0d valid samples were exactly 0x7ff or 0x800",
                     seen, boundary_count);
            if (seen < 90 || boundary_count < 70) begin
                $display("ERROR: too few held-back or boundary samples");
                note_error;
            end
            aim_reads(model_first, 2);
            wait_first_set;
            check_first_set(model_first);
            poll_pair_out(900);
            clear_saturated;
            expect_saturated(1'b0);

            // a stop whose last edge presents the saturated pair 1400 with out_vld high, which sets the bit;
            // out_d0 then holds it with out_vld low, and pairs up to 2100 saturate and must stay invalid
            stop_pair = 1400;
            stop_cycles = 2100 - 40 - stop_pair - lat;
            if (model_next(901) != stop_pair || stop_cycles < 200) begin
                $display("ERROR: the stop is planned on pair %0d for %0d cycles", model_next(901), stop_cycles);
                note_error;
            end
            while (!(rst_adc_n && adc_pair > stop_pair + 2)) poll_status;
            target = pair_cycle(stop_pair) + lat;
            if (core_cycle >= target - 1) begin
                $display("ERROR %0.1f ns: the stop is scheduled too late", $realtime);
                note_error;
            end
            forbid_lo = stop_pair + 1;
            forbid_hi = 2100;
            stop_edge = target;
            seen = hidden_count;
            while (core_cycle < target - 1) @(negedge clk_core);
            run = 1'b0;
            wait_cycles(8);
            $display("%0.1f ns: the last edge before the stop presented out_d0 %h with out_vld %b", $realtime, stop_d0, stop_vld);
            if (stop_d0 !== even_mem[stop_pair][11:0] || stop_vld !== 1'b1 || first_set_pair != stop_pair) begin
                $display("ERROR: pair %0d at the edge at which run_q falls did not set the bit", stop_pair);
                note_error;
            end
            clear_saturated;
            expect_saturated(1'b0);
            while (core_cycle < target + stop_cycles) @(negedge clk_core);
            run = 1'b1;
            $display("%0.1f ns: run low for %0d edges", $realtime, stop_cycles + 1);

            poll_pair_out(2300);
            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low over the stop and restart", hidden_count - seen);
            if (hidden_count - seen < 300) begin
                $display("ERROR: too few held-back samples over the stop");
                note_error;
            end
            expect_saturated(1'b0);
            forbid_lo = NO_PAIR;
            forbid_hi = NO_PAIR;

            // every valid pair saturates, so clears meet a set
            aim_reads(model_next(2101), 1);
            wait_first_set;
            check_first_set(model_next(2101));
            poll_pair_out(2700);
            strict_one = 1'b1;
            // each pass takes under 300 cycles, so the last ends before pair 4095
            i = 0;
            while (last_pair < 3700) begin
                command(ADDR_STATUS, 32'd1 << BIT_SATURATED, 0, refused);
                expect_saturated(1'b1);
                command(ADDR_STATUS, 32'h0000_001F, 0, refused);
                wait_cycles(7 + 13 * (i % 4));
                i = i + 1;
            end
            strict_one = 1'b0;
            $display("%0d clears while every valid pair saturates, each followed by a read of 1", i);
            if (i < 4) begin
                $display("ERROR: too few clears while saturating");
                note_error;
            end

            poll_pair_out(4200);
            clear_saturated;
            expect_saturated(1'b0);
            poll_pair_out(model_last);
            expect_saturated(1'b0);
        end
    endtask

    task saturation_workload;
        begin
            poll_pair_out(model_last);
            if (model_first >= 0) begin
                $display("ERROR: the workload case saturates");
                note_error;
            end
            expect_saturated(1'b0);
        end
    endtask

    task saturation_reset_core;
        integer seen;
        reg refused;
        begin
            saturation_restart(1);
            aim_reads(model_first, 1);
            wait_first_set;
            check_first_set(model_first);
            poll_pair_out(1000);
            expect_saturated(1'b1);

            // core reset for 15 pclk cycles with the bit set; the write side holds, so the stream starts after pair 2600
            saturation_core_reset(150, 140, 2600, "core reset");
            seen = hidden_count;

            // the bit stays clear through the unloaded and invalid frames, which saturate
            poll_cycles(300);
            vld_forbidden = 1'b0;
            apply(0, refused);
            clean_even_from = core_cycle + 200;
            clean_odd_from = core_cycle + 360;
            wait_first_set;
            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low, first saturated valid pair %0d after the core reset",
                     hidden_count - seen, first_set_pair);
            if (hidden_count - seen < 64 || first_set_pair < 2600 + 96) begin
                $display("ERROR: too few held-back samples, or a set before the first valid frame after core reset");
                note_error;
            end
            expect_saturated(1'b1);

            // the shortest core reset after which the first read must return 0, 32 ns
            saturation_core_reset(32, -1, 0, "a core reset of 32 ns");
            poll_cycles(200);
        end
    endtask

    task saturation_reset_adc;
        integer seen;
        begin
            saturation_restart(1);
            aim_reads(model_first, 2);
            wait_first_set;
            check_first_set(model_first);
            poll_pair_out(900);

            // converter reset with the bit set
            saturation_adc_assert;
            poll_cycles(100);
            expect_saturated(1'b1);
            saturation_adc_release(998, 1'b1);
            poll_pair_out(1150);
            clear_saturated;

            // converter reset with saturated pairs in flight, then a restart into saturated pairs
            while (!(rst_adc_n && adc_pair > 1650)) poll_status;
            forbid_lo = 1400;
            forbid_hi = 1700;
            seen = hidden_count;
            saturation_adc_assert;
            poll_cycles(400);
            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low while rst_adc_n was low", hidden_count - seen);
            if (hidden_count - seen < 50) begin
                $display("ERROR: too few held-back samples from frames in flight");
                note_error;
            end
            expect_saturated(1'b0);
            seen = hidden_count;
            saturation_adc_release(2598, 1'b0);
            aim_reads(2600 + 96, 1);
            wait_first_set;
            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low after the restart", hidden_count - seen);
            if (hidden_count - seen < 90) begin
                $display("ERROR: too few held-back samples after the converter reset");
                note_error;
            end
            check_first_set(2600 + 96);
            expect_saturated(1'b1);
            forbid_lo = NO_PAIR;
            forbid_hi = NO_PAIR;
        end
    endtask

    task saturation_reset_apb;
        real release_time;
        begin
            saturation_restart(1);
            aim_reads(model_first, 1);
            wait_first_set;
            check_first_set(model_first);
            poll_pair_out(900);

            saturation_apb_reset(4, 1'b1);
            clear_saturated;
            saturation_apb_reset(4, 1'b0);

            // the bit is set while the apb side is in reset
            poll_pair_out(1300);
            @(negedge pclk);
            apb_presetn = 1'b0;
            wait_pair_out(1500);
            @(negedge pclk);
            apb_presetn = 1'b1;
            release_time = $realtime;
            if (first_set_pair != model_next(901)) begin
                $display("ERROR: no saturated pair during the apb reset");
                note_error;
            end
            first_read(release_time, 1'b1, "apb reset");
            poll_cycles(200);
        end
    endtask

    task saturation_summary;
        begin
            if (saturation_judged) begin
                $display("OUT_SATURATED judged 0 in %0d STATUS reads and 1 in %0d (flags %0s)", zero_reads, one_reads, flag_case);
                if (zero_reads < 20 || (one_reads < 3 && test_name != "workload")) begin
                    $display("ERROR: too few STATUS reads judged");
                    note_error;
                end
            end
        end
    endtask

    // case files
    task load_case;
        integer i;
        integer s;
        begin
            for (i = 0; i < DEPTH; i = i + 1) begin
                adc_mem[i] = 24'hFFFFFF;
                even_mem[i] = 16'hFFFF;
                ideal_mem[i] = 16'hFFFF;
            end
            for (i = 0; i < FILE_SETS * DEPTH; i = i + 1) odd_mem[i] = 16'hFFFF;
            for (i = 0; i < FILE_SETS * 128; i = i + 1) set_mem[i] = {4'hF, 64'd0};
            for (i = 0; i < 8; i = i + 1) eq_mem[i] = 16'hFFFF;
            $sformat(file_name, "%0s/%0s/adc.hex", case_root, test_name);
            $readmemh(file_name, adc_mem);
            $sformat(file_name, "%0s/%0s/even.hex", case_root, test_name);
            $readmemh(file_name, even_mem);
            $sformat(file_name, "%0s/%0s/odd_ideal.hex", case_root, test_name);
            $readmemh(file_name, ideal_mem);
            $sformat(file_name, "%0s/%0s/eq.hex", case_root, test_name);
            $readmemh(file_name, eq_mem);
            $sformat(file_name, "%0s/%0s/offset.hex", case_root, test_name);
            $readmemh(file_name, offset_mem);
            for (s = 0; s < file_sets; s = s + 1) begin
                $sformat(file_name, "%0s/%0s/set%0d.hex", case_root, test_name, s);
                $readmemh(file_name, set_mem, s * 128);
                $sformat(file_name, "%0s/%0s/odd_set%0d.hex", case_root, test_name, s);
                $readmemh(file_name, odd_mem, s * DEPTH);
            end
            case_pairs = 0;
            while (case_pairs < DEPTH && adc_mem[case_pairs] != 24'hFFFFFF) case_pairs = case_pairs + 1;
            drive_pairs = case_pairs;
            if (case_pairs < 1024 || even_mem[case_pairs - 1] == 16'hFFFF || ideal_mem[case_pairs - 1] == 16'hFFFF
                || eq_mem[7] == 16'hFFFF) begin
                $display("ERROR: case %0s is missing or incomplete (%0d pairs)", test_name, case_pairs);
                note_error;
            end
            for (s = 0; s < file_sets; s = s + 1)
                if (set_mem[s * 128 + 127][67:64] != 4'd0 || odd_mem[s * DEPTH + case_pairs - 1] == 16'hFFFF) begin
                    $display("ERROR: set %0d of case %0s is missing", s, test_name);
                    note_error;
                end
        end
    endtask

    initial begin : bench_state
        integer i;
        // bench state
        errors = 0;
        taps = 7;
        coefs = 4;
        if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
        if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
        pclk_period = 10.0;
        core_cycle = 0;
        adc_edges = 0;
        adc_seed = 7;
        adc_drift = 0.0;
        adc_drift_edges = 0;
        adc_jitter_ps = 0;
        adc_phase_request = 1'b0;
        adc_phase_new = 0.0;
        adc_pair = -1000;
        adc_high = 0;
        adc_accepting = 1'b0;
        adc_start_pending = 1'b0;
        first_start_pending = 1'b1;
        adc_assert_request = 1'b0;
        adc_release_request = 1'b0;
        adc_rewind_request = 1'b0;
        adc_rewind_target = 0;
        adc_release_cycle = -1;
        core_up = 1'b0;
        epoch_started = 1'b0;
        drift_active = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            pair_d1[i] = 12'd0;
            pair_seen[i] = 1'b0;
        end
        for (i = 0; i < RING; i = i + 1) begin
            ring_tag[i] = -1;
            ring_pair[i] = 0;
            ring_epoch[i] = 0;
            ring_acc[i] = 1'b0;
            hist_vld[i] = 1'b0;
            hist_d0[i] = 12'd0;
            hist_d1[i] = 12'd0;
        end
        epoch_cur = 0;
        for (i = 0; i < EPOCHS; i = i + 1) begin
            epoch_origin[i] = 0;
            epoch_known[i] = 1'b0;
            epoch_exact[i] = 1'b0;
            epoch_n96[i] = -1;
        end
        lat = 0;
        lat_known = 1'b0;
        lat_phase = -1;
        lat_figure = -1;
        measure_pending = 1'b0;
        measure_after = 0;
        lock_pending = 1'b0;
        relock = 1'b0;
        lock_ready = 0;
        lock_lo = 0;
        lock_hi = 0;
        check_suspend = 1'b0;
        clean_even_from = 0;
        clean_odd_from = 0;
        run_low = 0;
        core_low = 0;
        vld_forbidden = 1'b0;
        stream_loaded = 1'b0;
        quiet_from = 0;
        last_quiet = 0;
        resume_worst = 0;
        steady_cycles = 0;
        event_last = 0;
        gap_start = -1;
        for (i = 0; i < 8; i = i + 1) apply_ring[i] = -100000;
        apply_count = 0;
        apply_gaps = 0;
        gap_due = -1;
        first_apply = -1;
        first_lead = -1;
        loaded_sets = 8'd0;
        prev_vld = 1'b0;
        stretch_start = -1;
        last_pair = -1000000;
        last_epoch = -1;
        valid_total = 0;
        tp_state = 0;
        tp_cycles = 0;
        tp_valid = 0;
        pclk_low = 0;
        pclk_high = 0;
        core_high = 0;
        runq_cur = 1'b1;
        runq_last = 1'b1;
        stop_e1 = -1;
        stop_count = 0;
        stop_edges = 0;
        last_disturb = 0;
        cont_active = 1'b0;
        cont_even = 1'b0;
        cont_shift = 0;
        cont_last_pair = -1;
        cont_epoch = 0;
        cont_stops = 0;
        cont_even_checked = 0;
        cont_odd_checked = 0;
        seq_n = 0;
        seq_cur = 0;
        blk_cur = -1;
        blk_mask = 0;
        for (i = 0; i < 8; i = i + 1) hw_file[i] = 0;
        apb_done_time = -1.0;
        apb_req = 1'b0;
        op_req = 1'b0;
        op_code = 0;
        op_address = 32'd0;
        op_data = 64'd0;
        op_mask = 32'd0;
        op_argument = 0;
        op_result = 64'd0;
        op_flag = 1'b0;
        apb_req_write = 1'b0;
        apb_req_address = 12'd0;
        apb_req_wdata = 32'd0;
        apb_rsp_data = 32'd0;
        apb_rsp_error = 1'b0;
        apb_aborted = 1'b0;
        apb_waits = 0;
        ctrl_set = 0;
        checked_pairs = 0;
        unchecked_pairs = 0;
        mem_shadow = 64'd0;
        snap_start = -1;

        // ports
        rst_core_n = 1'b0;
        rst_adc_n = 1'b0;
        apb_presetn = 1'b0;
        run = 1'b1;
        adc_d0 = 10'd0;
        adc_d1 = 10'd0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 16'd0;
    end

    initial begin : saturation_state
        integer i;
        saturation_judged = 1'b0;
        flag_case = "";
        run_name = "";
        model_first = -1;
        model_last = -1;
        pclk_count = 0;
        for (i = 0; i < EDGES; i = i + 1) pclk_rise[i] = 0.0;
        status_setup_time = -1.0;
        status_edge = 0;
        status_data = 32'd0;
        status_previous_edge = 0;
        status_previous_data = 32'd0;
        reset_edges = 0;
        set_early = 0;
        set_late = 0;
        first_set_pair = -1;
        first_set_d0 = 12'd0;
        first_set_d1 = 12'd0;
        hidden_count = 0;
        boundary_count = 0;
        forbid_lo = NO_PAIR;
        forbid_hi = NO_PAIR;
        stop_edge = -1;
        stop_d0 = 12'd0;
        stop_vld = 1'b0;
        must_time = -1.0;
        may_time = -1.0;
        zero_time = -1.0;
        window_first = -1.0;
        clear_open = 1'b0;
        strict_one = 1'b0;
        zero_reads = 0;
        one_reads = 0;
    end

    initial begin : main
        #0.001;

        // phase of clk_adc after clk_core for each run
        if (test_name == "workload") adc_phase = 0.30;
        else if (test_name == "reset_core") adc_phase = 0.40;
        else if (test_name == "reset_adc") adc_phase = 0.15;
        else if (test_name == "reset_apb") adc_phase = 0.35;
        else if (test_name == "coef_switch") adc_phase = 0.10;
        else if (test_name == "boot") adc_phase = 0.45;
        else if (test_name == "snapshot") adc_phase = 0.20;
        else if (test_name == "fifo") adc_phase = 0.30;
        else adc_phase = 0.25;
        file_sets = (test_name == "coef_switch" || test_name == "full_scale") ? 3 : 1;
        run_name = test_name;
        if (test_name == "odd" || test_name == "odd_halves" || test_name == "even")
            $sformat(test_name, "out_saturated_%0s", run_name);
        load_case;
        test_name = run_name;
        if (test_name == "workload" || test_name == "reset_core" || test_name == "reset_adc" || test_name == "reset_apb"
            || test_name == "full_scale" || test_name == "odd" || test_name == "odd_halves" || test_name == "even") begin
            $sformat(flag_case, "out_saturated_%0s", test_name);
            load_flags(flag_case);
        end
        $display("run %0s: %0d pairs, clk_adc %0.3f ns after clk_core", test_name, case_pairs, adc_phase * period);

        if (test_name == "workload") run_workload;
        else if (test_name == "reset_core") run_reset_core;
        else if (test_name == "reset_adc") run_reset_adc;
        else if (test_name == "reset_apb") run_reset_apb;
        else if (test_name == "coef_switch") run_coef_switch;
        else if (test_name == "boot") run_boot;
        else if (test_name == "snapshot") run_snapshot;
        else if (test_name == "fifo") run_fifo;
        else if (test_name == "full_scale") run_full_scale;
        else if (test_name == "odd") run_odd;
        else if (test_name == "odd_halves") run_odd_halves;
        else if (test_name == "even") run_even;
        else begin
            $display("ERROR: unknown test %0s", test_name);
            note_error;
        end

        // output saturation, after the locked steps
        if (test_name == "workload") saturation_workload;
        else if (test_name == "reset_core") saturation_reset_core;
        else if (test_name == "reset_adc") saturation_reset_adc;
        else if (test_name == "reset_apb") saturation_reset_apb;

        // summary
        if (lat_figure >= 0) $display("FIGURE latency_cycles %0d", lat_figure);
        else begin
            $display("ERROR: no latency measured");
            note_error;
        end
        if (checked_pairs < 500) begin
            $display("ERROR: only %0d pairs checked", checked_pairs);
            note_error;
        end
        if (first_lead >= 0 && lat_figure >= 0) begin
            $display("first valid pair %0d cycles after the first apply", first_lead);
            if (first_lead < 224 + lat_figure - 64) begin
                $display("ERROR: a valid pair %0d cycles after the first apply, before its third frame could reach the output",
                         first_lead);
                note_error;
            end
        end
        if (stop_count > 0)
            $display("stop check: %0d stops, out_d0 and out_d1 held over %0d stopped edges; %0d even and %0d odd samples continued after %0d stops of whole frames",
                     stop_count, stop_edges, cont_even_checked, cont_odd_checked, cont_stops);
        if (cont_stops > 0 && cont_odd_checked < 64 * cont_stops) begin
            $display("ERROR: only %0d odd samples compared after %0d stops of whole frames", cont_odd_checked, cont_stops);
            note_error;
        end
        if (test_name == "workload" && cont_stops == 0) begin
            $display("ERROR: the workload's stop was not checked for the pairs held in the regions");
            note_error;
        end
        if (steady_cycles < 4 * 128) begin
            $display("ERROR: only %0d cycles of steady streaming", steady_cycles);
            note_error;
        end
        $display("%0d valid pairs, %0d checked, %0d cycles, %0d of them steady, out_vld back at most %0d cycles after a stop, reset or apply, %0d gaps of an apply",
                 valid_total, checked_pairs, core_cycle, steady_cycles, resume_worst, apply_gaps);
        saturation_summary;
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin : watchdog
        #200000;
        $display("ERROR %0.1f ns: watchdog, the run did not finish", $realtime);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
