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
