diff -ruN a/tb/auckland_tic_tb.v b/tb/auckland_tic_tb.v
--- a/tb/auckland_tic_tb.v	2026-12-23 08:58:46.205870545 +0000
+++ b/tb/auckland_tic_tb.v	2026-12-23 08:58:46.207747466 +0000
@@ -269,6 +269,53 @@
     reg [7:0] loaded_sets;
     integer snap_start;
 
+    // output saturation
+    localparam BIT_SATURATED = 22;
+    localparam EDGES = 64;
+    localparam NO_PAIR = -1000000;
+
+    // model flags of each pair, a file for each set of the case
+    reg [3:0] flag_mem [0:FILE_SETS*DEPTH-1];
+    reg [8*32-1:0] run_name;
+    reg [8*40-1:0] flag_case;
+    reg saturation_judged;
+    integer model_first;
+    integer model_last;
+
+    // pclk edges, and STATUS reads as the port shows them
+    integer pclk_count;
+    real pclk_rise [0:EDGES-1];
+    real status_setup_time;
+    integer status_edge;
+    reg [31:0] status_data;
+    integer status_previous_edge;
+    reg [31:0] status_previous_data;
+
+    // saturated pairs presented valid, and saturated samples held back
+    integer reset_edges;
+    integer set_early;
+    integer set_late;
+    integer first_set_pair;
+    reg [11:0] first_set_d0;
+    reg [11:0] first_set_d1;
+    integer hidden_count;
+    integer boundary_count;
+    integer forbid_lo;
+    integer forbid_hi;
+    integer stop_edge;
+    reg [11:0] stop_d0;
+    reg stop_vld;
+
+    // expected OUT_SATURATED, as times of the core's set and clear
+    real must_time;
+    real may_time;
+    real zero_time;
+    real window_first;
+    reg clear_open;
+    reg strict_one;
+    integer zero_reads;
+    integer one_reads;
+
     // error reporting
     task note_error;
         begin
@@ -2304,6 +2351,872 @@
         end
     endtask
 
