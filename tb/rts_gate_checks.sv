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

  // A config write waits in the client stage until the fence opens, which can
  // take a refresh command in flight and three more cycles once the ports are
  // quiet, so the staging gates get a margin after the last request.
  localparam int STAGING_QUIET_EDGES = 48;

  typedef enum {NONE, BANK_GROUP, STAGING, RETURN} region_t;

  region_t region = NONE;
  int group = 0;
  int allowed_edges = 0;
  int released_edges = 0;
  int quiet_edges = 0;
  bit busy;

  // REGION BY INSTANCE NAME
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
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
  // After the first write the drain window can keep the staging gates open
  // with requests that staging has no entry for, so they are checked only
  // until then.
  always @(negedge clock)
    if (region != NONE) begin
      if (reset_pin_low) released_edges = 0;
      else if (released_edges < RESET_EDGES) released_edges++;

      case (region)
        BANK_GROUP: busy = group_reads_in_flight[group] != 0;
        RETURN: busy = reads_in_flight != 0 || response_seen;
        default: busy = reads_in_flight != 0 || write_since_reset || request_taken;
      endcase
      quiet_edges = busy ? 0 : quiet_edges + 1;

      if (released_edges == RESET_EDGES && quiet_edges > allowed_edges)
        assert (!enable)
        else $error("gate open with its region quiet at the ports for %0d edges", quiet_edges);
    end

endmodule

bind ICGx1_ASAP7_75t_R rts_gate_check u_gate_check (.clock(CLK), .enable(ENA));
