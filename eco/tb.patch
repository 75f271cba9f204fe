diff -ruN a/tb/pluvialis_rts_tb.sv b/tb/pluvialis_rts_tb.sv
--- a/tb/pluvialis_rts_tb.sv
+++ b/tb/pluvialis_rts_tb.sv
@@ -348,7 +348,7 @@
         image[request.address] = request.data;
         staged[request.address] = request_number;
         taken_writes[request.address].push_back(request.data);
-        write_since_reset = 1;
+        writes_not_in_device++;
       end
       OP_CONFIG_READ: begin
         expected.push_back(config_expectation(request.address[7:0]));
@@ -441,8 +441,11 @@
       data = device.captured[0].data;
       void'(device.captured.pop_front());
       found = 0;
+      // The count starts again at 0 when a reset pin falls, while the older
+      // writes stay listed until recovery, so it stops at 0.
       if (taken_writes.exists(address))
         while (taken_writes[address].size() > 0) begin
+          if (writes_not_in_device > 0) writes_not_in_device--;
           if (taken_writes[address].pop_front() == data) begin
             found = 1;
             break;
@@ -552,7 +555,7 @@
     last_assert_time = $realtime;
     core_edges_in_reset = 0;
     reset_pin_low = 1;
-    write_since_reset = 0;
+    writes_not_in_device = 0;
   end
 
   always @(posedge core_rst_n or posedge phy_rst_n)
@@ -1358,6 +1361,68 @@
     checkpoint();
   endtask
 
+  // The drain window holds the next four owner writes in staging order. Three
+  // of them are held by reads of their addresses, and the fourth, at the given
+  // place in staging order, issues. Only then is a late write taken. It is now
+  // among the next four owner writes and nothing holds it, so with a read
+  // queued and staging at the high watermark of 1 it must issue while the
+  // other three are still held. Each held address is read 12 times in its own
+  // bank, which holds its write for at least 11 x tRC = 165 PHY cycles at tRC
+  // 15 after the first of those READs.
+  task automatic write_past_held_window(int position);
+    int held_bank [3] = '{9, 10, 11};
+    bit [23:0] held [3];
+    int held_reads [3];
+    bit [23:0] passing;
+    bit [23:0] late;
+    int copies;
+    bit done;
+
+    copies = BANK_QUEUE_DEPTH - 2;     // beside the stall read, with a place spare
+    stall_stream();
+    foreach (held[k]) begin
+      held[k] = fresh_in_bank(held_bank[k]);
+      held_reads[k] = 0;
+      repeat (copies) read(held[k]);
+    end
+    passing = fresh_in_bank(2);
+    for (int k = 0; k < 3; k++) begin
+      if (k == position) write_new(passing);
+      write_new(held[k]);
+    end
+    if (position == 3) write_new(passing);
+    wait_offered();
+    wait_core(100);
+
+    device.ready_request = 1;
+    done = 0;
+    for (int i = 0; i < 400 && !done; i++) begin
+      phy_edge();
+      foreach (held[k]) if (phy_cmd === CMD_READ && {phy_addr, phy_bank} == held[k]) held_reads[k]++;
+      done = phy_cmd === CMD_WRITE && {phy_addr, phy_bank} == passing;
+    end
+    if (!done) bench_fail($sformatf("no WRITE of %06h within 400 PHY cycles of phy_ready", passing));
+
+    late = fresh_in_bank(13);
+    write_new(late);
+    done = 0;
+    for (int i = 0; i < 400 && !done; i++) begin
+      phy_edge();
+      foreach (held[k]) begin
+        if (phy_cmd === CMD_READ && {phy_addr, phy_bank} == held[k]) held_reads[k]++;
+        if (held_reads[k] == copies)
+          bench_fail($sformatf("every READ of %06h, which holds a window write, came before the WRITE of %06h, taken after write %0d of 4 had issued",
+                               held[k], late, position + 1));
+      end
+      done = phy_cmd === CMD_WRITE && {phy_addr, phy_bank} == late;
+    end
+    if (!done) bench_fail($sformatf("no WRITE of %06h within 400 PHY cycles of its request", late));
+    $display("write %0d of 4 issued, then a late write issued with %0d, %0d and %0d of %0d READs left on the held writes",
+             position + 1, copies - held_reads[0], copies - held_reads[1], copies - held_reads[2], copies);
+    wait_quiet();
+    checkpoint();
+  endtask
+
   // While reads stay queued and staging stays above the high watermark, every
   // batch ends on its limit, so each run of batch_limit WRITEs must be
   // followed by at least min_reads READs.
@@ -1461,6 +1526,13 @@
       end
     set_register(REG_DRAIN, RESET_VALUE[REG_DRAIN]);
 
