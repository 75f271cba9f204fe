diff -ruN a/rtl/pluvialis_rts.sv b/rtl/pluvialis_rts.sv
--- a/rtl/pluvialis_rts.sv
+++ b/rtl/pluvialis_rts.sv
@@ -336,6 +336,7 @@
   logic         drain_rvalid;
   logic [167:0] drain_rdata;
   logic [7:0]   drain_index;
+  logic [8:0]   drain_claimed;
   logic         retire_valid;
   logic [7:0]   retire_index;
 
@@ -374,6 +375,7 @@
     .drain_rvalid      (drain_rvalid),
     .drain_rdata       (drain_rdata),
     .drain_index       (drain_index),
+    .drain_claimed     (drain_claimed),
     .retire_valid      (retire_valid),
     .retire_index      (retire_index),
     .clock_enable_next (staging_enable_next)
@@ -452,6 +454,7 @@
     .clk               (stage_east_clk),
     .rst_n             (core_rst_n_int),
     .stage_count       (stage_count),
+    .drain_claimed     (drain_claimed),
     .drain_rd          (drain_rd),
     .drain_rvalid      (drain_rvalid),
     .drain_rdata       (drain_rdata),
diff -ruN a/rtl/rts_drain.sv b/rtl/rts_drain.sv
--- a/rtl/rts_drain.sv
+++ b/rtl/rts_drain.sv
@@ -4,6 +4,7 @@
   input  logic             rst_n,
 
   input  logic [8:0]       stage_count,
+  input  logic [8:0]       drain_claimed,
   output logic             drain_rd,
   input  logic             drain_rvalid,
   input  logic [167:0]     drain_rdata,
@@ -105,17 +106,15 @@
   end
 
   // REQUESTS
-  // Entries are requested only while staging holds more than the window
-  // knows of, so the window and its clock stop when staging is empty.
+  // Entries are requested only while staging holds more than it has read out
+  // or been asked for, so the window and its clock stop when staging is empty.
   logic [2:0] valid_count;
-  logic [3:0] held;
   logic       room;
   logic       staging_more;
 
   assign valid_count = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);
-  assign held = 4'(valid_count) + 4'(outstanding) + 4'(retire_valid);
   assign room = (4'(valid_count) + 4'(outstanding)) < (4'd4 + 4'(freeing));
-  assign staging_more = stage_count > 9'(held);
+  assign staging_more = stage_count > drain_claimed;
   assign drain_rd = enabled && room && staging_more;
 
   logic [2:0] outstanding_next;
diff -ruN a/rtl/rts_staging.sv b/rtl/rts_staging.sv
--- a/rtl/rts_staging.sv
+++ b/rtl/rts_staging.sv
@@ -42,6 +42,7 @@
   output logic         drain_rvalid,
   output logic [167:0] drain_rdata,
   output logic [7:0]   drain_index,
+  output logic [8:0]   drain_claimed,    // read out and not yet freed, or requested
   input  logic         retire_valid,
   input  logic [7:0]   retire_index,
 
@@ -231,6 +232,11 @@
     end
   end
 
+  // Entries stay in stage_count until they are freed, long after the window has
+  // read them, so the window compares stage_count with this count and requests
+  // only entries that staging holds and nobody has asked for.
+  assign drain_claimed = (drain_ptr - head) + 9'(drain_requests);
+
   // COMMIT BOUNDARY
   // A write commits when it leaves the lookup pipeline, after every older
   // read has been queued or forwarded, so entries below commit_ptr may drain.
