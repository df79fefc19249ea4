diff -ruN a/rtl/auckland_tic.v b/rtl/auckland_tic.v
--- a/rtl/auckland_tic.v	2026-12-23 00:34:03.535384355 +0000
+++ b/rtl/auckland_tic.v	2026-12-23 00:34:07.399651007 +0000
@@ -72,6 +72,7 @@
     wire                 stream_restart;
     wire                 overflow_pulse;
     wire                 underflow_pulse;
+    wire                 out_saturated;
     wire                 phase_falling;
 
     wire [15:0]          eq_d0;
@@ -108,7 +109,7 @@
     wire                 cmd_req;
     wire [1:0]           cmd_opcode;
     wire                 cmd_mem_write;
-    wire [4:0]           cmd_clear;
+    wire [5:0]           cmd_clear;
     wire [2:0]           cmd_set;
     wire [11:0]          cmd_offset0;
     wire [11:0]          cmd_offset1;
@@ -118,7 +119,7 @@
     wire [63:0]          cmd_mem_wdata;
     wire                 cmd_ack;
     wire                 cmd_refused;
-    wire [10:0]          status;
+    wire [11:0]          status;
     wire [10:0]          status_held;
     wire                 status_req;
     wire                 status_ack;
@@ -393,22 +394,23 @@
 
     // output assembly
     tic_output u_output (
-        .clk         (gclk_out),
-        .clk_free    (clk_core),
-        .rst_n       (output_rst_n),
-        .test_enable (scan_en),
-        .restart     (restart),
-        .out_enable  (out_enable),
-        .ifft_re     (ifft_re),
-        .ifft_im     (ifft_im),
-        .ifft_sof    (ifft_sof),
-        .ifft_tag    (ifft_tag),
-        .even_in     (ifft_even),
-        .even_sof_in (ifft_even_sof),
-        .even_tag_in (ifft_even_tag),
-        .out_d0      (out_d0),
-        .out_d1      (out_d1),
-        .out_vld     (out_vld)
+        .clk           (gclk_out),
+        .clk_free      (clk_core),
+        .rst_n         (output_rst_n),
+        .test_enable   (scan_en),
+        .restart       (restart),
+        .out_enable    (out_enable),
+        .ifft_re       (ifft_re),
+        .ifft_im       (ifft_im),
+        .ifft_sof      (ifft_sof),
+        .ifft_tag      (ifft_tag),
+        .even_in       (ifft_even),
+        .even_sof_in   (ifft_even_sof),
+        .even_tag_in   (ifft_even_tag),
+        .out_d0        (out_d0),
+        .out_d1        (out_d1),
+        .out_vld       (out_vld),
+        .out_saturated (out_saturated)
     );
 
     // snapshot
@@ -500,6 +502,7 @@
         .streaming          (streaming),
         .overflow_pulse     (overflow_pulse),
         .underflow_pulse    (underflow_pulse),
+        .out_saturated      (out_saturated),
         .phase_falling      (phase_falling),
         .active_set         (active_set),
         .cor_acc_req        (cor_acc_req),
diff -ruN a/rtl/tic_core_ctrl.v b/rtl/tic_core_ctrl.v
--- a/rtl/tic_core_ctrl.v	2026-12-23 00:34:03.535563832 +0000
+++ b/rtl/tic_core_ctrl.v	2026-12-23 00:34:03.686343313 +0000
@@ -9,7 +9,7 @@
     input cmd_req,
     input [1:0] cmd_opcode,
     input cmd_mem_write,
-    input [4:0] cmd_clear,
+    input [5:0] cmd_clear,
     input [2:0] cmd_set,
     input [11:0] cmd_offset0,
     input [11:0] cmd_offset1,
@@ -19,7 +19,7 @@
     input [63:0] cmd_mem_wdata,
     output reg cmd_ack,
     output reg cmd_refused,
-    output [10:0] status,
+    output [11:0] status,
     output reg [10:0] status_held,
     output reg status_req,
     input status_ack,
@@ -35,6 +35,7 @@
     input streaming,
     input overflow_pulse,
     input underflow_pulse,
+    input out_saturated,
     input phase_falling,
 
     input [2:0] active_set,
@@ -328,14 +329,14 @@
     assign snap_region_enable = snap_req | snap_ack_q | snap_active_q | snap_acc_req | snap_acc_ack_q;
 
     // sticky status
-    reg [4:0] sticky;
+    reg [5:0] sticky;
 
