--- a/rtl/puffin_apb_regs.sv
+++ b/rtl/puffin_apb_regs.sv
@@ -17,6 +17,7 @@
   output logic [15:0] cut_threshold,
   output logic [15:0] pair_threshold,
   output logic [15:0] parallel_limit,
+  output logic [15:0] pair_z_limit,
   input  logic        count_event,
   input  logic        count_track,
   input  logic        count_displaced,
@@ -34,6 +35,7 @@
   localparam logic [15:0] CUT_DEFAULT      = 16'h0100;
   localparam logic [15:0] PAIR_DEFAULT     = 16'h0400;
   localparam logic [15:0] PARALLEL_DEFAULT = 16'h0010;
+  localparam logic [15:0] Z_LIMIT_DEFAULT  = 16'hffff;
 
   // Handshake state shared by both sides
   logic settings_request;
@@ -86,6 +88,7 @@
   logic       select_cut;
   logic       select_pair;
   logic       select_parallel;
+  logic       select_z_limit;
   logic       select_settings;
   logic       select_control;
   logic       select_status;
@@ -100,8 +103,9 @@
   assign select_parallel = aligned && word == 10'd2;
   assign select_control  = aligned && word == 10'd3;
   assign select_status   = aligned && word == 10'd4;
+  assign select_z_limit  = aligned && word == 10'd5;
   assign select_counter  = aligned && word >= 10'd8 && word < 10'(8 + COUNTERS);
-  assign select_settings = select_cut || select_pair || select_parallel;
+  assign select_settings = select_cut || select_pair || select_parallel || select_z_limit;
   assign select_core     = select_settings || select_control || select_counter;
   assign counter_index   = word[3:0] - 4'd8;
 
@@ -142,9 +146,11 @@
   logic [15:0] cut_setting;
   logic [15:0] pair_setting;
   logic [15:0] parallel_setting;
+  logic [15:0] z_limit_setting;
   logic        cut_clk;
   logic        pair_clk;
   logic        parallel_clk;
+  logic        z_limit_clk;
 
   puffin_clock_gate u_cut_gate (
     .clk         (pclk),
@@ -167,6 +173,13 @@
     .gated_clk   (parallel_clk)
   );
 
+  puffin_clock_gate u_z_limit_gate (
+    .clk         (pclk),
+    .enable      (write_done && select_z_limit),
+    .test_enable (scan_en),
+    .gated_clk   (z_limit_clk)
+  );
+
   always_ff @(posedge cut_clk or negedge presetn) begin
     if (!presetn) begin
       cut_setting <= CUT_DEFAULT;
@@ -191,6 +204,14 @@
     end
   end
 
+  always_ff @(posedge z_limit_clk or negedge presetn) begin
+    if (!presetn) begin
+      z_limit_setting <= Z_LIMIT_DEFAULT;
+    end else begin
+      z_limit_setting <= pwdata[15:0];
+    end
+  end
+
   // SETTINGS CROSSING, PCLK SIDE
   // Four-phase handshake. A transfer starts after a settings write, after
   // an APB reset (settings_send resets to 1) and whenever the core shows
@@ -200,7 +221,7 @@
   logic        settings_send;
   logic        settings_open;
   logic        settings_start;
-  logic [47:0] settings_hold;
+  logic [63:0] settings_hold;
   logic        settings_hold_clk;
 
   assign settings_open  = settings_request || settings_acknowledge_sync;
@@ -234,7 +255,7 @@
 
   // No reset, so that an APB reset cannot change the word the core is taking.
   always_ff @(posedge settings_hold_clk) begin
-    settings_hold <= {parallel_setting, pair_setting, cut_setting};
+    settings_hold <= {z_limit_setting, parallel_setting, pair_setting, cut_setting};
   end
 
   // COUNTER SNAPSHOT, PCLK SIDE
