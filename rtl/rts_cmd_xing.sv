// Command and write-data crossing from core_clk to phy_clk.
module rts_cmd_xing (
  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         push,
  input  logic [183:0] push_data,
  output logic [5:0]   level,       // entries held, never less than the true count

  // PHY SIDE
  input  logic         phy_clk,
  input  logic         phy_rst_n,
  input  logic         pop,
  output logic [183:0] pop_data,
  output logic         empty,
  output logic         held_next    // an entry will wait at the head next cycle
);

  logic [5:0] write_count;
  logic [5:0] write_next;
  logic [5:0] write_gray;
  logic [5:0] read_gray_core;
  logic [5:0] read_count_core;

  logic [5:0] read_count;
  logic [5:0] read_next;
  logic [5:0] read_gray;
  logic [5:0] write_gray_phy;
  logic       head_valid;
  logic       fetch;

  // STORAGE
  for (genvar column = 0; column < 4; column++) begin : g_column
    rts_sram_32x46 u_buffer (
      .wclk  (core_clk),
      .wen   (push),
      .waddr (write_count[4:0]),
      .wdata (push_data[46*column +: 46]),
      .rclk  (phy_clk),
      .ren   (fetch),
      .raddr (read_count[4:0]),
      .rdata (pop_data[46*column +: 46])
    );
  end

  // WRITE POINTER
  assign write_next = write_count + {5'd0, push};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_count <= 6'd0;
      write_gray <= 6'd0;
    end else begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // LEVEL
  rts_sync #(
    .WIDTH (6)
  ) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_count_core <= 6'd0;
      level <= 6'd0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        read_count_core[i] <= ^(read_gray_core >> i);
      end
      level <= write_next - read_count_core;
    end
  end

  // READ POINTER
  // The macro output register is the head of the queue, so an entry is
  // fetched as soon as the head is free and the read pointer moves with it.
  rts_sync #(
    .WIDTH (6)
  ) u_write_sync (
    .clk (phy_clk),
    .d   (write_gray),
    .q   (write_gray_phy)
  );

  assign fetch = (~head_valid | pop) & (read_gray != write_gray_phy);
  assign read_next = read_count + {5'd0, fetch};
  assign held_next = fetch | (head_valid & ~pop);
  assign empty = ~head_valid;

  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n) begin
      read_count <= 6'd0;
      read_gray <= 6'd0;
      head_valid <= 1'b0;
    end else begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      head_valid <= held_next;
    end
  end

endmodule
