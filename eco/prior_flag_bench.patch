Release 1.2: the testbench checks the prior flag, bit 0 of every frame-start beat, and finds the beat by bits 95:1 all ones.
Applied by make with patch -p1 to the copy of tb/ in the ECO's source folder.

diff -ruN a/tb/dre_frame_tb.sv b/tb/dre_frame_tb.sv
--- a/tb/dre_frame_tb.sv
+++ b/tb/dre_frame_tb.sv
@@ -199,6 +199,10 @@
       if (disp_valid === 1'b1 && disp_ready) begin
         if (disp_next >= disp_total)
           report_error($sformatf("east beat %h after the last expected beat", disp_data));
+        else if (disp_next == 0 && frame_start_beat(disp_data)) begin
+          if (disp_data[0] !== disp_expected[0][0])
+            report_error($sformatf("frame-start flag: expected %b, seen %b", disp_expected[0][0], disp_data[0]));
+        end
         else if (disp_data !== disp_expected[disp_next])
           report_error($sformatf("east beat %0d: expected %h, got %h", disp_next, disp_expected[disp_next], disp_data));
         disp_next++;
@@ -268,6 +272,9 @@
     if ($isunknown(disp_expected[disp_total - 1]) || !$isunknown(disp_expected[disp_total])
         || $isunknown(cmap_expected[cmap_total - 1]) || !$isunknown(cmap_expected[cmap_total]))
       report_error("the expected files do not hold exactly the frame's east beats and coarse-map words");
+    // The bench sends the whole map and requires it taken, so the frame is seeded from it
+    if (!frame_start_beat(disp_expected[0]) || disp_expected[0][0] !== 1'b1)
+      report_error($sformatf("the expected stream must open with a frame-start beat with the prior flag set, not %h", disp_expected[0]));
     if (error_count > 0)
       $fatal(1, "bad case");
     $display("frame %0dx%0d: %0d east beats, %0d coarse-map words, %0d prior words",
diff -ruN a/tb/dre_reset_x_tb.sv b/tb/dre_reset_x_tb.sv
--- a/tb/dre_reset_x_tb.sv
+++ b/tb/dre_reset_x_tb.sv
@@ -155,7 +155,7 @@
     end
     if (disp_moved) begin
       disp_taken++;
-      if (disp_data === FRAME_START)
+      if (frame_start_beat(disp_data))
         frame_starts++;
     end
     if (cmap_moved)
diff -ruN a/tb/dre_tb.sv b/tb/dre_tb.sv
--- a/tb/dre_tb.sv
+++ b/tb/dre_tb.sv
@@ -177,6 +177,10 @@
   bit checking = 1'b0;
   bit finishing = 1'b0;
 
+  // frame-start flags, counted by their expected value
+  int frame_starts = 0;
+  int flags_checked [2] = '{0, 0};
+
   // beats offered and not yet taken
   bit disp_waiting = 1'b0;
   bit cmap_waiting = 1'b0;
@@ -506,18 +510,35 @@
     prior_next++;
   endtask
 
+  // The expected flag must also agree with the map search that the bench
+  // follows on the prior stream, so a wrong expected stream shows too.
+  task automatic check_start_flag(input int f, input logic expected, input logic seen);
+    logic taken;
+    taken = map_start[f] >= 0;
+    if (expected !== taken)
+      report_error($sformatf("case error: frame %0d has the prior flag %b in the expected stream, but by the prior stream that the bench sends it takes %s",
+                             f, expected, taken ? "its map" : "no map"));
+    if (seen !== expected)
+      report_error($sformatf("frame-start flag of frame %0d: expected %b, seen %b", f, expected, seen));
+    flags_checked[expected === 1'b1]++;
+  endtask
+
   task automatic check_disp();
     int f;
     int latency;
+    bit start;
     if (disp_next >= disp_total) begin
       report_error($sformatf("east port sent beat %h after the last expected beat", disp_data));
       return;
     end
     f = frame_of_disp(disp_next);
-    if (disp_data !== disp_expected[disp_next])
+    start = frame_start_beat(disp_expected[disp_next]);
+    if (start && frame_start_beat(disp_data))
+      check_start_flag(f, disp_expected[disp_next][0], disp_data[0]);
+    else if (disp_data !== disp_expected[disp_next])
       report_error($sformatf("east beat %0d of frame %0d (line %0d): expected %h, got %h",
                              disp_next - disp_first[f], f, disp_next, disp_expected[disp_next], disp_data));
-    if (disp_expected[disp_next] != FRAME_START) begin
+    if (!start) begin
       if (departures >= arrivals)
         report_error($sformatf("east beat %0d of frame %0d left before its level-2 pass-3 beat arrived",
                                disp_next - disp_first[f], f));
@@ -874,6 +895,18 @@
     if (cmap_expected[cmap_total - 1] === CMAP_UNREAD || cmap_expected[cmap_total] !== CMAP_UNREAD)
       fail_now($sformatf("%s.cmap does not hold exactly the %0d coarse-map words of the case", path, cmap_total));
 
+    // frame-start beats: the first line of each frame and no other
+    frame_starts = 0;
+    for (int i = 0; i < disp_total; i++)
+      if (frame_start_beat(disp_expected[i])) begin
+        if (i != disp_first[frame_of_disp(i)])
+          fail_now($sformatf("%s.disp line %0d is a frame-start beat inside frame %0d", path, i, frame_of_disp(i)));
+        frame_starts++;
+      end
+    for (int f = 0; f < frame_total; f++)
+      if (frame_valid[f] && !frame_start_beat(disp_expected[disp_first[f]]))
+        fail_now($sformatf("%s.disp line %0d, the first of frame %0d, is no frame-start beat", path, disp_first[f], f));
+
     prior_total = 0;
     for (int f = 0; f < frame_total; f++) begin
       map_first[f] = prior_total;
@@ -1032,11 +1065,15 @@
       report_error("no output was checked");
     if (prior_rest && fill_rests_checked == 0)
       report_error("no transfer after a rest was checked in the first rows of a prior map");
+    if (frame_starts > 0 && flags_checked[0] + flags_checked[1] == 0)
+      report_error("no frame-start flag was checked");
 
     $display("checked %0d east beats, %0d coarse-map words; %0d prior words taken; %0d resets; %0d cycles",
              disp_checked, cmap_checked, prior_taken, reset_count, edge_n);
     $display("prior_ready checked in %0d cycles of the first prior rows, %0d after a transfer that followed a rest",
              fill_checked, fill_rests_checked);
+    $display("frame-start flags checked: %0d set (prior map taken), %0d clear; %0d frame-start beats in the expected stream",
+             flags_checked[1], flags_checked[0], frame_starts);
 
     if (test_name == "workload") begin
       if (header_edge[0] < 0 || disp_done_edge[0] < 0)
diff -ruN a/tb/dre_tb_pkg.sv b/tb/dre_tb_pkg.sv
--- a/tb/dre_tb_pkg.sv
+++ b/tb/dre_tb_pkg.sv
@@ -6,7 +6,6 @@
   localparam logic [31:0] HASH_MULTIPLIER_B = 32'h846CA68B;
   localparam logic [31:0] PATTERN_STEP = 32'h9E3779B9;
   localparam logic [31:0] PATTERN_MASK = 32'h44524548;
-  localparam logic [95:0] FRAME_START = {96{1'b1}};
   localparam logic [63:0] MAP_FLAG = 64'h8000;
 
   // generator
@@ -132,6 +131,12 @@
     return 1'b1;
   endfunction
 
+  // The frame-start beat is all ones above bit 0, which tells whether the
+  // prior map seeded the frame. No result beat matches, as a result is at most 0xFF0.
+  function automatic bit frame_start_beat(input logic [95:0] beat);
+    return (&beat[95:1]) === 1'b1;
+  endfunction
+
   // prior and coarse map words
   function automatic logic [63:0] map_flag_word(input logic [7:0] tag);
     return MAP_FLAG | (64'(tag[7:4]) << 28) | (64'(tag[3:0]) << 44);