+    // output saturation: model flags
+    // the flags hold bit 0 even sample clipped, bit 1 odd sample clipped and bit 2 valid frame,
+    // both in the framing of pair 0, and bit 3 odd sample clipped in a valid frame of any framing
+    function integer model_next;
+        input integer p;
+        integer i;
+        begin
+            model_next = -1;
+            for (i = case_pairs - 1; i >= p; i = i - 1)
+                if (flag_mem[i][2] && (flag_mem[i][0] || flag_mem[i][1])) model_next = i;
+        end
+    endfunction
+
+    task load_flags;
+        input [8*40-1:0] folder;
+        integer i;
+        integer s;
+        begin
+            for (i = 0; i < FILE_SETS * DEPTH; i = i + 1) flag_mem[i] = 4'hF;
+            for (s = 0; s < file_sets; s = s + 1) begin
+                if (s == 0) $sformat(file_name, "%0s/%0s/saturated.hex", case_root, folder);
+                else $sformat(file_name, "%0s/%0s/saturated_set%0d.hex", case_root, folder, s);
+                $readmemh(file_name, flag_mem, s * DEPTH);
+                if (flag_mem[s * DEPTH + case_pairs - 1] == 4'hF) begin
+                    $display("ERROR: flags of set %0d in %0s are missing", s, folder);
+                    note_error;
+                end
+            end
+            flag_case = folder;
+            model_last = -1;
+            for (i = 0; i < case_pairs; i = i + 1)
+                if (flag_mem[i][2]) model_last = i;
+            model_first = model_next(0);
+            saturation_judged = 1'b1;
+            $display("flags %0s: first valid saturated pair %0d, model valid to pair %0d", folder, model_first, model_last);
+        end
+    endtask
+
+    // the saturating case of the even lane in place of the run's own, with the converter held in reset
+    task load_saturation_case;
+        begin
+            run_name = test_name;
+            test_name = "out_saturated_even";
+            file_sets = 1;
+            load_case;
+            test_name = run_name;
+            load_flags("out_saturated_even");
+            first_set_pair = -1;
+        end
+    endtask
+
+    // 2 saturated, 0 not saturated, 1 unknown to the model
+    // after a restart the framing moves, and only the flag taken over every framing holds for the odd lane;
+    // with several sets, the flag is taken from the sets whose odd sample out_d1 matches
+    function integer clip_class;
+        input integer p;
+        input integer e;
+        input [11:0] d1;
+        integer s;
+        integer verdict;
+        integer saturated;
+        integer clear;
+        reg [3:0] flags;
+        begin
+            if (p < 0 || p >= case_pairs - 32) clip_class = 1;
+            else if (flag_mem[p][0]) clip_class = 2;
+            else if (p >= case_pairs - 160 || (epoch_exact[e] && p > model_last)) clip_class = 1;
+            else begin
+                saturated = 0;
+                clear = 0;
+                for (s = 0; s < file_sets; s = s + 1) begin
+                    flags = flag_mem[s * DEPTH + p];
+                    if (!epoch_exact[e]) verdict = flags[3] ? 1 : 0;
+                    else if (!flags[2]) verdict = 1;
+                    else verdict = flags[1] ? 2 : 0;
+                    if (file_sets == 1 || !epoch_exact[e] || odd_mem[s * DEPTH + p][11:0] == d1) begin
+                        if (verdict == 2) saturated = saturated + 1;
+                        else if (verdict == 0) clear = clear + 1;
+                        else begin
+                            saturated = saturated + 1;
+                            clear = clear + 1;
+                        end
+                    end
+                end
+                if (saturated > 0 && clear == 0) clip_class = 2;
+                else if (clear > 0 && saturated == 0) clip_class = 0;
+                else clip_class = 1;
+            end
+        end
+    endfunction
+
+    // output saturation: expected bit
+    task record_set;
+        input real t;
+        input definite;
+        begin
+            if (clear_open) begin
+                if (window_first < 0.0) window_first = t;
+            end else begin
+                if (definite && must_time < 0.0) must_time = t;
+                if (may_time < 0.0) may_time = t;
+            end
+        end
+    endtask
+
+    task core_clear;
+        input real t;
+        begin
+            must_time = -1.0;
+            may_time = -1.0;
+            window_first = -1.0;
+            zero_time = t;
+            first_set_pair = -1;
+        end
+    endtask
+
+    // pclk rising edges up to edge r that came after time t, counted up to 8
+    function integer edges_since;
+        input real t;
+        input integer r;
+        integer j;
+        integer count;
+        begin
+            count = 0;
+            j = r;
+            while (count < 8 && j > 0 && pclk_rise[j % EDGES] > t) begin
+                count = count + 1;
+                j = j - 1;
+            end
+            edges_since = count;
+        end
+    endfunction
+
+    // 1 or 0 as the interface requires for a read registered at edge r, 2 for either
+    function integer expected_bit;
+        input integer r;
+        begin
+            if (must_time >= 0.0 && edges_since(must_time, r) >= 4) expected_bit = 1;
+            else if ((may_time < 0.0 || edges_since(may_time, r) <= 2) && (zero_time < 0.0 || edges_since(zero_time, r) >= 4))
+                expected_bit = 0;
+            else expected_bit = 2;
+            if (strict_one) expected_bit = 1;
+        end
+    endfunction
+
+    task status_judge;
+        input [31:0] data;
+        input integer r;
+        integer expected;
+        begin
+            expected = expected_bit(r);
+            if (data[31:23] !== 9'd0) begin
+                $display("ERROR %0.1f ns: STATUS %h has unused bits set", $realtime, data);
+                note_error;
+            end
+            if (expected != 2 && data[BIT_SATURATED] !== expected[0]) begin
+                $display("ERROR %0.1f ns: OUT_SATURATED reads %b, expected %0d (core set %0.1f ns, possible set %0.1f ns, core clear %0.1f ns, pclk edge %0d)",
+                         $realtime, data[BIT_SATURATED], expected, must_time, may_time, zero_time, r);
+                note_error;
+            end
+            if (expected == 0) zero_reads = zero_reads + 1;
+            if (expected == 1) one_reads = one_reads + 1;
+            status_previous_edge = status_edge;
+            status_previous_data = status_data;
+            status_edge = r;
+            status_data = data;
+        end
+    endtask
+
+    // a clear of bit 22 may meet a set from its setup until it completes
+    task clear_done;
+        input refused;
+        begin
+            clear_open = 1'b0;
+            if (!refused) begin
+                must_time = -1.0;
+                may_time = window_first;
+            end else if (window_first >= 0.0 && may_time < 0.0) may_time = window_first;
+        end
+    endtask
+
+    // output saturation: monitors
+    always @(posedge pclk) begin
+        pclk_count = pclk_count + 1;
+        pclk_rise[pclk_count % EDGES] = $realtime;
+    end
+
+    // STATUS transfers seen at the port; a read's data was registered at the last rising edge
+    always @(negedge pclk) begin : status_monitor
+        if (saturation_judged && apb_psel === 1'b1 && apb_paddr == ADDR_STATUS) begin
+            if (apb_penable !== 1'b1) begin
+                if (!apb_pwrite) status_setup_time = pclk_rise[pclk_count % EDGES];
+                else if (apb_pwdata[BIT_SATURATED] && !clear_open) begin
+                    clear_open = 1'b1;
+                    window_first = -1.0;
+                end
+            end else if (apb_pready === 1'b1 && apb_presetn === 1'b1) begin
+                if (!apb_pwrite) status_judge(apb_prdata, pclk_count);
+                else if (clear_open) clear_done(apb_pslverr === 1'b1);
+            end
+        end
+        // a clear cut short by apb_presetn may or may not have been carried out
+        if (clear_open && apb_presetn !== 1'b1) begin
+            clear_open = 1'b0;
+            if (must_time >= 0.0 && (may_time < 0.0 || must_time < may_time)) may_time = must_time;
+            if (may_time < 0.0) may_time = window_first;
+            must_time = -1.0;
+        end
+    end
+
+    // each pair presented valid, classed by the model
+    always @(posedge clk_core) begin : saturation_monitor
+        real edge_time;
+        integer n;
+        integer slot;
+        integer p;
+        integer e;
+        integer verdict;
+        edge_time = $realtime;
+        #(period * 0.375);
+        if (saturation_judged) begin
+            if (rst_core_n === 1'b0) reset_edges = reset_edges + 1;
+            else reset_edges = 0;
+
+            // the core sets the bit at the second edge after the one that presented the pair,
+            // and core reset clears it at the second edge after its fall
+            if (reset_edges < 2) begin
+                if (set_late == 2) record_set(edge_time, 1'b1);
+                else if (set_late == 1) record_set(edge_time, 1'b0);
+            end
+            if (reset_edges == 2) core_clear(edge_time);
+            set_late = set_early;
+            set_early = 0;
+
+            p = NO_PAIR;
+            e = 0;
+            n = core_cycle - lat;
+            slot = (n < 0) ? 0 : n % RING;
+            if (lat_known && n >= 0 && ring_tag[slot] == n && ring_acc[slot]) begin
+                p = ring_pair[slot];
+                e = ring_epoch[slot];
+            end
+            if (core_cycle == stop_edge) begin
+                stop_d0 = out_d0;
+                stop_vld = out_vld;
+            end
+
+            if (core_cycle > 8 && out_vld === 1'b1) begin
+                verdict = (p == NO_PAIR) ? 1 : clip_class(p, e, out_d1);
+                if (p != NO_PAIR && p >= forbid_lo && p <= forbid_hi) begin
+                    $display("ERROR %0.1f ns: pair %0d presented valid, its frame was in flight at a stop or reset", $realtime, p);
+                    note_error;
+                end
+                if (verdict == 0 && (out_d0 == 12'h7ff || out_d0 == 12'h800 || out_d1 == 12'h7ff || out_d1 == 12'h800))
+                    boundary_count = boundary_count + 1;
+                if (verdict == 2 && first_set_pair < 0) begin
+                    first_set_pair = p;
+                    first_set_d0 = out_d0;
+                    first_set_d1 = out_d1;
+                    $display("%0.1f ns: pair %0d, the first saturated pair presented valid since the last clear, out_d0 %h out_d1 %h",
+                             $realtime, p, out_d0, out_d1);
+                end
+                if (reset_edges == 0) set_early = verdict;
+            end else if (rst_core_n === 1'b1 && out_d0 == 12'h7ff) hidden_count = hidden_count + 1;
+        end
+    end
+
+    // output saturation: host steps
+    task poll_status;
+        reg [31:0] data;
+        read_reg(ADDR_STATUS, data);
+    endtask
+
+    task poll_cycles;
+        input integer cycles;
+        integer limit;
+        begin
+            limit = core_cycle + cycles;
+            while (core_cycle < limit) poll_status;
+        end
+    endtask
+
+    task poll_pair_out;
+        input integer p;
+        integer limit;
+        begin
+            limit = core_cycle + 30000;
+            while (!(lat_known && last_pair >= p && last_epoch == epoch_cur) && core_cycle < limit) poll_status;
+            if (core_cycle >= limit) begin
+                $display("ERROR %0.1f ns: pair %0d of the current stream never reached the output", $realtime, p);
+                note_error;
+                $display("BENCH FAIL");
+                $finish;
+            end
+        end
+    endtask
+
+    task expect_saturated;
+        input value;
+        reg [31:0] data;
+        begin
+            read_reg(ADDR_STATUS, data);
+            if (data[BIT_SATURATED] !== value) begin
+                $display("ERROR %0.1f ns: OUT_SATURATED reads %b, expected %b", $realtime, data[BIT_SATURATED], value);
+                note_error;
+            end
+        end
+    endtask
+
+    task clear_saturated;
+        reg refused;
+        begin
+            command(ADDR_STATUS, 32'd1 << BIT_SATURATED, 0, refused);
+            first_set_pair = -1;
+        end
+    endtask
+
+    // STATUS read set up at the first pclk edge after a release
+    task first_read;
+        input real release_time;
+        input value;
+        input [8*40-1:0] label;
+        reg [31:0] data;
+        begin
+            apb_done_time = -1.0;
+            read_reg(ADDR_STATUS, data);
+            $display("%0.1f ns: first read after %0s, set up %0.1f ns after the release, STATUS %h", $realtime, label,
+                     status_setup_time - release_time, data);
+            if (status_setup_time <= release_time || status_setup_time > release_time + pclk_period) begin
+                $display("ERROR: the read after %0s was set up at %0.1f ns, the release was at %0.1f ns", label,
+                         status_setup_time, release_time);
+                note_error;
+            end
+            if (data[BIT_SATURATED] !== value) begin
+                $display("ERROR %0.1f ns: OUT_SATURATED reads %b in the first read after %0s, expected %b", $realtime,
+                         data[BIT_SATURATED], label, value);
+                note_error;
+            end
+        end
+    endtask
+
+    task wait_first_set;
+        integer limit;
+        begin
+            limit = core_cycle + 20000;
+            while (first_set_pair < 0 && core_cycle < limit) poll_status;
+            if (first_set_pair < 0) begin
+                $display("ERROR %0.1f ns: no saturated pair presented valid", $realtime);
+                note_error;
+                $display("BENCH FAIL");
+                $finish;
+            end
+            // the read that sees it is registered no later than the fourth pclk edge after the set
+            poll_cycles(60);
+        end
+    endtask
+
+    task check_first_set;
+        input integer expected;
+        begin
+            $display("first saturated valid pair %0d, model %0d", first_set_pair, expected);
+            if (first_set_pair != expected) begin
+                $display("ERROR %0.1f ns: the first saturated valid pair is %0d, the model's is %0d", $realtime, first_set_pair,
+                         expected);
+                note_error;
+            end
+        end
+    endtask
+
+    // cycle at which pair p of the current stream was sampled
+    function integer pair_cycle;
+        input integer p;
+        integer i;
+        begin
+            pair_cycle = -1;
+            for (i = 0; i < RING; i = i + 1)
+                if (ring_tag[i] >= 0 && ring_pair[i] == p && ring_epoch[i] == epoch_cur && ring_acc[i]) pair_cycle = ring_tag[i];
+        end
+    endfunction
+
+    // two back-to-back STATUS reads, registered at the given pclk edge after the predicted set of pair p
+    // and three edges later; the prediction holds only if no stop or reset comes before p is presented
+    task aim_reads;
+        input integer p;
+        input integer first_edge;
+        reg [31:0] data;
+        integer n;
+        real set_time;
+        real edge_time;
+        real setup;
+        begin
+            while (!(rst_adc_n && adc_pair > p + 2)) poll_status;
+            n = pair_cycle(p);
+            if (n < 0 || !lat_known) begin
+                $display("ERROR %0.1f ns: pair %0d was not sampled in this stream", $realtime, p);
+                note_error;
+            end
+            set_time = (n + lat + 2 - 0.5) * period;
+            edge_time = pclk_rise[pclk_count % EDGES];
+            while (edge_time <= set_time) edge_time = edge_time + pclk_period;
+            setup = edge_time + (first_edge - 3) * pclk_period;
+            if (setup - 0.5 * pclk_period < $realtime) begin
+                $display("ERROR %0.1f ns: reads aimed at the set of pair %0d planned too late", $realtime, p);
+                note_error;
+            end
+            #(setup - 0.5 * pclk_period - $realtime);
+            read_reg(ADDR_STATUS, data);
+            read_reg(ADDR_STATUS, data);
+            $display("%0.1f ns: reads registered at pclk edges %0d and %0d after the set of pair %0d at %0.1f ns return %b and %b",
+                     $realtime, edges_since(set_time, status_previous_edge), edges_since(set_time, status_edge), p, set_time,
+                     status_previous_data[BIT_SATURATED], status_data[BIT_SATURATED]);
+            if (edges_since(set_time, status_edge) != first_edge + 3 || status_previous_data[BIT_SATURATED] !== 1'b0
+                || status_data[BIT_SATURATED] !== 1'b1) begin
+                $display("ERROR %0.1f ns: reads aimed at the set of pair %0d", $realtime, p);
+                note_error;
+            end
+        end
+    endtask
+
+    task saturation_boot;
+        input integer hardware_set;
+        reg refused;
+        begin
+            boot_core;
+            load_set(hardware_set, 0);
+            write_config(hardware_set);
+            apply(0, refused);
+            measure_pending = 1'b1;
+            start_stream;
+        end
+    endtask
+
+    // the stream from pair 0 of the saturating case, after the run's own case
+    task saturation_restart;
+        input integer hardware_set;
+        reg refused;
+        begin
+            adc_assert_request = 1'b1;
+            wait (!adc_assert_request);
+            measure_after = core_cycle + 16;
+            measure_pending = 1'b1;
+            wait_status(BIT_STREAMING, 1'b0, 20);
+            wait_cycles(600);
+            load_saturation_case;
+            load_set(hardware_set, 0);
+            write_config(hardware_set);
+            apply(0, refused);
+
+            // the model knows nothing of the pairs after the run's own case, so the bit starts from a clear
+            clear_saturated;
+            expect_saturated(1'b0);
+            // the third rising edge after the release takes the first pair
+            adc_rewind_target = -2;
+            adc_rewind_request = 1'b1;
+            adc_release_request = 1'b1;
+            wait (!adc_release_request);
+        end
+    endtask
+
+    // core reset with the bookkeeping of core_reset, and a STATUS read as the first access after it
+    task saturation_core_reset;
+        input integer hold;
+        input integer rewind_at;
+        input integer rewind;
+        input [8*40-1:0] label;
+        integer fall;
+        integer released;
+        real release_time;
+        reg [31:0] data;
+        begin
+            @(negedge clk_core);
+            rst_core_n = 1'b0;
+            fall = core_cycle;
+            core_up = 1'b0;
+            stream_loaded = 1'b0;
+            loaded_sets = 8'd0;
+            lat_known = 1'b0;
+            wait_cycles(2);
+            vld_forbidden = 1'b1;
+            if (hold > 70) begin
+                wait_cycles(58);
+                read_reg(ADDR_STATUS, data);
+                if (data[BIT_CORE_RESET] !== 1'b1 || data[BIT_SATURATED] !== 1'b0) begin
+                    $display("ERROR %0.1f ns: STATUS reads %h during core reset", $realtime, data);
+                    note_error;
+                end
+            end
+            if (rewind_at >= 0) begin
+                if (core_cycle >= fall + rewind_at) begin
+                    $display("ERROR %0.1f ns: the stream is rewound late in the core reset", $realtime);
+                    note_error;
+                end
+                while (core_cycle < fall + rewind_at) @(negedge clk_core);
+                adc_rewind_target = rewind;
+                adc_rewind_request = 1'b1;
+            end
+            while (core_cycle < fall + hold) @(negedge clk_core);
+            rst_core_n = 1'b1;
+            release_time = $realtime;
+            released = core_cycle;
+            fork
+                first_read(release_time, 1'b0, label);
+                begin
+                    wait (core_cycle >= released + 3);
+                    epoch_cur = epoch_cur + 1;
+                    epoch_known[epoch_cur] = 1'b0;
+                    epoch_exact[epoch_cur] = 1'b0;
+                    epoch_n96[epoch_cur] = -1;
+                    core_up = 1'b1;
+                    lat_known = 1'b1;
+                end
+            join
+            wait_status(BIT_CORE_RESET, 1'b0, 20);
+        end
+    endtask
+
+    task saturation_adc_assert;
+        begin
+            adc_assert_request = 1'b1;
+            wait (!adc_assert_request);
+            measure_after = core_cycle + 16;
+            measure_pending = 1'b1;
+        end
+    endtask
+
+    // release at the first clk_adc fall after a pclk edge; the first pair taken is two after rewind
+    task saturation_adc_release;
+        input integer rewind;
+        input value;
+        real release_time;
+        begin
+            @(posedge pclk);
+            adc_rewind_target = rewind;
+            adc_rewind_request = 1'b1;
+            adc_release_request = 1'b1;
+            wait (!adc_release_request);
+            release_time = $realtime;
+            first_read(release_time, value, "converter reset");
+        end
+    endtask
+
+    task saturation_apb_reset;
+        input integer hold;
+        input value;
+        real release_time;
+        begin
+            @(negedge pclk);
+            apb_presetn = 1'b0;
+            repeat (hold) @(negedge pclk);
+            apb_presetn = 1'b1;
+            release_time = $realtime;
+            first_read(release_time, value, "apb reset");
+        end
+    endtask
+
+    // output saturation: runs and the steps added to the locked runs
+    task run_odd;
+        reg refused;
+        begin
+            saturation_boot(1);
+            write_reg(ADDR_MEM_SELECT, 10);
+            command(ADDR_MEM_COMMAND, 32'd0, 1, refused);
+
+            // odd lane saturates from the model's first valid saturated pair
+            aim_reads(model_first, 1);
+            wait_first_set;
+            check_first_set(model_first);
+            expect_saturated(1'b1);
+            poll_pair_out(1700);
+
+            // each sticky bit clears alone
+            command(ADDR_STATUS, 32'd1 << BIT_CMD_ERROR, 0, refused);
+            expect_reg(ADDR_STATUS, 32'd1 << BIT_SATURATED | 32'd1 << BIT_CMD_ERROR, 32'd1 << BIT_SATURATED);
+            clear_saturated;
+            expect_reg(ADDR_STATUS, 32'd1 << BIT_SATURATED | 32'd1 << BIT_CMD_ERROR, 32'd0);
+            command(ADDR_MEM_COMMAND, 32'd0, 1, refused);
+            clear_saturated;
+            expect_reg(ADDR_STATUS, 32'd1 << BIT_SATURATED | 32'd1 << BIT_CMD_ERROR, 32'd1 << BIT_CMD_ERROR);
+            clear_sticky(BIT_CMD_ERROR);
+
+            // no saturated pair follows
+            poll_pair_out(model_last);
+            if (model_next(1700) >= 0) begin
+                $display("ERROR: the case saturates after pair 1700");
+                note_error;
+            end
+            expect_saturated(1'b0);
+        end
+    endtask
+
+    // one odd sample saturates in each event, frame B then frame A, each positive then negative
+    task run_odd_halves;
+        integer event_index;
+        integer from;
+        integer expected;
+        reg frame_b;
+        reg [11:0] clipped_to;
+        begin
+            saturation_boot(1);
+            from = 0;
+            for (event_index = 0; event_index < 4; event_index = event_index + 1) begin
+                expected = model_next(from);
+                if (expected < 0) begin
+                    $display("ERROR: the case has too few saturated pairs");
+                    note_error;
+                end
+                aim_reads(expected, 1);
+                wait_first_set;
+                check_first_set(expected);
+                frame_b = (expected + 32) % 128 < 64;
+                clipped_to = event_index[0] ? 12'h800 : 12'h7ff;
+                $display("event %0d: pair %0d in frame %0s, out_d0 %h out_d1 %h", event_index, expected, frame_b ? "B" : "A",
+                         first_set_d0, first_set_d1);
+                if (frame_b !== !event_index[1] || first_set_d1 !== clipped_to || flag_mem[expected][0]) begin
+                    $display("ERROR: the saturated pair %0d is not in the planned half or sign", expected);
+                    note_error;
+                end
+                expect_saturated(1'b1);
+                poll_pair_out(expected + 100);
+                clear_saturated;
+                expect_saturated(1'b0);
+                from = expected + 1;
+            end
+
+            poll_pair_out(model_last);
+            if (model_next(from) >= 0) begin
+                $display("ERROR: the case saturates after its fourth event");
+                note_error;
+            end
+            expect_saturated(1'b0);
+        end
+    endtask
+
+    task run_even;
+        integer stop_pair;
+        integer stop_cycles;
+        integer target;
+        integer seen;
+        integer i;
+        reg refused;
+        begin
+            saturation_boot(1);
+
+            // the first frame saturates with out_vld low, samples of exactly 0x7ff and 0x800 set nothing
+            poll_pair_out(700);
+            seen = hidden_count;
+            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low, %0d valid samples were exactly 0x7ff or 0x800",
+                     seen, boundary_count);
+            if (seen < 90 || boundary_count < 70) begin
+                $display("ERROR: too few held-back or boundary samples");
+                note_error;
+            end
+            aim_reads(model_first, 2);
+            wait_first_set;
+            check_first_set(model_first);
+            poll_pair_out(900);
+            clear_saturated;
+            expect_saturated(1'b0);
+
+            // a stop whose last edge presents the saturated pair 1400 with out_vld high, which sets the bit;
+            // out_d0 then holds it with out_vld low, and pairs up to 2100 saturate and must stay invalid
+            stop_pair = 1400;
+            stop_cycles = 2100 - 40 - stop_pair - lat;
+            if (model_next(901) != stop_pair || stop_cycles < 200) begin
+                $display("ERROR: the stop is planned on pair %0d for %0d cycles", model_next(901), stop_cycles);
+                note_error;
+            end
+            while (!(rst_adc_n && adc_pair > stop_pair + 2)) poll_status;
+            target = pair_cycle(stop_pair) + lat;
+            if (core_cycle >= target - 1) begin
+                $display("ERROR %0.1f ns: the stop is scheduled too late", $realtime);
+                note_error;
+            end
+            forbid_lo = stop_pair + 1;
+            forbid_hi = 2100;
+            stop_edge = target;
+            seen = hidden_count;
+            while (core_cycle < target - 1) @(negedge clk_core);
+            run = 1'b0;
+            wait_cycles(8);
+            $display("%0.1f ns: the last edge before the stop presented out_d0 %h with out_vld %b", $realtime, stop_d0, stop_vld);
+            if (stop_d0 !== even_mem[stop_pair][11:0] || stop_vld !== 1'b1 || first_set_pair != stop_pair) begin
+                $display("ERROR: pair %0d at the edge at which run_q falls did not set the bit", stop_pair);
+                note_error;
+            end
+            clear_saturated;
+            expect_saturated(1'b0);
+            while (core_cycle < target + stop_cycles) @(negedge clk_core);
+            run = 1'b1;
+            $display("%0.1f ns: run low for %0d edges", $realtime, stop_cycles + 1);
+
+            poll_pair_out(2300);
+            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low over the stop and restart", hidden_count - seen);
+            if (hidden_count - seen < 300) begin
+                $display("ERROR: too few held-back samples over the stop");
+                note_error;
+            end
+            expect_saturated(1'b0);
+            forbid_lo = NO_PAIR;
+            forbid_hi = NO_PAIR;
+
+            // every valid pair saturates, so clears meet a set
+            aim_reads(model_next(2101), 1);
+            wait_first_set;
+            check_first_set(model_next(2101));
+            poll_pair_out(2700);
+            strict_one = 1'b1;
+            // each pass takes under 300 cycles, so the last ends before pair 4095
+            i = 0;
+            while (last_pair < 3700) begin
+                command(ADDR_STATUS, 32'd1 << BIT_SATURATED, 0, refused);
+                expect_saturated(1'b1);
+                command(ADDR_STATUS, 32'h0000_001F, 0, refused);
+                wait_cycles(7 + 13 * (i % 4));
+                i = i + 1;
+            end
+            strict_one = 1'b0;
+            $display("%0d clears while every valid pair saturates, each followed by a read of 1", i);
+            if (i < 4) begin
+                $display("ERROR: too few clears while saturating");
+                note_error;
+            end
+
+            poll_pair_out(4200);
+            clear_saturated;
+            expect_saturated(1'b0);
+            poll_pair_out(model_last);
+            expect_saturated(1'b0);
+        end
+    endtask
+
+    task saturation_workload;
+        begin
+            poll_pair_out(model_last);
+            if (model_first >= 0) begin
+                $display("ERROR: the workload case saturates");
+                note_error;
+            end
+            expect_saturated(1'b0);
+        end
+    endtask
+
+    task saturation_reset_core;
+        integer seen;
+        reg refused;
+        begin
+            saturation_restart(1);
+            aim_reads(model_first, 1);
+            wait_first_set;
+            check_first_set(model_first);
+            poll_pair_out(1000);
+            expect_saturated(1'b1);
+
+            // core reset for 15 pclk cycles with the bit set; the write side holds, so the stream starts after pair 2600
+            saturation_core_reset(150, 140, 2600, "core reset");
+            seen = hidden_count;
+
+            // the bit stays clear through the unloaded and invalid frames, which saturate
+            poll_cycles(300);
+            vld_forbidden = 1'b0;
+            apply(0, refused);
+            clean_even_from = core_cycle + 200;
+            clean_odd_from = core_cycle + 360;
+            wait_first_set;
+            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low, first saturated valid pair %0d after the core reset",
+                     hidden_count - seen, first_set_pair);
+            if (hidden_count - seen < 64 || first_set_pair < 2600 + 96) begin
+                $display("ERROR: too few held-back samples, or a set before the first valid frame after core reset");
+                note_error;
+            end
+            expect_saturated(1'b1);
+
+            // the shortest core reset after which the first read must return 0, 32 ns
+            saturation_core_reset(32, -1, 0, "a core reset of 32 ns");
+            poll_cycles(200);
+        end
+    endtask
+
+    task saturation_reset_adc;
+        integer seen;
+        begin
+            saturation_restart(1);
+            aim_reads(model_first, 2);
+            wait_first_set;
+            check_first_set(model_first);
+            poll_pair_out(900);
+
+            // converter reset with the bit set
+            saturation_adc_assert;
+            poll_cycles(100);
+            expect_saturated(1'b1);
+            saturation_adc_release(998, 1'b1);
+            poll_pair_out(1150);
+            clear_saturated;
+
+            // converter reset with saturated pairs in flight, then a restart into saturated pairs
+            while (!(rst_adc_n && adc_pair > 1650)) poll_status;
+            forbid_lo = 1400;
+            forbid_hi = 1700;
+            seen = hidden_count;
+            saturation_adc_assert;
+            poll_cycles(400);
+            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low while rst_adc_n was low", hidden_count - seen);
+            if (hidden_count - seen < 50) begin
+                $display("ERROR: too few held-back samples from frames in flight");
+                note_error;
+            end
+            expect_saturated(1'b0);
+            seen = hidden_count;
+            saturation_adc_release(2598, 1'b0);
+            aim_reads(2600 + 96, 1);
+            wait_first_set;
+            $display("%0d cycles showed 0x7ff on out_d0 with out_vld low after the restart", hidden_count - seen);
+            if (hidden_count - seen < 90) begin
+                $display("ERROR: too few held-back samples after the converter reset");
+                note_error;
+            end
+            check_first_set(2600 + 96);
+            expect_saturated(1'b1);
+            forbid_lo = NO_PAIR;
+            forbid_hi = NO_PAIR;
+        end
+    endtask
+
+    task saturation_reset_apb;
+        real release_time;
+        begin
+            saturation_restart(1);
+            aim_reads(model_first, 1);
+            wait_first_set;
+            check_first_set(model_first);
+            poll_pair_out(900);
+
+            saturation_apb_reset(4, 1'b1);
+            clear_saturated;
+            saturation_apb_reset(4, 1'b0);
+
+            // the bit is set while the apb side is in reset
+            poll_pair_out(1300);
+            @(negedge pclk);
+            apb_presetn = 1'b0;
+            wait_pair_out(1500);
+            @(negedge pclk);
+            apb_presetn = 1'b1;
+            release_time = $realtime;
+            if (first_set_pair != model_next(901)) begin
+                $display("ERROR: no saturated pair during the apb reset");
+                note_error;
+            end
+            first_read(release_time, 1'b1, "apb reset");
+            poll_cycles(200);
+        end
+    endtask
+
+    task saturation_summary;
+        begin
+            if (saturation_judged) begin
+                $display("OUT_SATURATED judged 0 in %0d STATUS reads and 1 in %0d (flags %0s)", zero_reads, one_reads, flag_case);
+                if (zero_reads < 20 || (one_reads < 3 && test_name != "workload")) begin
+                    $display("ERROR: too few STATUS reads judged");
+                    note_error;
+                end
+            end
+        end
+    endtask
+
     // case files
     task load_case;
         integer i;
@@ -2502,6 +3415,43 @@
         scan_in = 16'd0;
     end
 
+    initial begin : saturation_state
+        integer i;
+        saturation_judged = 1'b0;
+        flag_case = "";
+        run_name = "";
+        model_first = -1;
+        model_last = -1;
+        pclk_count = 0;
+        for (i = 0; i < EDGES; i = i + 1) pclk_rise[i] = 0.0;
+        status_setup_time = -1.0;
+        status_edge = 0;
+        status_data = 32'd0;
+        status_previous_edge = 0;
+        status_previous_data = 32'd0;
+        reset_edges = 0;
+        set_early = 0;
+        set_late = 0;
+        first_set_pair = -1;
+        first_set_d0 = 12'd0;
+        first_set_d1 = 12'd0;
+        hidden_count = 0;
+        boundary_count = 0;
+        forbid_lo = NO_PAIR;
+        forbid_hi = NO_PAIR;
+        stop_edge = -1;
+        stop_d0 = 12'd0;
+        stop_vld = 1'b0;
+        must_time = -1.0;
+        may_time = -1.0;
+        zero_time = -1.0;
+        window_first = -1.0;
+        clear_open = 1'b0;
+        strict_one = 1'b0;
+        zero_reads = 0;
+        one_reads = 0;
+    end
+
     initial begin : main
         #0.001;
 
@@ -2516,7 +3466,16 @@
         else if (test_name == "fifo") adc_phase = 0.30;
         else adc_phase = 0.25;
         file_sets = (test_name == "coef_switch" || test_name == "full_scale") ? 3 : 1;
+        run_name = test_name;
+        if (test_name == "odd" || test_name == "odd_halves" || test_name == "even")
+            $sformat(test_name, "out_saturated_%0s", run_name);
         load_case;
+        test_name = run_name;
+        if (test_name == "workload" || test_name == "reset_core" || test_name == "reset_adc" || test_name == "reset_apb"
+            || test_name == "full_scale" || test_name == "odd" || test_name == "odd_halves" || test_name == "even") begin
+            $sformat(flag_case, "out_saturated_%0s", test_name);
+            load_flags(flag_case);
+        end
         $display("run %0s: %0d pairs, clk_adc %0.3f ns after clk_core", test_name, case_pairs, adc_phase * period);
 
         if (test_name == "workload") run_workload;
@@ -2528,11 +3487,20 @@
         else if (test_name == "snapshot") run_snapshot;
         else if (test_name == "fifo") run_fifo;
         else if (test_name == "full_scale") run_full_scale;
+        else if (test_name == "odd") run_odd;
+        else if (test_name == "odd_halves") run_odd_halves;
+        else if (test_name == "even") run_even;
         else begin
             $display("ERROR: unknown test %0s", test_name);
             note_error;
         end
 
+        // output saturation, after the locked steps
+        if (test_name == "workload") saturation_workload;
+        else if (test_name == "reset_core") saturation_reset_core;
+        else if (test_name == "reset_adc") saturation_reset_adc;
+        else if (test_name == "reset_apb") saturation_reset_apb;
+
         // summary
         if (lat_figure >= 0) $display("FIGURE latency_cycles %0d", lat_figure);
         else begin
@@ -2568,6 +3536,7 @@
         end
         $display("%0d valid pairs, %0d checked, %0d cycles, %0d of them steady, out_vld back at most %0d cycles after a stop, reset or apply, %0d gaps of an apply",
                  valid_total, checked_pairs, core_cycle, steady_cycles, resume_worst, apply_gaps);
+        saturation_summary;
         if (errors == 0) $display("BENCH PASS");
         else $display("BENCH FAIL");
         $finish;
