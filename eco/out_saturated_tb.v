`timescale 1ns/1ps

module out_saturated_tb;

    localparam DEPTH = 8192;
    localparam RING = 4096;
    localparam EDGES = 64;
    localparam NO_PAIR = -1000000;

    localparam ADDR_ID = 12'h000;
    localparam ADDR_CONTROL = 12'h004;
    localparam ADDR_STATUS = 12'h008;
    localparam ADDR_OFFSET0 = 12'h00C;
    localparam ADDR_OFFSET1 = 12'h010;
    localparam ADDR_APPLY = 12'h014;
    localparam ADDR_EQ_COEF = 12'h020;
    localparam ADDR_MEM_SELECT = 12'h040;
    localparam ADDR_MEM_ADDRESS = 12'h044;
    localparam ADDR_MEM_WDATA_LO = 12'h048;
    localparam ADDR_MEM_WDATA_HI = 12'h04C;
    localparam ADDR_MEM_COMMAND = 12'h058;

    localparam BIT_CMD_ERROR = 2;
    localparam BIT_MEM_BUSY = 6;
    localparam BIT_CORE_RESET = 8;
    localparam BIT_PHASE_FALLING = 20;
    localparam BIT_SATURATED = 22;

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
    reg [15:0] odd_mem [0:DEPTH-1];
    reg [3:0] flag_mem [0:DEPTH-1];
    reg [63:0] set_mem [0:127];
    reg [15:0] eq_mem [0:7];
    reg [15:0] offset_mem [0:1];
    integer pairs;
    integer model_first;
    integer model_last;
    integer taps;
    integer coefs;

    // run settings
    reg [8*16-1:0] test_name;
    reg [8*40-1:0] stimulus_case;
    reg [8*40-1:0] flag_case;
    reg [8*120-1:0] file_name;
    real period;
    real pclk_period;

    // clock edges
    integer core_count;
    real core_time;
    integer adc_count;
    integer pclk_count;
    real pclk_rise [0:EDGES-1];

    // converter side
    integer adc_pair;
    integer adc_target;
    reg adc_assert_request;
    reg adc_release_request;
    reg adc_rewind_request;
    integer ring_tag [0:RING-1];
    integer ring_pair [0:RING-1];
    integer sampled_at [0:DEPTH-1];
    integer first_n96;
    integer apb_release_core;

    // output side
    integer lat;
    reg lat_known;
    reg framing_exact;
    integer last_pair;
    integer valid_count;
    integer hidden_count;
    integer boundary_count;
    integer first_set_pair;
    reg [11:0] first_set_d0;
    reg [11:0] first_set_d1;
    integer forbid_lo;
    integer forbid_hi;
    integer stop_edge;
    reg [11:0] stop_d0;
    reg stop_vld;
    integer set_early;
    integer set_late;
    integer reset_edges;
    integer core_low;

    // expected OUT_SATURATED, as times of the core's set and clear
    real must_time;
    real may_time;
    real zero_time;
    real window_first;
    reg clear_open;
    reg strict_one;
    integer zero_reads;
    integer one_reads;
    reg seen_one;
    integer previous_edge;
    reg previous_bit;
    reg [4:0] sticky_expect;
    integer other_guard;

    // apb master
    reg apb_req;
    integer apb_req_reads;
    reg apb_req_write;
    reg [11:0] apb_req_address;
    reg [31:0] apb_req_wdata;
    reg [31:0] apb_rsp_data;
    reg [31:0] apb_rsp_first;
    reg apb_rsp_error;
    integer apb_rsp_edge;
    real apb_setup_time;
    reg apb_idle;
    reg polling;
    integer poll_count;

    task fail;
        input [8*80-1:0] reason;
        begin
            $display("BENCH FAIL %0s", reason);
            $finish;
        end
    endtask

    // clocks, clk_adc 0.3 periods after clk_core
    initial begin : core_clock
        clk_core = 1'b0;
        #0.01;
        #(period * 0.5 - 0.01);
        forever begin
            clk_core = 1'b1;
            #(period * 0.5);
            clk_core = 1'b0;
            #(period * 0.5);
        end
    end

    initial begin : adc_clock
        clk_adc = 1'b0;
        #0.01;
        #(period * 0.8 - 0.01);
        forever begin
            clk_adc = 1'b1;
            #(period * 0.5);
            clk_adc = 1'b0;
            #(period * 0.5);
        end
    end

    initial begin : apb_clock
        pclk = 1'b0;
        #3.3;
        forever begin
            #(pclk_period * 0.5);
            pclk = 1'b1;
            #(pclk_period * 0.5);
            pclk = 1'b0;
        end
    end

    always @(posedge pclk) begin
        pclk_count = pclk_count + 1;
        pclk_rise[pclk_count % EDGES] = $realtime;
    end

    always @(posedge clk_core) begin
        core_count = core_count + 1;
        core_time = $realtime;
        #(period * 0.25);
        output_monitor;
    end

    // converter side, pair adc_pair is on the ports at each rising edge
    always @(posedge clk_adc) begin
        adc_count = adc_count + 1;
        ring_tag[adc_count % RING] = adc_count;
        ring_pair[adc_count % RING] = (rst_adc_n === 1'b1) ? adc_pair : NO_PAIR;
        if (rst_adc_n === 1'b1 && adc_pair >= 0 && adc_pair < DEPTH) sampled_at[adc_pair] = adc_count;
        if (rst_adc_n === 1'b1 && adc_pair == 96 && first_n96 < 0) first_n96 = adc_count;
    end

    always @(negedge clk_adc) begin : adc_drive
        reg [23:0] word;
        if (adc_assert_request) begin
            adc_assert_request = 1'b0;
            rst_adc_n = 1'b0;
        end
        // the third rising edge with rst_adc_n high takes the first pair
        if (adc_release_request) begin
            adc_release_request = 1'b0;
            rst_adc_n = 1'b1;
            adc_pair = adc_target - 3;
        end
        if (adc_rewind_request) begin
            adc_rewind_request = 1'b0;
            adc_pair = adc_target - 1;
        end
        adc_pair = adc_pair + 1;
        word = (adc_pair >= 0 && adc_pair < pairs) ? adc_mem[adc_pair] : 24'd0;
        adc_d0 = word[9:0];
        adc_d1 = word[19:10];
    end

    // 2 clipped, 0 not clipped, 1 unknown to the model
    // after a restart the framing moves, and only the flag taken over every framing holds for the odd lane
    function integer clip_class;
        input integer p;
        begin
            if (p < 96 || p >= pairs) clip_class = 1;
            else if (framing_exact && flag_mem[p][2]) clip_class = (flag_mem[p][0] || flag_mem[p][1]) ? 2 : 0;
            else if (framing_exact && p > model_last) clip_class = flag_mem[p][0] ? 2 : 1;
            else if (!framing_exact && p > pairs - 160) clip_class = flag_mem[p][0] ? 2 : 1;
            else clip_class = (flag_mem[p][0] || flag_mem[p][3]) ? 2 : 0;
        end
    endfunction

    task output_monitor;
        integer n;
        integer p;
        integer clip;
        begin
            if (rst_core_n === 1'b0) begin
                reset_edges = reset_edges + 1;
                core_low = core_low + 1;
            end else begin
                reset_edges = 0;
                core_low = 0;
            end

            // the set of a pair reaches the core at the second edge after the one that presented it,
            // and core reset clears the bit at the second edge after its fall
            if (reset_edges < 2) begin
                if (set_late == 2) record_set(core_time, 1'b1);
                else if (set_late == 1) record_set(core_time, 1'b0);
            end
            if (reset_edges == 2) core_clear(core_time);
            set_late = set_early;
            set_early = 0;

            n = core_count - lat;
            p = NO_PAIR;
            if (lat_known && n >= 0 && ring_tag[n % RING] == n) p = ring_pair[n % RING];

            if (core_count == stop_edge) begin
                stop_d0 = out_d0;
                stop_vld = out_vld;
            end

            // nothing is judged before reset has acted
            if (core_count <= 8) begin
            end else if (out_vld === 1'b1) begin
                if (!lat_known) begin
                    if (first_n96 < 0) fail("valid pair before pair 96 was sampled");
                    lat = core_count - first_n96;
                    lat_known = 1'b1;
                    p = 96;
                    $display("%0.1f ns: first valid pair, latency %0d cycles", $realtime, lat);
                    if (lat < 317 || lat > 520) fail("latency outside 317 to 520 cycles");
                end
                if (core_low >= 3) fail("out_vld high during core reset");
                if (p == NO_PAIR || p < 0) begin
                    $display("ERROR %0.1f ns: valid output at cycle %0d maps to no sampled pair", $realtime, core_count);
                    fail("valid output of no sampled pair");
                end
                valid_count = valid_count + 1;
                if (p >= forbid_lo && p <= forbid_hi) begin
                    $display("ERROR %0.1f ns: pair %0d presented valid, its frame was in flight at a stop or reset", $realtime, p);
                    fail("valid pair of a frame in flight");
                end
                if (p < pairs) begin
                    last_pair = p;
                    if (out_d0 !== even_mem[p][11:0]) begin
                        $display("ERROR %0.1f ns: pair %0d out_d0 %h, expected %h", $realtime, p, out_d0, even_mem[p][11:0]);
                        fail("out_d0 differs from the model");
                    end
                    if (framing_exact && flag_mem[p][2] && out_d1 !== odd_mem[p][11:0]) begin
                        $display("ERROR %0.1f ns: pair %0d out_d1 %h, expected %h", $realtime, p, out_d1, odd_mem[p][11:0]);
                        fail("out_d1 differs from the model");
                    end
                end
                clip = clip_class(p);
                if (clip == 0 && (out_d0 == 12'h7ff || out_d0 == 12'h800 || out_d1 == 12'h7ff || out_d1 == 12'h800))
                    boundary_count = boundary_count + 1;
                if (clip == 2 && first_set_pair < 0) begin
                    first_set_pair = p;
                    first_set_d0 = out_d0;
                    first_set_d1 = out_d1;
                    $display("%0.1f ns: pair %0d, the first clipped pair presented valid since the last clear, out_d0 %h out_d1 %h",
                             $realtime, p, out_d0, out_d1);
                end
                if (core_low == 0) set_early = clip;
            end else begin
                if (out_vld !== 1'b0) fail("out_vld unknown");
                if (rst_core_n === 1'b1 && out_d0 == 12'h7ff) hidden_count = hidden_count + 1;
            end
        end
    endtask

    // expected OUT_SATURATED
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
            seen_one = 1'b0;
            sticky_expect = 5'd0;
            other_guard = pclk_count + 6;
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

    task status_check;
        input [31:0] data;
        input integer r;
        integer expected;
        begin
            expected = expected_bit(r);
            if (data[31:23] !== 9'd0) begin
                $display("ERROR %0.1f ns: STATUS %h has unused bits set", $realtime, data);
                fail("STATUS unused bits");
            end
            if (r >= other_guard && data[4:0] !== sticky_expect) begin
                $display("ERROR %0.1f ns: STATUS sticky bits 4:0 read %b, expected %b", $realtime, data[4:0], sticky_expect);
                fail("other sticky bits disturbed");
            end
            if (expected != 2 && data[BIT_SATURATED] !== expected[0]) begin
                $display("ERROR %0.1f ns: OUT_SATURATED reads %b, expected %0d (core set %0.1f ns, possible set %0.1f ns, core clear %0.1f ns, pclk edge %0d)",
                         $realtime, data[BIT_SATURATED], expected, must_time, may_time, zero_time, r);
                if (expected == 1) fail("OUT_SATURATED not set");
                else fail("OUT_SATURATED set early or not cleared");
            end
            if (expected == 0) zero_reads = zero_reads + 1;
            if (expected == 1) one_reads = one_reads + 1;
            if (must_time >= 0.0 && !seen_one && data[BIT_SATURATED] === 1'b1 && previous_bit === 1'b0) begin
                seen_one = 1'b1;
                $display("%0.1f ns: OUT_SATURATED first reads 1 in a read registered at pclk edge %0d after the core set, the read before at edge %0d read %b",
                         $realtime, edges_since(must_time, r), edges_since(must_time, previous_edge), previous_bit);
            end
            previous_edge = r;
            previous_bit = data[BIT_SATURATED];
        end
    endtask

    // apb master, serving requests and polling STATUS in between
    task transfer;
        input write;
        input [11:0] address;
        input [31:0] wdata;
        integer waits;
        reg aborted;
        reg clearing;
        begin
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= write;
            apb_paddr <= address;
            apb_pwdata <= wdata;
            apb_setup_time = $realtime;
            clearing = write && address == ADDR_STATUS && wdata[BIT_SATURATED];
            if (clearing) begin
                clear_open = 1'b1;
                window_first = -1.0;
            end
            @(posedge pclk);
            apb_penable <= 1'b1;
            @(negedge pclk);
            waits = 0;
            aborted = 1'b0;
            while (apb_pready !== 1'b1 && !aborted) begin
                if (apb_presetn !== 1'b1) aborted = 1'b1;
                else begin
                    waits = waits + 1;
                    if (waits == 2000) fail("apb transfer never completes");
                    @(negedge pclk);
                end
            end
            apb_rsp_edge = pclk_count;
            apb_rsp_data = apb_prdata;
            apb_rsp_error = (apb_pslverr === 1'b1) || aborted;
            if (!aborted && (^{apb_prdata, apb_pslverr}) === 1'bx) fail("unknown apb_prdata or apb_pslverr");
            if (clearing) begin
                clear_open = 1'b0;
                if (!apb_rsp_error) begin
                    must_time = -1.0;
                    may_time = window_first;
                    seen_one = 1'b0;
                end else if (window_first >= 0.0 && may_time < 0.0) may_time = window_first;
            end
            if (!write && address == ADDR_STATUS && !aborted) status_check(apb_rsp_data, apb_rsp_edge);
            @(posedge pclk);
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
        end
    endtask

    initial begin : apb_master
        #0.005;
        forever begin
            if (apb_req) begin
                apb_idle = 1'b0;
                transfer(apb_req_write, apb_req_address, apb_req_wdata);
                if (apb_req_reads == 2) begin
                    apb_rsp_first = apb_rsp_data;
                    transfer(apb_req_write, apb_req_address, apb_req_wdata);
                end
                apb_req = 1'b0;
            end else if (polling && apb_presetn === 1'b1) begin
                apb_idle = 1'b0;
                transfer(1'b0, ADDR_STATUS, 32'd0);
                poll_count = poll_count + 1;
            end else begin
                apb_idle = 1'b1;
                @(posedge pclk);
            end
        end
    end

    task access;
        input write;
        input [11:0] address;
        input [31:0] wdata;
        output [31:0] rdata;
        output error;
        begin
            apb_req_write = write;
            apb_req_address = address;
            apb_req_wdata = wdata;
            apb_req_reads = 1;
            apb_req = 1'b1;
            wait (!apb_req);
            rdata = apb_rsp_data;
            error = apb_rsp_error;
        end
    endtask

    task write_reg;
        input [11:0] address;
        input [31:0] data;
        reg [31:0] rdata;
        reg error;
        begin
            access(1'b1, address, data, rdata, error);
            if (error) fail("register write refused");
        end
    endtask

    task read_reg;
        input [11:0] address;
        output [31:0] data;
        reg error;
        begin
            access(1'b0, address, 32'd0, data, error);
            if (error) fail("register read refused");
        end
    endtask

    task command;
        input [11:0] address;
        input [31:0] data;
        input refusal;
        reg [31:0] rdata;
        reg error;
        begin
            access(1'b1, address, data, rdata, error);
            if (error !== refusal) begin
                $display("ERROR %0.1f ns: command to %h (data %h) %0s", $realtime, address, data, error ? "refused" : "accepted");
                fail("command outcome");
            end
            if (error) sticky_expect[BIT_CMD_ERROR] = 1'b1;
            else if (address == ADDR_STATUS) sticky_expect = sticky_expect & ~data[4:0];
            other_guard = apb_rsp_edge + 4;
        end
    endtask

    task wait_status;
        input integer bit_index;
        input value;
        input integer reads;
        reg [31:0] data;
        integer i;
        reg done;
        begin
            done = 1'b0;
            for (i = 0; i < reads && !done; i = i + 1) begin
                read_reg(ADDR_STATUS, data);
                if (data[bit_index] === value) done = 1'b1;
            end
            if (!done) begin
                $display("ERROR %0.1f ns: STATUS bit %0d did not read %b in %0d reads", $realtime, bit_index, value, reads);
                fail("STATUS bit never reached its value");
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
                fail("OUT_SATURATED value");
            end
        end
    endtask

    task pause_polling;
        begin
            polling = 1'b0;
            wait (apb_idle);
        end
    endtask

    // a STATUS read set up at the first pclk edge after a release, judged on OUT_SATURATED
    task first_read;
        input real release_time;
        input value;
        input [8*40-1:0] label;
        reg [31:0] data;
        begin
            read_reg(ADDR_STATUS, data);
            if (apb_setup_time <= release_time || apb_setup_time > release_time + pclk_period) begin
                $display("ERROR: the read after %0s started at %0.1f ns, the release was at %0.1f ns", label, apb_setup_time,
                         release_time);
                fail("first read after a release started late");
            end
            $display("%0.1f ns: first read after %0s, set up at %0.1f ns, %0.1f ns after the release, STATUS %h",
                     $realtime, label, apb_setup_time, apb_setup_time - release_time, data);
            if (data[BIT_SATURATED] !== value) begin
                $display("ERROR: OUT_SATURATED reads %b in the first read after %0s, expected %b", data[BIT_SATURATED], label, value);
                fail("first read after a release");
            end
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
            limit = core_count + 20000;
            while (!(lat_known && last_pair >= p) && core_count < limit) @(negedge clk_core);
            if (core_count >= limit) begin
                $display("ERROR %0.1f ns: pair %0d never reached the output", $realtime, p);
                fail("pair never reached the output");
            end
        end
    endtask

    task wait_first_set;
        integer limit;
        begin
            limit = core_count + 20000;
            while (first_set_pair < 0 && core_count < limit) @(negedge clk_core);
            if (first_set_pair < 0) fail("no clipped pair presented valid");
            // the read that sees it is registered no later than the fourth pclk edge after the set
            wait_cycles(60);
        end
    endtask

    // two back-to-back STATUS reads, registered at the given pclk edge after the predicted set of pair p
    // and three edges later; the prediction holds only if no stop or reset comes before p is presented
    task aim_reads;
        input integer p;
        input integer first_edge;
        real set_time;
        real edge_time;
        real setup;
        begin
            while (!(rst_adc_n && adc_pair > p)) @(negedge clk_core);
            set_time = (sampled_at[p] + lat + 2 - 0.5) * period;
            edge_time = pclk_rise[pclk_count % EDGES];
            while (edge_time <= set_time) edge_time = edge_time + pclk_period;
            setup = edge_time + (first_edge - 3) * pclk_period;
            pause_polling;
            if (setup - 0.5 * pclk_period < $realtime) fail("aimed reads planned too late");
            #(setup - 0.5 * pclk_period - $realtime);
            apb_req_write = 1'b0;
            apb_req_address = ADDR_STATUS;
            apb_req_wdata = 32'd0;
            apb_req_reads = 2;
            apb_req = 1'b1;
            wait (!apb_req);
            $display("%0.1f ns: reads registered at pclk edges %0d and %0d after the set of pair %0d at %0.1f ns return %b and %b",
                     $realtime, first_edge, first_edge + 3, p, set_time, apb_rsp_first[BIT_SATURATED], apb_rsp_data[BIT_SATURATED]);
            if (edges_since(set_time, apb_rsp_edge) != first_edge + 3) fail("aimed reads missed their edges");
            if (apb_rsp_first[BIT_SATURATED] !== 1'b0 || apb_rsp_data[BIT_SATURATED] !== 1'b1) fail("aimed reads");
            polling = 1'b1;
        end
    endtask

    // model's first valid clipped pair from pair p on, in the case's framing
    function integer model_next;
        input integer p;
        integer i;
        begin
            model_next = -1;
            for (i = pairs - 1; i >= p; i = i - 1)
                if (flag_mem[i][2] && (flag_mem[i][0] || flag_mem[i][1])) model_next = i;
        end
    endfunction

    task check_first_set;
        input integer expected;
        begin
            $display("first clipped valid pair %0d, model %0d", first_set_pair, expected);
            if (first_set_pair != expected) fail("first clipped valid pair differs from the model");
        end
    endtask

    task clear_saturated;
        begin
            command(ADDR_STATUS, 32'd1 << BIT_SATURATED, 1'b0);
            first_set_pair = -1;
        end
    endtask

    // boot sequence
    task boot_core;
        reg [31:0] data;
        begin
            repeat (3) @(posedge pclk);
            @(negedge pclk);
            apb_presetn = 1'b1;
            apb_release_core = core_count;
            repeat (2) @(posedge pclk);
            @(negedge clk_core);
            rst_core_n = 1'b1;
            wait_status(BIT_CORE_RESET, 1'b0, 20);
            read_reg(ADDR_ID, data);
            taps = data[15:8];
            coefs = (taps + 1) / 2;
            if (data[31:16] !== 16'h5449 || taps < 7 || taps > 15) fail("ID");
            read_reg(ADDR_STATUS, data);
            if ((data & ~(32'd1 << BIT_PHASE_FALLING)) !== 32'd0) begin
                $display("ERROR: STATUS reads %h after boot", data);
                fail("STATUS after boot");
            end
        end
    endtask

    task load_set;
        input integer hardware_set;
        integer k;
        begin
            write_reg(ADDR_MEM_SELECT, hardware_set);
            for (k = 0; k < 128; k = k + 1) begin
                write_reg(ADDR_MEM_ADDRESS, k);
                write_reg(ADDR_MEM_WDATA_LO, set_mem[k][31:0]);
                write_reg(ADDR_MEM_WDATA_HI, set_mem[k][63:32]);
                wait_status(BIT_MEM_BUSY, 1'b0, 50);
                command(ADDR_MEM_COMMAND, 32'd1, 1'b0);
            end
            wait_status(BIT_MEM_BUSY, 1'b0, 50);
        end
    endtask

    task configure;
        input integer hardware_set;
        integer j;
        begin
            write_reg(ADDR_OFFSET0, {{20{offset_mem[0][11]}}, offset_mem[0][11:0]});
            write_reg(ADDR_OFFSET1, {{20{offset_mem[1][11]}}, offset_mem[1][11:0]});
            for (j = 0; j < coefs; j = j + 1)
                write_reg(ADDR_EQ_COEF + 4 * j, {{16{eq_mem[j][15]}}, eq_mem[j]});
            write_reg(ADDR_CONTROL, hardware_set);
            command(ADDR_APPLY, 32'd0, 1'b0);
        end
    endtask

    task start_stream;
        begin
            while (core_count < apb_release_core + 320) @(negedge clk_core);
            adc_target = 0;
            adc_release_request = 1'b1;
            wait (!adc_release_request);
            polling = 1'b1;
        end
    endtask

    task boot_stream;
        input integer hardware_set;
        begin
            boot_core;
            load_set(hardware_set);
            configure(hardware_set);
            start_stream;
        end
    endtask

    // runs
    task run_odd;
        begin
            boot_stream(1);
            write_reg(ADDR_MEM_SELECT, 10);
            command(ADDR_MEM_COMMAND, 32'd0, 1'b1);

            // odd lane clips from the model's first valid clipped pair
            aim_reads(model_first, 1);
            wait_first_set;
            check_first_set(model_first);
            expect_saturated(1'b1);
            wait_pair_out(1700);

            // each sticky bit clears alone
            command(ADDR_STATUS, 32'd1 << BIT_CMD_ERROR, 1'b0);
            expect_saturated(1'b1);
            clear_saturated;
            expect_saturated(1'b0);
            command(ADDR_MEM_COMMAND, 32'd0, 1'b1);
            clear_saturated;
            expect_saturated(1'b0);

            // no clipped pair follows
            wait_pair_out(model_last);
            if (model_next(1700) >= 0) fail("the case clips after pair 1700");
            expect_saturated(1'b0);
        end
    endtask

    task run_even;
        integer stop_pair;
        integer stop_cycles;
        integer target;
        integer seen;
        integer i;
        begin
            boot_stream(1);

            // the first frame clips with out_vld low, samples on 0x7ff and 0x800 exactly do not clip
            wait_pair_out(700);
            seen = hidden_count;
            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low, %0d valid samples were exactly 0x7ff or 0x800",
                     seen, boundary_count);
            if (seen < 90 || boundary_count < 70) fail("too few hidden or boundary samples");
            aim_reads(model_first, 2);
            wait_first_set;
            check_first_set(model_first);
            wait_pair_out(900);
            clear_saturated;
            expect_saturated(1'b0);

            // a stop whose last edge presents the clipped pair 1400 with out_vld high, which sets the bit,
            // and out_d0 then holds it with out_vld low; pairs up to 2100 clip and must stay invalid
            stop_pair = 1400;
            stop_cycles = 2100 - 40 - stop_pair - lat;
            if (model_next(901) != stop_pair || stop_cycles < 200) fail("stop plan");
            while (!(rst_adc_n && adc_pair > stop_pair)) @(negedge clk_core);
            target = sampled_at[stop_pair] + lat;
            if (core_count >= target - 1) fail("stop scheduled too late");
            forbid_lo = stop_pair + 1;
            forbid_hi = 2100;
            stop_edge = target;
            seen = hidden_count;
            while (core_count < target - 1) @(negedge clk_core);
            run = 1'b0;
            wait_cycles(8);
            $display("%0.1f ns: the last edge before the stop presented out_d0 %h with out_vld %b", $realtime, stop_d0, stop_vld);
            if (stop_d0 !== even_mem[stop_pair][11:0]) fail("the last edge before the stop did not present pair 1400");
            if (stop_vld !== 1'b1 || first_set_pair != stop_pair) fail("pair 1400 at the edge run_q falls did not set the bit");
            clear_saturated;
            expect_saturated(1'b0);
            while (core_count < target + stop_cycles) @(negedge clk_core);
            run = 1'b1;
            $display("%0.1f ns: run low for %0d edges", $realtime, stop_cycles + 1);

            wait_pair_out(2300);
            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low over the stop and restart", hidden_count - seen);
            if (hidden_count - seen < 300) fail("too few hidden samples over the stop");
            expect_saturated(1'b0);
            forbid_lo = NO_PAIR;
            forbid_hi = NO_PAIR;

            // every valid pair clips, so clears meet a set
            aim_reads(model_next(2101), 1);
            wait_first_set;
            check_first_set(model_next(2101));
            wait_pair_out(2700);
            strict_one = 1'b1;
            // each pass takes under 300 cycles, so the last ends before pair 4095
            i = 0;
            while (last_pair < 3700) begin
                command(ADDR_STATUS, 32'd1 << BIT_SATURATED, 1'b0);
                expect_saturated(1'b1);
                command(ADDR_STATUS, 32'h0000_001F, 1'b0);
                wait_cycles(7 + 13 * (i % 4));
                i = i + 1;
            end
            strict_one = 1'b0;
            $display("%0d clears while every valid pair clips, each followed by a read of 1", i);
            if (i < 4) fail("too few clears during clipping");

            wait_pair_out(4200);
            clear_saturated;
            expect_saturated(1'b0);
            wait_pair_out(model_last);
            expect_saturated(1'b0);
        end
    endtask

    // one odd sample clips in each event, frame B then frame A, each positive then negative
    task run_odd_halves;
        integer event_index;
        integer from;
        integer expected;
        reg frame_b;
        reg [11:0] clipped_to;
        begin
            boot_stream(1);
            from = 0;
            for (event_index = 0; event_index < 4; event_index = event_index + 1) begin
                expected = model_next(from);
                if (expected < 0) fail("the case has too few clipped pairs");
                aim_reads(expected, 1);
                wait_first_set;
                check_first_set(expected);
                frame_b = (expected + 32) % 128 < 64;
                clipped_to = event_index[0] ? 12'h800 : 12'h7ff;
                $display("event %0d: pair %0d in frame %0s, out_d0 %h out_d1 %h", event_index, expected, frame_b ? "B" : "A",
                         first_set_d0, first_set_d1);
                if (frame_b !== !event_index[1] || first_set_d1 !== clipped_to || flag_mem[expected][0])
                    fail("the clipped pair is not in the planned half or sign");
                expect_saturated(1'b1);
                wait_pair_out(expected + 100);
                clear_saturated;
                expect_saturated(1'b0);
                from = expected + 1;
            end

            wait_pair_out(model_last);
            if (model_next(from) >= 0) fail("the case clips after its fourth event");
            expect_saturated(1'b0);
        end
    endtask

    task run_workload;
        begin
            boot_stream(1);
            wait_pair_out(2400);
            @(negedge clk_core);
            run = 1'b0;
            wait_cycles(511);
            @(negedge clk_core);
            run = 1'b1;
            wait_pair_out(model_last);
            if (model_first >= 0) fail("the workload case clips");
            expect_saturated(1'b0);
        end
    endtask

    task run_reset_core;
        integer fall;
        integer seen;
        real release_time;
        reg [31:0] data;
        begin
            boot_stream(2);
            aim_reads(model_first, 1);
            wait_first_set;
            check_first_set(model_first);
            wait_pair_out(1000);
            expect_saturated(1'b1);

            // core reset for 15 pclk cycles with the bit set
            pause_polling;
            @(negedge clk_core);
            rst_core_n = 1'b0;
            fall = core_count;
            framing_exact = 1'b0;
            wait_cycles(60);
            read_reg(ADDR_STATUS, data);
            if (data[BIT_CORE_RESET] !== 1'b1 || data[BIT_SATURATED] !== 1'b0) begin
                $display("ERROR: STATUS reads %h during core reset", data);
                fail("STATUS during core reset");
            end
            // the write side holds while the core is in reset, so the stream starts after pair 2600
            if (core_count >= fall + 140) fail("core reset plan");
            while (core_count < fall + 140) @(negedge clk_core);
            adc_target = 2600;
            adc_rewind_request = 1'b1;
            while (core_count < fall + 150) @(negedge clk_core);
            rst_core_n = 1'b1;
            release_time = $realtime;
            seen = hidden_count;
            first_read(release_time, 1'b0, "core reset");

            // the bit stays clear through the unloaded and invalid frames, which clip
            polling = 1'b1;
            wait_status(BIT_CORE_RESET, 1'b0, 20);
            wait_cycles(300);
            command(ADDR_APPLY, 32'd0, 1'b0);
            wait_first_set;
            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low, first clipped valid pair %0d after the core reset",
                     hidden_count - seen, first_set_pair);
            if (hidden_count - seen < 64) fail("too few hidden samples after the core reset");
            if (first_set_pair < 2600 + 96) fail("set before the first valid frame after core reset");
            expect_saturated(1'b1);

            // the shortest core reset after which the first read must return 0, 32 ns
            pause_polling;
            @(negedge clk_core);
            rst_core_n = 1'b0;
            fall = core_count;
            while (core_count < fall + 32) @(negedge clk_core);
            rst_core_n = 1'b1;
            release_time = $realtime;
            first_read(release_time, 1'b0, "a core reset of 32 ns");
            polling = 1'b1;
            wait_status(BIT_CORE_RESET, 1'b0, 20);
            wait_cycles(200);
        end
    endtask

    task run_reset_adc;
        real release_time;
        integer seen;
        begin
            boot_stream(3);
            aim_reads(model_first, 2);
            wait_first_set;
            check_first_set(model_first);
            wait_pair_out(900);

            // converter reset with the bit set
            adc_assert_request = 1'b1;
            wait (!adc_assert_request);
            wait_cycles(100);
            expect_saturated(1'b1);
            pause_polling;
            // clk_adc falls on pclk edges every tenth cycle, so release a nanosecond after one
            @(posedge pclk);
            #0.5;
            adc_target = 1000;
            adc_release_request = 1'b1;
            wait (!adc_release_request);
            release_time = $realtime;
            framing_exact = 1'b0;
            first_read(release_time, 1'b1, "converter reset");
            polling = 1'b1;
            wait_pair_out(1150);
            clear_saturated;

            // converter reset with clipped pairs in flight, then a restart into clipped pairs
            while (!(rst_adc_n && adc_pair > 1650)) @(negedge clk_core);
            forbid_lo = 1400;
            forbid_hi = 1700;
            seen = hidden_count;
            adc_assert_request = 1'b1;
            wait (!adc_assert_request);
            wait_cycles(400);
            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low while rst_adc_n was low", hidden_count - seen);
            if (hidden_count - seen < 50) fail("too few hidden samples from frames in flight");
            expect_saturated(1'b0);
            pause_polling;
            // clk_adc falls on pclk edges every tenth cycle, so release a nanosecond after one
            @(posedge pclk);
            #0.5;
            adc_target = 2600;
            adc_release_request = 1'b1;
            wait (!adc_release_request);
            release_time = $realtime;
            seen = hidden_count;
            first_read(release_time, 1'b0, "converter reset");
            polling = 1'b1;
            aim_reads(2600 + 96, 1);
            wait_first_set;
            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low after the restart", hidden_count - seen);
            if (hidden_count - seen < 90) fail("too few hidden samples after the converter reset");
            check_first_set(2600 + 96);
            expect_saturated(1'b1);
        end
    endtask

    task apb_reset;
        input integer hold;
        input value;
        real release_time;
        begin
            pause_polling;
            @(negedge pclk);
            apb_presetn = 1'b0;
            repeat (hold) @(negedge pclk);
            apb_presetn = 1'b1;
            release_time = $realtime;
            first_read(release_time, value, "apb reset");
            polling = 1'b1;
        end
    endtask

    task run_reset_apb;
        real release_time;
        begin
            boot_stream(4);
            aim_reads(model_first, 1);
            wait_first_set;
            check_first_set(model_first);
            wait_pair_out(900);

            apb_reset(4, 1'b1);
            clear_saturated;
            apb_reset(4, 1'b0);

            // the bit is set while the apb side is in reset
            wait_pair_out(1300);
            pause_polling;
            @(negedge pclk);
            apb_presetn = 1'b0;
            wait_pair_out(1500);
            @(negedge pclk);
            apb_presetn = 1'b1;
            release_time = $realtime;
            if (first_set_pair != model_next(901)) fail("no clipped pair during the apb reset");
            first_read(release_time, 1'b1, "apb reset");
            polling = 1'b1;
            wait_cycles(200);
        end
    endtask

    // case files
    task load_case;
        integer i;
        begin
            for (i = 0; i < DEPTH; i = i + 1) begin
                adc_mem[i] = 24'hFFFFFF;
                even_mem[i] = 16'hFFFF;
                odd_mem[i] = 16'hFFFF;
                flag_mem[i] = 4'hF;
                sampled_at[i] = -1;
            end
            $sformat(file_name, "tests/cases/%0s/adc.hex", stimulus_case);
            $readmemh(file_name, adc_mem);
            $sformat(file_name, "tests/cases/%0s/even.hex", stimulus_case);
            $readmemh(file_name, even_mem);
            $sformat(file_name, "tests/cases/%0s/odd_set0.hex", stimulus_case);
            $readmemh(file_name, odd_mem);
            $sformat(file_name, "tests/cases/%0s/set0.hex", stimulus_case);
            $readmemh(file_name, set_mem);
            $sformat(file_name, "tests/cases/%0s/eq.hex", stimulus_case);
            $readmemh(file_name, eq_mem);
            $sformat(file_name, "tests/cases/%0s/offset.hex", stimulus_case);
            $readmemh(file_name, offset_mem);
            $sformat(file_name, "tests/cases/%0s/saturated.hex", flag_case);
            $readmemh(file_name, flag_mem);
            pairs = 0;
            while (pairs < DEPTH && adc_mem[pairs] != 24'hFFFFFF) pairs = pairs + 1;
            if (pairs < 1024 || even_mem[pairs - 1] == 16'hFFFF || odd_mem[pairs - 1] == 16'hFFFF || flag_mem[pairs - 1] == 4'hF
                || (^set_mem[127]) === 1'bx || (^eq_mem[7]) === 1'bx)
                fail("case files missing or incomplete");
            model_last = -1;
            for (i = 0; i < pairs; i = i + 1)
                if (flag_mem[i][2]) model_last = i;
            model_first = model_next(0);
            $display("run %0s: %0d pairs from %0s, first valid clipped pair %0d, model valid to pair %0d", test_name, pairs,
                     stimulus_case, model_first, model_last);
        end
    endtask

    initial begin : bench_state
        integer i;
        if (!$value$plusargs("test=%s", test_name)) test_name = "odd";
        if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
        pclk_period = 10.0;
        core_count = 0;
        core_time = 0.0;
        adc_count = 0;
        pclk_count = 0;
        for (i = 0; i < EDGES; i = i + 1) pclk_rise[i] = 0.0;
        for (i = 0; i < RING; i = i + 1) begin
            ring_tag[i] = -1;
            ring_pair[i] = NO_PAIR;
        end
        adc_pair = -1000;
        adc_target = 0;
        adc_assert_request = 1'b0;
        adc_release_request = 1'b0;
        adc_rewind_request = 1'b0;
        first_n96 = -1;
        apb_release_core = 0;
        lat = 0;
        lat_known = 1'b0;
        framing_exact = 1'b1;
        last_pair = NO_PAIR;
        valid_count = 0;
        hidden_count = 0;
        boundary_count = 0;
        first_set_pair = -1;
        first_set_d0 = 12'd0;
        first_set_d1 = 12'd0;
        forbid_lo = NO_PAIR;
        forbid_hi = NO_PAIR;
        stop_edge = -1;
        stop_d0 = 12'd0;
        stop_vld = 1'b0;
        set_early = 0;
        set_late = 0;
        reset_edges = 0;
        core_low = 0;
        must_time = -1.0;
        may_time = -1.0;
        zero_time = -1.0;
        window_first = -1.0;
        clear_open = 1'b0;
        strict_one = 1'b0;
        zero_reads = 0;
        one_reads = 0;
        seen_one = 1'b0;
        previous_edge = 0;
        previous_bit = 1'b0;
        sticky_expect = 5'd0;
        other_guard = 0;
        apb_req = 1'b0;
        apb_req_reads = 1;
        apb_req_write = 1'b0;
        apb_req_address = 12'd0;
        apb_req_wdata = 32'd0;
        apb_rsp_data = 32'd0;
        apb_rsp_first = 32'd0;
        apb_rsp_error = 1'b0;
        apb_rsp_edge = 0;
        apb_setup_time = 0.0;
        apb_idle = 1'b0;
        polling = 1'b0;
        poll_count = 0;
        taps = 7;
        coefs = 4;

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

    initial begin : main
        #0.001;
        if (test_name == "odd") stimulus_case = "out_saturated_odd";
        else if (test_name == "odd_halves") stimulus_case = "out_saturated_odd_halves";
        else if (test_name == "workload") stimulus_case = "workload";
        else stimulus_case = "out_saturated_even";
        flag_case = (test_name == "workload") ? "out_saturated_workload" : stimulus_case;
        load_case;

        if (test_name == "odd") run_odd;
        else if (test_name == "odd_halves") run_odd_halves;
        else if (test_name == "even") run_even;
        else if (test_name == "workload") run_workload;
        else if (test_name == "reset_core") run_reset_core;
        else if (test_name == "reset_adc") run_reset_adc;
        else if (test_name == "reset_apb") run_reset_apb;
        else fail("unknown test");

        $display("%0d valid pairs, %0d STATUS polls, OUT_SATURATED judged 0 in %0d reads and 1 in %0d, latency %0d cycles",
                 valid_count, poll_count, zero_reads, one_reads, lat);
        if (zero_reads < 20) fail("too few reads judged 0");
        if (one_reads < 3 && test_name != "workload") fail("too few reads judged 1");
        $display("BENCH PASS");
        $finish;
    end

    initial begin : watchdog
        #300000;
        fail("watchdog");
    end

endmodule
