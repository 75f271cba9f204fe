`timescale 1ns/1ps

module xcheck_tb;

  localparam real PHY_HALF_NS = 0.938;
  localparam int RESET_PHY_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;          // synchronizer and reset stretch, in each clock
  localparam int IDLE_PHY_CYCLES = 120;      // past the quiet time, so cl_req_ready may rise

  // PINS
  // Every input is driven from time zero and the design starts unknown. The
  // reset pins start unknown too and fall 1 ps in, so that an asynchronous
  // clear sees a falling edge in any simulator.
  logic         core_clk = 1'b0;
  logic         phy_clk = 1'b0;
  logic         core_rst_n;
  logic         phy_rst_n;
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

  initial begin
    #(0.001);
    core_rst_n = 1'b0;
    phy_rst_n = 1'b0;
  end

  // RESET VALUES FROM POWER-UP
  // While the pins are low, the outputs are checked at every edge of their own
  // clock, from the first, as held before the edge and as launched by it.
  // The pins are released just after an edge, so that edge still counts.
  int core_edges_low = 0;
  int phy_edges_low = 0;
  int reset_faults = 0;

  function automatic bit pins_low();
    return core_rst_n !== 1'b1 || phy_rst_n !== 1'b1;
  endfunction

  function automatic void expect_value(string name, logic [1:0] value, logic [1:0] reset_value, string moment);
    if (value !== reset_value) begin
      reset_faults++;
      if (reset_faults <= 20) $display("XCHECK %s is %s %s at %0t ps, reset value %0d", name,
                                name == "phy_cmd" ? $sformatf("%b", value) : $sformatf("%b", value[0]),
                                moment, $realtime, reset_value);
    end
  endfunction

  function automatic void core_reset_values(string moment);
    expect_value("cl_req_ready", {1'b0, cl_req_ready}, 2'd0, moment);
    expect_value("cl_rsp_valid", {1'b0, cl_rsp_valid}, 2'd0, moment);
    expect_value("cl_chan_reset", {1'b0, cl_chan_reset}, 2'd1, moment);
  endfunction

  function automatic void phy_reset_values(string moment);
    expect_value("phy_cmd", phy_cmd, 2'd0, moment);
    expect_value("phy_wdata_valid", {1'b0, phy_wdata_valid}, 2'd0, moment);
  endfunction

  always @(posedge core_clk)
    if (pins_low()) begin
      core_edges_low++;
      core_reset_values("before the core_clk edge");
      #(0.01);
      core_reset_values("after the core_clk edge");
    end

  always @(posedge phy_clk)
    if (pins_low()) begin
      phy_edges_low++;
      phy_reset_values("before the phy_clk edge");
      #(0.01);
      phy_reset_values("after the phy_clk edge");
    end

  // CHECKS AFTER RESET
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
    core_rst_n <= 1'b1;
    phy_rst_n <= 1'b1;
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

    $display("XCHECK checked %0d core_clk and %0d phy_clk edges with the reset pins low", core_edges_low, phy_edges_low);
    $display("XCHECK sampled %0d core and %0d phy cycles after reset, cl_req_ready %b, cl_chan_reset %b",
             core_samples, phy_samples, cl_req_ready, cl_chan_reset);
    if (reset_faults != 0) begin
      $error("XCHECK FAIL: %0d output samples not at their reset values while the reset pins were low", reset_faults);
    end else if (core_edges_low == 0 || phy_edges_low == 0) begin
      $error("XCHECK FAIL: no clock edge while the reset pins were low");
    end else if (unknown != 0) begin
      $error("XCHECK FAIL: %0d unknown control output samples after reset", unknown);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
