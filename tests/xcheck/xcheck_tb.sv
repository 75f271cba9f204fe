`timescale 1ns/1ps

module xcheck_tb;

  localparam real PHY_HALF_NS = 0.938;
  localparam int RESET_PHY_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;          // synchronizer and reset stretch, in each clock
  localparam int IDLE_PHY_CYCLES = 120;      // past the quiet time, so cl_req_ready may rise

  // PINS
  // Every input is driven from time zero and the design starts unknown.
  logic         core_clk = 1'b0;
  logic         phy_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         phy_rst_n = 1'b0;
  logic         cl_req_ready;
  logic         cl_rsp_valid;
  logic [127:0] cl_rsp_data;
  logic [1:0]   cl_rsp_status;
  logic         cl_chan_reset;
  logic [1:0]   phy_cmd;
  logic [3:0]   phy_bank;
  logic [19:0]  phy_addr;
  logic         phy_wdata_valid;
  logic [143:0] phy_wdata;
  logic         phy_wdata_phase;
  logic [11:0]  scan_out;

  pluvialis_rts dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .phy_clk         (phy_clk),
    .phy_rst_n       (phy_rst_n),
    .cl_req_valid    (1'b0),
    .cl_req_ready    (cl_req_ready),
    .cl_req_op       (2'd0),
    .cl_req_addr     (24'd0),
    .cl_req_wdata    (128'd0),
    .cl_rsp_valid    (cl_rsp_valid),
    .cl_rsp_data     (cl_rsp_data),
    .cl_rsp_status   (cl_rsp_status),
    .cl_chan_reset   (cl_chan_reset),
    .phy_ready       (1'b1),
    .phy_cmd         (phy_cmd),
    .phy_bank        (phy_bank),
    .phy_addr        (phy_addr),
    .phy_wdata_valid (phy_wdata_valid),
    .phy_wdata       (phy_wdata),
    .phy_wdata_phase (phy_wdata_phase),
    .phy_rdata_valid (1'b0),
    .phy_rdata       (144'd0),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  // The core period is the release's, given as +period_ns, and has no default. The
  // clock starts only once it is read, so no edge depends on the order of start-up.
  real core_period_ns = 0.0;
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0)
      $fatal(1, "XCHECK needs +period_ns, the release's core_clk period");
    $display("XCHECK core_clk period %0.3f ns", core_period_ns);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end
  always #(PHY_HALF_NS) phy_clk = ~phy_clk;

  // CHECKS
  // Outputs are sampled on the falling edge of their own clock, once the
  // domain has left reset and settled.
  bit core_watch = 1'b0;
  bit phy_watch = 1'b0;
  int core_samples = 0;
  int phy_samples = 0;
  int unknown = 0;

  task automatic report(string name, realtime now);
    unknown++;
    if (unknown <= 20) begin
      $display("XCHECK %s unknown at %0t ps", name, now);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown(cl_req_ready)) report("cl_req_ready", $realtime);
      if ($isunknown(cl_rsp_valid)) report("cl_rsp_valid", $realtime);
      if ($isunknown(cl_chan_reset)) report("cl_chan_reset", $realtime);
      if ($isunknown(scan_out)) report("scan_out", $realtime);
    end
  end

  always @(negedge phy_clk) begin
    if (phy_watch) begin
      phy_samples++;
      if ($isunknown(phy_cmd)) report("phy_cmd", $realtime);
      if ($isunknown(phy_wdata_valid)) report("phy_wdata_valid", $realtime);
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_PHY_CYCLES) @(posedge phy_clk);
    core_rst_n = 1'b1;
    phy_rst_n = 1'b1;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_watch = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge phy_clk);
        phy_watch = 1'b1;
      end
    join
    repeat (IDLE_PHY_CYCLES) @(posedge phy_clk);

    $display("XCHECK sampled %0d core and %0d phy cycles after reset, cl_req_ready %b, cl_chan_reset %b",
             core_samples, phy_samples, cl_req_ready, cl_chan_reset);
    if (unknown != 0) begin
      $error("XCHECK FAIL: %0d unknown control output samples after reset", unknown);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
