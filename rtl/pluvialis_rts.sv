// Read-write turnaround scheduler for one RLDRAM 3 channel.
module pluvialis_rts #(
  parameter int BANK_QUEUE_DEPTH = 14
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         phy_clk,
  input  logic         phy_rst_n,

  // CLIENT
  input  logic         cl_req_valid,
  output logic         cl_req_ready,
  input  logic [1:0]   cl_req_op,
  input  logic [23:0]  cl_req_addr,
  input  logic [127:0] cl_req_wdata,
  output logic         cl_rsp_valid,
  output logic [127:0] cl_rsp_data,
  output logic [1:0]   cl_rsp_status,
  output logic         cl_chan_reset,

  // PHY
  input  logic         phy_ready,
  output logic [1:0]   phy_cmd,
  output logic [3:0]   phy_bank,
  output logic [19:0]  phy_addr,
  output logic         phy_wdata_valid,
  output logic [143:0] phy_wdata,
  output logic         phy_wdata_phase,
  input  logic         phy_rdata_valid,
  input  logic [143:0] phy_rdata,

  // TEST
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // The chains are stitched after placement, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  assign scan_out = 12'd0;

  // CLOCK ROOTS
  logic core_root;
  logic phy_root;

  rts_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_root)
  );

  rts_clock_mux u_phy_clock_mux (
    .clk_func  (phy_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk       (phy_root)
  );

  // RESETS
  // Every core_clk unit leaves reset with the late release, four cycles
  // after the regional gates have been forced open. The phy_clk units take
  // the late release of their own domain too. A pulse shorter than a core
  // period can end before the core clears its write pointer, and the PHY
  // side must not start until its synchronized copy of that pointer has
  // been refilled, or it fetches commands from before the reset.
  logic core_rst_n_int;
  logic phy_rst_n_int;
  logic gates_open;

  /* verilator lint_off PINCONNECTEMPTY */
  rts_reset u_core_reset (
    .clk         (core_root),
    .test_mode   (test_mode),
    .own_rst_n   (core_rst_n),
    .other_rst_n (phy_rst_n),
    .rst_n       (),
    .late_rst_n  (core_rst_n_int)
  );

  rts_reset u_phy_reset (
    .clk         (phy_root),
    .test_mode   (test_mode),
    .own_rst_n   (phy_rst_n),
    .other_rst_n (core_rst_n),
    .rst_n       (),
    .late_rst_n  (phy_rst_n_int)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign gates_open = ~core_rst_n_int;

  // REGIONAL CLOCK GATES
  logic       stage_clock_enable_next;
  logic       stage_west_clk;
  logic       stage_east_clk;
  logic       return_west_clk;
  logic       return_east_clk;
  logic [3:0] group_clk;
  logic [3:0] group_clock_enable_next;
  logic       client_stage_busy;
  logic       directory_enable_next;
  logic       staging_enable_next;
  logic       drain_enable_next;
  logic       return_enable_next;

  assign stage_clock_enable_next = client_stage_busy | directory_enable_next | staging_enable_next | drain_enable_next;

  rts_clock_gate u_cg_stage_west (
    .clk         (core_root),
    .enable_next (stage_clock_enable_next),
    .force_open  (gates_open),
    .test_enable (scan_en),
    .gclk        (stage_west_clk)
  );

  rts_clock_gate u_cg_stage_east (
    .clk         (core_root),
    .enable_next (stage_clock_enable_next),
    .force_open  (gates_open),
    .test_enable (scan_en),
    .gclk        (stage_east_clk)
  );

  rts_clock_gate u_cg_return_west (
    .clk         (core_root),
    .enable_next (return_enable_next),
    .force_open  (gates_open),
    .test_enable (scan_en),
    .gclk        (return_west_clk)
  );

  rts_clock_gate u_cg_return_east (
    .clk         (core_root),
    .enable_next (return_enable_next),
    .force_open  (gates_open),
    .test_enable (scan_en),
    .gclk        (return_east_clk)
  );

  rts_clock_gate u_cg_bank_group0 (
    .clk         (core_root),
    .enable_next (group_clock_enable_next[0]),
    .force_open  (gates_open),
    .test_enable (scan_en),
    .gclk        (group_clk[0])
  );

  rts_clock_gate u_cg_bank_group1 (
    .clk         (core_root),
    .enable_next (group_clock_enable_next[1]),
    .force_open  (gates_open),
    .test_enable (scan_en),
    .gclk        (group_clk[1])
  );

  rts_clock_gate u_cg_bank_group2 (
    .clk         (core_root),
    .enable_next (group_clock_enable_next[2]),
    .force_open  (gates_open),
    .test_enable (scan_en),
    .gclk        (group_clk[2])
  );

  rts_clock_gate u_cg_bank_group3 (
    .clk         (core_root),
    .enable_next (group_clock_enable_next[3]),
    .force_open  (gates_open),
    .test_enable (scan_en),
    .gclk        (group_clk[3])
  );

  // PHY SIDE STATUS SYNCHRONIZERS
  logic        phy_side_ready;
  logic        phy_side_ready_sync;
  logic        phy_busy;
  logic        phy_busy_sync;
  logic [15:0] dropped_count_gray;
  logic [15:0] dropped_count_gray_sync;

  rts_sync #(.WIDTH (1)) u_phy_ready_sync (
    .clk (core_root),
    .d   (phy_side_ready),
    .q   (phy_side_ready_sync)
  );

  rts_sync #(.WIDTH (1)) u_phy_busy_sync (
    .clk (core_root),
    .d   (phy_busy),
    .q   (phy_busy_sync)
  );

  rts_sync #(.WIDTH (16)) u_dropped_sync (
    .clk (core_root),
    .d   (dropped_count_gray),
    .q   (dropped_count_gray_sync)
  );

  // CLIENT INTERFACE
  logic         tag_idle;
  logic         stage_free;
  logic [8:0]   stage_count;
  logic         stage_full;
  logic [7:0]   rsp_head_tag;
  logic [6:0]   cfg_hash_seed;
  logic         fence_request;
  logic         fence_open;
  logic         cfg_write;
  logic [7:0]   cfg_write_num;
  logic [63:0]  cfg_write_data;
  logic         s2_valid;
  logic [1:0]   s2_op;
  logic [23:0]  s2_addr;
  logic [6:0]   s2_set;
  logic [7:0]   s2_tag;
  logic [7:0]   s2_index;
  logic         s2_ready;
  logic         stage_wen;
  logic [7:0]   stage_windex;
  logic [167:0] stage_wdata;

  rts_client_if u_client_if (
    .clk               (core_root),
    .rst_n             (core_rst_n_int),
    .cl_req_valid      (cl_req_valid),
    .cl_req_ready      (cl_req_ready),
    .cl_req_op         (cl_req_op),
    .cl_req_addr       (cl_req_addr),
    .cl_req_wdata      (cl_req_wdata),
    .cl_chan_reset     (cl_chan_reset),
    .phy_side_ready    (phy_side_ready_sync),
    .rsp_head_tag      (rsp_head_tag),
    .tag_idle          (tag_idle),
    .stage_free        (stage_free),
    .stage_count       (stage_count),
    .stage_full        (stage_full),
    .stage_region_busy (client_stage_busy),
    .hash_seed         (cfg_hash_seed),
    .fence_request     (fence_request),
    .fence_open        (fence_open),
    .cfg_write         (cfg_write),
    .cfg_write_num     (cfg_write_num),
    .cfg_write_data    (cfg_write_data),
    .s2_valid          (s2_valid),
    .s2_op             (s2_op),
    .s2_addr           (s2_addr),
    .s2_set            (s2_set),
    .s2_tag            (s2_tag),
    .s2_index          (s2_index),
    .s2_ready          (s2_ready),
    .stage_wen         (stage_wen),
    .stage_windex      (stage_windex),
    .stage_wdata       (stage_wdata)
  );

  // DIRECTORY
  logic         enq_valid;
  logic [3:0]   enq_bank;
  logic [19:0]  enq_addr;
  logic [7:0]   enq_tag;
  logic         enq_next_valid;
  logic [3:0]   enq_next_bank;
  logic [15:0]  bank_full;
  logic [15:0]  bank_almost_full;
  logic         copy_push;
  logic [7:0]   copy_tag;
  logic         copy_config;
  logic [7:0]   copy_index;
  logic         copy_ready;
  logic         commit_valid;
  logic [7:0]   commit_index;
  logic [6:0]   commit_set;
  logic [2:0]   commit_way;
  logic         takeover_valid;
  logic [7:0]   takeover_index;
  logic         pin_valid;
  logic [7:0]   pin_index;
  logic         inv_valid;
  logic [6:0]   inv_set;
  logic [2:0]   inv_way;
  logic         set_full_hold;
  logic         lookup_empty;

  rts_directory u_directory (
    .clk               (stage_west_clk),
    .rst_n             (core_rst_n_int),
    .s2_valid          (s2_valid),
    .s2_op             (s2_op),
    .s2_addr           (s2_addr),
    .s2_set            (s2_set),
    .s2_tag            (s2_tag),
    .s2_index          (s2_index),
    .s2_ready          (s2_ready),
    .enq_valid         (enq_valid),
    .enq_bank          (enq_bank),
    .enq_addr          (enq_addr),
    .enq_tag           (enq_tag),
    .enq_next_valid    (enq_next_valid),
    .enq_next_bank     (enq_next_bank),
    .bank_full         (bank_full),
    .bank_almost_full  (bank_almost_full),
    .copy_push         (copy_push),
    .copy_tag          (copy_tag),
    .copy_config       (copy_config),
    .copy_index        (copy_index),
    .copy_ready        (copy_ready),
    .commit_valid      (commit_valid),
    .commit_index      (commit_index),
    .commit_set        (commit_set),
    .commit_way        (commit_way),
    .takeover_valid    (takeover_valid),
    .takeover_index    (takeover_index),
    .pin_valid         (pin_valid),
    .pin_index         (pin_index),
    .inv_valid         (inv_valid),
    .inv_set           (inv_set),
    .inv_way           (inv_way),
    .set_full_hold     (set_full_hold),
    .lookup_empty      (lookup_empty),
    .clock_enable_next (directory_enable_next)
  );

  // STAGING
  logic [255:0] owner;
  logic [7:0]   cfg_read_num;
  logic [63:0]  cfg_read_data;
  logic         fwd_push;
  logic [7:0]   fwd_tag;
  logic         fwd_config;
  logic [143:0] fwd_data;
  logic [5:0]   fwd_free;
  logic         drain_rd;
  logic         drain_rvalid;
  logic [167:0] drain_rdata;
  logic [7:0]   drain_index;
  logic         drain_ready;
  logic         retire_valid;
  logic [7:0]   retire_index;

  rts_staging u_staging (
    .clk               (stage_west_clk),
    .rst_n             (core_rst_n_int),
    .stage_wen         (stage_wen),
    .stage_windex      (stage_windex),
    .stage_wdata       (stage_wdata),
    .stage_free        (stage_free),
    .commit_valid      (commit_valid),
    .commit_index      (commit_index),
    .commit_set        (commit_set),
    .commit_way        (commit_way),
    .takeover_valid    (takeover_valid),
    .takeover_index    (takeover_index),
    .pin_valid         (pin_valid),
    .pin_index         (pin_index),
    .inv_valid         (inv_valid),
    .inv_set           (inv_set),
    .inv_way           (inv_way),
    .owner             (owner),
    .copy_push         (copy_push),
    .copy_tag          (copy_tag),
    .copy_config       (copy_config),
    .copy_index        (copy_index),
    .copy_ready        (copy_ready),
    .cfg_read_num      (cfg_read_num),
    .cfg_read_data     (cfg_read_data),
    .fwd_push          (fwd_push),
    .fwd_tag           (fwd_tag),
    .fwd_config        (fwd_config),
    .fwd_data          (fwd_data),
    .fwd_free          (fwd_free),
    .drain_rd          (drain_rd),
    .drain_rvalid      (drain_rvalid),
    .drain_rdata       (drain_rdata),
    .drain_index       (drain_index),
    .drain_ready       (drain_ready),
    .retire_valid      (retire_valid),
    .retire_index      (retire_index),
    .clock_enable_next (staging_enable_next)
  );

  // CONFIGURATION
  logic        queues_empty;
  logic [5:0]  xing_level;
  logic        force_write;
  logic        fence_waiting;
  logic        ecc_corrected_pulse;
  logic        ecc_uncorrectable_pulse;
  logic [3:0]  cfg_trc;
  logic [4:0]  cfg_rl;
  logic [15:0] cfg_refresh_interval;
  logic        cfg_refresh_enable;
  logic [8:0]  cfg_drain_low;
  logic [8:0]  cfg_drain_high;
  logic [7:0]  cfg_batch_limit;
  logic [7:0]  cfg_read_quota;
  logic [4:0]  cfg_stream_lead;

  rts_config u_config (
    .clk                     (core_root),
    .rst_n                   (core_rst_n_int),
    .cfg_write               (cfg_write),
    .cfg_write_num           (cfg_write_num),
    .cfg_write_data          (cfg_write_data),
    .cfg_read_num            (cfg_read_num),
    .cfg_read_data           (cfg_read_data),
    .fence_request           (fence_request),
    .fence_open              (fence_open),
    .stage_count             (stage_count),
    .s2_valid                (s2_valid),
    .lookup_empty            (lookup_empty),
    .tag_idle                (tag_idle),
    .queues_empty            (queues_empty),
    .xing_level              (xing_level),
    .phy_busy                (phy_busy_sync),
    .fence_waiting           (fence_waiting),
    .stage_full              (stage_full),
    .set_full_hold           (set_full_hold),
    .force_write             (force_write),
    .ecc_corrected_pulse     (ecc_corrected_pulse),
    .ecc_uncorrectable_pulse (ecc_uncorrectable_pulse),
    .dropped_count_gray      (dropped_count_gray_sync),
    .cfg_trc                 (cfg_trc),
    .cfg_rl                  (cfg_rl),
    .cfg_refresh_interval    (cfg_refresh_interval),
    .cfg_refresh_enable      (cfg_refresh_enable),
    .cfg_drain_low           (cfg_drain_low),
    .cfg_drain_high          (cfg_drain_high),
    .cfg_batch_limit         (cfg_batch_limit),
    .cfg_read_quota          (cfg_read_quota),
    .cfg_hash_seed           (cfg_hash_seed),
    .cfg_stream_lead         (cfg_stream_lead)
  );

  // DRAIN WINDOW
  logic              war_valid;
  logic [1:0]        war_slot;
  logic [3:0]        war_bank;
  logic [19:0]       war_addr;
  logic [3:0]        slot_live;
  logic              pick_write;
  logic [1:0]        pick_slot;
  logic [3:0]        slot_valid;
  logic [3:0][3:0]   slot_bank;
  logic [3:0][19:0]  slot_addr;
  logic [3:0][3:0]   slot_older;
  logic              window_refill;
  logic [143:0]      xing_wdata;

  /* verilator lint_off PINCONNECTEMPTY */
  rts_drain u_drain (
    .clk               (stage_east_clk),
    .rst_n             (core_rst_n_int),
    .stage_count       (stage_count),
    .drain_ready       (drain_ready),
    .drain_rd          (drain_rd),
    .drain_rvalid      (drain_rvalid),
    .drain_rdata       (drain_rdata),
    .drain_index       (drain_index),
    .owner             (owner),
    .retire_valid      (retire_valid),
    .retire_index      (retire_index),
    .war_valid         (war_valid),
    .war_slot          (war_slot),
    .war_bank          (war_bank),
    .war_addr          (war_addr),
    .slot_live         (slot_live),
    .pick_write        (pick_write),
    .pick_slot         (pick_slot),
    .slot_valid        (slot_valid),
    .slot_bank         (slot_bank),
    .slot_addr         (slot_addr),
    .slot_older        (slot_older),
    .window_refill     (window_refill),
    .window_empty      (),
    .xing_wdata        (xing_wdata),
    .clock_enable_next (drain_enable_next)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // BANK QUEUES
  logic              pop_valid;
  logic [3:0]        pop_bank;
  logic [4:0]        pop_index;
  logic              write_mode;
  logic [15:0]       bank_ready;
  logic              read_ready;
  logic [15:0]       queued;
  logic [15:0]       head_valid;
  logic [15:0]       head_ready;
  logic [15:0][4:0]  head_index;
  logic [15:0][19:0] head_addr;
  logic [15:0][7:0]  head_tag;
  logic [15:0][7:0]  first_tag;
  logic [3:0][3:0]   war_pending;

  rts_bank_group #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH),
    .GROUP            (0)
  ) u_bank_group0 (
    .clk               (group_clk[0]),
    .rst_n             (core_rst_n_int),
    .enq_next_valid    (enq_next_valid),
    .enq_next_bank     (enq_next_bank),
    .enq_valid         (enq_valid),
    .enq_bank          (enq_bank),
    .enq_addr          (enq_addr),
    .enq_tag           (enq_tag),
    .pop_valid         (pop_valid),
    .pop_bank          (pop_bank),
    .pop_index         (pop_index),
    .write_mode        (write_mode),
    .bank_ready        (bank_ready[3:0]),
    .read_ready        (read_ready),
    .war_valid         (war_valid),
    .war_slot          (war_slot),
    .war_bank          (war_bank),
    .war_addr          (war_addr),
    .slot_live         (slot_live),
    .queued            (queued[3:0]),
    .bank_full         (bank_full[3:0]),
    .bank_almost_full  (bank_almost_full[3:0]),
    .head_valid        (head_valid[3:0]),
    .head_ready        (head_ready[3:0]),
    .head_index        (head_index[3:0]),
    .head_addr         (head_addr[3:0]),
    .head_tag          (head_tag[3:0]),
    .first_tag         (first_tag[3:0]),
    .war_pending       (war_pending[0]),
    .clock_enable_next (group_clock_enable_next[0])
  );

  rts_bank_group #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH),
    .GROUP            (1)
  ) u_bank_group1 (
    .clk               (group_clk[1]),
    .rst_n             (core_rst_n_int),
    .enq_next_valid    (enq_next_valid),
    .enq_next_bank     (enq_next_bank),
    .enq_valid         (enq_valid),
    .enq_bank          (enq_bank),
    .enq_addr          (enq_addr),
    .enq_tag           (enq_tag),
    .pop_valid         (pop_valid),
    .pop_bank          (pop_bank),
    .pop_index         (pop_index),
    .write_mode        (write_mode),
    .bank_ready        (bank_ready[7:4]),
    .read_ready        (read_ready),
    .war_valid         (war_valid),
    .war_slot          (war_slot),
    .war_bank          (war_bank),
    .war_addr          (war_addr),
    .slot_live         (slot_live),
    .queued            (queued[7:4]),
    .bank_full         (bank_full[7:4]),
    .bank_almost_full  (bank_almost_full[7:4]),
    .head_valid        (head_valid[7:4]),
    .head_ready        (head_ready[7:4]),
    .head_index        (head_index[7:4]),
    .head_addr         (head_addr[7:4]),
    .head_tag          (head_tag[7:4]),
    .first_tag         (first_tag[7:4]),
    .war_pending       (war_pending[1]),
    .clock_enable_next (group_clock_enable_next[1])
  );

  rts_bank_group #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH),
    .GROUP            (2)
  ) u_bank_group2 (
    .clk               (group_clk[2]),
    .rst_n             (core_rst_n_int),
    .enq_next_valid    (enq_next_valid),
    .enq_next_bank     (enq_next_bank),
    .enq_valid         (enq_valid),
    .enq_bank          (enq_bank),
    .enq_addr          (enq_addr),
    .enq_tag           (enq_tag),
    .pop_valid         (pop_valid),
    .pop_bank          (pop_bank),
    .pop_index         (pop_index),
    .write_mode        (write_mode),
    .bank_ready        (bank_ready[11:8]),
    .read_ready        (read_ready),
    .war_valid         (war_valid),
    .war_slot          (war_slot),
    .war_bank          (war_bank),
    .war_addr          (war_addr),
    .slot_live         (slot_live),
    .queued            (queued[11:8]),
    .bank_full         (bank_full[11:8]),
    .bank_almost_full  (bank_almost_full[11:8]),
    .head_valid        (head_valid[11:8]),
    .head_ready        (head_ready[11:8]),
    .head_index        (head_index[11:8]),
    .head_addr         (head_addr[11:8]),
    .head_tag          (head_tag[11:8]),
    .first_tag         (first_tag[11:8]),
    .war_pending       (war_pending[2]),
    .clock_enable_next (group_clock_enable_next[2])
  );

  rts_bank_group #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH),
    .GROUP            (3)
  ) u_bank_group3 (
    .clk               (group_clk[3]),
    .rst_n             (core_rst_n_int),
    .enq_next_valid    (enq_next_valid),
    .enq_next_bank     (enq_next_bank),
    .enq_valid         (enq_valid),
    .enq_bank          (enq_bank),
    .enq_addr          (enq_addr),
    .enq_tag           (enq_tag),
    .pop_valid         (pop_valid),
    .pop_bank          (pop_bank),
    .pop_index         (pop_index),
    .write_mode        (write_mode),
    .bank_ready        (bank_ready[15:12]),
    .read_ready        (read_ready),
    .war_valid         (war_valid),
    .war_slot          (war_slot),
    .war_bank          (war_bank),
    .war_addr          (war_addr),
    .slot_live         (slot_live),
    .queued            (queued[15:12]),
    .bank_full         (bank_full[15:12]),
    .bank_almost_full  (bank_almost_full[15:12]),
    .head_valid        (head_valid[15:12]),
    .head_ready        (head_ready[15:12]),
    .head_index        (head_index[15:12]),
    .head_addr         (head_addr[15:12]),
    .head_tag          (head_tag[15:12]),
    .first_tag         (first_tag[15:12]),
    .war_pending       (war_pending[3]),
    .clock_enable_next (group_clock_enable_next[3])
  );

  // SCHEDULER
  logic        xing_push;
  logic [39:0] xing_cmd;
  logic        itag_push;
  logic [7:0]  itag;

  rts_scheduler u_scheduler (
    .clk                  (core_root),
    .rst_n                (core_rst_n_int),
    .cfg_trc              (cfg_trc),
    .cfg_refresh_interval (cfg_refresh_interval),
    .cfg_refresh_enable   (cfg_refresh_enable),
    .cfg_drain_low        (cfg_drain_low),
    .cfg_drain_high       (cfg_drain_high),
    .cfg_batch_limit      (cfg_batch_limit),
    .cfg_read_quota       (cfg_read_quota),
    .cfg_stream_lead      (cfg_stream_lead),
    .stage_count          (stage_count),
    .force_write          (force_write),
    .fence_waiting        (fence_waiting),
    .fence_pass           (cfg_write),
    .queued               (queued),
    .head_valid           (head_valid),
    .head_ready           (head_ready),
    .head_index           (head_index),
    .head_addr            (head_addr),
    .head_tag             (head_tag),
    .first_tag            (first_tag),
    .war_pending          (war_pending),
    .rsp_head_tag         (rsp_head_tag),
    .pop_valid            (pop_valid),
    .pop_bank             (pop_bank),
    .pop_index            (pop_index),
    .write_mode           (write_mode),
    .bank_ready           (bank_ready),
    .read_ready           (read_ready),
    .slot_valid           (slot_valid),
    .slot_bank            (slot_bank),
    .slot_addr            (slot_addr),
    .slot_older           (slot_older),
    .window_refill        (window_refill),
    .pick_write           (pick_write),
    .pick_slot            (pick_slot),
    .xing_level           (xing_level),
    .xing_push            (xing_push),
    .xing_cmd             (xing_cmd),
    .itag_push            (itag_push),
    .itag                 (itag),
    .queues_empty         (queues_empty)
  );

  // COMMAND CROSSING
  logic [183:0] cmd_data;
  logic         cmd_empty;
  logic         cmd_held_next;
  logic         cmd_pop;

  rts_cmd_xing u_cmd_xing (
    .core_clk   (core_root),
    .core_rst_n (core_rst_n_int),
    .push       (xing_push),
    .push_data  ({xing_wdata, xing_cmd}),
    .level      (xing_level),
    .phy_clk    (phy_root),
    .phy_rst_n  (phy_rst_n_int),
    .pop        (cmd_pop),
    .pop_data   (cmd_data),
    .empty      (cmd_empty),
    .held_next  (cmd_held_next)
  );

  // PHY SEQUENCER
  logic         rb_wen;
  logic [7:0]   rb_waddr;
  logic [143:0] rb_wdata;
  logic [3:0]   arrival_gray;

  rts_phy_seq u_phy_seq (
    .phy_clk            (phy_root),
    .rst_n              (phy_rst_n_int),
    .cmd_data           (cmd_data),
    .cmd_empty          (cmd_empty),
    .cmd_held_next      (cmd_held_next),
    .cmd_pop            (cmd_pop),
    .cfg_rl             (cfg_rl),
    .phy_ready          (phy_ready),
    .phy_cmd            (phy_cmd),
    .phy_bank           (phy_bank),
    .phy_addr           (phy_addr),
    .phy_wdata_valid    (phy_wdata_valid),
    .phy_wdata          (phy_wdata),
    .phy_wdata_phase    (phy_wdata_phase),
    .phy_rdata_valid    (phy_rdata_valid),
    .phy_rdata          (phy_rdata),
    .rb_wen             (rb_wen),
    .rb_waddr           (rb_waddr),
    .rb_wdata           (rb_wdata),
    .arrival_gray       (arrival_gray),
    .dropped_count_gray (dropped_count_gray),
    .phy_side_ready     (phy_side_ready),
    .phy_busy           (phy_busy)
  );

  // RETURN UNIT
  rts_return u_return (
    .core_clk                (core_root),
    .west_clk                (return_west_clk),
    .east_clk                (return_east_clk),
    .rst_n                   (core_rst_n_int),
    .clock_enable_next       (return_enable_next),
    .phy_clk                 (phy_root),
    .rb_wen                  (rb_wen),
    .rb_waddr                (rb_waddr),
    .rb_wdata                (rb_wdata),
    .arrival_gray            (arrival_gray),
    .itag_push               (itag_push),
    .itag                    (itag),
    .fwd_push                (fwd_push),
    .fwd_tag                 (fwd_tag),
    .fwd_config              (fwd_config),
    .fwd_data                (fwd_data),
    .fwd_free                (fwd_free),
    .rsp_head_tag            (rsp_head_tag),
    .cl_rsp_valid            (cl_rsp_valid),
    .cl_rsp_data             (cl_rsp_data),
    .cl_rsp_status           (cl_rsp_status),
    .ecc_corrected_pulse     (ecc_corrected_pulse),
    .ecc_uncorrectable_pulse (ecc_uncorrectable_pulse)
  );

endmodule
