diff --git a/tb/puffin_dts_bench.sv b/tb/puffin_dts_bench.sv
index 4fc3960..7a2ac3b 100644
--- a/tb/puffin_dts_bench.sv
+++ b/tb/puffin_dts_bench.sv
@@ -50,11 +50,13 @@ module puffin_dts_bench #(
   localparam logic [11:0] PARALLEL_LIMIT = 12'h008;
   localparam logic [11:0] CONTROL = 12'h00C;
   localparam logic [11:0] STATUS = 12'h010;
+  localparam logic [11:0] PAIR_Z_LIMIT = 12'h014;
   localparam logic [11:0] COUNTER_BASE = 12'h020;
 
   localparam logic [15:0] DEFAULT_CUT = 16'h0100;
   localparam logic [15:0] DEFAULT_PAIR = 16'h0400;
   localparam logic [15:0] DEFAULT_PARALLEL = 16'h0010;
+  localparam logic [15:0] DEFAULT_Z_LIMIT = 16'hFFFF;
 
   // counter order in the register map
   localparam int EVENTS = 0;
@@ -113,10 +115,21 @@ module puffin_dts_bench #(
     logic [15:0] cut;
     logic [15:0] pair;
     logic [15:0] parallel;
+    logic [15:0] z_limit;
     realtime start_time;
     realtime done_time;
   endclass
 
+  // A crafted event whose pairs test the z window. A strict case must be checked against one
+  // settings snapshot with this limit, and its counts must be those planned.
+  class window_case;
+    string label;
+    bit strict;
+    logic [15:0] z_limit;
+    int passing;
+    int outside;
+  endclass
+
   // RUN STATE
   string test_name = "workload";
   int seed = 1;
@@ -134,6 +147,7 @@ module puffin_dts_bench #(
   puffin_stimulus source_random;
   puffin_stimulus ready_random;
   puffin_stimulus reset_random;
+  puffin_stimulus window_random;
 
   // intake model, index 0 tracks and 1 vertices
   input_event partial[2];
@@ -151,6 +165,14 @@ module puffin_dts_bench #(
   logic [15:0] register_cut = DEFAULT_CUT;
   logic [15:0] register_pair = DEFAULT_PAIR;
   logic [15:0] register_parallel = DEFAULT_PARALLEL;
+  logic [15:0] register_z_limit = DEFAULT_Z_LIMIT;
+
+  // z window cases, by event number, and what the checked events showed
+  window_case planned[int];
+  int case_hits[string];
+  int case_limits[string][int];
+  longint pairs_outside = 0;
+  int saturated_sent = 0;
 
   // sources
   beat_t track_queue[$];
@@ -243,6 +265,17 @@ module puffin_dts_bench #(
 
   // INTAKE MODEL
   function automatic void clear_core_expectation();
