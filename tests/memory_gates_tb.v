`timescale 1ns/1ps
module memory_gates_tb;
    localparam LATENCY = 404;
    localparam FRAME = 128;
    localparam SETS = 8;
    localparam PINS = 12;
    localparam CHECKS = 41;
    localparam NEVER = 32'h3fff_ffff;

    localparam BUFFER_WCLK = 8;
    localparam BUFFER_RCLK = 9;
    localparam EVEN_WCLK = 10;
    localparam EVEN_RCLK = 11;

    localparam ADDR_ID = 12'h000;
    localparam ADDR_CONTROL = 12'h004;
    localparam ADDR_STATUS = 12'h008;
    localparam ADDR_APPLY = 12'h014;
    localparam ADDR_MEM_SELECT = 12'h040;
    localparam ADDR_MEM_ADDRESS = 12'h044;
    localparam ADDR_MEM_WDATA_LO = 12'h048;
    localparam ADDR_MEM_WDATA_HI = 12'h04C;
    localparam ADDR_MEM_RDATA_LO = 12'h050;
    localparam ADDR_MEM_RDATA_HI = 12'h054;
    localparam ADDR_MEM_COMMAND = 12'h058;

    localparam BIT_MEM_BUSY = 6;
    localparam BIT_APPLY_PENDING = 7;
    localparam BIT_CORE_RESET = 8;
    localparam BIT_ACTIVE_SET = 9;
    localparam BIT_LOADED = 12;

    // the core reset reaches a memory enable through the unit's reset register and the enable register itself
    localparam ASSERT_EDGES = 2;
    // the release passes two synchronizer flops, the unit's reset register and the enable register
    localparam RELEASE_EDGES = 4;

    reg clk_core = 1'b0;
    reg clk_adc = 1'b0;
    reg pclk = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_adc_n = 1'b0;
    reg apb_presetn = 1'b0;
    reg [9:0] adc_d0 = 10'd0;
    reg [9:0] adc_d1 = 10'd0;
    reg run = 1'b1;
    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    reg apb_pwrite = 1'b0;
    reg [11:0] apb_paddr = 12'd0;
    reg [31:0] apb_pwdata = 32'd0;
    reg scan_en = 1'b0;
    reg test_mode = 1'b0;
    wire [11:0] out_d0;
    wire [11:0] out_d1;
    wire out_vld;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire [15:0] scan_out;

    // clocks, clk_adc 0.3 ns after clk_core as in the workload run
    real core_half = 0.5;
    real adc_half = 0.5;

    always #(core_half) clk_core = ~clk_core;

    initial begin
        #0.3;
        forever #(adc_half) clk_adc = ~clk_adc;
    end

    initial begin
        #0.25;
        forever #5.0 pclk = ~pclk;
    end

    auckland_tic dut (
        .clk_core    (clk_core),
        .clk_adc     (clk_adc),
        .pclk        (pclk),
        .rst_core_n  (rst_core_n),
        .rst_adc_n   (rst_adc_n),
        .apb_presetn (apb_presetn),
        .adc_d0      (adc_d0),
        .adc_d1      (adc_d1),
        .out_d0      (out_d0),
        .out_d1      (out_d1),
        .out_vld     (out_vld),
        .run         (run),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (16'd0),
        .scan_out    (scan_out)
    );

    // memory clock pins, the enables they act on, and the regional clocks above them
    wire [PINS-1:0] pin;
    wire [PINS-1:0] enable;
    wire cor_clock = dut.u_correction.clk;
    wire out_clock = dut.u_output.clk;

    genvar index;
    generate
        for (index = 0; index < SETS; index = index + 1) begin : set_pin
            assign pin[index] = dut.u_correction.g_set[index].u_set.u_ram.clk;
            assign enable[index] = dut.u_correction.g_set[index].u_set.u_ram.ce_in;
        end
    endgenerate

    assign pin[BUFFER_WCLK] = dut.u_output.u_buffer.u_rf.wclk;
    assign pin[BUFFER_RCLK] = dut.u_output.u_buffer.u_rf.rclk;
    assign pin[EVEN_WCLK] = dut.u_output.u_even_delay.u_rf.wclk;
    assign pin[EVEN_RCLK] = dut.u_output.u_even_delay.u_rf.rclk;
    assign enable[BUFFER_WCLK] = dut.u_output.u_buffer.u_rf.wen_in;
    assign enable[BUFFER_RCLK] = dut.u_output.u_buffer.u_rf.ren_in;
    assign enable[EVEN_WCLK] = dut.u_output.u_even_delay.u_rf.wen_in;
    assign enable[EVEN_RCLK] = dut.u_output.u_even_delay.u_rf.ren_in;

    function string pin_name;
        input integer i;
        begin
            case (i)
                BUFFER_WCLK: pin_name = "buffer wclk";
                BUFFER_RCLK: pin_name = "buffer rclk";
                EVEN_WCLK: pin_name = "even delay wclk";
                EVEN_RCLK: pin_name = "even delay rclk";
                default: pin_name = $sformatf("set %0d clk", i);
            endcase
        end
    endfunction

    // edge counts
    integer rises [0:PINS-1];
    integer unknown [0:PINS-1];
    integer cor_rises = 0;
    integer out_rises = 0;

    generate
        for (index = 0; index < PINS; index = index + 1) begin : count
            initial begin
                rises[index] = 0;
                unknown[index] = 0;
            end

            always @(posedge pin[index])
                if (pin[index] === 1'b1) rises[index] = rises[index] + 1;
                else unknown[index] = unknown[index] + 1;
        end
    endgenerate

    always @(posedge cor_clock) cor_rises = cor_rises + 1;
    always @(posedge out_clock) out_rises = out_rises + 1;

    // gate state at each rise of clk_core, before the edge updates any enable
    integer cycle = 0;
    realtime cycle_time = 0.0;
    reg [PINS-1:0] open_at_edge = {PINS{1'b0}};

    always @(posedge clk_core) begin
        cycle = cycle + 1;
        cycle_time = $realtime;
        open_at_edge = enable | {PINS{scan_en}};
    end

    // every edge of a pin must fall where its regional clock rose with the pin's enable or scan_en high
    integer rule_from = NEVER;
    integer rule_cycles = 0;
    integer extra [0:PINS-1];
    integer missing [0:PINS-1];
    integer rule_unknown [0:PINS-1];
    integer first_bad [0:PINS-1];

    // window of core cycles, each cycle's edges taken at the falling edge of clk_core
    integer window_from = NEVER;
    integer window_to = NEVER;
    integer window_cycles = 0;
    integer window_edges [0:PINS-1];
    integer window_unknown [0:PINS-1];
    integer first_edge [0:PINS-1];
    integer last_edge [0:PINS-1];
    integer edge_runs [0:PINS-1];
    integer expected [0:PINS-1];
    integer no_set_cycles = 0;
    integer shared_cycles = 0;
    realtime window_start = 0.0;
    realtime window_end = 0.0;
    reg window_done = 1'b0;

    integer seen_rises [0:PINS-1];
    integer seen_unknown [0:PINS-1];
    integer seen_cor = 0;
    integer seen_out = 0;
    integer total_edges [0:PINS-1];

    initial begin : tally_state
        integer i;
        for (i = 0; i < PINS; i = i + 1) begin
            seen_rises[i] = 0;
            seen_unknown[i] = 0;
            extra[i] = 0;
            missing[i] = 0;
            rule_unknown[i] = 0;
            first_bad[i] = -1;
            total_edges[i] = 0;
            expected[i] = -1;
        end
    end

    always @(negedge clk_core) begin : tally
        integer i;
        integer delta;
        integer delta_unknown;
        integer region;
        integer sets;
        integer want;
        reg counted;
        counted = (cycle >= window_from && cycle <= window_to);
        sets = 0;
        for (i = 0; i < PINS; i = i + 1) begin
            delta = rises[i] - seen_rises[i];
            delta_unknown = unknown[i] - seen_unknown[i];
            seen_rises[i] = rises[i];
            seen_unknown[i] = unknown[i];
            region = (i < SETS) ? cor_rises - seen_cor : out_rises - seen_out;
            if (i < SETS && delta > 0) sets = sets + 1;
            if (cycle >= rule_from) begin
                total_edges[i] = total_edges[i] + delta;
                want = (region > 0 && open_at_edge[i] === 1'b1) ? 1 : 0;
                if (delta_unknown != 0 || (region > 0 && open_at_edge[i] !== 1'b1 && open_at_edge[i] !== 1'b0))
                    rule_unknown[i] = rule_unknown[i] + 1;
                else if (delta > want) extra[i] = extra[i] + delta - want;
                else if (delta < want) missing[i] = missing[i] + 1;
                if (first_bad[i] < 0 && extra[i] + missing[i] + rule_unknown[i] > 0) first_bad[i] = cycle;
            end

            if (counted) begin
                window_edges[i] = window_edges[i] + delta;
                window_unknown[i] = window_unknown[i] + delta_unknown;
                if (delta > 0) begin
                    if (first_edge[i] < 0) first_edge[i] = cycle;
                    if (last_edge[i] != cycle - 1) edge_runs[i] = edge_runs[i] + 1;
                    last_edge[i] = cycle;
                end
            end
        end
        seen_cor = cor_rises;
        seen_out = out_rises;
        if (cycle >= rule_from) rule_cycles = rule_cycles + 1;

        if (counted) begin
            if (window_cycles == 0) window_start = cycle_time;
            window_cycles = window_cycles + 1;
            if (sets == 0) no_set_cycles = no_set_cycles + 1;
            if (sets > 1) shared_cycles = shared_cycles + 1;
            if (cycle == window_to) begin
                window_end = cycle_time;
                window_done = 1'b1;
            end
        end
    end

    task set_window;
        input integer from;
        input integer to;
        integer i;
        begin
            for (i = 0; i < PINS; i = i + 1) begin
                window_edges[i] = 0;
                window_unknown[i] = 0;
                first_edge[i] = -1;
                last_edge[i] = -10;
                edge_runs[i] = 0;
                expected[i] = -1;
            end
            window_cycles = 0;
            no_set_cycles = 0;
            shared_cycles = 0;
            window_done = 1'b0;
            window_from = from;
            window_to = to;
        end
    endtask

    task open_window;
        set_window(cycle + 1, NEVER);
    endtask

    // the window ends with the cycle whose edge comes next
    task close_window;
        begin
            @(posedge clk_core);
            #0.1;
            window_to = cycle;
            wait (window_done);
        end
    endtask

    task run_window;
        input integer length;
        begin
            set_window(cycle + 1, cycle + length);
            wait (window_done);
        end
    endtask

    task expect_pins;
        input integer first;
        input integer last;
        input integer value;
        integer i;
        for (i = first; i <= last; i = i + 1) expected[i] = value;
    endtask

    // whole frames of streaming, with the set in use every cycle, the output buffer 64 and the even delay 32 cycles a frame
    task expect_streaming;
        input integer set_in_use;
        input integer frames;
        begin
            expect_pins(0, SETS - 1, 0);
            expected[set_in_use] = FRAME * frames;
            expect_pins(BUFFER_WCLK, BUFFER_RCLK, FRAME * frames / 2);
            expect_pins(EVEN_WCLK, EVEN_RCLK, FRAME * frames / 4);
        end
    endtask

    function string edge_list;
        input integer unused;
        begin
            edge_list = $sformatf("sets %0d %0d %0d %0d %0d %0d %0d %0d, buffer %0d %0d, even delay %0d %0d",
                     window_edges[0], window_edges[1], window_edges[2], window_edges[3], window_edges[4], window_edges[5],
                     window_edges[6], window_edges[7], window_edges[8], window_edges[9], window_edges[10], window_edges[11]);
        end
    endfunction

    // results
    integer failures = 0;
    integer checks = 0;

    task judge;
        input string label;
        input integer first;
        input integer last;
        integer i;
        integer bad;
        begin
            checks = checks + 1;
            bad = 0;
            for (i = first; i <= last; i = i + 1)
                if ((expected[i] >= 0 && window_edges[i] != expected[i]) || window_unknown[i] != 0) begin
                    bad = bad + 1;
                    $display("FAIL %0s: %0s has %0d rising edges (%0d unknown) in cycles %0d to %0d (%0.1f to %0.1f ns), expected %0d",
                             label, pin_name(i), window_edges[i], window_unknown[i], window_from, window_to, window_start,
                             window_end, expected[i]);
                end
            if (bad > 0) failures = failures + 1;
            else
                $display("pass %0s: cycles %0d to %0d, %0s", label, window_from, window_to, edge_list(0));
        end
    endtask

    task check;
        input ok;
        input string label;
        input string detail;
        begin
            checks = checks + 1;
            if (ok) $display("pass %0s: %0s", label, detail);
            else begin
                $display("FAIL %0s: %0s", label, detail);
                failures = failures + 1;
            end
        end
    endtask

    task abandon;
        input string label;
        input string detail;
        begin
            $display("FAIL %0s: %0s", label, detail);
            $display("memory_gates: failed, stopped at %0.1f ns after %0d checks", $realtime, checks);
            $finish;
        end
    endtask

    // each even sample of the converter stream carries the core cycle of its clk_adc edge, modulo 1024
    function integer odd_value;
        input integer n;
        odd_value = (n * 29) % 211 - 60;
    endfunction

    integer adc_cycle = 0;
    integer adc_high = 0;
    integer first_pair_cycle = -1;

    always @(posedge clk_adc) begin
        adc_cycle = cycle;
        if (rst_adc_n) adc_high = adc_high + 1;
        else adc_high = 0;
        if (adc_high == 3 && first_pair_cycle < 0) first_pair_cycle = cycle;
    end

    always @(negedge clk_adc) begin
        adc_d0 <= adc_cycle + 1;
        adc_d1 <= odd_value(adc_cycle + 1);
    end

    // output stream
    // with the unit equalizer y(n) = 16 d(n + a - (taps - 1) / 2), so a pair leaves with the samples of an earlier pair
    integer eq_pairs = 0;
    reg monitor_on = 1'b0;
    integer forbidden_from = NEVER;
    reg previous_valid = 1'b0;
    integer gain = 4;
    integer next_gain = 4;
    integer run_low = 0;
    integer valid_pairs = 0;
    integer gain_pairs = 0;
    integer invalid_cycles = 0;
    integer first_valid_cycle = -1;
    integer gaps = 0;
    integer gap_begin = -1;
    integer gap_length = -1;
    integer stream_errors = 0;
    integer worst_odd = 0;
    integer latency_low = NEVER;
    integer latency_high = -1;

    function integer signed12;
        input [11:0] value;
        signed12 = value[11] ? value - 4096 : value;
    endfunction

    always @(negedge clk_core) begin : output_monitor
        integer source;
        integer measured;
        integer difference;
        if (monitor_on) begin
            if (run === 1'b1) run_low = 0;
            else run_low = run_low + 1;
            source = cycle - LATENCY - eq_pairs;
            if (out_vld !== 1'b0 && out_vld !== 1'b1) begin
                stream_errors = stream_errors + 1;
                if (stream_errors <= 5) $display("FAIL output: out_vld is %b at cycle %0d", out_vld, cycle);
            end
            if (out_vld === 1'b1) begin
                valid_pairs = valid_pairs + 1;
                measured = (cycle - eq_pairs - out_d0[11:2]) % 1024;
                if (measured < 0) measured = measured + 1024;
                if (measured < latency_low) latency_low = measured;
                if (measured > latency_high) latency_high = measured;
                if (first_valid_cycle < 0) first_valid_cycle = cycle;
                if (!previous_valid && gap_begin >= 0) begin
                    gaps = gaps + 1;
                    gap_length = cycle - gap_begin;
                    gain = next_gain;
                end
                if (run_low > 2 || cycle >= forbidden_from) begin
                    stream_errors = stream_errors + 1;
                    if (stream_errors <= 5)
                        $display("FAIL output: out_vld high at cycle %0d with run low for %0d cycles or no set loaded", cycle,
                                 run_low);
                end
                if (out_d0 !== {source[9:0], 2'b00}) begin
                    stream_errors = stream_errors + 1;
                    if (stream_errors <= 5)
                        $display("FAIL output: at cycle %0d out_d0 %h is the even sample of cycle %0d, latency %0d, expected %0d",
                                 cycle, out_d0, cycle - eq_pairs - measured, measured, LATENCY);
                end else begin
                    // weights in Q1.14 and the rounding of every transform stage leave a count or two
                    difference = signed12(out_d1) - gain * odd_value(source);
                    if (difference < 0) difference = -difference;
                    if (difference > worst_odd) worst_odd = difference;
                    if (difference > 2) begin
                        stream_errors = stream_errors + 1;
                        if (stream_errors <= 5)
                            $display("FAIL output: at cycle %0d out_d1 %0d, expected %0d for a gain of %0d/4", cycle,
                                     signed12(out_d1), gain * odd_value(source), gain);
                    end else if (gain == next_gain) begin
                        gain_pairs = gain_pairs + 1;
                    end
                end
            end else if (first_valid_cycle >= 0) begin
                invalid_cycles = invalid_cycles + 1;
                if (previous_valid) gap_begin = cycle;
            end
            previous_valid = (out_vld === 1'b1);
        end
    end

    // apb
    realtime apb_done = -1.0;

    task apb_transfer;
        input write;
        input [11:0] address;
        input [31:0] wdata;
        output [31:0] rdata;
        output error;
        integer waits;
        begin
            if ($realtime != apb_done) @(posedge pclk);
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= write;
            apb_paddr <= address;
            apb_pwdata <= wdata;
            @(posedge pclk);
            apb_penable <= 1'b1;
            @(posedge pclk);
            waits = 0;
            while (apb_pready !== 1'b1) begin
                waits = waits + 1;
                if (waits == 1000) abandon("apb", $sformatf("transfer to %h never completes", address));
                @(posedge pclk);
            end
            rdata = apb_prdata;
            error = (apb_pslverr !== 1'b0);
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_done = $realtime;
        end
    endtask

    task write_reg;
        input [11:0] address;
        input [31:0] data;
        reg [31:0] rdata;
        reg error;
        begin
            apb_transfer(1'b1, address, data, rdata, error);
            if (error) abandon("apb", $sformatf("write of %h to %h refused at %0.1f ns", data, address, $realtime));
        end
    endtask

    task read_reg;
        input [11:0] address;
        output [31:0] data;
        reg error;
        begin
            apb_transfer(1'b0, address, 32'd0, data, error);
            if (error) abandon("apb", $sformatf("read of %h refused at %0.1f ns", address, $realtime));
        end
    endtask

    task wait_status;
        input integer bit_index;
        input value;
        reg [31:0] status;
        integer reads;
        begin
            reads = 1;
            read_reg(ADDR_STATUS, status);
            while (status[bit_index] !== value && reads < 100) begin
                reads = reads + 1;
                read_reg(ADDR_STATUS, status);
            end
            if (status[bit_index] !== value)
                abandon("apb", $sformatf("STATUS bit %0d never reads %b (STATUS %h)", bit_index, value, status));
        end
    endtask

    // one host access to a set, in a window of its own
    task mem_access;
        input integer set;
        input integer address;
        input write;
        input [63:0] word;
        input integer set_in_use;
        input string label;
        begin
            write_reg(ADDR_MEM_SELECT, set);
            write_reg(ADDR_MEM_ADDRESS, address);
            if (write) begin
                write_reg(ADDR_MEM_WDATA_LO, word[31:0]);
                write_reg(ADDR_MEM_WDATA_HI, word[63:32]);
            end
            open_window;
            write_reg(ADDR_MEM_COMMAND, write);
            wait_status(BIT_MEM_BUSY, 1'b0);
            close_window;
            expect_pins(0, SETS - 1, 0);
            expected[set_in_use] = window_cycles;
            expected[set] = 1;
            judge(label, 0, SETS - 1);
        end
    endtask

    task read_word;
        output [63:0] word;
        begin
            read_reg(ADDR_MEM_RDATA_LO, word[31:0]);
            read_reg(ADDR_MEM_RDATA_HI, word[63:32]);
        end
    endtask

    // coefficient set for a constant response G = scale / 16384
    function [63:0] set_word;
        input integer k;
        input integer scale;
        real angle;
        real value;
        reg signed [15:0] re;
        reg signed [15:0] im;
        begin
            angle = 3.14159265358979 * k / 128.0;
            value = scale * $cos(angle);
            re = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
            value = scale * $sin(angle);
            im = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
            set_word = {-im, -re, im, re};
        end
    endfunction

    // the datapath's sets are placed straight into the models, since 128 host writes take about 25,000 core cycles
    task place_sets;
        integer k;
        begin
            for (k = 0; k < 128; k = k + 1) begin
                dut.u_correction.g_set[1].u_set.u_ram.mem[k] = set_word(k, 16384);
                dut.u_correction.g_set[2].u_set.u_ram.mem[k] = set_word(k, 8192);
            end
        end
    endtask

    task wait_until;
        input integer target;
        while (cycle < target) @(negedge clk_core);
    endtask

    task settle;
        input integer cycles;
        repeat (cycles) @(negedge clk_core);
    endtask

    initial begin : main
        reg [31:0] data;
        reg [63:0] word;
        integer taps;
        integer release_cycle;
        integer asserted;
        integer fall;
        integer mark;
        integer error_mark;
        integer pair_mark;
        integer invalid_mark;
        integer gap_mark;
        integer i;
        integer stray;
        integer unknown_edges;

        // power-up reset, run high
        // the enables are unknown until the run register has opened the gates and the reset has reached them
        rule_from = ASSERT_EDGES + 2;
        release_cycle = 60;
        set_window(1, ASSERT_EDGES + 1);
        wait (window_done);
        unknown_edges = 0;
        for (i = 0; i < PINS; i = i + 1) unknown_edges = unknown_edges + window_unknown[i];
        $display("note: power-up, before the reset reaches the enables: %0s, %0d unknown", edge_list(0), unknown_edges);
        set_window(ASSERT_EDGES + 2, release_cycle + RELEASE_EDGES);
        expect_pins(0, PINS - 1, 0);
        wait_until(20);
        apb_presetn = 1'b1;
        wait_until(release_cycle);
        rst_core_n = 1'b1;
        wait (window_done);
        judge("power-up reset, every pin quiet", 0, PINS - 1);

        // set 0 is in use after the release and clocked in every cycle with no stream
        run_window(2 * FRAME);
        expect_pins(1, SETS - 1, 0);
        expected[0] = window_to - release_cycle - RELEASE_EDGES;
        judge("after the release, set 0 only", 0, SETS - 1);
        check(first_edge[0] == release_cycle + RELEASE_EDGES + 1 && edge_runs[0] == 1, "after the release, set 0 from its enable",
              $sformatf("set 0 clocked from cycle %0d to %0d in %0d runs, release at cycle %0d", first_edge[0], last_edge[0],
                        edge_runs[0], release_cycle));

        wait_status(BIT_CORE_RESET, 1'b0);
        read_reg(ADDR_ID, data);
        taps = data[15:8];
        eq_pairs = ((taps - 1) / 2 - ((taps - 1) / 2) % 2) / 2;
        $display("note: ID %h, %0d equalizer taps, the output carries the samples of the pair %0d before", data, taps,
                 eq_pairs);

        // idle set written and read back with no stream
        mem_access(3, 9, 1'b1, 64'h3C5A_96F0_0F69_A5C3, 0, "idle set 3 written, no stream");
        mem_access(3, 118, 1'b1, 64'hFEDC_BA98_7654_3210, 0, "idle set 3 written, no stream");
        mem_access(3, 9, 1'b0, 64'd0, 0, "idle set 3 read, no stream");
        read_word(word);
        check(word === 64'h3C5A_96F0_0F69_A5C3, "set 3 word 9 read back", $sformatf("MEM_RDATA %h", word));
        mem_access(3, 118, 1'b0, 64'd0, 0, "idle set 3 read, no stream");
        read_word(word);
        check(word === 64'hFEDC_BA98_7654_3210, "set 3 word 118 read back", $sformatf("MEM_RDATA %h", word));

        // set 1 (unit response) applied before the stream, set 2 (half) kept for the switch
        place_sets;
        write_reg(ADDR_CONTROL, 1);
        write_reg(ADDR_APPLY, 0);
        wait_status(BIT_LOADED + 1, 1'b1);
        read_reg(ADDR_STATUS, data);
        check(data[BIT_LOADED + 1] === 1'b1 && data[BIT_ACTIVE_SET+:3] == 3'd0, "set 1 applied, set 0 in use",
              $sformatf("STATUS %h", data));

        // stream start, with the handover from set 0 to set 1 at the first frame that reaches the correction
        monitor_on = 1'b1;
        wait_until(330);
        @(negedge clk_adc);
        rst_adc_n = 1'b1;
        open_window;
        mark = cycle;
        while (first_valid_cycle < 0 && cycle < mark + 1000) @(negedge clk_core);
        close_window;
        check(edge_runs[0] == 1 && edge_runs[1] == 1 && first_edge[1] == last_edge[0] + 1 && last_edge[1] == window_to
              && no_set_cycles == 0 && shared_cycles == 0, "stream start, set 0 hands over to set 1",
              $sformatf("set 0 clocked in cycles %0d to %0d, set 1 in %0d to %0d, %0d cycles with no set edge, %0d with two",
                        first_edge[0], last_edge[0], first_edge[1], last_edge[1], no_set_cycles, shared_cycles));
        expect_pins(2, SETS - 1, 0);
        judge("stream start, idle sets", 2, SETS - 1);
        check(first_valid_cycle == first_pair_cycle + 96 + LATENCY, "first valid pair at the latency",
              $sformatf("pair 96 sampled at cycle %0d, first valid pair out at cycle %0d, %0d cycles later",
                        first_pair_cycle + 96, first_valid_cycle, first_valid_cycle - first_pair_cycle - 96));

        // streaming on set 1
        wait_until(first_valid_cycle + FRAME);
        run_window(4 * FRAME);
        expect_streaming(1, 4);
        judge("streaming on set 1", 0, PINS - 1);

        // idle sets written and read back while streaming
        invalid_mark = invalid_cycles;
        error_mark = stream_errors;
        mem_access(5, 0, 1'b1, 64'hA5C3_0F96_5A3C_F069, 1, "idle set 5 written while streaming");
        mem_access(5, 127, 1'b1, 64'h0123_4567_89AB_CDEF, 1, "idle set 5 written while streaming");
        mem_access(5, 0, 1'b0, 64'd0, 1, "idle set 5 read while streaming");
        read_word(word);
        check(word === 64'hA5C3_0F96_5A3C_F069, "set 5 word 0 read back", $sformatf("MEM_RDATA %h", word));
        mem_access(5, 127, 1'b0, 64'd0, 1, "idle set 5 read while streaming");
        read_word(word);
        check(word === 64'h0123_4567_89AB_CDEF, "set 5 word 127 read back", $sformatf("MEM_RDATA %h", word));
        mem_access(2, 77, 1'b0, 64'd0, 1, "idle set 2 read while streaming");
        read_word(word);
        check(word === set_word(77, 8192), "set 2 word 77 read back",
              $sformatf("MEM_RDATA %h, placed %h", word, set_word(77, 8192)));
        check(invalid_cycles == invalid_mark && stream_errors == error_mark, "stream during the accesses",
              $sformatf("%0d invalid cycles, %0d stream errors", invalid_cycles - invalid_mark, stream_errors - error_mark));

        // switch from set 1 to set 2 while streaming
        write_reg(ADDR_CONTROL, 2);
        gap_mark = gaps;
        next_gain = 2;
        pair_mark = gain_pairs;
        set_window(cycle + 1, cycle + 5 * FRAME);
        write_reg(ADDR_APPLY, 0);
        wait (window_done);
        check(no_set_cycles == 0 && shared_cycles == 0 && edge_runs[1] == 1 && edge_runs[2] == 1
              && first_edge[1] == window_from && last_edge[2] == window_to && first_edge[2] == last_edge[1] + 1,
              "switch, set 1 hands over to set 2",
              $sformatf("set 1 clocked in cycles %0d to %0d, set 2 in %0d to %0d, window %0d to %0d, %0d cycles with no set edge, %0d with two",
                        first_edge[1], last_edge[1], first_edge[2], last_edge[2], window_from, window_to, no_set_cycles,
                        shared_cycles));
        expect_pins(0, SETS - 1, 0);
        expected[1] = -1;
        expected[2] = -1;
        expect_pins(BUFFER_WCLK, BUFFER_RCLK, 5 * FRAME / 2);
        expect_pins(EVEN_WCLK, EVEN_RCLK, 5 * FRAME / 4);
        judge("switch, other pins", 0, PINS - 1);
        run_window(2 * FRAME);
        expect_streaming(2, 2);
        judge("streaming on set 2", 0, PINS - 1);
        mark = cycle;
        while (gain_pairs < pair_mark + FRAME && cycle < mark + 4 * FRAME) @(negedge clk_core);
        check(gaps == gap_mark + 1 && gap_length == 2 * FRAME, "switch, out_vld gap",
              $sformatf("%0d gaps, the last %0d cycles from cycle %0d, expected one of %0d", gaps - gap_mark, gap_length,
                        gap_begin, 2 * FRAME));
        check(gain_pairs >= pair_mark + FRAME && stream_errors == error_mark && latency_low == LATENCY
              && latency_high == LATENCY, "switch, output at the latency",
              $sformatf("%0d pairs at set 2's gain, %0d stream errors, latency %0d to %0d on %0d valid pairs",
                        gain_pairs - pair_mark, stream_errors - error_mark, latency_low, latency_high, valid_pairs));
        wait_status(BIT_APPLY_PENDING, 1'b0);
        read_reg(ADDR_STATUS, data);
        check(data[BIT_ACTIVE_SET+:3] == 3'd2, "switch, ACTIVE_SET", $sformatf("STATUS %h", data));

        // run low for two frames, with the regions' last edge where run_q falls and their first after it rises
        @(negedge clk_core);
        run = 1'b0;
        fall = cycle;
        set_window(fall + 2, fall + 2 * FRAME + 1);
        expect_pins(0, PINS - 1, 0);
        wait_until(fall + 2 * FRAME);
        run = 1'b1;
        wait (window_done);
        judge("run low, every pin quiet", 0, PINS - 1);
        set_window(fall + 2 * FRAME + 2, fall + 4 * FRAME + 1);
        expect_streaming(2, 2);
        wait (window_done);
        judge("after run rises, streaming on set 2", 0, PINS - 1);
        valid_pairs = 0;
        latency_low = NEVER;
        latency_high = -1;
        mark = cycle;
        while (valid_pairs < FRAME && cycle < mark + 8 * FRAME) @(negedge clk_core);
        check(valid_pairs >= FRAME && stream_errors == error_mark && latency_low == LATENCY && latency_high == LATENCY,
              "after run rises, output at the latency",
              $sformatf("%0d valid pairs, latency %0d to %0d, %0d stream errors", valid_pairs, latency_low, latency_high,
                        stream_errors - error_mark));

        // core reset while streaming
        @(negedge clk_core);
        error_mark = stream_errors;
        rst_core_n = 1'b0;
        asserted = cycle;
        forbidden_from = asserted + ASSERT_EDGES + 1;
        set_window(asserted + 1, asserted + ASSERT_EDGES);
        wait (window_done);
        $display("note: core reset at cycle %0d, before the reset reaches the enables: %0s", asserted, edge_list(0));
        set_window(asserted + ASSERT_EDGES + 1, asserted + 16 + RELEASE_EDGES);
        expect_pins(0, PINS - 1, 0);
        wait_until(asserted + 16);
        rst_core_n = 1'b1;
        release_cycle = cycle;
        wait (window_done);
        judge("core reset while streaming, every pin quiet", 0, PINS - 1);
        run_window(2 * FRAME);
        expect_pins(1, SETS - 1, 0);
        expected[0] = 2 * FRAME;
        judge("after the core reset, set 0 only", 0, SETS - 1);
        check(edge_runs[0] == 1, "after the core reset, set 0 every cycle",
              $sformatf("set 0 clocked from cycle %0d to %0d in %0d runs", first_edge[0], last_edge[0], edge_runs[0]));
        check(stream_errors == error_mark, "after the core reset, no valid pair", "no set loaded since the reset");

        // core reset while run is low, which opens the regional gates while the enables still hold
        monitor_on = 1'b0;
        @(negedge clk_core);
        run = 1'b0;
        settle(8);
        rst_core_n = 1'b0;
        asserted = cycle;
        set_window(asserted + 1, asserted + ASSERT_EDGES + 1);
        wait (window_done);
        $display("note: core reset with run low at cycle %0d, before the reset reaches the enables: %0s", asserted,
                 edge_list(0));
        set_window(asserted + ASSERT_EDGES + 2, asserted + 48);
        expect_pins(0, PINS - 1, 0);
        wait_until(asserted + 16);
        rst_core_n = 1'b1;
        wait (window_done);
        judge("core reset with run low, every pin quiet", 0, PINS - 1);

        // scan shift at 100 MHz, run still low
        settle(2);
        core_half = 5.0;
        adc_half = 5.0;
        settle(3);
        test_mode = 1'b1;
        scan_en = 1'b1;
        run_window(20);
        expect_pins(0, PINS - 1, 20);
        scan_en = 1'b0;
        judge("scan_en high, every gate open", 0, PINS - 1);
        run_window(10);
        expect_pins(0, PINS - 1, 0);
        judge("scan_en low again, run low, every pin quiet", 0, PINS - 1);

        // the gating rule over the whole run
        checks = checks + 1;
        stray = 0;
        for (i = 0; i < PINS; i = i + 1)
            if (extra[i] + missing[i] + rule_unknown[i] > 0) begin
                stray = stray + 1;
                $display("FAIL gating rule: %0s has %0d edges without its enable or scan_en, %0d enabled edges missing and %0d unknown, the first in cycle %0d",
                         pin_name(i), extra[i], missing[i], rule_unknown[i], first_bad[i]);
            end
        if (stray > 0) failures = failures + 1;
        else
            $display("pass gating rule: in %0d cycles every edge of the 12 pins came with a regional edge and the pin's enable or scan_en",
                     rule_cycles);

        // host access edges of the sets that the datapath never uses
        check(total_edges[3] == 4 + 20 && total_edges[5] == 4 + 20 && total_edges[4] == 20 && total_edges[6] == 20
              && total_edges[7] == 20, "unused sets over the whole run",
              $sformatf("sets 3 to 7 clocked %0d %0d %0d %0d %0d times, expected 4 host accesses each to sets 3 and 5 and 20 shift edges each",
                        total_edges[3], total_edges[4], total_edges[5], total_edges[6], total_edges[7]));

        $display("memory_gates: %0d checks, %0d valid pairs after the restart, worst odd error %0d", checks, valid_pairs,
                 worst_odd);
        if (failures == 0 && stream_errors == 0 && checks == CHECKS) $display("memory_gates: all passed");
        else $display("memory_gates: failed, %0d of %0d checks run, %0d failed, %0d stream errors", checks, CHECKS, failures,
                      stream_errors);
        $finish;
    end

    initial begin : watchdog
        #30000;
        abandon("watchdog", $sformatf("the run did not finish by %0.1f ns", $realtime));
    end
endmodule
