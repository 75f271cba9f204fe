// Reads waiting for one bank, kept in age order, with the head for the next pick.
module rts_bank_queue #(
  parameter int BANK_QUEUE_DEPTH = 16,
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enq_valid,
  input  logic [3:0]  enq_bank,
  input  logic [19:0] enq_addr,
  input  logic [7:0]  enq_tag,

  input  logic        pop_valid,
  input  logic [3:0]  pop_bank,
  input  logic [4:0]  pop_index,

  input  logic        write_mode,
  input  logic        bank_ready,
  input  logic        read_ready,

  input  logic        war_valid,
  input  logic [1:0]  war_slot,
  input  logic [3:0]  war_bank,
  input  logic [19:0] war_addr,
  input  logic [3:0]  slot_live,

  output logic        queued,
  output logic        full,
  output logic        almost_full,
  output logic        head_valid,
  output logic        head_ready,
  output logic [4:0]  head_index,
  output logic [19:0] head_addr,
  output logic [7:0]  head_tag,
  output logic [7:0]  first_tag,
  output logic [3:0]  war_pending
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;
  localparam logic [3:0] BANK_ID = 4'(BANK);

  // ENTRIES
  // Entry 0 is the oldest. Valid entries are contiguous from 0, and a pop
  // moves every younger entry down by one.
  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0][19:0]  addr;
  logic [DEPTH-1:0][7:0]   tag;
  logic [DEPTH-1:0][3:0]   flag;      // one bit per drain-window slot
  logic [4:0]              count;

  logic enq_hit;
  logic pop_hit;
  logic war_hit;

  assign enq_hit = enq_valid && (enq_bank == BANK_ID);
  assign pop_hit = pop_valid && (pop_bank == BANK_ID);
  assign war_hit = war_valid && (war_bank == BANK_ID);

  // WRITE-AFTER-READ COMPARE
  // A compare for a slot rewrites that slot's flag in every entry of every
  // bank, which also clears flags left by a write retired without a WRITE.
  logic [DEPTH-1:0][3:0] flag_compared;
  logic [3:0]            enq_flag;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      flag_compared[i] = flag[i];
      if (war_valid) begin
        flag_compared[i][war_slot] = war_hit && (addr[i] == war_addr);
      end
    end
  end

  always_comb begin
    enq_flag = 4'b0;
    if (war_hit && (enq_addr == war_addr)) begin
      enq_flag[war_slot] = 1'b1;
    end
  end

  // NEXT ENTRIES
  logic [4:0]              count_next;
  logic [4:0]              enq_position;
  logic [DEPTH-1:0]        valid_next;
  logic [DEPTH-1:0][19:0]  addr_next;
  logic [DEPTH-1:0][7:0]   tag_next;
  logic [DEPTH-1:0][3:0]   flag_next;

  assign count_next = count + {4'b0, enq_hit} - {4'b0, pop_hit};
  assign enq_position = count - {4'b0, pop_hit};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      addr_next[i] = addr[i];
      tag_next[i] = tag[i];
      flag_next[i] = flag_compared[i];
      if (pop_hit && (5'(i) >= pop_index) && (i < DEPTH - 1)) begin
        addr_next[i] = addr[i + 1];
        tag_next[i] = tag[i + 1];
        flag_next[i] = flag_compared[i + 1];
      end
      if (enq_hit && (5'(i) == enq_position)) begin
        addr_next[i] = enq_addr;
        tag_next[i] = enq_tag;
        flag_next[i] = enq_flag;
      end
      valid_next[i] = 5'(i) < count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
      valid <= '0;
      full <= 1'b0;
      almost_full <= 1'b0;
    end else begin
      count <= count_next;
      valid <= valid_next;
      full <= count_next == 5'(DEPTH);
      almost_full <= count_next == 5'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    addr <= addr_next;
    tag <= tag_next;
    flag <= flag_next;
  end

  assign queued = valid[0];
  assign first_tag = tag[0];

  // PENDING FLAGS
  always_comb begin
    war_pending = 4'b0;
    for (int i = 0; i < DEPTH; i++) begin
      war_pending = war_pending | (flag[i] & {4{valid[i]}});
    end
  end

  // HEAD SELECT
  // In read mode the head is entry 0. In write mode only reads flagged by a
  // live window write may issue, and the head is the oldest of them.
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] select;
  logic             eligible_any;
  logic [4:0]       select_index;
  logic [19:0]      select_addr;
  logic [7:0]       select_tag;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = valid[i] && (!write_mode || ((flag[i] & slot_live) != 4'b0));
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic older_eligible;
      older_eligible = 1'b0;
      for (int j = 0; j < i; j++) begin
        older_eligible = older_eligible | eligible[j];
      end
      select[i] = eligible[i] && !older_eligible;
    end
  end

  always_comb begin
    select_index = 5'd0;
    select_addr = 20'd0;
    select_tag = 8'd0;
    for (int i = 0; i < DEPTH; i++) begin
      select_index = select_index | (5'(i) & {5{select[i]}});
      select_addr = select_addr | (addr[i] & {20{select[i]}});
      select_tag = select_tag | (tag[i] & {8{select[i]}});
    end
  end

  assign eligible_any = eligible != '0;

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      head_valid <= eligible_any;
      head_ready <= eligible_any && bank_ready && read_ready;
    end
  end

  always_ff @(posedge clk) begin
    head_index <= select_index;
    head_addr <= select_addr;
    head_tag <= select_tag;
  end

endmodule
