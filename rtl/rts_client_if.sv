// Client request port, skid buffer, tag and staging allocation, and the first lookup stage.
module rts_client_if (
  input  logic         clk,
  input  logic         rst_n,

  // CLIENT PORT
  input  logic         cl_req_valid,
  output logic         cl_req_ready,
  input  logic [1:0]   cl_req_op,
  input  logic [23:0]  cl_req_addr,
  input  logic [127:0] cl_req_wdata,
  output logic         cl_chan_reset,
  input  logic         phy_side_ready,  // synchronized to core_clk

  // TAGS
  input  logic [7:0]   rsp_head_tag,
  output logic         tag_idle,

  // STAGING ALLOCATION
  input  logic         stage_free,
  output logic [8:0]   stage_count,
  output logic         stage_full,
  output logic         stage_region_busy,

  // CONFIGURATION
  input  logic [6:0]   hash_seed,
  output logic         fence_request,
  input  logic         fence_open,
  output logic         cfg_write,
  output logic [7:0]   cfg_write_num,
  output logic [63:0]  cfg_write_data,

  // LOOKUP STAGE 2
  output logic         s2_valid,
  output logic [1:0]   s2_op,
  output logic [23:0]  s2_addr,
  output logic [6:0]   s2_set,
  output logic [7:0]   s2_tag,
  output logic [7:0]   s2_index,
  input  logic         s2_ready,
  output logic         stage_wen,
  output logic [7:0]   stage_windex,
  output logic [167:0] stage_wdata
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CONFIG_READ = 2'd2;
  localparam logic [1:0] OP_CONFIG_WRITE = 2'd3;

  // INPUT REGISTER
  logic         in_valid;
  logic [1:0]   in_op;
  logic [23:0]  in_addr;
  logic [127:0] in_wdata;
  logic         ready_last;        // ready when in_* was sampled
  logic         in_accepted;

  always_ff @(posedge clk) begin
    in_valid <= cl_req_valid;
    in_op <= cl_req_op;
    in_addr <= cl_req_addr;
    in_wdata <= cl_req_wdata;
  end

  assign in_accepted = in_valid & ready_last;

  // SKID BUFFER
  logic [1:0]   skid_op [2];
  logic [23:0]  skid_addr [2];
  logic [127:0] skid_wdata [2];
  logic [1:0]   skid_count;
  logic         skid_read_ptr;
  logic         skid_write_ptr;
  logic         skid_push;
  logic         pop;

  logic         head_valid;
  logic [1:0]   head_op;
  logic [23:0]  head_addr;
  logic [127:0] head_wdata;

  assign head_valid = (skid_count != 2'd0) | in_accepted;
  assign head_op = (skid_count != 2'd0) ? skid_op[skid_read_ptr] : in_op;
  assign head_addr = (skid_count != 2'd0) ? skid_addr[skid_read_ptr] : in_addr;
  assign head_wdata = (skid_count != 2'd0) ? skid_wdata[skid_read_ptr] : in_wdata;

  // A request that is not taken straight from the input register waits in
  // the skid buffer, behind any that are already there.
  assign skid_push = in_accepted & ~((skid_count == 2'd0) & pop);

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_op[skid_write_ptr] <= in_op;
      skid_addr[skid_write_ptr] <= in_addr;
      skid_wdata[skid_write_ptr] <= in_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read_ptr <= 1'b0;
      skid_write_ptr <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'((skid_count != 2'd0) & pop);
      if (skid_push) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if ((skid_count != 2'd0) && pop) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
    end
  end

  // READY AND CHANNEL STATE
  // Ready for the next cycle is given only if everything held, less what
  // leaves now, plus what may arrive now and next cycle fits in the skid
  // buffer. The side-ready flag must be seen low after a reset, so a stale
  // high from before the reset is never taken.
  logic       phy_down_seen;
  logic       channel_up;
  logic       req_ready_q;
  logic       chan_reset_q;
  logic [2:0] held_after;

  assign channel_up = phy_down_seen & phy_side_ready;
  assign held_after = 3'(skid_count) + 3'(in_accepted) - 3'(pop) + 3'(req_ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_down_seen <= 1'b0;
      req_ready_q <= 1'b0;
      ready_last <= 1'b0;
      chan_reset_q <= 1'b1;
    end else begin
      if (!phy_side_ready) begin
        phy_down_seen <= 1'b1;
      end
      req_ready_q <= channel_up & (held_after <= 3'd1);
      ready_last <= req_ready_q;
      chan_reset_q <= ~channel_up;
    end
  end

  // RESET MASK
  // Both ports take their reset values as soon as the reset is asserted,
  // without a clock edge, so a reset in mid-cycle shows no partial state.
  assign cl_req_ready = req_ready_q & rst_n;
  assign cl_chan_reset = chan_reset_q | ~rst_n;

  // HEAD DECODE
  logic head_needs_tag;
  logic head_write;
  logic head_config_write;
  logic tag_full;
  logic s2_open;
  logic head_go;
  logic s2_load;

  assign head_needs_tag = (head_op == OP_READ) | (head_op == OP_CONFIG_READ);
  assign head_write = head_op == OP_WRITE;
  assign head_config_write = head_op == OP_CONFIG_WRITE;
  assign s2_open = ~s2_valid | s2_ready;

  always_comb begin
    if (head_config_write) begin
      head_go = fence_open;
    end else if (head_write) begin
      head_go = s2_open & ~stage_full;
    end else begin
      head_go = s2_open & ~tag_full;
    end
  end

  assign pop = head_valid & head_go;
  assign s2_load = pop & ~head_config_write;

  assign fence_request = head_valid & head_config_write;
  assign cfg_write = pop & head_config_write;
  assign cfg_write_num = head_addr[7:0];
  assign cfg_write_data = head_wdata[63:0];

  // TAG ALLOCATION
  // The return unit reports its oldest unanswered tag; the distance it moved
  // since the last cycle is the number of responses sent.
  logic [7:0] next_tag;
  logic [8:0] tags_out;
  logic [7:0] head_tag_last;
  logic [7:0] answered;
  logic       tag_alloc;

  assign tag_alloc = s2_load & head_needs_tag;
  assign answered = rsp_head_tag - head_tag_last;
  assign tag_full = tags_out[8];
  assign tag_idle = tags_out == 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= 8'd0;
      tags_out <= 9'd0;
      head_tag_last <= 8'd0;
    end else begin
      if (tag_alloc) begin
        next_tag <= next_tag + 8'd1;
      end
      tags_out <= tags_out + 9'(tag_alloc) - 9'(answered);
      head_tag_last <= rsp_head_tag;
    end
  end

  // STAGING ALLOCATION
  logic [7:0] stage_tail;
  logic       stage_alloc;
  logic [8:0] stage_count_next;

  assign stage_alloc = s2_load & head_write;
  assign stage_count_next = stage_count + 9'(stage_alloc) - 9'(stage_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_tail <= 8'd0;
      stage_count <= 9'd0;
      stage_full <= 1'b0;
    end else begin
      if (stage_alloc) begin
        stage_tail <= stage_tail + 8'd1;
      end
      stage_count <= stage_count_next;
      stage_full <= stage_count_next[8];
    end
  end

  // SET HASH AND ENCODERS
  logic [6:0]  head_set;
  logic [71:0] codeword_low;
  logic [71:0] codeword_high;

  assign head_set = head_addr[6:0] ^ head_addr[13:7] ^ head_addr[20:14] ^ {4'd0, head_addr[23:21]} ^ hash_seed;

  rts_ecc_encode u_encode_low (
    .data     (head_wdata[63:0]),
    .codeword (codeword_low)
  );

  rts_ecc_encode u_encode_high (
    .data     (head_wdata[127:64]),
    .codeword (codeword_high)
  );

  // STAGE 2
  logic         s2_new;
  logic [143:0] s2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_new <= 1'b0;
    end else begin
      s2_valid <= s2_load | (s2_valid & ~s2_ready);
      s2_new <= s2_load;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_load) begin
      s2_op <= head_op;
      s2_addr <= head_addr;
      s2_set <= head_set;
      s2_tag <= next_tag;
      s2_index <= stage_tail;
      s2_data <= {codeword_high, codeword_low};
    end
  end

  // The entry is written once, in the first cycle of stage 2.
  assign stage_wen = s2_new & (s2_op == OP_WRITE);
  assign stage_windex = s2_index;
  assign stage_wdata = {s2_addr, s2_data};

  assign stage_region_busy = in_accepted | (skid_count != 2'd0) | s2_valid | (stage_count != 9'd0);

endmodule
