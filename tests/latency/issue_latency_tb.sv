`timescale 1ns/1ps

module issue_latency_tb #(
  parameter real CORE_PERIOD_NS = 0.0        // the release's core_clk period, set at build time
);

  localparam real PHY_HALF_NS = 0.938;
  localparam int PUSH_TIMEOUT = 200;         // core cycles
  localparam int RETURN_PHY_CYCLES = 4;      // PHY latency of the device stand-in

  // RUN SETTINGS
  int reads = 40;
  int trc = 0;                               // 0 keeps the reset value
  bit same_bank = 1'b0;
  bit no_wait = 1'b0;

  // PINS
  logic         core_clk = 1'b0;
  logic         phy_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         phy_rst_n = 1'b0;
  logic         cl_req_valid = 1'b0;
  logic [1:0]   cl_req_op = 2'd0;
  logic [23:0]  cl_req_addr = 24'd0;
  logic [127:0] cl_req_wdata = 128'd0;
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
  logic         phy_rdata_valid = 1'b0;
  logic [11:0]  scan_out;

  pluvialis_rts dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .phy_clk         (phy_clk),
    .phy_rst_n       (phy_rst_n),
    .cl_req_valid    (cl_req_valid),
    .cl_req_ready    (cl_req_ready),
    .cl_req_op       (cl_req_op),
    .cl_req_addr     (cl_req_addr),
    .cl_req_wdata    (cl_req_wdata),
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
    .phy_rdata_valid (phy_rdata_valid),
    .phy_rdata       (144'd0),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  // A build without the period stops here, because a zero delay would hold time at 0
  initial begin
    if (CORE_PERIOD_NS <= 0.0) $fatal(1, "LATENCY no core_clk period was given at build time");
    $display("LATENCY core_clk period %0.3f ns", CORE_PERIOD_NS);
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  always #(PHY_HALF_NS) phy_clk = ~phy_clk;

  // DEVICE STAND-IN
  // Every READ returns an all-zero burst, which is a clean codeword.
  logic [RETURN_PHY_CYCLES-1:0] read_pipe = '0;

  always @(posedge phy_clk) begin
    read_pipe <= {read_pipe[RETURN_PHY_CYCLES-2:0], phy_cmd == 2'd1};
    phy_rdata_valid <= read_pipe[RETURN_PHY_CYCLES-1];
  end

  // EDGE COUNT AND CROSSING WRITES
  // Signals are read at the edge itself, before the design updates, so each
  // value is the one that this edge samples.
  longint edge_count = 0;
  longint accept_edge = -1;
  longint push_edge = -1;
  logic [3:0] wanted_bank;
  logic [19:0] wanted_address;
  int responses = 0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (cl_req_valid && cl_req_ready && cl_req_op == 2'd0) begin
      accept_edge <= edge_count;
    end
    if (dut.u_cmd_xing.push && dut.u_cmd_xing.push_data[1:0] == 2'd1
        && dut.u_cmd_xing.push_data[5:2] == wanted_bank
        && dut.u_cmd_xing.push_data[25:6] == wanted_address && push_edge < 0) begin
      push_edge <= edge_count;
    end
    if (cl_rsp_valid) begin
      responses <= responses + 1;
    end
  end

  // REQUESTS
  task automatic offer(logic [1:0] op, logic [23:0] address, logic [127:0] data);
    @(negedge core_clk);
    cl_req_valid = 1'b1;
    cl_req_op = op;
    cl_req_addr = address;
    cl_req_wdata = data;
    do begin
      @(posedge core_clk);
    end while (!cl_req_ready);
    @(negedge core_clk);
    cl_req_valid = 1'b0;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    int worst = 0;
    int failures = 0;
    void'($value$plusargs("reads=%d", reads));
    void'($value$plusargs("trc=%d", trc));
    same_bank = $test$plusargs("same_bank");
    no_wait = $test$plusargs("no_wait");

    // RESET
    wait_core(20);
    core_rst_n = 1'b1;
    phy_rst_n = 1'b1;
    fork
      wait (cl_req_ready === 1'b1);
      begin
        wait_core(1000);
        $error("LATENCY cl_req_ready never rose after reset");
        $finish;
      end
    join_any
    disable fork;

    // CONFIGURATION
    // Refresh is switched off so that no AREF stands ahead of a read, since the
    // bound is for a bank that is idle. Both writes are fences and drain at once.
    offer(2'd3, 24'd1, {64'd0, 48'd0, 16'd9000});
    if (trc != 0) begin
      offer(2'd3, 24'd0, {64'd0, 51'd0, 5'd10, 4'd0, trc[3:0]});
    end
    wait_core(50);

    // READS
    for (int index = 0; index < reads; index++) begin
      logic [3:0] bank;
      logic [19:0] address;
      int expected_responses;
      bank = same_bank ? 4'd5 : 4'(index % 16);
      address = 20'h1_0000 + 20'(index * 20'h101);
      expected_responses = responses + 1;
      wanted_bank = bank;
      wanted_address = address;
      push_edge = -1;
      accept_edge = -1;
      // The offset moves each read to another phase of the pick cadence and
      // of phy_clk, so the worst alignment is among those measured.
      wait_core(index % 5);
      offer(2'd0, {address, bank}, 128'd0);

      fork
        wait (push_edge >= 0);
        wait_core(PUSH_TIMEOUT);
      join_any
      disable fork;
      if (push_edge < 0) begin
        $display("LATENCY read %0d bank %0d NO PUSH within %0d cycles", index, bank, PUSH_TIMEOUT);
        failures++;
        continue;
      end
      $display("LATENCY read %0d bank %0d address %05h cycles %0d", index, bank, address, push_edge - accept_edge);
      if (push_edge - accept_edge > worst) begin
        worst = int'(push_edge - accept_edge);
      end

      if (!no_wait) begin
        fork
          wait (responses >= expected_responses);
          wait_core(PUSH_TIMEOUT);
        join_any
        disable fork;
        wait_core(20);
      end
    end

    $display("LATENCY worst %0d cycles over %0d reads, %0d without a push", worst, reads, failures);
    $finish;
  end

endmodule
