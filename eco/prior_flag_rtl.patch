Release 1.2: the frame-start beat's bit 0 tells whether the prior map seeded the frame.
Applied by make with patch -p1 to the copy of rtl/ in the ECO's source folder.

diff --git a/rtl/dre.sv b/rtl/dre.sv
index bbda383..fe9dcf5 100644
--- a/rtl/dre.sv
+++ b/rtl/dre.sv
@@ -148,6 +148,7 @@ module dre #(
   logic             seed_valid;
   logic [7:0]       seed_value;
   logic             seed_pop;
+  logic             prior_used;
   logic             median_valid;
   logic [11:0]      median_value;
   logic [TAG_W-1:0] median_tag;
@@ -239,6 +240,7 @@ module dre #(
     .result_data       (result_data),
     .result_east       (result_tag[1]),
     .result_frame_first(result_tag[0]),
+    .frame_prior_used  (prior_used),
     .disp_valid        (disp_valid),
     .disp_ready        (disp_ready),
     .disp_data         (disp_data),
@@ -296,7 +298,8 @@ module dre #(
     .prior_data   (prior_data),
     .seed_valid   (seed_valid),
     .seed_value   (seed_value),
-    .seed_pop     (seed_pop)
+    .seed_pop     (seed_pop),
+    .prior_used   (prior_used)
   );
 
   assign prior_ready = prior_ready_warper && !reset_pin;
diff --git a/rtl/dre_east_output.sv b/rtl/dre_east_output.sv
index c1f1afc..045cce3 100644
--- a/rtl/dre_east_output.sv
+++ b/rtl/dre_east_output.sv
@@ -1,6 +1,9 @@
 // Disparity output: two-entry buffer at the east port.
 // It takes the level-2 pass-3 results and, when the first beat of a frame leaves
 // the pipeline, the frame-start beat. The head entry drives the port directly.
+// The prior path decides whether the map seeds the frame before the frame's first
+// request issues, and keeps that until the next header, which comes only after the
+// frame's last request; so the flag is settled when the frame's first beat leaves.
 module dre_east_output (
   input  logic        clk,
   input  logic        rst,
@@ -12,6 +15,7 @@ module dre_east_output (
   input  logic [95:0] result_data,
   input  logic        result_east,
   input  logic        result_frame_first,
+  input  logic        frame_prior_used,
 
   output logic        disp_valid,
   input  logic        disp_ready,
@@ -30,7 +34,8 @@ module dre_east_output (
   logic [95:0] push_data;
 
   assign push = result_valid && !stall && (result_east || result_frame_first);
-  assign push_data = result_frame_first ? {96{1'b1}} : result_data;
+  // The frame-start beat is all ones but for bit 0, which says whether the prior map seeded the frame
+  assign push_data = result_frame_first ? {{95{1'b1}}, frame_prior_used} : result_data;
   assign disp_valid = head_valid_q && !reset_pin;
   assign pop = disp_valid && disp_ready;
 
diff --git a/rtl/dre_prior.sv b/rtl/dre_prior.sv
index e8a14bb..aceead8 100644
--- a/rtl/dre_prior.sv
+++ b/rtl/dre_prior.sv
@@ -36,7 +36,8 @@ module dre_prior #(
   input  logic [63:0] prior_data,
   output logic        seed_valid,
   output logic [7:0]  seed_value,
-  input  logic        seed_pop
+  input  logic        seed_pop,
+  output logic        prior_used
 );
 // verilator lint_on UNUSEDSIGNAL
 // verilator lint_on UNUSEDPARAM
@@ -252,6 +253,9 @@ module dre_prior #(
 
   assign idle = idle_q;
 
+  // The frame's seeds come from the prior map once its word 0 is found, until the next header
+  assign prior_used = using_q;
+
   // Band writer, warper and the band port
   logic        read_go;
   logic [10:0] read_address;