-    wire [4:0] sticky_set = {snap_abort, snap_done, command & refused, underflow_pulse, overflow_pulse};
-    wire [4:0] sticky_clear = clear_accept ? cmd_clear : 5'd0;
+    wire [5:0] sticky_set = {out_saturated, snap_abort, snap_done, command & refused, underflow_pulse, overflow_pulse};
+    wire [5:0] sticky_clear = clear_accept ? cmd_clear : 6'd0;
 
     always @(posedge clk) begin
         if (!rst_n)
-            sticky <= 5'd0;
+            sticky <= 6'd0;
         else
             sticky <= (sticky & ~sticky_clear) | sticky_set;
     end
@@ -363,7 +364,7 @@
         in_reset <= ~rst_n;
     end
 
-    assign status = {streaming_q, phase_falling_q, in_reset, apply_pending, mem_busy, snap_busy, sticky};
+    assign status = {sticky[5], streaming_q, phase_falling_q, in_reset, apply_pending, mem_busy, snap_busy, sticky[4:0]};
 
     // active set and loaded flags, held for pclk by a four-phase handshake
     // the handshake takes the apb reset only, and the held word has no reset, so
diff -ruN a/rtl/tic_output.v b/rtl/tic_output.v
--- a/rtl/tic_output.v	2026-12-23 00:34:03.536329027 +0000
+++ b/rtl/tic_output.v	2026-12-23 00:34:03.684882313 +0000
@@ -16,7 +16,8 @@
     // verilator lint_on UNUSEDSIGNAL
     output [11:0] out_d0,
     output [11:0] out_d1,
-    output        out_vld
+    output        out_vld,
+    output        out_saturated
 );
 
     // inverse transform output and its position in the frame
@@ -70,14 +71,17 @@
     // odd samples, rounded by 4 and saturated to 12 bits
     wire [11:0] odd_a;
     wire [11:0] odd_b;
+    wire        clip_a;
+    wire        clip_b;
 
     tic_output_round #(
         .WIDTH (24),
         .SHIFT (4)
     ) u_round_a (
         .clk    (clk),
-        .value  (point_re),
-        .result (odd_a)
+        .value   (point_re),
+        .result  (odd_a),
+        .clipped (clip_a)
     );
 
     tic_output_round #(
@@ -85,11 +89,13 @@
         .SHIFT (4)
     ) u_round_b (
         .clk    (clk),
-        .value  (point_im),
-        .result (odd_b)
+        .value   (point_im),
+        .result  (odd_b),
+        .clipped (clip_b)
     );
 
     // output buffer for frame a's centre half, positions 32 to 95 written, then read in the next 64 slots
+    // bit 12 carries the sample's clip flag to its output slot
     wire [6:0] slot_next = position + 7'd1;
     wire       buffer_wen_next = position_d[6] ^ position_d[5];
     wire [5:0] buffer_waddr_next = {~position_d[5], position_d[4:0]};
@@ -143,16 +149,18 @@
         .rclk  (buffer_rclk),
         .wen   (buffer_wen),
         .waddr (buffer_waddr),