+    // window cases lost with the events the intake holds
+    foreach (expected[k])
+      planned.delete(int'(expected[k].number));
+    foreach (complete_tracks[k])
+      planned.delete(int'(complete_tracks[k].number));
+    foreach (complete_vertices[k])
+      planned.delete(int'(complete_vertices[k].number));
+    for (int stream = 0; stream < 2; stream++)
+      if (partial[stream] != null)
+        planned.delete(int'(partial[stream].number));
+
     partial[0] = null;
     partial[1] = null;
     complete_tracks.delete();
@@ -346,6 +379,7 @@ module puffin_dts_bench #(
     s.cut = register_cut;
     s.pair = register_pair;
     s.parallel = register_parallel;
+    s.z_limit = register_z_limit;
     s.start_time = start_time;
     s.done_time = NEVER;
     epochs.push_back(s);
@@ -377,9 +411,9 @@ module puffin_dts_bench #(
 
   function automatic void report_mismatch(started_event e, model_result_t result, settings_epoch s,
                                           output_beat_t beats[$]);
-    fail($sformatf("event %0d (%0d tracks, %0d vertices, complete at %0.3f ns): output differs from the model with cut %0d pair %0d parallel %0d: expected %0d beats, got %0d",
+    fail($sformatf("event %0d (%0d tracks, %0d vertices, complete at %0.3f ns): output differs from the model with cut %0d pair %0d parallel %0d z limit %0d: expected %0d beats, got %0d",
                    e.number, e.tracks.items.size(), e.vertices.items.size(), e.complete_time, s.cut, s.pair, s.parallel,
-                   result.count == 0 ? 1 : result.count, beats.size()));
+                   s.z_limit, result.count == 0 ? 1 : result.count, beats.size()));
     if (errors > 40)
       return;
     for (int k = 0; k < 8; k++) begin
@@ -434,6 +468,8 @@ module puffin_dts_bench #(
     longint high[COUNTERS];
     longint value[COUNTERS];
     realtime now;
+    settings_epoch matched_epochs[$];
+    int matched_outside[$];
 
     position = -1;
     foreach (expected[k]) begin
@@ -477,7 +513,7 @@ module puffin_dts_bench #(
       if (k + 1 < epochs.size() && epochs[k + 1].done_time <= e.complete_time)
         continue;
       candidates++;
-      model_event(event_in, epochs[k].cut, epochs[k].pair, epochs[k].parallel, result, counts);
+      model_event(event_in, epochs[k].cut, epochs[k].pair, epochs[k].parallel, epochs[k].z_limit, result, counts);
       last_result = result;
       last_counts = counts;
       last_epoch = epochs[k];
@@ -485,6 +521,8 @@ module puffin_dts_bench #(
         if (!matched)
           record_tags(e, beats);
         matched = 1;
+        matched_epochs.push_back(epochs[k]);
+        matched_outside.push_back(counts.outside);
         value[EVENTS] = 0;
         value[TRACKS] = 0;
         value[DISPLACED] = counts.displaced;
@@ -526,6 +564,33 @@ module puffin_dts_bench #(
         expect_min[c] += low[c];
         expect_max[c] += high[c];
       end
+      pairs_outside += matched_outside[0];
+      foreach (beats[b])
+        if (!beats[b].empty && (beats[b].data[31:16] == 16'h7FFF || beats[b].data[31:16] == 16'h8000))
+          saturated_sent++;
+    end
+    if (planned.exists(int'(e.number)))
+      check_window_case(e, matched_epochs, matched_outside, candidates, beats[0].empty ? 0 : beats.size());
+  endfunction
+
+  function automatic void check_window_case(started_event e, settings_epoch matched_epochs[$], int matched_outside[$],
+                                            int candidates, int sent);
+    window_case c;
+    c = planned[int'(e.number)];
+    planned.delete(int'(e.number));
+    if (c.strict) begin
+      if (candidates == 1 && matched_epochs.size() == 1 && matched_epochs[0].z_limit == c.z_limit &&
+          matched_outside[0] == c.outside && sent == (c.passing > 8 ? 8 : c.passing)) begin
+        case_hits[c.label]++;
+        $display("WINDOW %s: event %0d at limit 0x%04h, %0d pairs sent, %0d outside the window", c.label, e.number,
+                 c.z_limit, c.passing > 8 ? 8 : c.passing, c.outside);
+      end else begin
+        fail($sformatf("window case %s: event %0d planned at limit 0x%04h with %0d pairs inside and %0d outside, checked against %0d snapshots, %0d matching, %0d pairs sent",
+                       c.label, e.number, c.z_limit, c.passing, c.outside, candidates, matched_epochs.size(), sent));
+      end
+    end else if (matched_epochs.size() == 1) begin
+      case_hits[c.label]++;
+      case_limits[c.label][int'(matched_epochs[0].z_limit)]++;
     end
   endfunction
 
@@ -740,6 +805,7 @@ module puffin_dts_bench #(
     case (address)
       CUT_THRESHOLD: register_cut = value;
       PAIR_THRESHOLD: register_pair = value;
+      PAIR_Z_LIMIT: register_z_limit = value;
       default: register_parallel = value;
     endcase
     add_epoch(start_time);
@@ -778,10 +844,13 @@ module puffin_dts_bench #(
     read_expect(CUT_THRESHOLD, {16'h0, register_cut});
     read_expect(PAIR_THRESHOLD, {16'h0, register_pair});
     read_expect(PARALLEL_LIMIT, {16'h0, register_parallel});
+    read_expect(PAIR_Z_LIMIT, {16'h0, register_z_limit});
   endtask
 
+  // 0x014 holds PAIR_Z_LIMIT from release 1.1 on, so its place in this list is taken by 0x800,
+  // which no release is expected to map.
   task automatic check_unmapped();
-    logic [11:0] unmapped[6] = '{12'h014, 12'h018, 12'h01C, 12'h048, 12'h100, 12'hFFC};
+    logic [11:0] unmapped[6] = '{12'h800, 12'h018, 12'h01C, 12'h048, 12'h100, 12'hFFC};
     logic [31:0] data;
     bit error;
     int waits;
@@ -1015,6 +1084,7 @@ module puffin_dts_bench #(
     register_cut = DEFAULT_CUT;
     register_pair = DEFAULT_PAIR;
     register_parallel = DEFAULT_PARALLEL;
+    register_z_limit = DEFAULT_Z_LIMIT;
     add_epoch($realtime);
   endtask
 
@@ -1062,6 +1132,176 @@ module puffin_dts_bench #(
     push_beats(1, number, vertices);
   endfunction
 
+  // PAIR Z WINDOW STIMULUS
+  // Pair k of a crafted event is tracks 2k and 2k + 1. The pairs stand 6000 q apart in y, none
+  // with a y slope, so that every pair across two of them saturates its chi2. Every crafted
+  // track lies at least 6000 q from the vertices and is displaced at any cut threshold below
+  // 0xFFFF.
+  function automatic int group_base(int group);
+    return group < 5 ? -30000 + 6000 * group : 6000 * (group - 4);
+  endfunction
+
+  function automatic int saturated_z(int z);
+    return z > 32767 ? 32767 : (z < -32768 ? -32768 : z);
+  endfunction
+
+  // A zs of 32767 or -32768 is made by saturation, with the tracks crossing just beyond it.
+  // Other values are hit exactly by a search over the slope difference and the x offset, and
+  // the y offset then gives the smallest chi2 at or above cost.
+  function automatic void craft_pair(int group, int z, int cost, int id, output logic [143:0] first,
+                                     output logic [143:0] second);
+    track_fields_t a;
+    track_fields_t b;
+    logic [15:0] chi2;
+    logic [15:0] pair_z;
+    bit rejected;
+    bit saturating;
+    bit found;
+    int slope;
+    int step;
+    int span;
+    int offset;
+
+    a = '{x: 0, y: 0, tx: 0, ty: 0, cxx: 2000, cyy: 2000, cxtx: 0, cyty: 0, ctxtx: 0, ctyty: 0, id: 0};
+    b = a;
+    b.y = group_base(group);
+    a.id = id % 4096;
+    b.id = (id + 1) % 4096;
+
+    saturating = z >= 32767 || z <= -32768;
+    slope = saturating ? 256 : 1024;
+    step = -3;
+    offset = 0;
+    found = 0;
+    forever begin
+      span = saturating ? (z > 0 ? -8226 : 8226) : -z * slope / 1024 + step;
+      a.tx = slope;
+      a.x = span - span / 2;
+      b.x = -(span / 2);
+      a.y = b.y + offset;
+      first = stimulus_random.pack_track(a);
+      second = stimulus_random.pack_track(b);
+      model_pair(first, second, register_parallel, chi2, pair_z, rejected);
+      if (!found) begin
+        found = !rejected && $signed(pair_z) == saturated_z(z);
+        if (found) begin
+          offset = stimulus_random.root(cost * 250) - 4;
+          if (offset < 0)
+            offset = 0;
+        end else if (saturating || slope <= 512) begin
+          fail($sformatf("bench: no crafted pair gives zs %0d", z));
+          break;
+        end else if (step == 3) begin
+          step = -3;
+          slope -= 2;
+        end else begin
+          step++;
+        end
+      end else if (chi2 >= cost || offset >= 4000) begin
+        break;
+      end else begin
+        offset++;
+      end
+    end
+  endfunction
+
+  // A crafted event, one pair for each zs in walk order, with two vertices near the origin.
+  // A labelled event is planned as a window case with the settings now in the registers. The
+  // bench counts its pairs inside and outside the window here, and the model must give the
+  // same counts when the event comes out.
+  function automatic void add_window_event(logic [11:0] number, int zs[$], int costs[$], string label = "",
+                                           bit strict = 0);
+    logic [143:0] tracks[$];
+    logic [143:0] vertices[$];
+    logic [143:0] first;
+    logic [143:0] second;
+    window_case c;
+    int id;
+    int magnitude;
+
+    id = window_random.range(0, 4095);
+    foreach (zs[k]) begin
+      craft_pair(k, zs[k], costs[k], id + 2 * k, first, second);
+      tracks.push_back(first);
+      tracks.push_back(second);
+    end
+    vertices.push_back({96'h0, 16'd0, 16'd0, 16'd0});
+    vertices.push_back({96'h0, 16'd100, 16'd0, 16'd0});
+    push_beats(0, number, tracks);
+    push_beats(1, number, vertices);
+    if (label == "")
+      return;
+
+    c = new();
+    c.label = label;
+    c.strict = strict;
+    c.z_limit = register_z_limit;
+    c.passing = 0;
+    c.outside = 0;
+    foreach (zs[k]) begin
+      magnitude = saturated_z(zs[k]) < 0 ? -saturated_z(zs[k]) : saturated_z(zs[k]);
+      if (costs[k] < register_pair && magnitude <= int'(register_z_limit))
+        c.passing++;
+      else if (costs[k] < register_pair)
+        c.outside++;
+    end
+    planned[int'(number)] = c;
+    if (!case_hits.exists(label))
+      case_hits[label] = 0;
+  endfunction
+
+  // Pairs near the given limit on either side, saturated ones and some far inside.
+  function automatic void add_window_traffic(logic [11:0] number, logic [15:0] limit, string label);
+    int zs[$];
+    int costs[$];
+    int z;
+    int pick;
+    repeat (window_random.range(2, 8)) begin
+      pick = window_random.range(0, 99);
+      if (pick < 50)
+        z = int'(limit) + window_random.range(-2, 2);
+      else if (pick < 65)
+        z = 32767;
+      else if (pick < 80)
+        z = -32768;
+      else
+        z = window_random.range(-3000, 3000);
+      if (z > 32766)
+        z = 32767;
+      if (pick < 50 && window_random.chance(50))
+        z = -z;
+      zs.push_back(z);
+      costs.push_back(window_random.range(10, 250));
+    end
+    add_window_event(number, zs, costs, label, 0);
+  endfunction
+
+  // Mostly the reset value, otherwise mostly in the range of zs that mixed events give.
+  function automatic logic [15:0] random_z_limit();
+    int pick;
+    pick = window_random.range(0, 99);
+    if (pick < 40)
+      return 16'hFFFF;
+    if (pick < 85)
+      return 16'(window_random.range(0, 3500));
+    return 16'(window_random.range(3500, 65534));
+  endfunction
+
+  // Every planned case was checked, and every label was hit at least once.
+  task automatic check_window_cases();
+    string line;
+    line = $sformatf("WINDOW %0d pairs below the pair threshold outside the window, %0d beats with a saturated zs",
+                     pairs_outside, saturated_sent);
+    foreach (case_hits[label])
+      line = {line, $sformatf(", %s %0d", label, case_hits[label])};
+    $display("%s", line);
+    foreach (planned[number])
+      fail($sformatf("window case %s: event %0d never checked", planned[number].label, number));
+    foreach (case_hits[label])
+      if (case_hits[label] == 0)
+        fail($sformatf("window case %s never hit", label));
+  endtask
+
   // Wait until every source is empty and every started event has come out.
   task automatic wait_idle(input int stall_limit);
     int quiet;
@@ -1213,7 +1453,8 @@ module puffin_dts_bench #(
     read_status(status);
     if (!status[0] || status[3])
       fail($sformatf("STATUS during core reset is 0x%08h, expected bit 0 set and bit 3 clear", status));
-    apb_read(12'h014, data, error);
+    // 0x014 is PAIR_Z_LIMIT from release 1.1 on, so the unmapped probe uses 0x800
+    apb_read(12'h800, data, error);
     if (error || data !== 32'h0)
       fail($sformatf("unmapped read during core reset: 0x%08h pslverr %0b, expected 0 without error", data, error));
     foreach (unaligned[k]) begin
@@ -1278,6 +1519,67 @@ module puffin_dts_bench #(
       add_event(12'(k + 200), 24, 16);
     wait_idle(20000);
     check_counters(ALL_COUNTERS);
+
+    run_window_core_reset();
+  endtask
+
+  // The limit through a core reset in mid-traffic. The APB side keeps it, refuses 0x014 while
+  // the core is in reset and just after, and sends it again before the first event after the
+  // reset starts.
+  task automatic run_window_core_reset();
+    logic [31:0] data;
+    bit error;
+    int waits;
+    int number;
+
+    write_setting(PAIR_Z_LIMIT, 16'd300, waits);
+    wait_settings_applied();
+    number = 12'h400;
+    for (int k = 0; k < 16; k++) begin
+      if (k % 2 == 0)
+        add_window_traffic(12'(number), 16'd300, "core_reset_traffic");
+      else
+        add_event(12'(number), stimulus_random.range(16, 64), 16);
+      number++;
+    end
+    wait_outputs(3, 20000);
+    while (partial[0] == null || partial[0].items.size() < 3)
+      @(posedge clk);
+    core_reset_assert();
+    $display("core reset asserted at %0.3f ns with the limit at 300", $realtime);
+    repeat (10)
+      @(posedge pclk);
+    apb_write(PAIR_Z_LIMIT, 32'h0000_0011, error, waits);
+    if (!error || waits != 0)
+      fail($sformatf("PAIR_Z_LIMIT write during core reset: pslverr %0b after %0d wait cycles, expected an error at once",
+                     error, waits));
+    apb_read(PAIR_Z_LIMIT, data, error);
+    if (!error || data !== 32'h0)
+      fail($sformatf("PAIR_Z_LIMIT read during core reset: pslverr %0b data 0x%08h", error, data));
+
+    // release, and a limit write in the first APB cycle after it
+    @(posedge pclk);
+    #(DRIVE_DELAY);
+    rst_n = 1'b1;
+    apb_free_time = $realtime;
+    $display("core reset released at %0.3f ns", $realtime);
+    apb_write(PAIR_Z_LIMIT, 32'h0000_0050, error, waits);
+    if (!error) begin
+      fail("PAIR_Z_LIMIT write in the first APB cycle after the core reset ended without pslverr");
+      settings_written(PAIR_Z_LIMIT, 16'h0050, apb_start_time);
+    end
+    wait_settings_applied();
+
+    // The reset lost the vertex events of the queued track events, and these newer events free
+    // the track banks.
+    for (int k = 0; k < 3; k++) begin
+      add_window_event(12'(number), '{300, -300, 301, -301, 32767, -32768}, '{200, 190, 60, 50, 40, 30},
+                       "core_reset_limit", 1);
+      number++;
+    end
+    wait_idle(20000);
+    check_settings_registers();
+    check_counters(ALL_COUNTERS & ~(1 << INPUT_ERRORS) & ~(1 << TRACKS));
   endtask
 
   task automatic run_apb_reset();
@@ -1319,6 +1621,60 @@ module puffin_dts_bench #(
     wait_idle(20000);
     check_settings_registers();
     check_counters(ALL_COUNTERS);
+
+    run_window_apb_reset();
+  endtask
+
+  // The limit through an APB reset in mid-traffic, with a new limit in transfer. The register
+  // returns to 0xFFFF, and events that start after the default settings arrive take the pairs
+  // outside the old limits again.
+  task automatic run_window_apb_reset();
+    logic [31:0] data;
+    bit error;
+    int waits;
+    int number;
+    realtime released;
+
+    write_setting(PAIR_Z_LIMIT, 16'd200, waits);
+    wait_settings_applied();
+    number = 12'h400;
+    for (int k = 0; k < 16; k++) begin
+      if (k % 2 == 0)
+        add_window_traffic(12'(number), 16'd200, "apb_reset_traffic");
+      else
+        add_event(12'(number), stimulus_random.range(24, 96), 16);
+      number++;
+    end
+    wait_outputs(3, 20000);
+    while (partial[0] == null || partial[0].items.size() < 3)
+      @(posedge clk);
+
+    // reset with the transfer of a new limit open
+    write_setting(PAIR_Z_LIMIT, 16'd100, waits);
+    apb_reset_assert();
+    $display("APB reset asserted at %0.3f ns with a limit of 100 in transfer", $realtime);
+    repeat (6)
+      @(posedge pclk);
+    #(DRIVE_DELAY);
+    presetn = 1'b1;
+    released = $realtime;
+    apb_free_time = $realtime;
+    apb_read(PAIR_Z_LIMIT, data, error);
+    if (error || data !== {16'h0, DEFAULT_Z_LIMIT})
+      fail($sformatf("PAIR_Z_LIMIT read in the first APB cycle after the APB reset: 0x%08h pslverr %0b, expected 0x%08h",
+                     data, error, {16'h0, DEFAULT_Z_LIMIT}));
+    while ($realtime < released + 400.0)
+      @(posedge pclk);
+    wait_settings_applied();
+    wait_idle(20000);
+    check_settings_registers();
+
+    for (int k = 0; k < 2; k++) begin
+      add_window_event(12'(number), '{199, -201, 201, 32767, -32768}, '{200, 60, 50, 40, 30}, "apb_reset_default", 1);
+      number++;
+    end
+    wait_idle(20000);
+    check_counters(ALL_COUNTERS);
   endtask
 
   task automatic run_settings();
@@ -1377,6 +1733,129 @@ module puffin_dts_bench #(
     wait_idle(20000);
     check_settings_registers();
     check_counters(ALL_COUNTERS);
+
+    run_window_settings();
+    check_settings_registers();
+    check_counters(ALL_COUNTERS);
+  endtask
+
+  // PAIR_Z_LIMIT as a register, the window at limits from 0 to 0xFFFF, and limit changes while
+  // events wait at the output and in the middle of an input event.
+  task automatic run_window_settings();
+    logic [15:0] limits[7] = '{16'h0000, 16'h0001, 16'h0064, 16'h1234, 16'h7FFF, 16'h8000, 16'hFFFF};
+    logic [31:0] status;
+    bit error;
+    int waits;
+    int number;
+    int limit;
+    int zs[$];
+    int costs[$];
+    int old_count;
+    int new_count;
+    longint start;
+
+    // register width, upper half and STATUS bit 1
+    apb_write(PAIR_Z_LIMIT, 32'hABCD_8123, error, waits);
+    if (error)
+      fail("PAIR_Z_LIMIT write ended with pslverr");
+    else
+      settings_written(PAIR_Z_LIMIT, 16'h8123, apb_start_time);
+    read_status(status);
+    if (status[1] !== 1'b1)
+      fail($sformatf("STATUS bit 1 clear right after a PAIR_Z_LIMIT write (STATUS 0x%08h)", status));
+    read_expect(PAIR_Z_LIMIT, 32'h0000_8123);
+    wait_settings_applied();
+
+    // a limit write waits for an open transfer, and its own transfer holds the next write
+    write_setting(PAIR_THRESHOLD, 16'h0300, waits);
+    write_setting(PAIR_Z_LIMIT, 16'hFFFF, waits);
+    if (waits == 0)
+      fail("PAIR_Z_LIMIT write did not wait for the open settings transfer");
+    $display("PAIR_Z_LIMIT write behind a threshold write waited %0d cycles", waits);
+    write_setting(CUT_THRESHOLD, 16'h00E0, waits);
+    if (waits == 0)
+      fail("settings write did not wait for the transfer of a PAIR_Z_LIMIT write");
+    wait_settings_applied();
+    check_settings_registers();
+
+    // Inside pairs come first in walk order, and the pairs outside come later with a lower chi2,
+    // so that a sorter that moves its list for them changes the output.
+    number = 12'h800;
+    foreach (limits[k]) begin
+      write_setting(PAIR_Z_LIMIT, limits[k], waits);
+      wait_settings_applied();
+      limit = int'(limits[k]);
+      zs.delete();
+      if (limit <= 32766) begin
+        zs = '{limit, -limit};
+        if (limit > 1)
+          zs.push_back(limit / 2);
+        zs.push_back(limit + 1);
+        zs.push_back(-limit - 1);
+        zs.push_back(32767);
+        zs.push_back(-32768);
+      end else if (limit == 32767) begin
+        zs = '{32767, -32767, 16000, -32768};
+      end else begin
+        zs = '{32767, -32768, -32767, 32766, 0};
+      end
+      costs.delete();
+      foreach (zs[z])
+        costs.push_back(230 - 25 * z);
+      add_window_event(12'(number), zs, costs, $sformatf("limit_%04h", limits[k]), 1);
+      number++;
+      if (limits[k] == 16'h0064) begin
+        add_window_event(12'(number), '{10, 500}, '{80, 50}, "sorter_gate", 1);
+        number++;
+        add_window_event(12'(number), '{10, 20, 500, -700}, '{80, 90, 50, 40}, "sorter_gate", 1);
+        number++;
+      end
+      wait_idle(20000);
+    end
+
+    // Events wait at the blocked output, one of them cut but not yet paired, while the pair
+    // threshold and the limit change. Each must come out with one set whole. A pair unit that
+    // used the new limit with the descriptor's old threshold sends only the second pair.
+    ready_mode = READY_NEVER;
+    for (int k = 0; k < 8; k++) begin
+      add_window_event(12'(number), '{2000, -50}, '{100, 500}, "in_flight", 0);
+      number++;
+    end
+    start = cycle;
+    while (track_blocked_run < 100 && cycle - start < 20000)
+      @(posedge clk);
+    if (track_blocked_run < 100)
+      fail("trk_ready did not stay low while cand_ready was held low");
+    write_setting(PAIR_THRESHOLD, 16'h0100, waits);
+    write_setting(PAIR_Z_LIMIT, 16'h01F4, waits);
+    wait_settings_applied();
+    ready_mode = READY_ALWAYS;
+    wait_idle(20000);
+    old_count = case_limits["in_flight"].exists(16'hFFFF) ? case_limits["in_flight"][16'hFFFF] : 0;
+    new_count = case_limits["in_flight"].exists(16'h01F4) ? case_limits["in_flight"][16'h01F4] : 0;
+    $display("WINDOW in_flight: %0d events kept the old settings, %0d took the new ones", old_count, new_count);
+    if (old_count == 0 || new_count == 0)
+      fail("window case in_flight: the events did not split between the old and the new settings");
+
+    // limit written in the middle of an input event
+    write_setting(PAIR_THRESHOLD, 16'h0300, waits);
+    write_setting(PAIR_Z_LIMIT, 16'hFFFF, waits);
+    wait_settings_applied();
+    for (int k = 0; k < 12; k++) begin
+      add_window_traffic(12'(number), 16'd150, "mid_event");
+      number++;
+    end
+    wait_outputs(2, 20000);
+    while (partial[0] == null || partial[0].items.size() < 3)
+      @(posedge clk);
+    write_setting(PAIR_Z_LIMIT, 16'd150, waits);
+    wait_settings_applied();
+    wait_idle(20000);
+    old_count = case_limits["mid_event"].exists(16'hFFFF) ? case_limits["mid_event"][16'hFFFF] : 0;
+    new_count = case_limits["mid_event"].exists(150) ? case_limits["mid_event"][150] : 0;
+    $display("WINDOW mid_event: %0d events kept the old limit, %0d took the new one", old_count, new_count);
+    if (old_count == 0 || new_count == 0)
+      fail("window case mid_event: the events did not split between the old and the new limit");
   endtask
 
   function automatic logic [11:0] wrapped(int k);
@@ -1722,11 +2201,15 @@ module puffin_dts_bench #(
       write_setting(CUT_THRESHOLD, 16'(stimulus_random.range(64, 640)), waits);
       write_setting(PAIR_THRESHOLD, 16'(stimulus_random.range(256, 4096)), waits);
       write_setting(PARALLEL_LIMIT, 16'(stimulus_random.range(0, 64)), waits);
+      write_setting(PAIR_Z_LIMIT, random_z_limit(), waits);
+      $display("round %0d: PAIR_Z_LIMIT 0x%04h", k, register_z_limit);
       wait_settings_applied();
     end
     wait_idle(20000);
     check_settings_registers();
     check_counters(ALL_COUNTERS);
+    if (pairs_outside == 0)
+      fail("random run: no pair below the pair threshold fell outside the window");
   endtask
 
   // MAIN
@@ -1737,6 +2220,7 @@ module puffin_dts_bench #(
     source_random = new(seed + 1000);
     ready_random = new(seed + 2000);
     reset_random = new(seed + 3000);
+    window_random = new(seed + 4000);
     $display("puffin_dts_tb: test %s, seed %0d, clk period %0.3f ns, %0d tiles", test_name, seed, clock_period,
              NUM_TILES);
 
@@ -1755,6 +2239,7 @@ module puffin_dts_bench #(
       "stalls": run_stalls();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    check_window_cases();
     if (expected.size() != 0)
       fail($sformatf("%0d events never came out", expected.size()));
     finish_bench();
