diff -ruN a/rtl/pluvialis_rts.sv b/rtl/pluvialis_rts.sv
--- a/rtl/pluvialis_rts.sv
+++ b/rtl/pluvialis_rts.sv
@@ -336,6 +336,7 @@
   logic         drain_rvalid;
   logic [167:0] drain_rdata;
   logic [7:0]   drain_index;
+  logic         drain_ready;
   logic         retire_valid;
   logic [7:0]   retire_index;
 
@@ -374,6 +375,7 @@
     .drain_rvalid      (drain_rvalid),
     .drain_rdata       (drain_rdata),
     .drain_index       (drain_index),
+    .drain_ready       (drain_ready),
     .retire_valid      (retire_valid),
     .retire_index      (retire_index),
     .clock_enable_next (staging_enable_next)
@@ -452,6 +454,7 @@
     .clk               (stage_east_clk),
     .rst_n             (core_rst_n_int),
     .stage_count       (stage_count),
+    .drain_ready       (drain_ready),
     .drain_rd          (drain_rd),
     .drain_rvalid      (drain_rvalid),
     .drain_rdata       (drain_rdata),
diff -ruN a/rtl/rts_drain.sv b/rtl/rts_drain.sv
--- a/rtl/rts_drain.sv
+++ b/rtl/rts_drain.sv
@@ -4,6 +4,7 @@
   input  logic             rst_n,
 
   input  logic [8:0]       stage_count,
+  input  logic             drain_ready,
   output logic             drain_rd,
   input  logic             drain_rvalid,
   input  logic [167:0]     drain_rdata,
@@ -32,8 +33,8 @@
 );
 
   // Cycles that a refill may take before the window counts as unable to
-  // issue. Staging serves a request in about three cycles once the entry is
-  // committed, and a longer wait means no committed entry is there.
+  // issue. Staging serves a request in about three cycles, and later only
+  // while forward copies win its read port.
   localparam logic [3:0] REFILL_PATIENCE = 4'd8;
 
   // SLOTS
@@ -105,22 +106,22 @@
   end
 
   // REQUESTS
-  // Entries are requested only while staging holds more than the window
-  // knows of, so the window and its clock stop when staging is empty.
+  // Entries are requested only while staging holds committed entries that
+  // the window has not asked for, so the window and its clock stop when
+  // staging has nothing left to drain.
   logic [2:0] valid_count;
-  logic [3:0] held;
   logic       room;
-  logic       staging_more;
 
   assign valid_count = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);
-  assign held = 4'(valid_count) + 4'(outstanding) + 4'(retire_valid);
   assign room = (4'(valid_count) + 4'(outstanding)) < (4'd4 + 4'(freeing));
-  assign staging_more = stage_count > 9'(held);
-  assign drain_rd = enabled && room && staging_more;
+  assign drain_rd = enabled && room && drain_ready;
 
+  // drain_rd is late, so it selects between counts that are ready before it.
+  logic [2:0] outstanding_left;
   logic [2:0] outstanding_next;
 
-  assign outstanding_next = outstanding + 3'(drain_rd) - 3'(drain_rvalid);
+  assign outstanding_left = outstanding - 3'(drain_rvalid);
+  assign outstanding_next = drain_rd ? outstanding_left + 3'd1 : outstanding_left;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -231,8 +232,10 @@
 
   // CLOCK ENABLE
   // drain_rd is only raised when the gate was already open for the edge that
-  // counts it, which the enabled flop records.
-  assign clock_enable_next = (valid != 4'b0) || (outstanding != 3'd0) || retire_valid || staging_more;
+  // counts it, which the enabled flop records. Staging holds an entry whenever
+  // one is ready to drain, so its count stands for drain_ready here, which
+  // keeps the regional enable off the path through the ready compare.
+  assign clock_enable_next = (valid != 4'b0) || (outstanding != 3'd0) || retire_valid || (stage_count != 9'd0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/rts_staging.sv b/rtl/rts_staging.sv
--- a/rtl/rts_staging.sv
+++ b/rtl/rts_staging.sv
@@ -42,6 +42,7 @@
   output logic         drain_rvalid,
   output logic [167:0] drain_rdata,
   output logic [7:0]   drain_index,
+  output logic         drain_ready,      // a committed entry not yet read or requested
   input  logic         retire_valid,
   input  logic [7:0]   retire_index,
 
@@ -204,8 +205,13 @@
   end
 
   // DRAIN READ
+  // drain_rd comes late from the window at the east end, so it only selects
+  // between two request counts that are ready before it.
   logic       drain_stage_valid;
   logic [7:0] drain_stage_index;
+  logic [3:0] requests_left;
+
+  assign requests_left = drain_requests - 4'(drain_grant);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -214,7 +220,7 @@
       drain_stage_valid <= 1'b0;
       drain_rvalid <= 1'b0;
     end else begin
-      drain_requests <= drain_requests + 4'(drain_rd) - 4'(drain_grant);
+      drain_requests <= drain_rd ? requests_left + 4'd1 : requests_left;
       if (drain_grant) begin
         drain_ptr <= drain_ptr + 9'd1;
       end
@@ -242,6 +248,12 @@
     end
   end
 
+  // The window may ask only for committed entries. An entry that is read out
+  // stays in stage_count until it is freed, so a request made on that count
+  // can find no entry and would wait for the next write. Requests never pass
+  // commit_ptr, so an entry is left to ask for while they have not reached it.
+  assign drain_ready = commit_ptr != drain_ptr + 9'(drain_requests);
+
   // RETIRE PIPELINE
   // Step 1 looks the entry up, step 2 clears its way if it still owns it,
   // step 3 marks it retired. The mark comes a cycle after the invalidation,
