// Staging buffer for encoded writes, with its forward-copy and drain read port.
module rts_staging (
  input  logic         clk,
  input  logic         rst_n,

  // ENTRY WRITES
  input  logic         stage_wen,
  input  logic [7:0]   stage_windex,
  input  logic [167:0] stage_wdata,      // {address, encoded data}
  output logic         stage_free,

  // OWNERSHIP
  input  logic         commit_valid,
  input  logic [7:0]   commit_index,
  input  logic [6:0]   commit_set,
  input  logic [2:0]   commit_way,
  input  logic         takeover_valid,
  input  logic [7:0]   takeover_index,
  input  logic         pin_valid,
  input  logic [7:0]   pin_index,
  output logic         inv_valid,
  output logic [6:0]   inv_set,
  output logic [2:0]   inv_way,
  output logic [255:0] owner,

  // FORWARD COPIES
  input  logic         copy_push,
  input  logic [7:0]   copy_tag,
  input  logic         copy_config,
  input  logic [7:0]   copy_index,
  output logic         copy_ready,
  output logic [7:0]   cfg_read_num,
  input  logic [63:0]  cfg_read_data,
  output logic         fwd_push,
  output logic [7:0]   fwd_tag,
  output logic         fwd_config,
  output logic [143:0] fwd_data,
  input  logic [5:0]   fwd_free,

  // DRAIN WINDOW
  input  logic         drain_rd,
  output logic         drain_rvalid,
  output logic [167:0] drain_rdata,
  output logic [7:0]   drain_index,
  output logic         drain_ready,      // a committed entry not yet read or requested
  input  logic         retire_valid,
  input  logic [7:0]   retire_index,

  output logic         clock_enable_next
);

  localparam int COPY_DEPTH = 4;

  // Entry i is row i[7:1] of bank i[0]; each bank is three macros wide.

  logic [8:0]   head;
  logic [8:0]   commit_ptr;
  logic [8:0]   drain_ptr;
  logic [3:0]   drain_requests;
  logic [6:0]   entry_set [256];
  logic [2:0]   entry_way [256];
  logic [255:0] retired;

  // MACROS
  logic [1:0]   bank_ren;
  logic [6:0]   bank_raddr [2];
  logic [191:0] bank_rdata [2];
  logic [191:0] write_word;

  assign write_word = {24'd0, stage_wdata};

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar c = 0; c < 3; c++) begin : gen_column
      rts_sram_128x64 u_sram (
        .wclk  (clk),
        .wen   (stage_wen & (stage_windex[0] == 1'(b))),
        .waddr (stage_windex[7:1]),
        .wdata (write_word[64 * c +: 64]),
        .rclk  (clk),
        .ren   (bank_ren[b]),
        .raddr (bank_raddr[b]),
        .rdata (bank_rdata[b][64 * c +: 64])
      );
    end
  end

  // COPY QUEUE
  logic [7:0]  copy_queue_tag [COPY_DEPTH];
  logic        copy_queue_config [COPY_DEPTH];
  logic [7:0]  copy_queue_index [COPY_DEPTH];
  logic [COPY_DEPTH-1:0] copy_queue_valid;
  logic [1:0]  copy_read_ptr;
  logic [1:0]  copy_write_ptr;
  logic [5:0]  fwd_reserved;          // slots taken by copies not yet pushed
  logic        copy_head_valid;
  logic        copy_head_config;
  logic [7:0]  copy_head_index;
  logic        copy_pop;

  assign copy_head_valid = copy_queue_valid[copy_read_ptr];
  assign copy_head_config = copy_queue_config[copy_read_ptr];
  assign copy_head_index = copy_queue_index[copy_read_ptr];
  assign copy_ready = ~copy_queue_valid[copy_write_ptr] & (fwd_free > fwd_reserved);

  always_ff @(posedge clk) begin
    if (copy_push) begin
      copy_queue_tag[copy_write_ptr] <= copy_tag;
      copy_queue_config[copy_write_ptr] <= copy_config;
      copy_queue_index[copy_write_ptr] <= copy_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_queue_valid <= '0;
      copy_read_ptr <= 2'd0;
      copy_write_ptr <= 2'd0;
      fwd_reserved <= 6'd0;
    end else begin
      for (int i = 0; i < COPY_DEPTH; i++) begin
        if (copy_push && copy_write_ptr == 2'(i)) begin
          copy_queue_valid[i] <= 1'b1;
        end else if (copy_pop && copy_read_ptr == 2'(i)) begin
          copy_queue_valid[i] <= 1'b0;
        end
      end
      if (copy_push) begin
        copy_write_ptr <= copy_write_ptr + 2'd1;
      end
      if (copy_pop) begin
        copy_read_ptr <= copy_read_ptr + 2'd1;
      end
      fwd_reserved <= fwd_reserved + 6'(copy_push) - 6'(fwd_push);
    end
  end

  // READ PORT ARBITRATION
  // Copies and drain reads conflict only on the same bank. On a conflict
  // the winner alternates, so neither side can starve the other.
  logic       drain_want;
  logic       copy_want_port;
  logic       conflict;
  logic       copy_first;
  logic       drain_grant;
  logic       copy_port_grant;

  assign drain_want = (drain_requests != 4'd0) & (drain_ptr != commit_ptr);
  assign copy_want_port = copy_head_valid & ~copy_head_config;
  assign conflict = copy_want_port & drain_want & (copy_head_index[0] == drain_ptr[0]);
  assign copy_port_grant = copy_want_port & (~conflict | copy_first);
  assign drain_grant = drain_want & (~conflict | ~copy_first);
  assign copy_pop = (copy_head_valid & copy_head_config) | copy_port_grant;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (copy_port_grant && copy_head_index[0] == 1'(b)) begin
        bank_ren[b] = 1'b1;
        bank_raddr[b] = copy_head_index[7:1];
      end else begin
        bank_ren[b] = drain_grant & (drain_ptr[0] == 1'(b));
        bank_raddr[b] = drain_ptr[7:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_first <= 1'b0;
    end else if (conflict) begin
      copy_first <= ~copy_first;
    end
  end

  // FORWARD PUSH
  logic       copy_stage_valid;
  logic [7:0] copy_stage_tag;
  logic       copy_stage_config;
  logic [7:0] copy_stage_index;

  assign cfg_read_num = copy_stage_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_stage_valid <= 1'b0;
      fwd_push <= 1'b0;
    end else begin
      copy_stage_valid <= copy_pop;
      fwd_push <= copy_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    copy_stage_tag <= copy_queue_tag[copy_read_ptr];
    copy_stage_config <= copy_head_config;
    copy_stage_index <= copy_head_index;
    if (copy_stage_valid) begin
      fwd_tag <= copy_stage_tag;
      fwd_config <= copy_stage_config;
      if (copy_stage_config) begin
        fwd_data <= {80'd0, cfg_read_data};
      end else begin
        fwd_data <= bank_rdata[copy_stage_index[0]][143:0];
      end
    end
  end

  // DRAIN READ
  // drain_rd comes late from the window at the east end, so it only selects
  // between two request counts that are ready before it.
  logic       drain_stage_valid;
  logic [7:0] drain_stage_index;
  logic [3:0] requests_left;

  assign requests_left = drain_requests - 4'(drain_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_requests <= 4'd0;
      drain_ptr <= 9'd0;
      drain_stage_valid <= 1'b0;
      drain_rvalid <= 1'b0;
    end else begin
      drain_requests <= drain_rd ? requests_left + 4'd1 : requests_left;
      if (drain_grant) begin
        drain_ptr <= drain_ptr + 9'd1;
      end
      drain_stage_valid <= drain_grant;
      drain_rvalid <= drain_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_stage_index <= drain_ptr[7:0];
    if (drain_stage_valid) begin
      drain_index <= drain_stage_index;
      drain_rdata <= bank_rdata[drain_stage_index[0]][167:0];
    end
  end

  // COMMIT BOUNDARY
  // A write commits when it leaves the lookup pipeline, after every older
  // read has been queued or forwarded, so entries below commit_ptr may drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ptr <= 9'd0;
    end else if (commit_valid) begin
      commit_ptr <= commit_ptr + 9'd1;
    end
  end

  // The window may ask only for committed entries. An entry that is read out
  // stays in stage_count until it is freed, so a request made on that count
  // can find no entry and would wait for the next write. Requests never pass
  // commit_ptr, so an entry is left to ask for while they have not reached it.
  assign drain_ready = commit_ptr != drain_ptr + 9'(drain_requests);

  // RETIRE PIPELINE
  // Step 1 looks the entry up, step 2 clears its way if it still owns it,
  // step 3 marks it retired. The mark comes a cycle after the invalidation,
  // so a read that saw the way before it was cleared already pins the entry.
  logic       retire1_valid;
  logic [7:0] retire1_index;
  logic       retire2_valid;
  logic       retire2_owner;
  logic [7:0] retire2_index;
  logic       retire3_valid;
  logic [7:0] retire3_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire1_valid <= 1'b0;
      retire2_valid <= 1'b0;
      retire3_valid <= 1'b0;
    end else begin
      retire1_valid <= retire_valid;
      retire2_valid <= retire1_valid;
      retire3_valid <= retire2_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire1_index <= retire_index;
    retire2_index <= retire1_index;
    retire2_owner <= owner[retire1_index] & ~(takeover_valid & (takeover_index == retire1_index));
    inv_set <= entry_set[retire1_index];
    inv_way <= entry_way[retire1_index];
    retire3_index <= retire2_index;
  end

  assign inv_valid = retire2_valid & retire2_owner;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (!rst_n) begin
        owner[i] <= 1'b0;
      end else if (commit_valid && commit_index == 8'(i)) begin
        owner[i] <= 1'b1;
      end else if (takeover_valid && takeover_index == 8'(i)) begin
        owner[i] <= 1'b0;
      end else if (inv_valid && retire2_index == 8'(i)) begin
        owner[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      entry_set[commit_index] <= commit_set;
      entry_way[commit_index] <= commit_way;
    end
  end

  // IN-ORDER FREE
  // The head entry is freed once retired, unless a read in S4 or a queued
  // copy still has to read it.
  logic [7:0] head_index;
  logic       head_pinned;

  assign head_index = head[7:0];

  always_comb begin
    head_pinned = pin_valid & (pin_index == head_index);
    for (int i = 0; i < COPY_DEPTH; i++) begin
      if (copy_queue_valid[i] && !copy_queue_config[i] && copy_queue_index[i] == head_index) begin
        head_pinned = 1'b1;
      end
    end
  end

  assign stage_free = retired[head_index] & ~head_pinned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 9'd0;
    end else if (stage_free) begin
      head <= head + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (!rst_n) begin
        retired[i] <= 1'b0;
      end else if (retire3_valid && retire3_index == 8'(i)) begin
        retired[i] <= 1'b1;
      end else if (stage_free && head_index == 8'(i)) begin
        retired[i] <= 1'b0;
      end
    end
  end

  assign clock_enable_next = ~rst_n | (|copy_queue_valid) | copy_stage_valid | fwd_push
                           | drain_stage_valid | drain_rvalid
                           | retire1_valid | retire2_valid | retire3_valid;

endmodule
