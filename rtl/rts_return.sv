// Read return unit: return buffer, forward buffer, in-order merge and correction.
module rts_return (
  input  logic         core_clk,            // ungated, for input captures and the arrival synchronizer
  input  logic         west_clk,            // from u_cg_return_west
  input  logic         east_clk,            // from u_cg_return_east
  input  logic         rst_n,
  output logic         clock_enable_next,

  // RETURN BUFFER WRITE PORT (phy_clk)
  input  logic         phy_clk,
  input  logic         rb_wen,
  input  logic [7:0]   rb_waddr,
  input  logic [143:0] rb_wdata,
  input  logic [3:0]   arrival_gray,

  // ISSUED TAGS
  input  logic         itag_push,
  input  logic [7:0]   itag,

  // FORWARD BUFFER
  input  logic         fwd_push,
  input  logic [7:0]   fwd_tag,
  input  logic         fwd_config,
  input  logic [143:0] fwd_data,
  output logic [5:0]   fwd_free,

  // RESPONSES
  output logic [7:0]   rsp_head_tag,
  output logic         cl_rsp_valid,
  output logic [127:0] cl_rsp_data,
  output logic [1:0]   cl_rsp_status,
  output logic         ecc_corrected_pulse,
  output logic         ecc_uncorrectable_pulse
);

  localparam int ISSUED_DEPTH = 64;
  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_CONFIG = 2'd3;

  // Input captures (core_clk)
  logic         itag_in_valid;
  logic [7:0]   itag_in;
  logic         fwd_in_valid;
  logic [7:0]   fwd_in_tag;

  // Issued-tag FIFO (east)
  logic [7:0]   issued [ISSUED_DEPTH];
  logic [6:0]   issued_in;
  logic [6:0]   issued_out;
  logic         issued_stored;
  logic [7:0]   issued_head;
  logic         issued_head_valid;
  logic         issued_refill;
  logic         issued_bypass;

  // Arrivals (east)
  logic [3:0]   arrival_core;
  logic [3:0]   marked_count;
  logic [3:0]   marked_next;
  logic [3:0]   marked_gray;
  logic         arrival;

  // Fetch control (east)
  logic [255:0] arrived;
  logic [255:0] forwarded;
  logic [7:0]   fetch_tag;
  logic [7:0]   next_tag;
  logic         head_arrived;
  logic         head_forwarded;
  logic         head_match;
  logic         mark_arrival;
  logic         take_buffer;
  logic         advance;
  logic [1:0]   buffer_read;

  // Return buffer read stage (east)
  logic         read_valid;
  logic         read_forward;
  logic         read_half;
  logic [191:0] buffer_wdata;             // bits 191:144 unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] buffer_word [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [143:0] buffer_rdata;

  // Forward buffer
  logic [5:0]   fwd_write;
  logic [5:0]   fwd_read;
  logic [5:0]   fwd_popped;
  logic         fwd_head_valid;
  logic         fwd_pop;
  logic         fwd_fetch;
  logic [183:0] fwd_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [183:0] fwd_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Merge and response (west)
  logic         merge_valid;
  logic         merge_config;
  logic [143:0] merge_data;
  logic [63:0]  corrected_data [2];
  logic [1:0]   word_corrected;
  logic [1:0]   word_uncorrectable;
  logic [1:0]   read_status;
  logic         rsp_valid_q;       // cl_rsp_valid before the reset mask

  // INPUT CAPTURE
  // Pushes can come while the regional gates are closed, so they are
  // registered on the ungated clock and their raw valids open the gates.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      itag_in_valid <= 1'b0;
      fwd_in_valid <= 1'b0;
    end else begin
      itag_in_valid <= itag_push;
      fwd_in_valid <= fwd_push;
    end
  end

  always_ff @(posedge core_clk) begin
    itag_in <= itag;
    fwd_in_tag <= fwd_tag;
  end

  // ISSUED-TAG FIFO
  assign issued_stored = issued_in != issued_out;
  assign issued_refill = ~issued_head_valid | arrival;
  assign issued_bypass = issued_refill & ~issued_stored & itag_in_valid;

  always_ff @(posedge east_clk) begin
    if (itag_in_valid & ~issued_bypass) begin
      issued[issued_in[5:0]] <= itag_in;
    end
  end

  always_ff @(posedge east_clk) begin
    if (!rst_n) begin
      issued_in <= 7'd0;
      issued_out <= 7'd0;
      issued_head_valid <= 1'b0;
      issued_head <= 8'd0;
    end else begin
      if (itag_in_valid & ~issued_bypass) begin
        issued_in <= issued_in + 7'd1;
      end
      if (issued_refill) begin
        if (issued_stored) begin
          issued_head <= issued[issued_out[5:0]];
          issued_out <= issued_out + 7'd1;
          issued_head_valid <= 1'b1;
        end else begin
          issued_head <= itag_in;
          issued_head_valid <= itag_in_valid;
        end
      end
    end
  end

  // ARRIVAL COUNT
  // Placed beside the count register at the east end; its input path has a
  // max delay of 0.2 ns so that a change reaches the first core edge after it.
  rts_sync #(
    .WIDTH (4)
  ) u_arrival_sync (
    .clk (core_clk),
    .d   (arrival_gray),
    .q   (arrival_core)
  );

  // The PHY delivers at most one burst per PHY cycle, slower than one per
  // core cycle, so at most one arrival is new in any core cycle.
  assign arrival = arrival_core != marked_gray;
  assign marked_next = marked_count + 4'd1;

  always_ff @(posedge east_clk) begin
    if (!rst_n) begin
      marked_count <= 4'd0;
      marked_gray <= 4'd0;
    end else if (arrival) begin
      marked_count <= marked_next;
      marked_gray <= marked_next ^ (marked_next >> 1);
    end
  end

  // FETCH IN TAG ORDER
  // An arrival for fetch_tag reads the return buffer in the same cycle. The
  // scoreboard is looked up a cycle ahead into head_arrived and head_forwarded
  // to keep the 256-way select off that path.
  assign head_match = issued_head_valid & (issued_head == fetch_tag);
  assign mark_arrival = arrival & ~head_match;
  assign take_buffer = (arrival & head_match) | head_arrived;
  assign advance = take_buffer | head_forwarded;

  always_ff @(posedge east_clk) begin
    if (!rst_n) begin
      arrived <= 256'd0;
      forwarded <= 256'd0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (mark_arrival & (issued_head == 8'(t))) begin
          arrived[t] <= 1'b1;
        end else if (head_arrived & (fetch_tag == 8'(t))) begin
          arrived[t] <= 1'b0;
        end
        if (fwd_in_valid & (fwd_in_tag == 8'(t))) begin
          forwarded[t] <= 1'b1;
        end else if (head_forwarded & (fetch_tag == 8'(t))) begin
          forwarded[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge east_clk) begin
    if (!rst_n) begin
      fetch_tag <= 8'd0;
      next_tag <= 8'd1;
      head_arrived <= 1'b0;
      head_forwarded <= 1'b0;
    end else if (advance) begin
      fetch_tag <= next_tag;
      next_tag <= next_tag + 8'd1;
      head_arrived <= arrived[next_tag] | (mark_arrival & (issued_head == next_tag));
      head_forwarded <= forwarded[next_tag] | (fwd_in_valid & (fwd_in_tag == next_tag));
    end else begin
      head_forwarded <= fwd_in_valid & (fwd_in_tag == fetch_tag);
    end
  end

  // RETURN BUFFER
  assign buffer_wdata = {48'd0, rb_wdata};
  assign buffer_read[0] = take_buffer & ~fetch_tag[7];
  assign buffer_read[1] = take_buffer & fetch_tag[7];

  for (genvar half = 0; half < 2; half++) begin : g_return_half
    for (genvar column = 0; column < 3; column++) begin : g_return_column
      rts_sram_128x64 u_buffer (
        .wclk  (phy_clk),
        .wen   (rb_wen & (rb_waddr[7] == 1'(half))),
        .waddr (rb_waddr[6:0]),
        .wdata (buffer_wdata[64*column +: 64]),
        .rclk  (east_clk),
        .ren   (buffer_read[half]),
        .raddr (fetch_tag[6:0]),
        .rdata (buffer_word[half][64*column +: 64])
      );
    end
  end

  always_ff @(posedge east_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_forward <= 1'b0;
      read_half <= 1'b0;
    end else begin
      read_valid <= advance;
      read_forward <= head_forwarded;
      read_half <= fetch_tag[7];
    end
  end

  assign buffer_rdata = read_half ? buffer_word[1][143:0] : buffer_word[0][143:0];

  // FORWARD BUFFER
  // Entries and forwarded tags are both in request order, so the head entry,
  // held in the macro output register, always belongs to the next forwarded tag.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fwd_write <= 6'd0;
    end else begin
      fwd_write <= fwd_write + {5'd0, fwd_push};
    end
  end

  assign fwd_wdata = {39'd0, fwd_config, fwd_data};
  assign fwd_pop = read_valid & read_forward;
  assign fwd_fetch = (~fwd_head_valid | fwd_pop) & (fwd_read != fwd_write);

  for (genvar column = 0; column < 4; column++) begin : g_forward_column
    rts_sram_32x46 u_buffer (
      .wclk  (core_clk),
      .wen   (fwd_push),
      .waddr (fwd_write[4:0]),
      .wdata (fwd_wdata[46*column +: 46]),
      .rclk  (west_clk),
      .ren   (fwd_fetch),
      .raddr (fwd_read[4:0]),
      .rdata (fwd_word[46*column +: 46])
    );
  end

  always_ff @(posedge west_clk) begin
    if (!rst_n) begin
      fwd_read <= 6'd0;
      fwd_popped <= 6'd0;
      fwd_head_valid <= 1'b0;
    end else begin
      fwd_read <= fwd_read + {5'd0, fwd_fetch};
      fwd_popped <= fwd_popped + {5'd0, fwd_pop};
      fwd_head_valid <= fwd_fetch | (fwd_head_valid & ~fwd_pop);
    end
  end

  // Free slots
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fwd_free <= 6'd32;
    end else begin
      fwd_free <= 6'd32 - (fwd_write + {5'd0, fwd_push}) + (fwd_popped + {5'd0, fwd_pop});
    end
  end

  // MERGE
  // The return buffer word crosses the block westward in this stage.
  always_ff @(posedge west_clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_config <= 1'b0;
    end else begin
      merge_valid <= read_valid;
      merge_config <= read_forward & fwd_word[144];
    end
  end

  always_ff @(posedge west_clk) begin
    if (read_valid) begin
      merge_data <= read_forward ? fwd_word[143:0] : buffer_rdata;
    end
  end

  // CORRECTION
  for (genvar word = 0; word < 2; word++) begin : g_corrector
    rts_ecc_decode u_decode (
      .codeword      (merge_data[72*word +: 72]),
      .data          (corrected_data[word]),
      .corrected     (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );
  end

  always_comb begin
    if (|word_uncorrectable) begin
      read_status = STATUS_UNCORRECTABLE;
    end else if (|word_corrected) begin
      read_status = STATUS_CORRECTED;
    end else begin
      read_status = STATUS_CLEAN;
    end
  end

  // RESPONSE REGISTERS
  always_ff @(posedge west_clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      cl_rsp_data <= 128'd0;
      cl_rsp_status <= STATUS_CLEAN;
      ecc_corrected_pulse <= 1'b0;
      ecc_uncorrectable_pulse <= 1'b0;
      rsp_head_tag <= 8'd0;
    end else begin
      rsp_valid_q <= merge_valid;
      ecc_corrected_pulse <= merge_valid & ~merge_config & (read_status == STATUS_CORRECTED);
      ecc_uncorrectable_pulse <= merge_valid & ~merge_config & (read_status == STATUS_UNCORRECTABLE);
      if (merge_valid) begin
        rsp_head_tag <= rsp_head_tag + 8'd1;
        if (merge_config) begin
          cl_rsp_data <= {64'd0, merge_data[63:0]};
          cl_rsp_status <= STATUS_CONFIG;
        end else begin
          cl_rsp_data <= {corrected_data[1], corrected_data[0]};
          cl_rsp_status <= read_status;
        end
      end
    end
  end

  // RESET MASK
  // A response is withdrawn as soon as the reset is asserted, without a clock
  // edge, since a gated or partly reset edge could otherwise launch a corrupt word.
  assign cl_rsp_valid = rsp_valid_q & rst_n;

  // REGIONAL CLOCK ENABLE
  assign clock_enable_next = ~rst_n | itag_push | fwd_push | itag_in_valid | fwd_in_valid
                           | issued_head_valid | head_arrived | head_forwarded
                           | read_valid | merge_valid | rsp_valid_q
                           | (fwd_write != fwd_popped);

endmodule
