diff --git a/model/puffin_model_pkg.sv b/model/puffin_model_pkg.sv
index 605cbd1..b534836 100644
--- a/model/puffin_model_pkg.sv
+++ b/model/puffin_model_pkg.sv
@@ -21,6 +21,7 @@ package puffin_model_pkg;
     int pairs;
     int rejected;
     int candidates;                              // non-empty beats sent
+    int outside;                                 // below the pair threshold, outside the z window
   } model_counts_t;
 
   // SATURATION
@@ -196,10 +197,12 @@ package puffin_model_pkg;
   endfunction
 
   // PAIR ARITHMETIC
+  // Kept out of line, so that a bench that calls it from several places compiles one copy.
 
   function automatic void model_pair(input logic [143:0] track_i, input logic [143:0] track_j,
                                      input logic [15:0] parallel_limit, output logic [15:0] chi2,
                                      output logic [15:0] z, output bit rejected);
+    /*verilator no_inline_task*/
     longint dx0, dy0, dtx, dty;
     longint cxx, cyy, cxtx, cyty, ctxtx, ctyty;
     longint num, den, limit, zs;
@@ -238,10 +241,21 @@ package puffin_model_pkg;
     chi2 = model_chi2(relative, point);
   endfunction
 
+  // PAIR Z WINDOW
+  // A zs of -32768 has the magnitude 32768 and passes only limits from 0x8000 up.
+  function automatic bit model_in_window(input logic [15:0] z, input logic [15:0] pair_z_limit);
+    longint magnitude;
+    magnitude = longint'($signed(z));
+    if (magnitude < 0)
+      magnitude = -magnitude;
+    return magnitude <= longint'(pair_z_limit);
+  endfunction
+
   // EVENT
 
   function automatic void model_event(input model_event_t event_in, input logic [15:0] cut_threshold,
                                       input logic [15:0] pair_threshold, input logic [15:0] parallel_limit,
+                                      input logic [15:0] pair_z_limit,
                                       output model_result_t result, output model_counts_t counts);
     int track_count;
     int vertex_count;
@@ -266,6 +280,7 @@ package puffin_model_pkg;
     counts.pairs = 0;
     counts.rejected = 0;
     counts.candidates = 0;
+    counts.outside = 0;
 
     // intake limits
     track_count = (event_in.track_count > 256) ? 256 : event_in.track_count;
@@ -298,6 +313,9 @@ package puffin_model_pkg;
         if (rejected) begin
           counts.rejected++;
         end
+        else if (pair_chi2 < pair_threshold && !model_in_window(pair_z, pair_z_limit)) begin
+          counts.outside++;
+        end
         else if (pair_chi2 < pair_threshold) begin
 
           // insert behind every entry of equal or lower chi2
