// PHY-side command sequencer, write-data delay and read-return writer.
module rts_phy_seq (
  input  logic         phy_clk,
  input  logic         rst_n,

  // COMMAND CROSSING
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [183:0] cmd_data,          // [39:38] reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cmd_empty,
  input  logic         cmd_held_next,
  output logic         cmd_pop,

  // STATIC CONFIGURATION
  input  logic [4:0]   cfg_rl,            // read latency in tCK

  // PHY PINS
  input  logic         phy_ready,
  output logic [1:0]   phy_cmd,
  output logic [3:0]   phy_bank,
  output logic [19:0]  phy_addr,
  output logic         phy_wdata_valid,
  output logic [143:0] phy_wdata,
  output logic         phy_wdata_phase,
  input  logic         phy_rdata_valid,
  input  logic [143:0] phy_rdata,

  // RETURN BUFFER WRITE PORT
  output logic         rb_wen,
  output logic [7:0]   rb_waddr,
  output logic [143:0] rb_wdata,

  // STATUS TO THE CORE
  output logic [3:0]   arrival_gray,
  output logic [15:0]  dropped_count_gray,
  output logic         phy_side_ready,
  output logic         phy_busy
);

  localparam logic [1:0] CMD_NOP   = 2'd0;
  localparam logic [1:0] CMD_READ  = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;
  localparam int QUIET_TIME = 64;
  localparam int TAG_DEPTH = 16;

  // Command entry fields
  logic [1:0]   head_cmd;
  logic [3:0]   head_bank;
  logic [19:0]  head_addr;
  logic [3:0]   head_gap;
  logic [7:0]   head_tag;
  logic [143:0] head_wdata;

  logic         ready_q;
  logic [1:0]   cmd_q;             // phy_cmd before the reset mask
  logic         wdata_valid_q;     // phy_wdata_valid before the reset mask
  logic [6:0]   quiet_count;
  logic [3:0]   elapsed;
  logic         tag_full;
  logic         issue;
  logic         issue_write;
  logic         issue_read;

  logic [2:0]   write_tap;
  logic         write_odd;
  logic [7:0]   write_mark;
  logic [6:0]   write_mark_left;
  logic         write_due;
  logic [143:0] write_buffer [8];
  logic [2:0]   write_in;
  logic [2:0]   write_out;
  logic [3:0]   write_pending;
  logic [3:0]   write_pending_next;

  logic [7:0]   tag_fifo [TAG_DEPTH];
  logic [4:0]   tag_in;
  logic [4:0]   tag_out;
  logic         read_before;       // READ on phy_cmd in the last cycle
  logic [4:0]   reads_recent;
  logic         tag_avail;

  logic         rdata_valid_q;
  logic [143:0] rdata_q;
  logic         burst;
  logic [3:0]   arrival_count;
  logic [3:0]   arrival_next;
  logic [15:0]  dropped_count;
  logic [15:0]  dropped_next;

  assign head_cmd = cmd_data[1:0];
  assign head_bank = cmd_data[5:2];
  assign head_addr = cmd_data[25:6];
  assign head_gap = cmd_data[29:26];
  assign head_tag = cmd_data[37:30];
  assign head_wdata = cmd_data[183:40];

  // QUIET TIME AFTER RESET
  // Bursts of READs issued before a reset can still return, so commands and
  // read data are ignored until the longest round trip has passed.
  always_ff @(posedge phy_clk) begin
    if (!rst_n) begin
      quiet_count <= 7'd0;
      phy_side_ready <= 1'b0;
    end else if (!phy_side_ready) begin
      quiet_count <= quiet_count + 7'd1;
      phy_side_ready <= (quiet_count == 7'(QUIET_TIME - 1));
    end
  end

  // ISSUE
  // elapsed is 1 while a command is on phy_cmd, so a waiting command with a
  // gap of g follows exactly g cycles later.
  assign tag_full = (tag_in - tag_out) == 5'(TAG_DEPTH);
  assign issue = phy_side_ready & ready_q & ~cmd_empty & (elapsed >= head_gap) & ~(head_cmd == CMD_READ & tag_full);
  assign issue_write = issue & (head_cmd == CMD_WRITE);
  assign issue_read = issue & (head_cmd == CMD_READ);
  assign cmd_pop = issue;

  always_ff @(posedge phy_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      elapsed <= 4'd15;
      cmd_q <= CMD_NOP;
      phy_bank <= 4'd0;
      phy_addr <= 20'd0;
    end else begin
      ready_q <= phy_ready;
      if (issue) begin
        elapsed <= 4'd1;
        cmd_q <= head_cmd;
        phy_bank <= head_bank;
        phy_addr <= head_addr;
      end else begin
        if (elapsed != 4'd15) begin
          elapsed <= elapsed + 4'd1;
        end
        cmd_q <= CMD_NOP;
      end
    end
  end

  // RESET MASK
  // The qualifiers clear as soon as the reset is asserted, without a clock
  // edge, so no command or write burst is ever formed from a partly reset word.
  assign phy_cmd = cmd_q & {2{rst_n}};
  assign phy_wdata_valid = wdata_valid_q & rst_n;

  // WRITE LATENCY
  // cfg_rl comes from a core_clk register that changes only while the channel
  // is drained behind a config fence, so it is sampled here without a
  // synchronizer and the path is constrained as a static crossing.
  always_ff @(posedge phy_clk) begin
    write_tap <= 3'(((cfg_rl + 5'd1) >> 1) - 5'd1);
    write_odd <= ~cfg_rl[0];
  end

  // WRITE DATA DELAY
  // Data of a WRITE issued in cycle n leaves in cycle n + (RL + 1) / 2. Eight
  // entries cover the longest delay at one WRITE per cycle. A mark is cleared
  // when it falls due, because after a fence raises RL the new tap lies
  // further down the same shift register and would send the burst again.
  assign write_due = write_mark[write_tap];
  assign write_mark_left = write_mark[6:0] & ~(7'd1 << write_tap);
  assign write_pending_next = write_pending + {3'd0, issue_write} - {3'd0, write_due};

  always_ff @(posedge phy_clk) begin
    if (issue_write) begin
      write_buffer[write_in] <= head_wdata;
    end
  end

  always_ff @(posedge phy_clk) begin
    if (!rst_n) begin
      write_mark <= 8'd0;
      write_in <= 3'd0;
      write_out <= 3'd0;
      write_pending <= 4'd0;
      wdata_valid_q <= 1'b0;
      phy_wdata_phase <= 1'b0;
      phy_wdata <= 144'd0;
    end else begin
      write_mark <= {write_mark_left, issue_write};
      write_in <= write_in + {2'd0, issue_write};
      write_out <= write_out + {2'd0, write_due};
      write_pending <= write_pending_next;
      wdata_valid_q <= write_due;
      phy_wdata_phase <= write_due & write_odd;
      if (write_due) begin
        phy_wdata <= write_buffer[write_out];
      end
    end
  end

  // BUSY FOR THE CONFIG FENCE
  // Registered from next-state terms so that it rises on the same edge as the
  // crossing read pointer, and feeds its synchronizer without a glitch.
  always_ff @(posedge phy_clk) begin
    if (!rst_n) begin
      phy_busy <= 1'b0;
    end else begin
      phy_busy <= cmd_held_next | (write_pending_next != 4'd0);
    end
  end

  // READ TAGS
  always_ff @(posedge phy_clk) begin
    if (issue_read) begin
      tag_fifo[tag_in[3:0]] <= head_tag;
    end
  end

  // READ RETURN
  // A burst is sampled one edge before it is seen here, so the READs on
  // phy_cmd in this cycle and the last one cannot own it. It pairs only with
  // an older READ. The arrival count moves on the same edge as the macro write.
  assign reads_recent = 5'(cmd_q == CMD_READ) + 5'(read_before);
  assign tag_avail = (tag_in - tag_out) > reads_recent;
  assign burst = rdata_valid_q & phy_side_ready;
  assign rb_wen = burst & tag_avail;
  assign rb_waddr = tag_fifo[tag_out[3:0]];
  assign rb_wdata = rdata_q;
  assign arrival_next = arrival_count + 4'd1;
  assign dropped_next = dropped_count + 16'd1;

  always_ff @(posedge phy_clk) begin
    rdata_q <= phy_rdata;
  end

  always_ff @(posedge phy_clk) begin
    if (!rst_n) begin
      rdata_valid_q <= 1'b0;
      read_before <= 1'b0;
      tag_in <= 5'd0;
      tag_out <= 5'd0;
      arrival_count <= 4'd0;
      arrival_gray <= 4'd0;
      dropped_count <= 16'd0;
      dropped_count_gray <= 16'd0;
    end else begin
      rdata_valid_q <= phy_rdata_valid;
      read_before <= cmd_q == CMD_READ;
      tag_in <= tag_in + {4'd0, issue_read};
      if (rb_wen) begin
        tag_out <= tag_out + 5'd1;
        arrival_count <= arrival_next;
        arrival_gray <= arrival_next ^ (arrival_next >> 1);
      end
      if (burst & ~tag_avail & (dropped_count != 16'hFFFF)) begin
        dropped_count <= dropped_next;
        dropped_count_gray <= dropped_next ^ (dropped_next >> 1);
      end
    end
  end

endmodule
