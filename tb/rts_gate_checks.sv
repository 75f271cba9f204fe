`timescale 1ns/1ps

// Bound into the clock gate cell of rts_clock_gate, because the cell keeps its
// instance name in the flat RTL that the mutant check simulates, where the
// units themselves are gone.
module rts_gate_check (
  input wire clock,
  input wire enable
);
  import rts_tb_pkg::*;

  // The forced opening ends by the seventh falling edge after both reset pins
  // are high (two synchronizer stages, four of the late release and the enable
  // register). The check starts two edges later.
  localparam int RESET_EDGES = 9;

  // A config write waits in the client stage until its fence opens, which can
  // take a refresh command in flight and three more cycles after the last read
  // is answered and the last write data has gone out, so the staging gates may
  // stay open for 48 edges after their region was last busy.
  localparam int STAGING_QUIET_EDGES = 48;

  typedef enum {NONE, BANK_GROUP, STAGING, RETURN} region_t;

  region_t region = NONE;
  int group = 0;
  int allowed_edges = 0;
  int released_edges = 0;
  int quiet_edges = 0;
  bit busy;
  string gate_name;
  bit print_share = 0;
  int counted_edges = 0;
  int open_edges = 0;

  // REGION BY INSTANCE NAME
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic string gate_instance(string path);
    int start = 0;
    for (int i = 0; i <= path.len(); i++)
      if (i == path.len() || path[i] == ".") begin
        if (i - start > 5 && path.substr(start, start + 4) == "u_cg_") return path.substr(start, i - 1);
        start = i + 1;
      end
    return path;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    gate_name = gate_instance(path);
    print_share = $test$plusargs("gate_share");
    for (int g = 0; g < 4; g++)
      if (contains(path, $sformatf("u_cg_bank_group%0d.", g))) begin
        region = BANK_GROUP;
        group = g;
      end
    if (contains(path, "u_cg_stage_")) begin
      region = STAGING;
      allowed_edges = STAGING_QUIET_EDGES;
    end
    if (contains(path, "u_cg_return_")) region = RETURN;
  end

  // ENABLE AGAINST THE PORTS
  // Sampled at the falling edge, where the enable register has settled and the
  // cell's latch is open, so a high enable here passes the next rising edge.
  // Staging is busy while a read or config read is outstanding, at the edge
  // that takes a request, and until the data of every taken write, or of a
  // later write to its address, has been written at the PHY. Staging frees a
  // write's entry before its data reaches the PHY.
  always @(negedge clock)
    if (region != NONE) begin
      if (reset_pin_low) released_edges = 0;
      else if (released_edges < RESET_EDGES) released_edges++;

      case (region)
        BANK_GROUP: busy = group_reads_in_flight[group] != 0;
        RETURN: busy = reads_in_flight != 0 || response_seen;
        default: busy = reads_in_flight != 0 || request_taken || writes_not_in_device != 0;
      endcase
      quiet_edges = busy ? 0 : quiet_edges + 1;

      if (released_edges == RESET_EDGES && quiet_edges > allowed_edges)
        assert (!enable)
        else $error("gate open with its region quiet at the ports for %0d edges, at %0.3f ns", quiet_edges, $realtime);

      if (released_edges == RESET_EDGES) begin
        counted_edges++;
        if (enable) open_edges++;
      end
    end

  // OPEN SHARE
  // Each sample above stands for the rising edge after it. The lines are printed
  // only with +gate_share, because they follow the testbench's verdict, which
  // must stay the last line of a run.
  final
    if (region != NONE && print_share)
      $display("GATE %s open %0d of %0d edges (%0.1f%%)", gate_name, open_edges, counted_edges,
               counted_edges == 0 ? 0.0 : 100.0 * open_edges / counted_edges);

endmodule

bind ICGx1_ASAP7_75t_R rts_gate_check u_gate_check (.clock(CLK), .enable(ENA));