@@ -304,6 +325,8 @@
         read_value = {16'd0, pair_setting};
       end else if (select_parallel) begin
         read_value = {16'd0, parallel_setting};
+      end else if (select_z_limit) begin
+        read_value = {16'd0, z_limit_setting};
       end else if (select_status) begin
         read_value = status;
       end else if (select_counter) begin
@@ -369,7 +392,7 @@
   );
 
   always_ff @(posedge core_settings_clk) begin
-    {parallel_limit, pair_threshold, cut_threshold} <= settings_hold;
+    {pair_z_limit, parallel_limit, pair_threshold, cut_threshold} <= settings_hold;
   end
 
   // EVENT COUNTERS
--- a/rtl/puffin_cut.sv
+++ b/rtl/puffin_cut.sv
@@ -14,6 +14,7 @@
   input  logic [15:0]                 descriptor_cut_threshold,
   input  logic [15:0]                 descriptor_pair_threshold,
   input  logic [15:0]                 descriptor_parallel_limit,
+  input  logic [15:0]                 descriptor_pair_z_limit,
   output logic [15:0]                 cut_threshold,
   input  logic [NUM_TILES-1:0]        result_done,
   input  logic [NUM_TILES-1:0]        result_pending,
@@ -34,6 +35,7 @@
   output logic                        event_bank,
   output logic [15:0]                 event_pair_threshold,
   output logic [15:0]                 event_parallel_limit,
+  output logic [15:0]                 event_pair_z_limit,
   input  logic                        read_request,
   input  logic [5:0]                  read_address,
   output logic                        read_grant,
@@ -59,6 +61,7 @@
   logic [15:0] entry_cut_threshold [2];
   logic [15:0] entry_pair_threshold [2];
   logic [15:0] entry_parallel_limit [2];
+  logic [15:0] entry_pair_z_limit [2];
   logic [5:0]  entry_count [2];
   logic        cut_pointer;
   logic        handoff_pointer;
@@ -80,6 +83,7 @@
     logic [15:0] stored_cut_threshold;
     logic [15:0] stored_pair_threshold;
     logic [15:0] stored_parallel_limit;
+    logic [15:0] stored_pair_z_limit;
     logic [5:0]  stored_count;
 
     assign load = descriptor_valid && descriptor_cut_bank == 1'(b);
@@ -100,6 +104,7 @@
       stored_cut_threshold  <= descriptor_cut_threshold;
       stored_pair_threshold <= descriptor_pair_threshold;
       stored_parallel_limit <= descriptor_parallel_limit;
+      stored_pair_z_limit   <= descriptor_pair_z_limit;
     end
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -129,6 +134,7 @@
     assign entry_cut_threshold[b] = stored_cut_threshold;
     assign entry_pair_threshold[b] = stored_pair_threshold;
     assign entry_parallel_limit[b] = stored_parallel_limit;
+    assign entry_pair_z_limit[b] = stored_pair_z_limit;
     assign entry_count[b] = stored_count;
   end
 
@@ -354,6 +360,7 @@
   assign event_bank = handoff_pointer;
   assign event_pair_threshold = entry_pair_threshold[handoff_pointer];
   assign event_parallel_limit = entry_parallel_limit[handoff_pointer];
+  assign event_pair_z_limit = entry_pair_z_limit[handoff_pointer];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/puffin_dts.sv
+++ b/rtl/puffin_dts.sv
@@ -73,6 +73,7 @@
   logic [15:0] cut_threshold;
   logic [15:0] pair_threshold;
   logic [15:0] parallel_limit;
+  logic [15:0] pair_z_limit;
   logic        count_event;
   logic        count_track;
   logic        count_displaced;
@@ -103,6 +104,7 @@
     .cut_threshold     (cut_threshold),
     .pair_threshold    (pair_threshold),
     .parallel_limit    (parallel_limit),
+    .pair_z_limit      (pair_z_limit),
     .count_event       (count_event),
     .count_track       (count_track),
     .count_displaced   (count_displaced),
@@ -226,6 +228,7 @@
   logic [15:0] descriptor_cut_threshold;
   logic [15:0] descriptor_pair_threshold;
   logic [15:0] descriptor_parallel_limit;
+  logic [15:0] descriptor_pair_z_limit;
 
   puffin_loop_control #(
     .NUM_TILES (NUM_TILES)
@@ -236,6 +239,7 @@
     .cut_threshold             (cut_threshold),
     .pair_threshold            (pair_threshold),
     .parallel_limit            (parallel_limit),
+    .pair_z_limit              (pair_z_limit),
     .track_head_valid          (track_head_valid),
     .track_head_event          (track_head_event),
     .track_head_count          (track_head_count),
@@ -270,6 +274,7 @@
     .descriptor_cut_threshold  (descriptor_cut_threshold),
     .descriptor_pair_threshold (descriptor_pair_threshold),
     .descriptor_parallel_limit (descriptor_parallel_limit),
+    .descriptor_pair_z_limit   (descriptor_pair_z_limit),
     .count_event               (count_event),
     .count_mismatch            (count_mismatch),
     .count_stall               (count_stall)
@@ -462,6 +467,7 @@
   logic        event_bank;
   logic [15:0] event_pair_threshold;
   logic [15:0] event_parallel_limit;
+  logic [15:0] event_pair_z_limit;
   logic        read_request;
   logic [5:0]  read_address;
   logic        read_grant;
@@ -482,6 +488,7 @@
     .descriptor_cut_threshold  (descriptor_cut_threshold),
     .descriptor_pair_threshold (descriptor_pair_threshold),
     .descriptor_parallel_limit (descriptor_parallel_limit),
+    .descriptor_pair_z_limit   (descriptor_pair_z_limit),
     .cut_threshold             (result_threshold),
     .result_done               (result_done),
     .result_pending            (result_pending),
@@ -502,6 +509,7 @@
     .event_bank                (event_bank),
     .event_pair_threshold      (event_pair_threshold),
     .event_parallel_limit      (event_parallel_limit),
+    .event_pair_z_limit        (event_pair_z_limit),
     .read_request              (read_request),
     .read_address              (read_address),
     .read_grant                (read_grant),
@@ -523,6 +531,7 @@
     .event_bank           (event_bank),
     .event_pair_threshold (event_pair_threshold),
     .event_parallel_limit (event_parallel_limit),
+    .event_pair_z_limit   (event_pair_z_limit),
     .bank_free            (bank_free),
     .bank_free_bank       (bank_free_bank),
     .read_request         (read_request),
--- a/rtl/puffin_loop_control.sv
+++ b/rtl/puffin_loop_control.sv
@@ -8,6 +8,7 @@
   input  logic [15:0] cut_threshold,
   input  logic [15:0] pair_threshold,
   input  logic [15:0] parallel_limit,
+  input  logic [15:0] pair_z_limit,
   input  logic        track_head_valid,
   input  logic [11:0] track_head_event,
   input  logic [8:0]  track_head_count,
@@ -42,6 +43,7 @@
   output logic [15:0] descriptor_cut_threshold,
   output logic [15:0] descriptor_pair_threshold,
   output logic [15:0] descriptor_parallel_limit,
+  output logic [15:0] descriptor_pair_z_limit,
   output logic        count_event,
   output logic        count_mismatch,
   output logic        count_stall
@@ -346,6 +348,7 @@
   assign descriptor_cut_threshold = cut_threshold;
   assign descriptor_pair_threshold = pair_threshold;
   assign descriptor_parallel_limit = parallel_limit;
+  assign descriptor_pair_z_limit = pair_z_limit;
   assign count_event = descriptor_valid;
 
 endmodule
--- a/rtl/puffin_pair_math.sv
+++ b/rtl/puffin_pair_math.sv
@@ -8,9 +8,11 @@
   input  logic [131:0] second_track,     // track j
   input  logic [31:0]  pair_tag,
   input  logic [15:0]  parallel_limit,
+  input  logic [15:0]  pair_z_limit,
   output logic         busy,
   output logic         result_valid,
   output logic         result_rejected,
+  output logic         result_inside,
   output logic [15:0]  result_chi2,
   output logic [15:0]  result_zs,
   output logic [31:0]  result_tag
@@ -296,6 +298,22 @@
     .chi2   (result_chi2)
   );
 
+  // STAGE 27 Z WINDOW
+  // Tested on the stage 26 zs, so that the flag needs one flop and the chi2
+  // inputs take no extra load. Like parallel_limit, pair_z_limit is held by
+  // the caller until busy falls.
+
+  logic [15:0] window_zs;
+  logic [16:0] zs_magnitude;
+  logic        zs_inside;
+
+  assign window_zs = zs_pipe[LATENCY-1];
+  assign zs_magnitude = window_zs[15] ? 17'd0 - {1'b1, window_zs} : {1'b0, window_zs};
+
+  always_ff @(posedge pipe_clk) begin
+    zs_inside <= zs_magnitude <= {1'b0, pair_z_limit};
+  end
+
   // PAIR TAG
 
   logic [31:0] tag_pipe [1:LATENCY];
@@ -311,6 +329,7 @@
 
   assign result_valid    = valid_pipe[LATENCY];
   assign result_rejected = rejected_pipe[LATENCY];
+  assign result_inside   = zs_inside;
   assign result_zs       = zs_pipe[LATENCY];
   assign result_tag      = tag_pipe[LATENCY];
 
--- a/rtl/puffin_pair_unit.sv
+++ b/rtl/puffin_pair_unit.sv
@@ -10,6 +10,7 @@
   input  logic         event_bank,
   input  logic [15:0]  event_pair_threshold,
   input  logic [15:0]  event_parallel_limit,
+  input  logic [15:0]  event_pair_z_limit,
   output logic         bank_free,
   output logic         bank_free_bank,
   output logic         read_request,
@@ -46,6 +47,7 @@
   logic [4:0]  last_index;
   logic [15:0] pair_threshold;
   logic [15:0] parallel_limit;
+  logic [15:0] pair_z_limit;
   logic        cut_bank;
   logic        descriptor_clk;
 
@@ -64,6 +66,7 @@
     last_index       <= event_count[4:0] - 5'd1;
     pair_threshold   <= event_pair_threshold;
     parallel_limit   <= event_parallel_limit;
+    pair_z_limit     <= event_pair_z_limit;
   end
 
   always_ff @(posedge descriptor_clk or negedge rst_n) begin
@@ -163,6 +166,7 @@
 
   logic        result_valid;
   logic        result_rejected;
+  logic        result_inside;
   logic [15:0] result_chi2;
   logic [15:0] result_zs;
   logic [31:0] result_tag;
@@ -177,9 +181,11 @@
     .second_track    (read_data[131:0]),
     .pair_tag        ({read_data[163:160], first_vertex, read_data[143:132], first_id}),
     .parallel_limit  (parallel_limit),
+    .pair_z_limit    (pair_z_limit),
     .busy            (math_busy),
     .result_valid    (result_valid),
     .result_rejected (result_rejected),
+    .result_inside   (result_inside),
     .result_chi2     (result_chi2),
     .result_zs       (result_zs),
     .result_tag      (result_tag)
@@ -194,7 +200,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
-    .insert_valid    (result_valid && !result_rejected && result_chi2 < pair_threshold),
+    .insert_valid    (result_valid && !result_rejected && result_chi2 < pair_threshold && result_inside),
     .insert_word     ({result_tag, result_zs, result_chi2}),
     .move_request    (state == CLOSE && drained),
     .move_event      (descriptor_event),