-        .wdata ({52'd0, odd_a}),
+        .wdata ({51'd0, clip_a, odd_a}),
         .ren   (buffer_ren),
         .raddr (buffer_raddr),
         .rdata (buffer_rdata)
     );
 
     reg [11:0] buffered;
+    reg        buffered_clip;
 
     always @(posedge clk) begin
         buffered <= buffer_rdata[11:0];
+        buffered_clip <= buffer_rdata[12];
     end
 
     // even samples in, four to a word, addressed by frame number and pair count
@@ -251,13 +259,20 @@
     wire        a_slot = a_slot_pipe[1];
     wire [12:0] even_rounded = {even_sample[12], even_sample[12:1]} + {12'd0, even_sample[0]};
 
+    wire        even_clip = (even_rounded[12:11] == 2'b01);
+
     reg [11:0] sample_even;
     reg [11:0] sample_odd;
+    reg        sample_even_clip;
+    reg        sample_odd_clip;
     reg        valid;
+    reg        saturated;
 
     always @(posedge clk) begin
-        sample_even <= (even_rounded[12:11] == 2'b01) ? 12'h7ff : even_rounded[11:0];
+        sample_even <= even_clip ? 12'h7ff : even_rounded[11:0];
         sample_odd <= a_slot ? buffered : odd_b;
+        sample_even_clip <= even_clip;
+        sample_odd_clip <= a_slot ? buffered_clip : clip_b;
     end
 
     // the slot flag is stale at the first edge after a stop, until restart clears it
@@ -269,8 +284,18 @@
         end
     end
 
+    // a clipped sample in a valid cycle, one cycle after it stood on the outputs
+    always @(posedge clk_free) begin
+        if (!rst_n) begin
+            saturated <= 1'b0;
+        end else begin
+            saturated <= valid & (sample_even_clip | sample_odd_clip);
+        end
+    end
+
     assign out_d0 = sample_even;
     assign out_d1 = sample_odd;
     assign out_vld = valid;
+    assign out_saturated = saturated;
 
 endmodule
diff -ruN a/rtl/tic_output_round.v b/rtl/tic_output_round.v
--- a/rtl/tic_output_round.v	2026-12-23 00:34:03.536364694 +0000
+++ b/rtl/tic_output_round.v	2026-12-23 00:34:03.682017469 +0000
@@ -4,7 +4,8 @@
 ) (
     input              clk,
     input  [WIDTH-1:0] value,
-    output [11:0]      result
+    output [11:0]      result,
+    output             clipped
 );
 
     localparam signed [WIDTH:0] HIGH = (2048 << SHIFT) - 1;
@@ -20,6 +21,7 @@
 
     // saturate before the shift
     reg [11:0] saturated;
+    reg        clip;
 
     always @(posedge clk) begin
         if (biased > HIGH) begin
@@ -31,6 +33,11 @@
         end
     end
 
+    always @(posedge clk) begin
+        clip <= (biased > HIGH) | (biased < LOW);
+    end
+
     assign result = saturated;
+    assign clipped = clip;
 
 endmodule
diff -ruN a/rtl/tic_regs.v b/rtl/tic_regs.v
--- a/rtl/tic_regs.v	2026-12-23 00:34:03.536458641 +0000
+++ b/rtl/tic_regs.v	2026-12-23 00:34:03.688307618 +0000
@@ -17,7 +17,7 @@
     output reg cmd_req,
     output reg [1:0] cmd_opcode,
     output reg cmd_mem_write,
-    output reg [4:0] cmd_clear,
+    output reg [5:0] cmd_clear,
     output reg [2:0] cmd_set,
     output reg [11:0] cmd_offset0,
     output reg [11:0] cmd_offset1,
@@ -27,7 +27,7 @@
     output reg [63:0] cmd_mem_wdata,
     input cmd_ack,
     input cmd_refused,
-    input [10:0] status,
+    input [11:0] status,
     input [10:0] status_held,
     input status_req,
     output reg status_ack,
@@ -61,7 +61,7 @@
 
     // crossings from the core
     wire ack_sync;
-    wire [10:0] level_sync;
+    wire [11:0] level_sync;
     wire status_req_sync;
     reg core_reset_seen;
 
@@ -71,7 +71,7 @@
         .q(ack_sync)
     );
 
-    tic_sync #(.WIDTH(11)) status_synchronizer (
+    tic_sync #(.WIDTH(12)) status_synchronizer (
         .clk(pclk),
         .d(status),
         .q(level_sync)
@@ -102,7 +102,7 @@
             status_held_q <= status_held;
     end
 
-    wire [21:0] status_sync = {level_sync[10:9], status_held_q, level_sync[8:0]};
+    wire [22:0] status_sync = {level_sync[11:9], status_held_q, level_sync[8:0]};
 
     // one more flop so that the asynchronous assertion never reaches the apb outputs
     always @(posedge pclk) begin
@@ -177,11 +177,11 @@
         if (!rst_n) begin
             cmd_opcode <= OP_CLEAR;
             cmd_mem_write <= 1'b0;
-            cmd_clear <= 5'd0;
+            cmd_clear <= 6'd0;
         end else if (command_start) begin
             cmd_opcode <= opcode;
             cmd_mem_write <= apb_pwdata[0];
-            cmd_clear <= apb_pwdata[4:0];
+            cmd_clear <= {apb_pwdata[22], apb_pwdata[4:0]};
         end
     end
 
@@ -271,7 +271,7 @@
         case (apb_paddr)
             ADDR_ID: read_value = ID;
             ADDR_CONTROL: read_value = {29'd0, cmd_set};
-            ADDR_STATUS: read_value = {10'd0, status_sync};
+            ADDR_STATUS: read_value = {9'd0, status_sync};
             ADDR_OFFSET0: read_value = {20'd0, cmd_offset0};
             ADDR_OFFSET1: read_value = {20'd0, cmd_offset1};
             ADDR_MEM_SELECT: read_value = {28'd0, cmd_mem_select};
