// Command scheduler: bank timers, refresh, bus turnaround, write batches and the pick.
module rts_scheduler (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        cfg_trc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       cfg_refresh_interval,   // only interval / 16 is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              cfg_refresh_enable,
  input  logic [8:0]        cfg_drain_low,
  input  logic [8:0]        cfg_drain_high,
  input  logic [7:0]        cfg_batch_limit,
  input  logic [7:0]        cfg_read_quota,
  input  logic [4:0]        cfg_stream_lead,

  input  logic [8:0]        stage_count,
  input  logic              force_write,
  input  logic              fence_waiting,
  input  logic              fence_pass,     // the waiting config write takes effect

  input  logic [15:0]       queued,
  input  logic [15:0]       head_valid,
  input  logic [15:0]       head_ready,
  input  logic [15:0][4:0]  head_index,
  input  logic [15:0][19:0] head_addr,
  input  logic [15:0][7:0]  head_tag,
  input  logic [15:0][7:0]  first_tag,
  input  logic [3:0][3:0]   war_pending,    // [group][slot]
  input  logic [7:0]        rsp_head_tag,

  output logic              pop_valid,
  output logic [3:0]        pop_bank,
  output logic [4:0]        pop_index,
  output logic              write_mode,
  output logic [15:0]       bank_ready,
  output logic              read_ready,

  input  logic [3:0]        slot_valid,
  input  logic [3:0][3:0]   slot_bank,
  input  logic [3:0][19:0]  slot_addr,
  input  logic [3:0][3:0]   slot_older,
  input  logic              window_refill,
  output logic              pick_write,
  output logic [1:0]        pick_slot,

  input  logic [5:0]        xing_level,
  output logic              xing_push,
  output logic [39:0]       xing_cmd,
  output logic              itag_push,
  output logic [7:0]        itag,

  output logic              queues_empty
);

  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [1:0] COMMAND_AREF = 2'd3;
  localparam logic [3:0] IDLE_STEPS_MAX = 4'd14;

  // STATE
  // Time is counted in steps of the command stream. A step either issues a
  // command or passes one PHY cycle of the stream idle, and every bank timer
  // counts down by one per step.
  logic [15:0][3:0]  bank_wait;       // steps until the bank may take a command
  logic              read_block;      // last command was a WRITE
  logic [3:0]        idle_steps;      // idle steps since the last command
  logic              updated;         // stream or mode changed at the last edge

  logic [7:0]        batch_writes;
  logic              limit_hold;      // batch ended on its limit
  logic [7:0]        reads_after_limit;

  logic [11:0]       refresh_timer;
  logic [3:0]        refresh_bank;
  logic [15:0]       aref_pending;
  logic [15:0]       aref_held;       // raised while a config fence holds refresh

  logic              aref_ok;
  logic [3:0]        aref_bank;
  logic              refresh_hold;
  logic              write_ok;
  logic              write_waiting;
  logic [1:0]        write_slot;
  logic [3:0]        write_bank;
  logic [19:0]       write_addr;
  logic [15:0][15:0] older;           // older[i][j], i < j: bank i's oldest read is older

  logic              pick_valid;
  logic [1:0]        pick_command;
  logic [3:0]        pick_bank;
  logic [19:0]       pick_addr;
  logic [7:0]        pick_tag;
  logic [3:0]        pick_gap;
  logic [4:0]        pick_index;

  // BANK AND BUS STATE
  logic [15:0] bank_free;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bank_free[b] = bank_wait[b] == 4'd0;
    end
  end

  assign bank_ready = bank_free & ~aref_pending;
  assign read_ready = !read_block;

  // MODE CONDITIONS
  logic [3:0] slot_pending;
  logic [3:0] slot_clear;
  logic       reads_queued;
  logic       write_need;
  logic       low_reached;
  logic       limit_reached;
  logic       quota_met;
  logic       window_can_issue;
  logic       write_allowed;
  logic       enter_write;
  logic       leave_write;

  assign slot_pending = war_pending[0] | war_pending[1] | war_pending[2] | war_pending[3];
  assign slot_clear = slot_valid & ~slot_pending;
  assign reads_queued = queued != 16'b0;

  assign write_need = force_write || (stage_count >= cfg_drain_high);
  assign low_reached = (stage_count <= cfg_drain_low) && !force_write;
  assign limit_reached = reads_queued && (batch_writes != 8'd0) && (batch_writes >= cfg_batch_limit);
  assign quota_met = !limit_hold || (reads_after_limit >= cfg_read_quota) || !reads_queued;
  assign window_can_issue = (slot_clear != 4'b0) || window_refill;
  assign write_allowed = write_mode && !limit_reached;

  // With no read queued, any write in the window is drained, so staged
  // writes reach the device without further traffic. The watermarks and
  // the batch limit apply only while a read is queued.
  assign enter_write = !write_mode && window_can_issue && ((write_need && quota_met) || (!reads_queued && (slot_clear != 4'b0)));
  assign leave_write = write_mode && ((reads_queued && low_reached) || limit_reached || !window_can_issue);

  // READY STAGE
  // Registered one cycle ahead of the pick, from the state that the last
  // step left.
  logic        aref_ok_next;
  logic [3:0]  aref_bank_next;
  logic [3:0]  write_candidates;
  logic [3:0]  write_first;
  logic [1:0]  write_slot_next;

  always_comb begin
    aref_ok_next = 1'b0;
    aref_bank_next = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (aref_pending[b] && !aref_held[b] && bank_free[b]) begin
        aref_ok_next = 1'b1;
        aref_bank_next = 4'(b);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_candidates[s] = slot_clear[s] && bank_ready[slot_bank[s]];
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic beaten;
      beaten = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if (t != s) begin
          beaten = beaten | (write_candidates[t] & slot_older[t][s]);
        end
      end
      write_first[s] = write_candidates[s] && !beaten;
    end
  end

  always_comb begin
    write_slot_next = 2'd0;
    for (int s = 0; s < 4; s++) begin
      write_slot_next = write_slot_next | (2'(s) & {2{write_first[s]}});
    end
  end

  // Once a config write waits and no read or write is left, requests raised
  // from then on are held until that write has taken effect, so that the fence
  // never waits on refresh. Requests raised earlier still issue, so back-to-back
  // fences cannot starve refresh. The hold starts only with the channel empty,
  // because a held AREF blocks its bank.
  assign refresh_hold = fence_waiting && (stage_count == 9'd0) && !reads_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aref_ok <= 1'b0;
      write_ok <= 1'b0;
      write_waiting <= 1'b0;
    end else begin
      aref_ok <= aref_ok_next;
      write_ok <= write_allowed && (write_candidates != 4'b0);
      write_waiting <= write_allowed && (slot_clear != 4'b0);
    end
  end

  always_ff @(posedge clk) begin
    aref_bank <= aref_bank_next;
    write_slot <= write_slot_next;
    write_bank <= slot_bank[write_slot_next];
    write_addr <= slot_addr[write_slot_next];
  end

  // READ AGE
  // Tags are taken in request order and at most 256 are outstanding, so a
  // tag's distance from the oldest unanswered tag orders the queued reads.
  // The oldest tag is registered first, because it comes from the return unit
  // at the east end. A stale value is still no later than any queued tag.
  logic [7:0]       oldest_tag;
  logic [15:0][7:0] relative_age;

  always_ff @(posedge clk) begin
    oldest_tag <= rsp_head_tag;
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      relative_age[b] = first_tag[b] - oldest_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (i < j) begin
          older[i][j] <= relative_age[i] < relative_age[j];
        end else begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // PICK
  logic [6:0]  lead_used;
  logic        lead_ok;
  logic        step_allowed;
  logic [15:0] read_first;
  logic        any_read;
  logic        do_aref;
  logic        do_read;
  logic        do_write;
  logic        candidate;
  logic        command;
  logic        waiting;
  logic        stream_empty;
  logic        timers_running;
  logic        idle_step;
  logic        step;
  logic        mode_change;
  logic        update;
  logic        refresh_raise;

  assign lead_used = 7'(xing_level) + 7'(pick_valid) + 7'(xing_push);
  assign lead_ok = lead_used < 7'(cfg_stream_lead);
  assign step_allowed = !updated && lead_ok;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < 16; j++) begin
        if (j < b) begin
          beaten = beaten | (head_ready[j] & older[j][b]);
        end else if (j > b) begin
          beaten = beaten | (head_ready[j] & !older[b][j]);
        end
      end
      read_first[b] = head_ready[b] && !beaten;
    end
  end

  assign any_read = head_ready != 16'b0;
  assign do_aref = aref_ok;
  assign do_read = !aref_ok && any_read;
  assign do_write = !aref_ok && !any_read && write_ok;
  assign candidate = aref_ok || any_read || write_ok;
  assign command = step_allowed && candidate;

  // Something blocked only by stream time lets the stream pass an idle cycle.
  // Nothing else does, so an idle channel does not run its stream ahead. A
  // read counts once its head is registered, and a head whose read was just
  // popped is masked by the queue's own state.
  assign waiting = (aref_pending != 16'b0) || ((head_valid & queued) != 16'b0) || write_waiting;

  // With the crossing empty the PHY is idle, so idle steps cost nothing and
  // let the timers run down in about real time. A read that arrives later
  // then finds its bank timer expired.
  assign stream_empty = (xing_level == 6'd0) && !pick_valid && !xing_push;
  assign timers_running = (bank_free != 16'hffff) || read_block;
  assign idle_step = step_allowed && !candidate && (waiting || (stream_empty && timers_running));
  assign step = command || idle_step;
  assign mode_change = !updated && (enter_write || leave_write);
  // A new refresh request also counts as an update, because the heads
  // registered in this cycle have not seen its bank blocked.
  assign update = step || mode_change || refresh_raise;

  // PICKED COMMAND
  logic [15:0] picked_bank;
  logic [3:0]  read_bank;
  logic [4:0]  read_index;
  logic [19:0] read_addr;
  logic [7:0]  read_tag;

  always_comb begin
    read_bank = 4'd0;
    read_index = 5'd0;
    read_addr = 20'd0;
    read_tag = 8'd0;
    for (int b = 0; b < 16; b++) begin
      read_bank = read_bank | (4'(b) & {4{read_first[b]}});
      read_index = read_index | (head_index[b] & {5{read_first[b]}});
      read_addr = read_addr | (head_addr[b] & {20{read_first[b]}});
      read_tag = read_tag | (head_tag[b] & {8{read_first[b]}});
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      picked_bank[b] = (do_aref && (aref_bank == 4'(b))) || (do_read && read_first[b]) || (do_write && (write_bank == 4'(b)));
    end
  end

  // STREAM UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wait <= '0;
      read_block <= 1'b0;
      idle_steps <= 4'd0;
      updated <= 1'b0;
    end else begin
      updated <= update;
      if (step) begin
        for (int b = 0; b < 16; b++) begin
          if (command && picked_bank[b]) begin
            bank_wait[b] <= cfg_trc - 4'd1;
          end else if (bank_wait[b] != 4'd0) begin
            bank_wait[b] <= bank_wait[b] - 4'd1;
          end
        end
        read_block <= command && do_write;
        if (command) begin
          idle_steps <= 4'd0;
        end else if (idle_steps != IDLE_STEPS_MAX) begin
          idle_steps <= idle_steps + 4'd1;
        end
      end
    end
  end

  // WRITE MODE AND BATCHES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_mode <= 1'b0;
      batch_writes <= 8'd0;
      limit_hold <= 1'b0;
      reads_after_limit <= 8'd0;
    end else begin
      if (mode_change) begin
        write_mode <= !write_mode;
      end

      if (mode_change && enter_write) begin
        batch_writes <= 8'd0;
      end else if (command && do_write && (batch_writes != 8'hff)) begin
        batch_writes <= batch_writes + 8'd1;
      end

      if (mode_change && leave_write && low_reached) begin
        limit_hold <= 1'b0;
      end else if (mode_change && leave_write && limit_reached) begin
        limit_hold <= 1'b1;
      end

      if (mode_change && leave_write && limit_reached) begin
        reads_after_limit <= 8'd0;
      end else if (command && do_read && (reads_after_limit != 8'hff)) begin
        reads_after_limit <= reads_after_limit + 8'd1;
      end
    end
  end

  // REFRESH
  // One request every interval / 16 core cycles, in turn over the banks. A
  // bank holds at most one request, and it blocks reads and writes to that
  // bank until its AREF issues.
  logic [11:0] refresh_period;
  logic [15:0] aref_issued;

  assign refresh_period = (cfg_refresh_interval[15:4] == 12'd0) ? 12'd1 : cfg_refresh_interval[15:4];
  assign refresh_raise = cfg_refresh_enable && (refresh_timer >= refresh_period - 12'd1);

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      aref_issued[b] = command && do_aref && (aref_bank == 4'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_timer <= 12'd0;
      refresh_bank <= 4'd0;
      aref_pending <= 16'b0;
      aref_held <= 16'b0;
    end else begin
      if (!cfg_refresh_enable || refresh_raise) begin
        refresh_timer <= 12'd0;
      end else begin
        refresh_timer <= refresh_timer + 12'd1;
      end

      if (refresh_raise) begin
        refresh_bank <= refresh_bank + 4'd1;
      end

      for (int b = 0; b < 16; b++) begin
        if (refresh_raise && (refresh_bank == 4'(b))) begin
          aref_pending[b] <= 1'b1;
        end else if (aref_issued[b]) begin
          aref_pending[b] <= 1'b0;
        end
      end

      // A request that joins an older one still pending is not held.
      for (int b = 0; b < 16; b++) begin
        if (!refresh_hold || fence_pass) begin
          aref_held[b] <= 1'b0;
        end else if (refresh_raise && (refresh_bank == 4'(b)) && (!aref_pending[b] || aref_issued[b])) begin
          aref_held[b] <= 1'b1;
        end
      end
    end
  end

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= command;
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      pick_gap <= idle_steps + 4'd1;
      pick_index <= read_index;
      pick_tag <= read_tag;
      pick_slot <= write_slot;
      if (do_aref) begin
        pick_command <= COMMAND_AREF;
        pick_bank <= aref_bank;
        pick_addr <= 20'd0;
      end else if (do_read) begin
        pick_command <= COMMAND_READ;
        pick_bank <= read_bank;
        pick_addr <= read_addr;
      end else begin
        pick_command <= COMMAND_WRITE;
        pick_bank <= write_bank;
        pick_addr <= write_addr;
      end
    end
  end

  assign pop_valid = pick_valid && (pick_command == COMMAND_READ);
  assign pop_bank = pick_bank;
  assign pop_index = pick_index;
  assign pick_write = pick_valid && (pick_command == COMMAND_WRITE);

  // CROSSING STAGE
  // This register is placed at the east end beside the crossing, and the
  // wire from the pick register is its whole cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xing_push <= 1'b0;
      itag_push <= 1'b0;
      queues_empty <= 1'b1;
    end else begin
      xing_push <= pick_valid;
      itag_push <= pop_valid;
      queues_empty <= !reads_queued && !pick_valid && !xing_push;
    end
  end

  always_ff @(posedge clk) begin
    xing_cmd <= {2'b00, pick_tag, pick_gap, pick_addr, pick_bank, pick_command};
    itag <= pick_tag;
  end

endmodule
