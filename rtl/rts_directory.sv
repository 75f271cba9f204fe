// Pending-write directory and the lookup pipeline from the set read to the bank-queue write.
module rts_directory (
  input  logic        clk,
  input  logic        rst_n,

  // LOOKUP REQUEST
  input  logic        s2_valid,
  input  logic [1:0]  s2_op,
  input  logic [23:0] s2_addr,
  input  logic [6:0]  s2_set,
  input  logic [7:0]  s2_tag,
  input  logic [7:0]  s2_index,
  output logic        s2_ready,

  // BANK QUEUES
  output logic        enq_valid,
  output logic [3:0]  enq_bank,
  output logic [19:0] enq_addr,
  output logic [7:0]  enq_tag,
  output logic        enq_next_valid,     // a read that may be queued next cycle
  output logic [3:0]  enq_next_bank,
  input  logic [15:0] bank_full,
  input  logic [15:0] bank_almost_full,   // one slot left or none

  // FORWARD COPIES AND CONFIG READS
  output logic        copy_push,
  output logic [7:0]  copy_tag,
  output logic        copy_config,
  output logic [7:0]  copy_index,         // staging index, or register number
  input  logic        copy_ready,

  // STAGING OWNERSHIP
  output logic        commit_valid,
  output logic [7:0]  commit_index,
  output logic [6:0]  commit_set,
  output logic [2:0]  commit_way,
  output logic        takeover_valid,
  output logic [7:0]  takeover_index,
  output logic        pin_valid,
  output logic [7:0]  pin_index,
  input  logic        inv_valid,
  input  logic [6:0]  inv_set,
  input  logic [2:0]  inv_way,

  output logic        set_full_hold,
  output logic        lookup_empty,
  output logic        clock_enable_next
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CONFIG_READ = 2'd2;

  // A way is 32 bits in its macro: [23:0] address, [31:24] staging index.
  // Way 2k sits in bits [31:0] of macro k and way 2k+1 in bits [63:32].

  logic [7:0]  valid [128];

  logic        s3_valid;
  logic [1:0]  s3_op;
  logic [23:0] s3_addr;
  logic [6:0]  s3_set;
  logic [7:0]  s3_tag;
  logic [7:0]  s3_index;
  logic [7:0]  s3_row;             // valid bits of the S3 set, kept current

  logic        last_valid;         // write committed at the last edge
  logic [6:0]  last_set;
  logic [2:0]  last_way;
  logic [31:0] last_word;

  logic        s4_valid;
  logic [1:0]  s4_op;
  logic [23:0] s4_addr;
  logic [6:0]  s4_set;
  logic [7:0]  s4_tag;
  logic [7:0]  s4_index;
  logic [7:0]  s4_match;
  logic [7:0]  s4_free;
  logic [31:0] s4_word [8];

  logic [15:0] bank_full_q;
  logic [15:0] bank_almost_full_q;
  logic        enq_last_valid;
  logic [3:0]  enq_last_bank;

  logic [63:0] dir_rdata [4];
  logic [3:0]  dir_wen;
  logic [63:0] dir_wdata;
  logic [6:0]  read_set;
  logic        read_enable;

  // S4 DECODE
  logic        s4_read;
  logic        s4_write;
  logic        s4_config_read;
  logic        s4_hit;
  logic [2:0]  s4_hit_way;
  logic [7:0]  s4_hit_index;
  logic [2:0]  s4_free_way;
  logic        s4_has_way;
  logic [2:0]  s4_way;
  logic [31:0] s4_new_word;
  logic        s4_bank_busy;
  logic        s4_needs_copy;
  logic        s4_stall;
  logic        s4_open;
  logic        s3_hold;

  assign s4_read = s4_op == OP_READ;
  assign s4_write = s4_op == OP_WRITE;
  assign s4_config_read = s4_op == OP_CONFIG_READ;
  assign s4_hit = |s4_match;

  always_comb begin
    s4_hit_way = 3'd0;
    s4_hit_index = 8'd0;
    for (int j = 0; j < 8; j++) begin
      if (s4_match[j]) begin
        s4_hit_way = s4_hit_way | 3'(j);
        s4_hit_index = s4_hit_index | s4_word[j][31:24];
      end
    end
  end

  always_comb begin
    s4_free_way = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (s4_free[j]) begin
        s4_free_way = 3'(j);
      end
    end
  end

  assign s4_has_way = s4_hit | (|s4_free);
  assign s4_way = s4_hit ? s4_hit_way : s4_free_way;
  assign s4_new_word = {s4_index, s4_addr};

  // The full flags are a cycle old, so a read sent to the same bank in the
  // last cycle counts against a bank that had one slot left.
  assign s4_bank_busy = bank_full_q[s4_addr[3:0]]
                      | (enq_last_valid & (enq_last_bank == s4_addr[3:0]) & bank_almost_full_q[s4_addr[3:0]]);
  assign s4_needs_copy = (s4_read & s4_hit) | s4_config_read;

  assign s4_stall = s4_valid
                  & ((s4_read & ~s4_hit & s4_bank_busy)
                   | (s4_needs_copy & ~copy_ready)
                   | (s4_write & ~s4_has_way));
  assign s4_open = ~s4_valid | ~s4_stall;
  assign s3_hold = s3_valid & ~s4_open;
  assign s2_ready = ~s3_hold;

  // S4 OUTPUTS
  assign enq_valid = s4_valid & s4_read & ~s4_hit & ~s4_bank_busy;
  assign enq_bank = s4_addr[3:0];
  assign enq_addr = s4_addr[23:4];
  assign enq_tag = s4_tag;

  // A read held in S4 always waits on a queue that holds reads, so only the
  // read in S3 has to open a bank group's clock.
  assign enq_next_valid = s3_valid & (s3_op == OP_READ);
  assign enq_next_bank = s3_addr[3:0];

  assign copy_push = s4_valid & s4_needs_copy & copy_ready;
  assign copy_tag = s4_tag;
  assign copy_config = s4_config_read;
  assign copy_index = s4_config_read ? s4_addr[7:0] : s4_hit_index;

  assign commit_valid = s4_valid & s4_write & s4_has_way;
  assign commit_index = s4_index;
  assign commit_set = s4_set;
  assign commit_way = s4_way;
  assign takeover_valid = commit_valid & s4_hit;
  assign takeover_index = s4_hit_index;

  // A read holding a hit keeps its staging entry from being freed until
  // the copy request is queued.
  assign pin_valid = s4_valid & s4_read & s4_hit;
  assign pin_index = s4_hit_index;

  assign set_full_hold = s4_valid & s4_write & ~s4_has_way;
  assign lookup_empty = ~s3_valid & ~s4_valid;
  assign clock_enable_next = ~rst_n | s3_valid | s4_valid | last_valid;

  // DIRECTORY MACROS
  // The set is read again in every cycle that S3 holds, so the snapshot
  // misses at most the write committed at the same edge.
  assign read_set = s3_hold ? s3_set : s2_set;
  assign read_enable = s2_valid | s3_valid;

  assign dir_wdata[63:32] = s4_way[0] ? s4_new_word : s4_word[{s4_way[2:1], 1'b1}];
  assign dir_wdata[31:0] = s4_way[0] ? s4_word[{s4_way[2:1], 1'b0}] : s4_new_word;

  for (genvar k = 0; k < 4; k++) begin : gen_macro
    assign dir_wen[k] = commit_valid & (s4_way[2:1] == 2'(k));

    rts_sram_128x64 u_sram (
      .wclk  (clk),
      .wen   (dir_wen[k]),
      .waddr (s4_set),
      .wdata (dir_wdata),
      .rclk  (clk),
      .ren   (read_enable),
      .raddr (read_set),
      .rdata (dir_rdata[k])
    );
  end

  // VALID BITS
  // A commit sets its way and wins over a drain invalidation of the same way.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      for (int j = 0; j < 8; j++) begin
        if (!rst_n) begin
          valid[s][j] <= 1'b0;
        end else if (commit_valid && s4_set == 7'(s) && s4_way == 3'(j)) begin
          valid[s][j] <= 1'b1;
        end else if (inv_valid && inv_set == 7'(s) && inv_way == 3'(j)) begin
          valid[s][j] <= 1'b0;
        end
      end
    end
  end

  // S3 ROW TRACKING
  // The row that S3 sees carries the updates of the edge that loads it, so
  // it always equals the valid bits of its set after that edge.
  logic [7:0] commit_onehot;
  logic [7:0] inv_onehot;
  logic [7:0] s2_row_next;
  logic [7:0] s3_row_next;

  assign commit_onehot = commit_valid ? 8'(1 << s4_way) : 8'd0;
  assign inv_onehot = inv_valid ? 8'(1 << inv_way) : 8'd0;

  always_comb begin
    s2_row_next = valid[s2_set];
    if (inv_set == s2_set) begin
      s2_row_next = s2_row_next & ~inv_onehot;
    end
    if (s4_set == s2_set) begin
      s2_row_next = s2_row_next | commit_onehot;
    end
  end

  always_comb begin
    s3_row_next = s3_row;
    if (inv_set == s3_set) begin
      s3_row_next = s3_row_next & ~inv_onehot;
    end
    if (s4_set == s3_set) begin
      s3_row_next = s3_row_next | commit_onehot;
    end
  end

  // S3 COMPARE
  // S4 and the last committed write override the macro snapshot for the way
  // they claim, so a way claimed in flight is compared with its new address.
  logic [31:0] macro_word [8];
  logic [31:0] eff_word [8];
  logic [7:0]  s4_over;
  logic [7:0]  last_over;
  logic [7:0]  macro_equal;
  logic [7:0]  s3_match;
  logic [7:0]  s3_free;
  logic        s4_addr_equal;
  logic        last_addr_equal;
  logic        s4_same_set;
  logic        last_same_set;
  logic        inv_same_set;

  assign s4_same_set = commit_valid & (s4_set == s3_set);
  assign last_same_set = last_valid & (last_set == s3_set);
  assign inv_same_set = inv_valid & (inv_set == s3_set);
  assign s4_addr_equal = s4_addr == s3_addr;
  assign last_addr_equal = last_word[23:0] == s3_addr;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      macro_word[j] = dir_rdata[j / 2][32 * (j % 2) +: 32];
      s4_over[j] = s4_same_set & (s4_way == 3'(j));
      last_over[j] = last_same_set & (last_way == 3'(j)) & ~s4_over[j];
      macro_equal[j] = macro_word[j][23:0] == s3_addr;
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (s4_over[j]) begin
        eff_word[j] = s4_new_word;
        s3_match[j] = s4_addr_equal;
      end else if (last_over[j]) begin
        eff_word[j] = last_word;
        s3_match[j] = s3_row[j] & last_addr_equal;
      end else begin
        eff_word[j] = macro_word[j];
        s3_match[j] = s3_row[j] & macro_equal[j];
      end
      s3_free[j] = ~(s3_row[j] | s4_over[j]) | (inv_same_set & (inv_way == 3'(j)) & ~s4_over[j]);
    end
  end

  // PIPELINE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      last_valid <= 1'b0;
      enq_last_valid <= 1'b0;
    end else begin
      s3_valid <= s3_hold | s2_valid;
      s4_valid <= s4_stall | s3_valid;
      last_valid <= commit_valid;
      enq_last_valid <= enq_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_row <= s3_hold ? s3_row_next : s2_row_next;
    if (!s3_hold) begin
      s3_op <= s2_op;
      s3_addr <= s2_addr;
      s3_set <= s2_set;
      s3_tag <= s2_tag;
      s3_index <= s2_index;
    end
  end

  always_ff @(posedge clk) begin
    last_set <= s4_set;
    last_way <= s4_way;
    last_word <= s4_new_word;
    bank_full_q <= bank_full;
    bank_almost_full_q <= bank_almost_full;
    enq_last_bank <= enq_bank;
  end

  // A write waiting for a way watches the drain invalidations of its set.
  always_ff @(posedge clk) begin
    if (s4_open) begin
      s4_op <= s3_op;
      s4_addr <= s3_addr;
      s4_set <= s3_set;
      s4_tag <= s3_tag;
      s4_index <= s3_index;
      s4_match <= s3_match;
      s4_free <= s3_free;
      s4_word <= eff_word;
    end else if (inv_valid && inv_set == s4_set) begin
      s4_free <= s4_free | inv_onehot;
    end
  end

endmodule
