// Staging and the drain window, for the bound on the window's refill wait.
module refill_wait_harness (
  input logic         clk,
  input logic         rst_n,
  input logic         stage_wen,
  input logic [7:0]   stage_windex,
  input logic [167:0] stage_wdata,
  input logic         commit_valid,
  input logic [7:0]   commit_index,
  input logic [6:0]   commit_set,
  input logic [2:0]   commit_way,
  input logic         takeover_valid,
  input logic [7:0]   takeover_index,
  input logic         pin_valid,
  input logic [7:0]   pin_index,
  input logic         copy_push,
  input logic [7:0]   copy_tag,
  input logic         copy_config,
  input logic [7:0]   copy_index,
  input logic [63:0]  cfg_read_data,
  input logic [5:0]   fwd_free,
  input logic [8:0]   stage_count,
  input logic         pick_write,
  input logic [1:0]   pick_slot
);

  logic         drain_rd;
  logic         drain_rvalid;
  logic [167:0] drain_rdata;
  logic [7:0]   drain_index;
  logic         drain_ready;
  logic         retire_valid;
  logic [7:0]   retire_index;
  logic [255:0] owner;

  // UNITS
  // Staging and the window sit behind the two staging gates, which share one
  // enable and one root, so a single clock stands for both. Ports are
  // connected by name, so that release 1.0's units, which have no drain_ready,
  // fit the same harness. Every input is free apart from the assumptions below.
  rts_staging u_staging (
    .*,
    .stage_free        (),
    .inv_valid         (),
    .inv_set           (),
    .inv_way           (),
    .copy_ready        (),
    .cfg_read_num      (),
    .fwd_push          (),
    .fwd_tag           (),
    .fwd_config        (),
    .fwd_data          (),
    .clock_enable_next ()
  );

  rts_drain u_drain (
    .*,
    .war_valid         (),
    .war_slot          (),
    .war_bank          (),
    .war_addr          (),
    .slot_live         (),
    .slot_valid        (),
    .slot_bank         (),
    .slot_addr         (),
    .slot_older        (),
    .window_refill     (),
    .window_empty      (),
    .xing_wdata        (),
    .clock_enable_next ()
  );

  // RESET
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb if (!started) assume (!rst_n);

  // STAGING OCCUPANCY
  // Entries are claimed and freed in order and freed only after they are read
  // out, so a commit leaves at most 256 committed entries waiting to be read.
  logic [8:0] waiting;

  assign waiting = u_staging.commit_ptr - u_staging.drain_ptr;

  always_comb if (commit_valid) assume (waiting < 9'd256);

  // INVARIANTS
  // These are proved with the bound. Without them the induction step may
  // start from states that no reset reaches.
  always_comb if (started && rst_n) begin
    occupancy: assert (waiting <= 9'd256);
    requests_committed: assert (9'(u_staging.drain_requests) <= waiting);
    requests_limit: assert (u_staging.drain_requests <= 4'd4);
    requests_outstanding: assert (4'(u_drain.outstanding)
        == u_staging.drain_requests + 4'(u_staging.drain_stage_valid) + 4'(u_staging.drain_rvalid));
  end

  // REFILL WAIT
  always_comb if (started) refill_bound: assert (u_drain.refill_wait <= 4'd3);

  always_comb if (started) refill_reached: cover (u_drain.refill_wait == 4'd3);

endmodule
