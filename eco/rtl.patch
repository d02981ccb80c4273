diff -ruN a/rtl/wola_clip_status.sv b/rtl/wola_clip_status.sv
--- a/rtl/wola_clip_status.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/wola_clip_status.sv	2026-12-21 02:56:03.772504902 +0000
@@ -0,0 +1,109 @@
+// -----------------------------------------------------------------------------
+// wola_clip_status.sv
+// Combiner clip flags and clip count
+// -----------------------------------------------------------------------------
+
+module wola_clip_status (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // combiner
+  input  logic        combiner_enable,
+  input  logic        clip_i,
+  input  logic        clip_q,
+
+  // CLIP register
+  input  logic [2:0]  clear,
+  output logic [31:0] clip_value,
+
+  input  logic        scan_en
+);
+
+  localparam logic [15:0] COUNT_MAX = 16'hFFFF;
+
+  logic        counted;
+  logic        clear_count;
+  logic        status_enable;
+  logic        status_clk;
+  logic        flag_i;
+  logic        flag_q;
+  logic [15:0] count;
+  logic [15:0] count_next;
+
+  // ---------------------------------------------------------------------------
+  // Counted clip
+  // ---------------------------------------------------------------------------
+
+  // combiner_enable is what the combiner's gate passes for this edge, so a
+  // sample held while that gate is closed is never counted again.
+  assign counted     = combiner_enable & (clip_i | clip_q);
+  assign clear_count = clear[2];
+
+  // ---------------------------------------------------------------------------
+  // Clock gate
+  // ---------------------------------------------------------------------------
+
+  assign status_enable = counted | (|clear);
+
+  wola_clock_gate u_clip_gate (
+    .clk         (clk),
+    .enable      (status_enable),
+    .test_enable (scan_en),
+    .gated_clk   (status_clk)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Flags and count
+  // ---------------------------------------------------------------------------
+
+  // A clip at the edge of a clear wins, so the count restarts at 1.
+  always_comb begin
+    if (clear_count) begin
+      count_next = {15'd0, counted};
+    end else if (counted & (count != COUNT_MAX)) begin
+      count_next = count + 16'd1;
+    end else begin
+      count_next = count;
+    end
+  end
+
+  always_ff @(posedge status_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flag_i <= 1'b0;
+      flag_q <= 1'b0;
+      count  <= '0;
+    end else begin
+      flag_i <= (counted & clip_i) | (flag_i & ~clear[0]);
+      flag_q <= (counted & clip_q) | (flag_q & ~clear[1]);
+      count  <= count_next;
+    end
+  end
+
+  assign clip_value = {count, 14'd0, flag_q, flag_i};
+
+  // ---------------------------------------------------------------------------
+  // Assertions
+  // ---------------------------------------------------------------------------
+
+`ifndef SYNTHESIS
+  // Both checks take the clip from the ports, not from counted, so that a
+  // detect that lags the combiner by an edge fails them.
+  logic port_clip;
+
+  assign port_clip = combiner_enable & (clip_i | clip_q);
+
+  // clip and clear at one edge
+  assert property (@(posedge clk) disable iff (!rst_n)
+    (port_clip && (clear != 3'd0))
+    |=> (flag_i || !$past(clip_i))
+     && (flag_q || !$past(clip_q))
+     && (!$past(clear[2]) || (count == 16'd1)));
+
+  // count moves at the edge where dac_data takes the clipped sample
+  assert property (@(posedge clk) disable iff (!rst_n)
+    !clear[2]
+    |=> (count == (($past(port_clip) && ($past(count) != COUNT_MAX)) ? $past(count) + 16'd1
+                                                                     : $past(count))));
+`endif
+
+endmodule
diff -ruN a/rtl/wola_combiner.sv b/rtl/wola_combiner.sv
--- a/rtl/wola_combiner.sv	2026-12-21 02:52:10.508840829 +0000
+++ b/rtl/wola_combiner.sv	2026-12-21 02:56:03.771594251 +0000
@@ -13,7 +13,9 @@
   input  logic             output_valid,
 
   output logic             dac_valid,
-  output logic [31:0]      dac_data
+  output logic [31:0]      dac_data,
+  output logic             clip_i,
+  output logic             clip_q
 );
 
   localparam logic signed [34:0] ROUND_HALF = 35'sd16384;
@@ -29,6 +31,10 @@
   logic signed [19:0]      rounded_q;
   logic signed [19:0]      scaled_i;
   logic signed [19:0]      scaled_q;
+  logic                    over_i;
+  logic                    over_q;
+  logic                    under_i;
+  logic                    under_q;
   logic signed [15:0]      saturated_i;
   logic signed [15:0]      saturated_q;
 
@@ -97,10 +103,15 @@
   // Saturation and east register
   // ---------------------------------------------------------------------------
 
+  assign over_i  = (scaled_i > SAMPLE_MAX);
+  assign under_i = (scaled_i < SAMPLE_MIN);
+  assign over_q  = (scaled_q > SAMPLE_MAX);
+  assign under_q = (scaled_q < SAMPLE_MIN);
+
   always_comb begin
-    if (scaled_i > SAMPLE_MAX) begin
+    if (over_i) begin
       saturated_i = 16'sh7fff;
-    end else if (scaled_i < SAMPLE_MIN) begin
+    end else if (under_i) begin
       saturated_i = 16'sh8000;
     end else begin
       saturated_i = scaled_i[15:0];
@@ -108,9 +119,9 @@
   end
 
   always_comb begin
-    if (scaled_q > SAMPLE_MAX) begin
+    if (over_q) begin
       saturated_q = 16'sh7fff;
-    end else if (scaled_q < SAMPLE_MIN) begin
+    end else if (under_q) begin
       saturated_q = 16'sh8000;
     end else begin
       saturated_q = scaled_q[15:0];
@@ -125,6 +136,11 @@
     end
   end
 
+  // Unregistered, so that they flag the sample that dac_data takes at the
+  // coming edge.
+  assign clip_i = over_i | under_i;
+  assign clip_q = over_q | under_q;
+
   // dac_valid follows frame time, so it stays on the free-running clock
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/wola_register_bridge.sv b/rtl/wola_register_bridge.sv
--- a/rtl/wola_register_bridge.sv	2026-12-21 02:52:10.509128577 +0000
+++ b/rtl/wola_register_bridge.sv	2026-12-21 02:56:03.772015470 +0000
@@ -31,6 +31,10 @@
   output logic [13:0]      timing_sample,
   input  logic [31:0]      timing_value,
 
+  // CLIP register beside the combiner
+  output logic [2:0]       clip_clear,
+  input  logic [31:0]      clip_value,
+
   // memory BIST results
   input  logic [11:0]      bist_fail_vector,
   input  logic             bist_done,
@@ -196,6 +200,7 @@
         9'h000:  read_value = ID_VALUE;
         9'h001:  read_value = timing_value;
         9'h002:  read_value = {15'd0, bist_done, 4'd0, bist_fail_vector};
+        9'h003:  read_value = clip_value;
         default: read_value = '0;
       endcase
     end else if (carrier_group) begin
@@ -301,6 +306,7 @@
 
   logic local_write;
   logic carrier_write;
+  logic clip_write;
   logic register_file_clk;
 
   assign local_write   = (state == EXECUTE) & command_write;
@@ -308,6 +314,8 @@
   assign timing_write  = local_write & top_group & (offset == 9'h001);
   assign timing_half   = command_wdata[20:16];
   assign timing_sample = command_wdata[13:0];
+  assign clip_write    = local_write & top_group & (offset == 9'h003);
+  assign clip_clear    = {3{clip_write}} & command_wdata[2:0];
 
   // The carrier registers change only on a write to them, so their clock runs
   // only then (idle power).
diff -ruN a/rtl/wola_top.sv b/rtl/wola_top.sv
--- a/rtl/wola_top.sv	2026-12-21 02:52:10.509417317 +0000
+++ b/rtl/wola_top.sv	2026-12-21 02:56:03.772398923 +0000
@@ -116,6 +116,8 @@
   logic [13:0]      timing_sample;
   logic [31:0]      timing_value;
   logic             output_valid;
+  logic [2:0]       clip_clear;
+  logic [31:0]      clip_value;
 
   logic [3:0]       sym_start;
   logic [3:0]       sym_mute;
@@ -243,6 +245,8 @@
     .timing_half       (timing_half),
     .timing_sample     (timing_sample),
     .timing_value      (timing_value),
+    .clip_clear        (clip_clear),
+    .clip_value        (clip_value),
     .bist_fail_vector  (bist_fail_vector),
     .bist_done         (mbist_done),
     .cfg_valid         (cfg_valid),
@@ -494,6 +498,8 @@
   logic       combiner_clk;
   logic       combiner_enable;
   logic [4:0] combiner_hold;
+  logic       clip_i;
+  logic       clip_q;
 
   // Runs one cycle behind the earliest partition clock, so that the band
   // registers see every out_data change, and on for a while after the last
@@ -527,7 +533,20 @@
     .gain         (gain),
     .output_valid (output_valid),
     .dac_valid    (dac_valid),
-    .dac_data     (dac_data)
+    .dac_data     (dac_data),
+    .clip_i       (clip_i),
+    .clip_q       (clip_q)
+  );
+
+  wola_clip_status u_clip_status (
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .combiner_enable (combiner_enable),
+    .clip_i          (clip_i),
+    .clip_q          (clip_q),
+    .clear           (clip_clear),
+    .clip_value      (clip_value),
+    .scan_en         (scan_en)
   );
 
   // ---------------------------------------------------------------------------