+    step("a write taken behind three held window writes, the fourth issued from each place");
+    set_register(REG_DRAIN, 64'h0000_0110_0001_0000);
+    set_register(REG_DEV_TIMING, {shadow[REG_DEV_TIMING][63:4], 4'd15});
+    for (int position = 0; position < 4; position++) write_past_held_window(position);
+    set_register(REG_DEV_TIMING, RESET_VALUE[REG_DEV_TIMING]);
+    set_register(REG_DRAIN, RESET_VALUE[REG_DRAIN]);
+
     step("write batches with a read queued in every bank and none flagged");
     stall_stream();
     for (int b = 0; b < 16; b++) read(fresh_in_bank(b));
diff -ruN a/tb/rts_gate_checks.sv b/tb/rts_gate_checks.sv
--- a/tb/rts_gate_checks.sv
+++ b/tb/rts_gate_checks.sv
@@ -14,9 +14,10 @@
   // register). The check starts two edges later.
   localparam int RESET_EDGES = 9;
 
-  // A config write waits in the client stage until the fence opens, which can
-  // take a refresh command in flight and three more cycles once the ports are
-  // quiet, so the staging gates get a margin after the last request.
+  // A config write waits in the client stage until its fence opens, which can
+  // take a refresh command in flight and three more cycles after the last read
+  // is answered and the last write data has gone out, so the staging gates may
+  // stay open for 48 edges after their region was last busy.
   localparam int STAGING_QUIET_EDGES = 48;
 
   typedef enum {NONE, BANK_GROUP, STAGING, RETURN} region_t;
@@ -27,6 +28,10 @@
   int released_edges = 0;
   int quiet_edges = 0;
   bit busy;
+  string gate_name;
+  bit print_share = 0;
+  int counted_edges = 0;
+  int open_edges = 0;
 
   // REGION BY INSTANCE NAME
   function automatic bit contains(string text, string part);
@@ -35,9 +40,21 @@
     return 0;
   endfunction
 
+  function automatic string gate_instance(string path);
+    int start = 0;
+    for (int i = 0; i <= path.len(); i++)
+      if (i == path.len() || path[i] == ".") begin
+        if (i - start > 5 && path.substr(start, start + 4) == "u_cg_") return path.substr(start, i - 1);
+        start = i + 1;
+      end
+    return path;
+  endfunction
+
   initial begin
     string path;
     path = $sformatf("%m");
+    gate_name = gate_instance(path);
+    print_share = $test$plusargs("gate_share");
     for (int g = 0; g < 4; g++)
       if (contains(path, $sformatf("u_cg_bank_group%0d.", g))) begin
         region = BANK_GROUP;
@@ -53,9 +70,10 @@
   // ENABLE AGAINST THE PORTS
   // Sampled at the falling edge, where the enable register has settled and the
   // cell's latch is open, so a high enable here passes the next rising edge.
-  // After the first write the drain window can keep the staging gates open
-  // with requests that staging has no entry for, so they are checked only
-  // until then.
+  // Staging is busy while a read or config read is outstanding, at the edge
+  // that takes a request, and until the data of every taken write, or of a
+  // later write to its address, has been written at the PHY. Staging frees a
+  // write's entry before its data reaches the PHY.
   always @(negedge clock)
     if (region != NONE) begin
       if (reset_pin_low) released_edges = 0;
@@ -64,15 +82,29 @@
       case (region)
         BANK_GROUP: busy = group_reads_in_flight[group] != 0;
         RETURN: busy = reads_in_flight != 0 || response_seen;
-        default: busy = reads_in_flight != 0 || write_since_reset || request_taken;
+        default: busy = reads_in_flight != 0 || request_taken || writes_not_in_device != 0;
       endcase
       quiet_edges = busy ? 0 : quiet_edges + 1;
 
       if (released_edges == RESET_EDGES && quiet_edges > allowed_edges)
         assert (!enable)
-        else $error("gate open with its region quiet at the ports for %0d edges", quiet_edges);
+        else $error("gate open with its region quiet at the ports for %0d edges, at %0.3f ns", quiet_edges, $realtime);
+
+      if (released_edges == RESET_EDGES) begin
+        counted_edges++;
+        if (enable) open_edges++;
+      end
     end
 
+  // OPEN SHARE
+  // Each sample above stands for the rising edge after it. The lines are printed
+  // only with +gate_share, because they follow the testbench's verdict, which
+  // must stay the last line of a run.
+  final
+    if (region != NONE && print_share)
+      $display("GATE %s open %0d of %0d edges (%0.1f%%)", gate_name, open_edges, counted_edges,
+               counted_edges == 0 ? 0.0 : 100.0 * open_edges / counted_edges);
+
 endmodule
 
 bind ICGx1_ASAP7_75t_R rts_gate_check u_gate_check (.clock(CLK), .enable(ENA));
diff -ruN a/tb/rts_tb_pkg.sv b/tb/rts_tb_pkg.sv
--- a/tb/rts_tb_pkg.sv
+++ b/tb/rts_tb_pkg.sv
@@ -74,7 +74,7 @@
   bit response_seen = 0;
   int reads_in_flight = 0;                          // reads and config reads not yet answered
   int group_reads_in_flight [4] = '{0, 0, 0, 0};    // reads by bank group, cl_req_addr[3:2]
-  bit write_since_reset = 0;
+  int writes_not_in_device = 0;                     // taken writes not yet written at the PHY, nor replaced there by a later write
 
   // PSEUDO-RANDOM NUMBERS
   // The bench keeps its own generator so that a seed gives the same stimulus in every simulator.
