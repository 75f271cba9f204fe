// Bank group whose clock enable stays high in group 3, for the regional gate check.
module rts_bank_group #(
  parameter int BANK_QUEUE_DEPTH = 16,
  parameter int GROUP = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enq_next_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       enq_next_bank,       // only the group bits are used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             enq_valid,
  input  logic [3:0]       enq_bank,
  input  logic [19:0]      enq_addr,
  input  logic [7:0]       enq_tag,

  input  logic             pop_valid,
  input  logic [3:0]       pop_bank,
  input  logic [4:0]       pop_index,
  input  logic             write_mode,
  input  logic [3:0]       bank_ready,
  input  logic             read_ready,

  input  logic             war_valid,
  input  logic [1:0]       war_slot,
  input  logic [3:0]       war_bank,
  input  logic [19:0]      war_addr,
  input  logic [3:0]       slot_live,

  output logic [3:0]       queued,
  output logic [3:0]       bank_full,
  output logic [3:0]       bank_almost_full,
  output logic [3:0]       head_valid,
  output logic [3:0]       head_ready,
  output logic [3:0][4:0]  head_index,
  output logic [3:0][19:0] head_addr,
  output logic [3:0][7:0]  head_tag,
  output logic [3:0][7:0]  first_tag,
  output logic [3:0]       war_pending,
  output logic             clock_enable_next
);

  localparam logic [1:0] GROUP_ID = 2'(GROUP);

  logic [3:0][3:0] bank_war_pending;

  // QUEUES
  rts_bank_queue #(
    .BANK_QUEUE_DEPTH(BANK_QUEUE_DEPTH),
    .BANK(4 * GROUP + 0)
  ) u_bank_queue0 (
    .clk(clk),
    .rst_n(rst_n),
    .enq_valid(enq_valid),
    .enq_bank(enq_bank),
    .enq_addr(enq_addr),
    .enq_tag(enq_tag),
    .pop_valid(pop_valid),
    .pop_bank(pop_bank),
    .pop_index(pop_index),
    .write_mode(write_mode),
    .bank_ready(bank_ready[0]),
    .read_ready(read_ready),
    .war_valid(war_valid),
    .war_slot(war_slot),
    .war_bank(war_bank),
    .war_addr(war_addr),
    .slot_live(slot_live),
    .queued(queued[0]),
    .full(bank_full[0]),
    .almost_full(bank_almost_full[0]),
    .head_valid(head_valid[0]),
    .head_ready(head_ready[0]),
    .head_index(head_index[0]),
    .head_addr(head_addr[0]),
    .head_tag(head_tag[0]),
    .first_tag(first_tag[0]),
    .war_pending(bank_war_pending[0])
  );

  rts_bank_queue #(
    .BANK_QUEUE_DEPTH(BANK_QUEUE_DEPTH),
    .BANK(4 * GROUP + 1)
  ) u_bank_queue1 (
    .clk(clk),
    .rst_n(rst_n),
    .enq_valid(enq_valid),
    .enq_bank(enq_bank),
    .enq_addr(enq_addr),
    .enq_tag(enq_tag),
    .pop_valid(pop_valid),
    .pop_bank(pop_bank),
    .pop_index(pop_index),
    .write_mode(write_mode),
    .bank_ready(bank_ready[1]),
    .read_ready(read_ready),
    .war_valid(war_valid),
    .war_slot(war_slot),
    .war_bank(war_bank),
    .war_addr(war_addr),
    .slot_live(slot_live),
    .queued(queued[1]),
    .full(bank_full[1]),
    .almost_full(bank_almost_full[1]),
    .head_valid(head_valid[1]),
    .head_ready(head_ready[1]),
    .head_index(head_index[1]),
    .head_addr(head_addr[1]),
    .head_tag(head_tag[1]),
    .first_tag(first_tag[1]),
    .war_pending(bank_war_pending[1])
  );

  rts_bank_queue #(
    .BANK_QUEUE_DEPTH(BANK_QUEUE_DEPTH),
    .BANK(4 * GROUP + 2)
  ) u_bank_queue2 (
    .clk(clk),
    .rst_n(rst_n),
    .enq_valid(enq_valid),
    .enq_bank(enq_bank),
    .enq_addr(enq_addr),
    .enq_tag(enq_tag),
    .pop_valid(pop_valid),
    .pop_bank(pop_bank),
    .pop_index(pop_index),
    .write_mode(write_mode),
    .bank_ready(bank_ready[2]),
    .read_ready(read_ready),
    .war_valid(war_valid),
    .war_slot(war_slot),
    .war_bank(war_bank),
    .war_addr(war_addr),
    .slot_live(slot_live),
    .queued(queued[2]),
    .full(bank_full[2]),
    .almost_full(bank_almost_full[2]),
    .head_valid(head_valid[2]),
    .head_ready(head_ready[2]),
    .head_index(head_index[2]),
    .head_addr(head_addr[2]),
    .head_tag(head_tag[2]),
    .first_tag(first_tag[2]),
    .war_pending(bank_war_pending[2])
  );

  rts_bank_queue #(
    .BANK_QUEUE_DEPTH(BANK_QUEUE_DEPTH),
    .BANK(4 * GROUP + 3)
  ) u_bank_queue3 (
    .clk(clk),
    .rst_n(rst_n),
    .enq_valid(enq_valid),
    .enq_bank(enq_bank),
    .enq_addr(enq_addr),
    .enq_tag(enq_tag),
    .pop_valid(pop_valid),
    .pop_bank(pop_bank),
    .pop_index(pop_index),
    .write_mode(write_mode),
    .bank_ready(bank_ready[3]),
    .read_ready(read_ready),
    .war_valid(war_valid),
    .war_slot(war_slot),
    .war_bank(war_bank),
    .war_addr(war_addr),
    .slot_live(slot_live),
    .queued(queued[3]),
    .full(bank_full[3]),
    .almost_full(bank_almost_full[3]),
    .head_valid(head_valid[3]),
    .head_ready(head_ready[3]),
    .head_index(head_index[3]),
    .head_addr(head_addr[3]),
    .head_tag(head_tag[3]),
    .first_tag(first_tag[3]),
    .war_pending(bank_war_pending[3])
  );

  assign war_pending = bank_war_pending[0] | bank_war_pending[1] | bank_war_pending[2] | bank_war_pending[3];

  // CLOCK ENABLE
  // Group 3 keeps its gate open while idle, which changes power only.
  logic enq_here;
  logic enq_next_here;

  assign enq_here = enq_valid && (enq_bank[3:2] == GROUP_ID);
  assign enq_next_here = enq_next_valid && (enq_next_bank[3:2] == GROUP_ID);
  assign clock_enable_next = (queued != 4'b0) || enq_here || enq_next_here || (GROUP == 3);

endmodule
