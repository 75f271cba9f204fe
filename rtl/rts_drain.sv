// Drain window holding the next four staged writes at the east end.
module rts_drain (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [8:0]       stage_count,
  input  logic             drain_ready,
  output logic             drain_rd,
  input  logic             drain_rvalid,
  input  logic [167:0]     drain_rdata,
  input  logic [7:0]       drain_index,
  input  logic [255:0]     owner,
  output logic             retire_valid,
  output logic [7:0]       retire_index,

  output logic             war_valid,
  output logic [1:0]       war_slot,
  output logic [3:0]       war_bank,
  output logic [19:0]      war_addr,
  output logic [3:0]       slot_live,

  input  logic             pick_write,
  input  logic [1:0]       pick_slot,
  output logic [3:0]       slot_valid,
  output logic [3:0][3:0]  slot_bank,
  output logic [3:0][19:0] slot_addr,
  output logic [3:0][3:0]  slot_older,
  output logic             window_refill,
  output logic             window_empty,

  output logic [143:0]     xing_wdata,
  output logic             clock_enable_next
);

  // Cycles that a refill may take before the window counts as unable to
  // issue. Staging serves a request in about three cycles, and later only
  // while forward copies win its read port.
  localparam logic [3:0] REFILL_PATIENCE = 4'd8;

  // SLOTS
  logic [3:0]              valid;
  logic [3:0][7:0]         index;
  logic [3:0][23:0]        address;
  logic [3:0][143:0]       data;
  logic [3:0]              owned;      // owner bit of the slot's entry, one cycle old
  logic [3:0]              lost;       // ownership lost, retire without a WRITE
  logic [3:0][3:0]         older;      // older[s][t]: slot s loaded before slot t
  logic [2:0]              outstanding;
  logic [3:0]              refill_wait;
  logic                    enabled;

  // FREE AND LOAD
  logic [3:0] picked;
  logic [3:0] drop_candidates;
  logic [3:0] dropped;
  logic       freeing;
  logic [3:0] load;
  logic [1:0] load_slot;

  always_comb begin
    picked = 4'b0;
    if (pick_write) begin
      picked[pick_slot] = 1'b1;
    end
  end

  // A lost slot waits one cycle after it stops being offered, because a pick
  // made from the previous offer may still arrive. The WRITE of such a pick
  // goes ahead, since its owner cannot be in the window yet.
  assign drop_candidates = valid & lost & ~picked;

  always_comb begin
    dropped = 4'b0;
    if (!pick_write) begin
      if (drop_candidates[0]) begin
        dropped[0] = 1'b1;
      end else if (drop_candidates[1]) begin
        dropped[1] = 1'b1;
      end else if (drop_candidates[2]) begin
        dropped[2] = 1'b1;
      end else if (drop_candidates[3]) begin
        dropped[3] = 1'b1;
      end
    end
  end

  assign freeing = pick_write || (dropped != 4'b0);

  always_comb begin
    if (!valid[0]) begin
      load_slot = 2'd0;
    end else if (!valid[1]) begin
      load_slot = 2'd1;
    end else if (!valid[2]) begin
      load_slot = 2'd2;
    end else begin
      load_slot = 2'd3;
    end
  end

  always_comb begin
    load = 4'b0;
    if (drain_rvalid) begin
      load[load_slot] = 1'b1;
    end
  end

  // REQUESTS
  // Entries are requested only while staging holds committed entries that
  // the window has not asked for, so the window and its clock stop when
  // staging has nothing left to drain.
  logic [2:0] valid_count;
  logic       room;

  assign valid_count = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);
  assign room = (4'(valid_count) + 4'(outstanding)) < (4'd4 + 4'(freeing));
  assign drain_rd = enabled && room && drain_ready;

  // drain_rd is late, so it selects between counts that are ready before it.
  logic [2:0] outstanding_left;
  logic [2:0] outstanding_next;

  assign outstanding_left = outstanding - 3'(drain_rvalid);
  assign outstanding_next = drain_rd ? outstanding_left + 3'd1 : outstanding_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      refill_wait <= 4'd0;
    end else begin
      outstanding <= outstanding_next;
      if (drain_rvalid || (outstanding == 3'd0)) begin
        refill_wait <= 4'd0;
      end else if (refill_wait != REFILL_PATIENCE) begin
        refill_wait <= refill_wait + 4'd1;
      end
    end
  end

  // SLOT STATE
  logic [3:0] valid_next;

  assign valid_next = (valid & ~picked & ~dropped) | load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'b0;
      lost <= 4'b0;
    end else begin
      valid <= valid_next;
      lost <= valid & ~owned & ~load;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (load[s]) begin
        index[s] <= drain_index;
        address[s] <= drain_rdata[167:144];
        data[s] <= drain_rdata[143:0];
        owned[s] <= owner[drain_index];
      end else begin
        owned[s] <= owner[index[s]];
      end
    end
  end

  // A newly loaded slot is younger than every other.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (load[s]) begin
        for (int t = 0; t < 4; t++) begin
          older[s][t] <= 1'b0;
          older[t][s] <= t != s;
        end
      end
    end
  end

  // WRITE-AFTER-READ COMPARE
  // The compare runs in the bank queues in the cycle the entry arrives, on
  // the address straight from staging, so the slot is offered one cycle
  // after it is loaded.
  assign war_valid = drain_rvalid;
  assign war_slot = load_slot;
  assign war_bank = drain_rdata[147:144];
  assign war_addr = drain_rdata[167:148];
  assign slot_live = valid;

  // OFFER TO THE SCHEDULER
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_valid[s] = valid[s] && owned[s] && !lost[s];
      slot_bank[s] = address[s][3:0];
      slot_addr[s] = address[s][23:4];
    end
  end

  assign slot_older = older;
  assign window_refill = (outstanding != 3'd0) && (refill_wait != REFILL_PATIENCE);

  // RETIRE AND WRITE DATA
  logic [7:0] retire_index_next;

  always_comb begin
    retire_index_next = index[pick_slot];
    if (!pick_write) begin
      for (int s = 0; s < 4; s++) begin
        if (dropped[s]) begin
          retire_index_next = index[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      window_empty <= 1'b1;
    end else begin
      retire_valid <= freeing;
      window_empty <= (valid_next == 4'b0) && (outstanding_next == 3'd0) && !freeing;
    end
  end

  always_ff @(posedge clk) begin
    retire_index <= retire_index_next;
    if (pick_write) begin
      xing_wdata <= data[pick_slot];
    end
  end

  // CLOCK ENABLE
  // drain_rd is only raised when the gate was already open for the edge that
  // counts it, which the enabled flop records. Staging holds an entry whenever
  // one is ready to drain, so its count stands for drain_ready here, which
  // keeps the regional enable off the path through the ready compare.
  assign clock_enable_next = (valid != 4'b0) || (outstanding != 3'd0) || retire_valid || (stage_count != 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= clock_enable_next;
    end
  end

endmodule
