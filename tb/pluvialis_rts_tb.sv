`timescale 1ns/1ps

module pluvialis_rts_tb;
  import rts_tb_pkg::*;

  localparam int BANK_QUEUE_DEPTH = 14;   // the block's default

  // RUN SETTINGS
  real core_period_ns = 0.851;
  real phy_period_ns = 1.876;
  real phy_phase_ns = 0.0;
  real refresh_grace_ns = 240.0;      // 128 PHY cycles after a bank's interval
  real stall_limit_ns = 20000.0;
  real run_limit_ns = 400000.0;
  string test_name = "workload";
  string then_name = "";              // a second test in the same run, after the first
  longint unsigned seed = 1;
  int read_latency_override = 0;
  real trace_from_ns = -1.0;
  string case_path = "";
  int stream_lead = -1;               // +lead=N: the workload run sets STREAM_LEAD to N first
  bit earlier_read = 0;               // +earlier_read: breaks the return bound's premise, to see it fail

  // CLOCKS AND PINS
  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic phy_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic         cl_req_valid = 1'b0;
  logic [1:0]   cl_req_op = '0;
  logic [23:0]  cl_req_addr = '0;
  logic [127:0] cl_req_wdata = '0;
  logic         cl_req_ready;
  logic         cl_rsp_valid;
  logic [127:0] cl_rsp_data;
  logic [1:0]   cl_rsp_status;
  logic         cl_chan_reset;

  logic         phy_ready;
  logic [1:0]   phy_cmd;
  logic [3:0]   phy_bank;
  logic [19:0]  phy_addr;
  logic         phy_wdata_valid;
  logic [143:0] phy_wdata;
  logic         phy_wdata_phase;
  logic         phy_rdata_valid;
  logic [143:0] phy_rdata;

  logic [11:0]  scan_out;

  // DESIGN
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
    .phy_ready       (phy_ready),
    .phy_cmd         (phy_cmd),
    .phy_bank        (phy_bank),
    .phy_addr        (phy_addr),
    .phy_wdata_valid (phy_wdata_valid),
    .phy_wdata       (phy_wdata),
    .phy_wdata_phase (phy_wdata_phase),
    .phy_rdata_valid (phy_rdata_valid),
    .phy_rdata       (phy_rdata),
    .scan_clk        (1'b0),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  rts_rldram_model device (
    .phy_clk         (phy_clk),
    .core_rst_n      (core_rst_n),
    .phy_rst_n       (phy_rst_n),
    .phy_ready       (phy_ready),
    .phy_cmd         (phy_cmd),
    .phy_bank        (phy_bank),
    .phy_addr        (phy_addr),
    .phy_wdata_valid (phy_wdata_valid),
    .phy_wdata       (phy_wdata),
    .phy_wdata_phase (phy_wdata_phase),
    .phy_rdata_valid (phy_rdata_valid),
    .phy_rdata       (phy_rdata)
  );

  typedef string string_queue_t [$];

  // REQUESTS WAITING TO BE OFFERED
  typedef struct {
    bit [1:0] op;
    bit [23:0] address;
    bit [127:0] data;
    int idle;
  } request_t;
  request_t requests [$];
  int idle_left = 0;

  // EXPECTED RESPONSES
  typedef struct {
    bit config_read;
    bit [7:0] register_number;
    bit [23:0] address;
    bit [127:0] data;
    bit [1:0] status;
    bit any;
    real taken_time;
    longint fence;
    int dropped_low;
    int corrected_low;
    int uncorrectable_low;
  } expect_t;
  expect_t expected [$];

  // MEMORY IMAGE AND REGISTERS
  bit [127:0] image [bit [23:0]];
  longint staged [bit [23:0]];          // newest write not yet known to be in the device
  bit [127:0] taken_writes [bit [23:0]][$];
  bit used [bit [23:0]];
  bit [63:0] shadow [REGISTER_COUNT];
  longint request_number = 0;
  longint last_fence = -1;
  int corrected_responses = 0;
  int uncorrectable_responses = 0;
  int strays_settled = 0;

  // MONITOR STATE
  bit monitoring = 0;
  bit in_channel_reset = 1;
  longint core_cycle = 0;
  real previous_core_edge = 0.0;
  real last_progress = 0.0;
  real last_assert_time = 0.0;
  real last_release_time = 0.0;
  int core_edges_in_reset = 0;
  longint recovery_cycle = -1;
  longint first_take_cycle = -1;
  int backpressure_cycles = 0;
  longint taken_count = 0;
  longint response_count = 0;
  longint last_response_cycle = -1;
  longint previous_response_cycle = -1;
  real read_wait_max_ns = 0.0;
  real response_launch_time = 0.0;
  real stream_wait_worst_ns = 0.0;

  // GENERATORS
  typedef enum {NONE, WORKLOAD, WRITE_STREAM, MIX, CONFIG_WRITES, CONFIG_PAIRS} generator_t;
  generator_t generator = NONE;
  int config_gap = 0;                 // idle cycles after each config write, or each pair
  bit [23:0] stream_address = '0;
  bit stream_read_wanted = 0;
  bit [23:0] stream_read_address = '0;
  bit [23:0] hot [$];

  // LATENCY PROBE
  real burst_sample_time [$];
  real burst_sample_phase [$];

  // CLOCK EDGES
  real core_rise_time = 0.0;
  real phy_rise_time = 0.0;

  // SETUP
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase_ns=%f", phy_phase_ns));
    void'($value$plusargs("latency=%d", read_latency_override));
    void'($value$plusargs("trace_from_ns=%f", trace_from_ns));
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("lead=%d", stream_lead));
    earlier_read = $test$plusargs("earlier_read");
    random_seed(seed);
    device.period_ns = phy_period_ns;
    for (int r = 0; r < REGISTER_COUNT; r++) shadow[r] = RESET_VALUE[r];
    update_refresh_watch();
    $display("run %s, seed %0d, core_clk %0.3f ns, phy_clk %0.3f ns, phase %0.3f ns",
             test_name, seed, core_period_ns, phy_period_ns, phy_phase_ns);
    fork
      drive_core_clock();
      drive_phy_clock();
      watchdog();
      run_test();
    join_none
  end

  // Edges fall on whole picoseconds, so the edges of the two clocks repeat
  // exactly (every 1876 core or 851 PHY periods at the defaults).
  task automatic drive_clock(ref logic clock, input real period_ns, input real phase_ns);
    longint period_ps;
    longint edge_ps;
    longint previous_ps;
    period_ps = longint'(period_ns * 1000.0);
    edge_ps = longint'(phase_ns * 1000.0);
    previous_ps = 0;
    forever begin
      edge_ps += clock ? period_ps - period_ps / 2 : period_ps / 2;
      #(real'(edge_ps - previous_ps) / 1000.0);
      previous_ps = edge_ps;
      clock = ~clock;
    end
  endtask

  task automatic drive_core_clock();
    drive_clock(core_clk, core_period_ns, 0.0);
  endtask

  task automatic drive_phy_clock();
    drive_clock(phy_clk, phy_period_ns, phy_phase_ns);
  endtask

  task automatic watchdog();
    forever begin
      #(1000.0);
      if ($realtime > run_limit_ns)
        bench_fail($sformatf("watchdog: run longer than %0.0f ns", run_limit_ns));
      if ((requests.size() > 0 || expected.size() > 0) && $realtime - last_progress > stall_limit_ns) begin
        if (expected.size() > 0)
          $display("oldest outstanding: %s of %06h taken at %0.1f ns", expected[0].config_read ? "config read" : "read",
                   expected[0].config_read ? 24'(expected[0].register_number) : expected[0].address, expected[0].taken_time);
        if (requests.size() > 0)
          $display("next request: op %0d address %06h", requests[0].op, requests[0].address);
        bench_fail($sformatf("watchdog: no progress for %0.0f ns, %0d requests waiting, %0d responses outstanding",
                             $realtime - last_progress, requests.size(), expected.size()));
      end
    end
  endtask

  // IMAGE LOOKUP
  function automatic bit [127:0] device_data(bit [23:0] address);
    bit [143:0] burst;
    burst = device.content(address);
    return {burst[135:72], burst[63:0]};
  endfunction

  function automatic expect_t read_expectation(bit [23:0] address);
    expect_t entry;
    bit [127:0] value;
    bit [143:0] burst;
    entry = '{default: 0};
    entry.address = address;
    entry.taken_time = $realtime;
    if (image.exists(address)) value = image[address];
    else if (device.is_undefined(address)) begin
      entry.any = 1;
      return entry;
    end else value = device_data(address);
    burst = encode_burst(value);
    if (!staged.exists(address) && device.fault_mask.exists(address)) burst ^= device.fault_mask[address];
    entry.status = decode_burst(burst, entry.data);
    return entry;
  endfunction

  function automatic expect_t config_expectation(bit [7:0] register_number);
    expect_t entry;
    entry = '{default: 0};
    entry.config_read = 1;
    entry.register_number = register_number;
    entry.status = STATUS_CONFIG;
    entry.taken_time = $realtime;
    entry.fence = last_fence;
    if (register_number < REGISTER_COUNT) entry.data = {64'd0, shadow[register_number]};
    entry.dropped_low = strays_settled;
    entry.corrected_low = corrected_responses;
    entry.uncorrectable_low = uncorrectable_responses;
    return entry;
  endfunction

  // DEVICE SETTINGS THAT FOLLOW THE REGISTERS
  function automatic void update_refresh_watch();
    int interval;
    interval = int'(shadow[REG_REFRESH][15:0]);
    device.refresh_check = shadow[REG_REFRESH][16];
    device.refresh_limit_ns = 16.0 * real'(interval >> 4) * core_period_ns + refresh_grace_ns;
  endfunction

  function automatic void config_write_taken(bit [7:0] register_number, bit [63:0] value);
    bit [63:0] previous;
    last_fence = request_number;
    if (register_number >= REGISTER_COUNT) return;
    previous = shadow[register_number];
    shadow[register_number] = (previous & ~WRITABLE_BITS[register_number]) | (value & WRITABLE_BITS[register_number]);
    // out-of-range timing, lead, refresh and read-quota values are stored clamped
    if (register_number == REG_DEV_TIMING) begin
      if (shadow[REG_DEV_TIMING][3:0] < 2) shadow[REG_DEV_TIMING][3:0] = 2;
      if (shadow[REG_DEV_TIMING][12:8] < 3) shadow[REG_DEV_TIMING][12:8] = 3;
      if (shadow[REG_DEV_TIMING][12:8] > 16) shadow[REG_DEV_TIMING][12:8] = 16;
    end
    if (register_number == REG_STREAM_LEAD && shadow[REG_STREAM_LEAD][4:0] < 3) shadow[REG_STREAM_LEAD][4:0] = 3;
    if (register_number == REG_REFRESH && shadow[REG_REFRESH][15:0] < 80) shadow[REG_REFRESH][15:0] = 80;
    if (register_number == REG_DRAIN && shadow[REG_DRAIN][47:40] < 1) shadow[REG_DRAIN][47:40] = 1;
    // until the change is seen applied, hold the device to the looser of the two settings
    if (register_number == REG_DEV_TIMING) begin
      int new_trc;
      new_trc = int'(shadow[REG_DEV_TIMING][3:0]);
      if (new_trc < device.trc_check) device.trc_check = new_trc;
    end
    if (register_number == REG_REFRESH) begin
      real new_limit;
      new_limit = 16.0 * real'(shadow[REG_REFRESH][15:4]) * core_period_ns + refresh_grace_ns;
      if (new_limit > device.refresh_limit_ns) device.refresh_limit_ns = new_limit;
      if (!shadow[REG_REFRESH][16]) device.refresh_check = 0;
    end
  endfunction

  // every config write before this point has taken effect and every earlier write is in the device
  function automatic void fence_seen(longint fence);
    bit [23:0] address;
    bit [23:0] drained [$];
    if (fence == last_fence) begin
      device.set_timing(int'(shadow[REG_DEV_TIMING][3:0]), int'(shadow[REG_DEV_TIMING][12:8]));
      if (device.refresh_limit_ns != 16.0 * real'(shadow[REG_REFRESH][15:4]) * core_period_ns + refresh_grace_ns ||
          device.refresh_check != shadow[REG_REFRESH][16]) begin
        update_refresh_watch();
        device.reset_ages();
      end
    end
    foreach (staged[a]) if (staged[a] < fence) drained.push_back(a);
    foreach (drained[i]) begin
      address = drained[i];
      if (device.is_undefined(address) || device.content(address) != encode_burst(image[address]))
        bench_fail($sformatf("device word %06h holds %036h after a fence, newest write %032h",
                             address, device.content(address), image[address]));
      staged.delete(address);
    end
  endfunction

  // REQUEST TAKEN
  function automatic void take(request_t request);
    request_number++;
    taken_count++;
    last_progress = $realtime;
    case (request.op)
      OP_READ: begin
        expected.push_back(read_expectation(request.address));
        reads_in_flight++;
        group_reads_in_flight[request.address[3:2]]++;
      end
      OP_WRITE: begin
        image[request.address] = request.data;
        staged[request.address] = request_number;
        taken_writes[request.address].push_back(request.data);
        writes_not_in_device++;
      end
      OP_CONFIG_READ: begin
        expected.push_back(config_expectation(request.address[7:0]));
        reads_in_flight++;
      end
      OP_CONFIG_WRITE: config_write_taken(request.address[7:0], request.data[63:0]);
    endcase
  endfunction

  // RESPONSE
  function automatic void check_response();
    expect_t entry;
    if (expected.size() == 0)
      bench_fail($sformatf("response %032h status %0d with nothing outstanding", cl_rsp_data, cl_rsp_status));
    entry = expected.pop_front();
    reads_in_flight--;
    if (!entry.config_read) group_reads_in_flight[entry.address[3:2]]--;
    response_count++;
    last_progress = $realtime;
    previous_response_cycle = last_response_cycle;
    last_response_cycle = core_cycle;
    response_launch_time = previous_core_edge;
    if (!entry.config_read && previous_core_edge - entry.taken_time > read_wait_max_ns)
      read_wait_max_ns = previous_core_edge - entry.taken_time;
    if (entry.config_read && entry.register_number == REG_STATUS) begin
      int dropped;
      int corrected;
      int uncorrectable;
      dropped = int'(cl_rsp_data[15:0]);
      corrected = int'(cl_rsp_data[31:16]);
      uncorrectable = int'(cl_rsp_data[47:32]);
      if (cl_rsp_status !== STATUS_CONFIG || cl_rsp_data[127:48] !== '0 ||
          dropped < entry.dropped_low || dropped > device.stray_count ||
          corrected < entry.corrected_low || corrected > corrected_responses ||
          uncorrectable < entry.uncorrectable_low || uncorrectable > uncorrectable_responses)
        bench_fail($sformatf("STATUS read %h status %0d, expected dropped %0d..%0d corrected %0d..%0d uncorrectable %0d..%0d",
                             cl_rsp_data, cl_rsp_status, entry.dropped_low, device.stray_count,
                             entry.corrected_low, corrected_responses, entry.uncorrectable_low, uncorrectable_responses));
    end else if (entry.config_read) begin
      if (cl_rsp_status !== STATUS_CONFIG || cl_rsp_data !== entry.data)
        bench_fail($sformatf("config read of register %0d gave %032h status %0d, expected %032h status 3",
                             entry.register_number, cl_rsp_data, cl_rsp_status, entry.data));
    end else if (!entry.any) begin
      if (cl_rsp_status !== entry.status || cl_rsp_data !== entry.data)
        bench_fail($sformatf("read of %06h gave %032h status %0d, expected %032h status %0d",
                             entry.address, cl_rsp_data, cl_rsp_status, entry.data, entry.status));
    end
    if (!entry.config_read && cl_rsp_status === STATUS_CORRECTED) corrected_responses++;
    if (!entry.config_read && cl_rsp_status === STATUS_UNCORRECTABLE) uncorrectable_responses++;
    if (entry.config_read) fence_seen(entry.fence);
  endfunction

  // CHANNEL RESET SEEN BY THE CLIENT
  function automatic void channel_reset_seen();
    expected.delete();
    reads_in_flight = 0;
    group_reads_in_flight = '{0, 0, 0, 0};
    image.delete();
    staged.delete();
    for (int r = 0; r < REGISTER_COUNT; r++) shadow[r] = RESET_VALUE[r];
    last_fence = -1;
    corrected_responses = 0;
    uncorrectable_responses = 0;
    strays_settled = 0;
    device.stray_count = 0;
  endfunction

  function automatic void channel_recovered();
    // writes from before the reset can no longer reach the device
    taken_writes.delete();
    update_refresh_watch();
    device.reset_ages();
    recovery_cycle = core_cycle;
    if ($realtime - last_release_time < QUIET_CYCLES * phy_period_ns)
      bench_fail($sformatf("cl_req_ready rose %0.1f ns after the reset pins were released, before the quiet time",
                           $realtime - last_release_time));
    if (generator == WORKLOAD && device.measure_first < 0) begin
      device.measure_first = device.cycle + 500;
      device.measure_after = device.measure_first + 4000;
    end
  endfunction

  // WRITE DATA REACHING THE DEVICE
  always @(posedge phy_clk) begin
    while (device.captured.size() > 0) begin
      bit [23:0] address;
      bit [127:0] data;
      bit found;
      address = device.captured[0].address;
      data = device.captured[0].data;
      void'(device.captured.pop_front());
      found = 0;
      // The count starts again at 0 when a reset pin falls, while the older
      // writes stay listed until recovery, so it stops at 0.
      if (taken_writes.exists(address))
        while (taken_writes[address].size() > 0) begin
          if (writes_not_in_device > 0) writes_not_in_device--;
          if (taken_writes[address].pop_front() == data) begin
            found = 1;
            break;
          end
        end
      if (!found)
        bench_fail($sformatf("WRITE to %06h carries %032h, which is not a later write to that address", address, data));
    end
  end

  always @(posedge core_clk) core_rise_time = $realtime;
  always @(posedge phy_clk) phy_rise_time = $realtime;

  // BURST SAMPLE TIMES
  always @(posedge phy_clk) begin
    if (phy_rdata_valid === 1'b1) begin
      real phase;
      phase = ($realtime - previous_core_edge) / core_period_ns;
      burst_sample_time.push_back($realtime);
      burst_sample_phase.push_back(phase - $floor(phase));
      while (burst_sample_time.size() > 64) begin
        void'(burst_sample_time.pop_front());
        void'(burst_sample_phase.pop_front());
      end
    end
  end

  // REPLAY SAMPLES
  // Only what the interface defines is kept: data and status with
  // cl_rsp_valid, bank and address with the commands that carry them, and
  // write data and phase with phy_wdata_valid.
  typedef struct packed {
    bit ready;
    bit response;
    bit channel_reset;
    bit [1:0] status;
    bit [127:0] data;
  } core_sample_t;

  typedef struct packed {
    bit [1:0] command;
    bit [3:0] bank;
    bit [19:0] address;
    bit write_valid;
    bit phase;
    bit [143:0] write_data;
  } phy_sample_t;

  localparam int REPLAY_CORE_CYCLES = 1400;
  request_t replay_requests [$];
  core_sample_t reference_core [$];
  phy_sample_t reference_phy [$];
  core_sample_t replay_core [$];
  phy_sample_t replay_phy [$];
  bit replay_recording = 0;
  bit replay_into_reference = 0;
  longint replay_release_ps = -1;

  always @(posedge core_clk)
    if (replay_recording) begin
      core_sample_t sample;
      sample = '0;
      sample.ready = cl_req_ready;
      sample.response = cl_rsp_valid;
      sample.channel_reset = cl_chan_reset;
      if (cl_rsp_valid) begin
        sample.status = cl_rsp_status;
        sample.data = cl_rsp_data;
      end
      if (replay_into_reference) reference_core.push_back(sample);
      else replay_core.push_back(sample);
      if ((replay_into_reference ? reference_core.size() : replay_core.size()) == REPLAY_CORE_CYCLES)
        replay_recording = 0;
    end

  always @(posedge phy_clk)
    if (replay_recording) begin
      phy_sample_t sample;
      sample = '0;
      sample.command = phy_cmd;
      sample.write_valid = phy_wdata_valid;
      if (phy_cmd != CMD_NOP) sample.bank = phy_bank;
      if (phy_cmd == CMD_READ || phy_cmd == CMD_WRITE) sample.address = phy_addr;
      if (phy_wdata_valid) begin
        sample.phase = phy_wdata_phase;
        sample.write_data = phy_wdata;
      end
      if (replay_into_reference) reference_phy.push_back(sample);
      else replay_phy.push_back(sample);
    end

  // PORT TRACE
  always @(posedge phy_clk)
    if (trace_from_ns >= 0.0 && $realtime >= trace_from_ns) begin
      if (phy_cmd != CMD_NOP) $display("[%0.1f ns] phy cycle %0d: cmd %0d bank %0d addr %05h", $realtime, device.cycle, phy_cmd, phy_bank, phy_addr);
      if (phy_wdata_valid) $display("[%0.1f ns] phy cycle %0d: write data phase %0d", $realtime, device.cycle, phy_wdata_phase);
      if (phy_rdata_valid) $display("[%0.1f ns] phy cycle %0d: read burst", $realtime, device.cycle);
      if (!phy_ready) $display("[%0.1f ns] phy cycle %0d: phy_ready 0", $realtime, device.cycle);
    end

  always @(posedge core_clk)
    if (trace_from_ns >= 0.0 && $realtime >= trace_from_ns) begin
      if (cl_req_valid && cl_req_ready) $display("[%0.1f ns] take op %0d address %06h data %032h", $realtime, cl_req_op, cl_req_addr, cl_req_wdata);
      if (cl_req_valid && !cl_req_ready) $display("[%0.1f ns] stall", $realtime);
      if (cl_rsp_valid) $display("[%0.1f ns] response %032h status %0d", $realtime, cl_rsp_data, cl_rsp_status);
    end

  // RESET PINS
  always @(negedge core_rst_n or negedge phy_rst_n) begin
    last_assert_time = $realtime;
    core_edges_in_reset = 0;
    reset_pin_low = 1;
    writes_not_in_device = 0;
  end

  always @(posedge core_rst_n or posedge phy_rst_n)
    if (core_rst_n && phy_rst_n) begin
      last_release_time = $realtime;
      reset_pin_low = 0;
    end

  // CLIENT PORT, ONE CORE CYCLE
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle == 3) monitoring = 1;
    request_taken = 0;
    response_seen = 0;

    if (monitoring) begin
      // reset values from the first edge after a pin falls
      if (!core_rst_n || !phy_rst_n) begin
        core_edges_in_reset++;
        if (core_edges_in_reset >= 2 && (cl_chan_reset !== 1'b1 || cl_req_ready !== 1'b0 || cl_rsp_valid !== 1'b0))
          bench_fail("cl_chan_reset, cl_req_ready or cl_rsp_valid not at its reset value while a reset pin is low");
      end

      if (cl_chan_reset === 1'b1) begin
        if (!in_channel_reset) begin
          if ($realtime - last_assert_time > 6.0 * core_period_ns && core_rst_n && phy_rst_n)
            bench_fail("cl_chan_reset rose with no reset");
          channel_reset_seen();
        end
        in_channel_reset = 1;
        if (cl_req_ready !== 1'b0) bench_fail("cl_req_ready is 1 while cl_chan_reset is 1");
        if (cl_rsp_valid !== 1'b0) bench_fail("cl_rsp_valid is 1 while cl_chan_reset is 1");
      end else if (cl_chan_reset === 1'b0) begin
        if (in_channel_reset) begin
          if (cl_req_ready !== 1'b1) bench_fail("cl_chan_reset fell without cl_req_ready rising at the same edge");
          in_channel_reset = 0;
          channel_recovered();
        end
      end else bench_fail("cl_chan_reset is unknown");

      if (cl_rsp_valid === 1'b1) begin
        response_seen = 1;
        check_response();
      end else if (cl_rsp_valid !== 1'b0) bench_fail("cl_rsp_valid is unknown");

      // taken
      if (cl_req_valid && cl_req_ready === 1'b1) begin
        if (recovery_cycle == core_cycle) first_take_cycle = core_cycle;
        request_taken = 1;
        take(requests.pop_front());
      end else if (cl_req_valid && !in_channel_reset) backpressure_cycles++;
    end

    // offered
    generate_requests();
    if (idle_left > 0) idle_left--;
    if (idle_left == 0 && requests.size() > 0 && requests[0].idle > 0) begin
      idle_left = requests[0].idle;
      void'(requests.pop_front());
    end
    if (idle_left == 0 && requests.size() > 0) begin
      cl_req_valid <= 1'b1;
      cl_req_op <= requests[0].op;
      cl_req_addr <= requests[0].address;
      cl_req_wdata <= requests[0].data;
    end else begin
      cl_req_valid <= 1'b0;
      cl_req_op <= 2'(random64());
      cl_req_addr <= 24'(random64());
      cl_req_wdata <= random128();
    end

    previous_core_edge = $realtime;
  end

  function automatic void step(string what);
    $display("[%0.1f ns] %s", $realtime, what);
  endfunction

  // REQUEST HELPERS
  function automatic void push(bit [1:0] op, bit [23:0] address, bit [127:0] data);
    request_t request;
    request.op = op;
    request.address = address;
    request.data = data;
    request.idle = 0;
    requests.push_back(request);
    if (op == OP_READ || op == OP_WRITE) used[address] = 1;
  endfunction

  function automatic void read(bit [23:0] address);
    push(OP_READ, address, random128());
  endfunction

  function automatic void write(bit [23:0] address, bit [127:0] data);
    push(OP_WRITE, address, data);
  endfunction

  function automatic void write_new(bit [23:0] address);
    push(OP_WRITE, address, random128());
  endfunction

  function automatic void config_read(bit [7:0] register_number);
    bit [15:0] ignored_address;
    bit [127:0] ignored_data;
    ignored_address = 16'(random64());
    ignored_data = random128();
    push(OP_CONFIG_READ, {ignored_address, register_number}, ignored_data);
  endfunction

  function automatic void config_write(bit [7:0] register_number, bit [63:0] value);
    bit [15:0] ignored_address;
    bit [63:0] ignored_data;
    ignored_address = 16'(random64());
    ignored_data = random64();
    push(OP_CONFIG_WRITE, {ignored_address, register_number}, {ignored_data, value});
  endfunction

  function automatic void idle(int cycles);
    request_t request;
    request = '{default: 0};
    request.idle = cycles;
    if (cycles > 0) requests.push_back(request);
  endfunction

  function automatic bit [23:0] fresh_address();
    bit [23:0] address;
    do address = 24'(random64()); while (used.exists(address) || device.fault_mask.exists(address));
    used[address] = 1;
    return address;
  endfunction

  function automatic bit [23:0] fresh_in_bank(int bank);
    bit [23:0] address;
    do address = {20'(random64()), 4'(bank)}; while (used.exists(address) || device.fault_mask.exists(address));
    used[address] = 1;
    return address;
  endfunction

  function automatic bit [23:0] fresh_in_set(bit [6:0] set);
    bit [23:0] address;
    do address = address_in_set(set, shadow[REG_HASH_SEED][6:0], 24'(random64()));
    while (used.exists(address) || device.fault_mask.exists(address));
    used[address] = 1;
    return address;
  endfunction

  // GENERATORS
  function automatic void generate_requests();
    case (generator)
      WORKLOAD:
        while (requests.size() < 2) begin
          if (random_below(3) < 2) read(24'(random64()));
          else write_new(24'(random64()));
        end
      WRITE_STREAM:
        while (requests.size() < 2) begin
          if (stream_read_wanted) begin
            stream_read_wanted = 0;
            read(stream_read_address);
          end else begin
            write_new(stream_address);
            stream_address++;
          end
        end
      MIX:
        while (requests.size() < 2) mix_request();
      CONFIG_WRITES, CONFIG_PAIRS:
        while (requests.size() < 2) begin
          config_write(8'd200, random64());
          if (generator == CONFIG_PAIRS) config_read(REG_STATUS);
          idle(config_gap);
        end
      default: ;
    endcase
  endfunction

  function automatic bit [23:0] mix_address();
    if (hot.size() == 0 || random_below(10) < 3) return fresh_address();
    return hot[random_below(hot.size())];
  endfunction

  function automatic void mix_request();
    int choice;
    choice = random_below(100);
    if (choice < 45) read(mix_address());
    else if (choice < 85) write_new(mix_address());
    else if (choice < 88) config_read(8'(random_below(9)));
    else idle(1 + random_below(8));
  endfunction

  function automatic void build_hot_addresses();
    bit [6:0] set;
    hot.delete();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++) hot.push_back(fresh_in_bank((b * 5 + 1) % 16));
    set = 7'(random64());
    for (int k = 0; k < 8; k++) hot.push_back(fresh_in_set(set));
  endfunction

  // WAITING
  // The test acts just after an edge rather than at it, so that its draws on the generator never race the port driver's.
  task automatic core_edge();
    @(posedge core_clk);
    #(0.01);
  endtask

  task automatic phy_edge();
    @(posedge phy_clk);
    #(0.01);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) core_edge();
  endtask

  task automatic wait_phy(int cycles);
    repeat (cycles) phy_edge();
  endtask

  task automatic wait_offered();
    while (requests.size() > 0 || idle_left > 0) core_edge();
  endtask

  task automatic wait_quiet();
    wait_offered();
    while (expected.size() > 0) core_edge();
    core_edge();
  endtask

  task automatic wait_recovered();
    for (int i = 0; i < 20 && !in_channel_reset; i++) core_edge();
    if (!in_channel_reset) bench_fail("cl_chan_reset did not rise within 20 cycles of a reset pulse");
    while (in_channel_reset) core_edge();
  endtask

  // a config write is a fence, and the config read behind it confirms that it has passed
  task automatic set_register(int register_number, bit [63:0] value);
    config_write(8'(register_number), value);
    config_read(8'(register_number));
    wait_quiet();
  endtask

  task automatic checkpoint();
    set_register(REG_HASH_SEED, shadow[REG_HASH_SEED]);
  endtask

  task automatic set_ready(bit value);
    device.ready_request = value;
    wait_phy(2);
  endtask

  // hold the command stream so that later reads stay in their bank queues
  task automatic stall_stream();
    set_ready(0);
    for (int b = 0; b < 16; b++) read(fresh_in_bank(b));
    wait_offered();
    wait_core(100);
  endtask

  task automatic expect_backpressure(string what);
    if (backpressure_cycles == 0) bench_fail($sformatf("%s: the port never stalled, so the resource did not fill", what));
    $display("%s: port stalled for %0d cycles", what, backpressure_cycles);
  endtask

  // RESETS
  task automatic pulse_reset(bit core_pin, bit phy_pin, real width_ns);
    #(0.2);
    if (core_pin) core_rst_n = 1'b0;
    if (phy_pin) phy_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
    phy_rst_n = 1'b1;
  endtask

  task automatic reset_seen_after(bit core_pin, bit phy_pin, real width_ns);
    fork
      pulse_reset(core_pin, phy_pin, width_ns);
    join_none
    for (int i = 0; i < 20 && !in_channel_reset; i++) core_edge();
    if (!in_channel_reset) bench_fail("cl_chan_reset did not rise within 20 cycles of a reset pulse");
  endtask

  // first request taken at the edge where cl_req_ready rises
  task automatic expect_first_take(string what);
    wait_recovered();
    if (first_take_cycle != recovery_cycle)
      bench_fail($sformatf("%s: the request offered when cl_req_ready rose (cycle %0d) was not taken at that edge (cycle %0d)",
                           what, recovery_cycle, first_take_cycle));
  endtask

  // CASE FILES
  function automatic string_queue_t split_words(string line);
    string_queue_t words;
    string current;
    current = "";
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line[i];
      // character codes rather than escapes, because not every simulator reads a carriage return escape
      if (character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13) begin
        if (current.len() > 0) words.push_back(current);
        current = "";
      end else current = {current, string'(character)};
    end
    if (current.len() > 0) words.push_back(current);
    return words;
  endfunction

  function automatic string without_hex_prefix(string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) return text.substr(2, text.len() - 1);
    return text;
  endfunction

  task automatic run_case_file(string path, int case_number);
    int file;
    int line_number;
    string line;
    file = $fopen(path, "r");
    if (file == 0) bench_fail($sformatf("cannot open case file %s", path));
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      string word;
      string first;
      string second;
      string third;
      int fields;
      bit [127:0] value;
      bit [23:0] address;
      real width_ns;
      string tokens [$];
      line_number++;
      tokens = split_words(line);
      fields = tokens.size();
      if (fields < 1 || tokens[0].substr(0, 0) == "#" || tokens[0].substr(0, 0) == "-" || tokens[0].substr(0, 0) == "/")
        continue;
      word = tokens[0];
      first = fields > 1 ? without_hex_prefix(tokens[1]) : "";
      second = fields > 2 ? without_hex_prefix(tokens[2]) : "";
      third = fields > 3 ? without_hex_prefix(tokens[3]) : "";
      word = word.tolower();
      address = '0;
      if (fields >= 3) begin
        bit [19:0] device_address;
        bit [3:0] bank;
        device_address = '0;
        bank = '0;
        void'($sscanf(first, "%h", bank));
        void'($sscanf(second, "%h", device_address));
        address = {device_address, bank};
      end
      value = '0;
      if (fields >= 4) void'($sscanf(third, "%h", value));
      // small data values get the line number above them, so that every write is told apart
      if (value[127:32] == '0) value = {32'(case_number), 32'(line_number), 32'd0, value[31:0]};
      if (word == "read" || word == "r" || word == "0") read(address);
      else if (word == "write" || word == "w" || word == "1") write(address, value);
      else if (word == "config_read" || word == "cr" || word == "2") begin
        int register_number;
        void'($sscanf(first, "%d", register_number));
        config_read(8'(register_number));
      end else if (word == "config_write" || word == "cw" || word == "3") begin
        int register_number;
        bit [63:0] register_value;
        void'($sscanf(first, "%d", register_number));
        void'($sscanf(second, "%h", register_value));
        config_write(8'(register_number), register_value);
      end else if (word == "idle" || word == "wait") begin
        int cycles;
        void'($sscanf(first, "%d", cycles));
        idle(cycles);
      end else if (word == "ready") begin
        int level;
        void'($sscanf(first, "%d", level));
        wait_offered();
        set_ready(level != 0);
      end else if (word == "reset") begin
        width_ns = first == "phy" ? phy_period_ns : core_period_ns;
        if (second != "") void'($sscanf(second, "%f", width_ns));
        wait_offered();
        reset_seen_after(first != "phy", first != "core", width_ns);
      end else if (word == "quiet") wait_quiet();
      else if (word == "fence") checkpoint();
      else bench_fail($sformatf("%s line %0d: unknown request '%s'", path, line_number, word));
    end
    $fclose(file);
    wait_offered();
    set_ready(1);
    wait_quiet();
    checkpoint();
    $display("case file %s: %0d lines", path, line_number);
  endtask

  task automatic run_case_index();
    int file;
    string name;
    int count;
    file = $fopen("tests/cases/bench_cases.txt", "r");
    if (file == 0) bench_fail("cannot open tests/cases/bench_cases.txt");
    count = 0;
    while ($fscanf(file, "%s", name) == 1) begin
      if (name.substr(0, 0) == "#") begin
        void'($fgets(name, file));
        continue;
      end
      count++;
      run_case_file({"tests/cases/", name}, count);
    end
    $fclose(file);
    if (count == 0) bench_fail("tests/cases/bench_cases.txt lists no case file");
  endtask

  // RUN 1: SUSTAINED WORKLOAD
  task automatic test_workload();
    real rate;
    real start_ns;
    while (device.measure_first < 0 || device.cycle < device.measure_first) phy_edge();
    start_ns = $realtime;
    while (device.cycle < device.measure_after) phy_edge();
    generator = NONE;
    rate = 100.0 * real'(device.measured_commands) / 4000.0;
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE issue_rate_pct %0.1f", rate);
    wait_quiet();
    checkpoint();
    if (rate < 85.0) bench_fail($sformatf("issue rate %0.1f%% is below 85.0%%", rate));
  endtask

  // RUN 2: ORDERING
  task automatic test_ordering();
    bit [23:0] a;
    bit [23:0] b;
    bit [23:0] c;

    step("read after write inside the lookup pipeline");
    for (int gap = 0; gap < 6; gap++) begin
      a = fresh_address();
      write_new(a);
      idle(gap);
      read(a);
    end
    wait_quiet();

    step("R2: two writes to one address back to back, and a neighbour in the same set");
    for (int gap = 0; gap < 5; gap++) begin
      a = fresh_address();
      b = fresh_in_set(directory_set(a, shadow[REG_HASH_SEED][6:0]));
      c = fresh_in_set(directory_set(a, shadow[REG_HASH_SEED][6:0]));
      write_new(a);
      idle(gap);
      write_new(a);
      idle(gap);
      read(a);
      write_new(b);
      read(b);
      read(a);
      write_new(c);
      read(c);
      read(b);
      write_new(b);
      read(b);
    end
    wait_quiet();
    checkpoint();

    step("write after read");
    for (int gap = 0; gap < 5; gap++) begin
      a = fresh_address();
      read(a);
      idle(gap);
      write_new(a);
      read(a);
    end
    stall_stream();
    a = fresh_in_bank(9);
    b = fresh_in_bank(9);
    read(a);
    read(b);
    write_new(a);
    read(a);
    write_new(b);
    write_new(a);
    read(b);
    read(a);
    wait_offered();
    wait_core(200);
    set_ready(1);
    wait_quiet();
    checkpoint();

    step("write after write, coalesced");
    a = fresh_address();
    write_new(a);
    write_new(a);
    write_new(a);
    b = fresh_address();
    write_new(b);
    read(b);
    write_new(b);
    read(b);
    write_new(b);
    wait_quiet();
    checkpoint();
    if (!device.writes_to.exists(a) || device.writes_to[a] != 1)
      bench_fail($sformatf("three writes to %06h taken back to back gave %0d WRITEs, expected 1 after coalescing",
                           a, device.writes_to.exists(a) ? device.writes_to[a] : 0));
    if (!device.writes_to.exists(b) || device.writes_to[b] != 1)
      bench_fail($sformatf("three writes to %06h below the low watermark gave %0d WRITEs, expected 1",
                           b, device.writes_to.exists(b) ? device.writes_to[b] : 0));

    step("R1: takeover of a write that waits in the drain window");
    a = fresh_address();
    write_new(a);
    idle(40);
    write_new(a);
    read(a);
    for (int i = 0; i < 40; i++) write_new(fresh_address());
    read(a);
    wait_quiet();
    checkpoint();
    read(a);

    a = fresh_address();
    write_new(a);
    write_new(a);
    idle(40);
    for (int i = 0; i < 40; i++) write_new(fresh_address());
    wait_quiet();
    checkpoint();
    read(a);

    step("the takeover lands at every point of the older write's drain");
    for (int position = 0; position < 32; position += 2) begin
      a = fresh_address();
      write_new(a);
      idle(40);
      for (int i = 0; i < 32; i++) begin
        if (i == position) begin
          write_new(a);
          read(a);
        end
        write_new(fresh_address());
      end
      idle(20);
      read(a);
      wait_quiet();
    end
    checkpoint();

    step("R7: two commands to one idle bank a cycle apart");
    for (int gap = 0; gap < 3; gap++)
      for (int bank = 0; bank < 16; bank += 5) begin
        wait_quiet();
        wait_core(30);
        read(fresh_in_bank(bank));
        idle(gap);
        read(fresh_in_bank(bank));
      end
    wait_quiet();
    for (int i = 0; i < 40; i++) write_new(fresh_in_bank(3));
    for (int i = 0; i < 8; i++) read(fresh_in_bank(3));
    wait_quiet();
    set_register(REG_REFRESH, 64'h1_0200);
    for (int i = 0; i < 300; i++) begin
      if (random_below(2) == 0) read(fresh_in_bank(random_below(4)));
      else write_new(fresh_in_bank(random_below(4)));
    end
    wait_quiet();
    set_register(REG_REFRESH, RESET_VALUE[REG_REFRESH]);

    run_case_index();
  endtask

  // EVERY WAY OF EVERY SET
  // Eight filler writes are picked into the held command path first, so that
  // nothing more can be picked and every write of the round stays staged. Each
  // set then gets eight writes, one a way, and reads of all of them, which
  // must be answered from staging. A takeover of each way-0 address follows,
  // so that a younger write sits below older ones in its set.
  task automatic fill_sets(int first, bit descending, bit reset_after);
    bit [23:0] addresses [$];
    bit [6:0] set;
    bit [6:0] filler_set;
    int limit;

    filler_set = 7'(first + 64);
    set_ready(0);
    for (int i = 0; i < 8; i++) write_new(fresh_in_set(filler_set));
    wait_offered();
    wait_core(60);

    for (int k = 0; k < 16; k++) begin
      set = 7'(descending ? first - k : first + k);
      for (int way = 0; way < DIRECTORY_WAYS; way++) begin
        addresses.push_back(fresh_in_set(set));
        write_new(addresses[$]);
      end
      for (int way = 0; way < DIRECTORY_WAYS; way++) read(addresses[8 * k + way]);
    end
    for (int k = 0; k < 16; k++) write_new(addresses[8 * k]);

    limit = 3000;
    while ((requests.size() > 0 || expected.size() > 0) && limit > 0) begin
      core_edge();
      limit--;
    end
    if (limit == 0)
      bench_fail($sformatf("sets %0d to %0d: %0d requests not taken and %0d reads not answered with the stream held",
                           first, descending ? first - 15 : first + 15, requests.size(), expected.size()));

    if (reset_after) begin
      reset_seen_after(1, 0, core_period_ns);
      wait_recovered();
      set_ready(1);
      foreach (addresses[i]) read(addresses[i]);
      wait_quiet();
      return;
    end

    // reads while the round drains, newest sets first and then oldest first
    set_ready(1);
    wait_core(30);
    for (int i = addresses.size() - 1; i >= 0; i--) read(addresses[i]);
    wait_core(100);
    foreach (addresses[i]) read(addresses[i]);
    wait_quiet();
    checkpoint();
  endtask

  // RUN 3: FULL RESOURCES
  task automatic test_resources();
    bit [23:0] a;
    bit [23:0] addresses [$];
    bit [6:0] set;

    step("bank queue past its depth");
    stall_stream();
    backpressure_cycles = 0;
    for (int i = 0; i < 3 * MAX_QUEUE_DEPTH; i++) read(fresh_in_bank(3));
    wait_core(400);
    expect_backpressure("bank queue");
    set_ready(1);
    wait_quiet();
    for (int i = 0; i < 3 * MAX_QUEUE_DEPTH; i++) read(fresh_in_bank(5));
    write_new(fresh_in_bank(5));
    read(fresh_in_bank(6));
    wait_quiet();

    step("directory set with 9 writes");
    stall_stream();
    backpressure_cycles = 0;
    set = 7'(random64());
    addresses.delete();
    for (int i = 0; i < DIRECTORY_WAYS + 1; i++) begin
      addresses.push_back(fresh_in_set(set));
      write_new(addresses[i]);
    end
    for (int i = 0; i < 8; i++) read(fresh_in_bank(i));
    wait_core(400);
    expect_backpressure("directory set");
    set_ready(1);
    foreach (addresses[i]) read(addresses[i]);
    wait_quiet();
    for (int round = 0; round < 4; round++) begin
      set = 7'(random64());
      addresses.delete();
      for (int i = 0; i < DIRECTORY_WAYS + 3; i++) begin
        addresses.push_back(fresh_in_set(set));
        write_new(addresses[i]);
      end
      foreach (addresses[i]) read(addresses[i]);
    end
    wait_quiet();
    checkpoint();

    step("staging buffer");
    set_ready(0);
    backpressure_cycles = 0;
    addresses.delete();
    for (int i = 0; i < STAGING_ENTRIES + 40; i++) begin
      addresses.push_back(fresh_address());
      write_new(addresses[i]);
    end
    wait_core(600);
    expect_backpressure("staging");
    set_ready(1);
    foreach (addresses[i]) if (i % 3 == 0) read(addresses[i]);
    wait_quiet();
    for (int i = 0; i < STAGING_ENTRIES + 40; i++) write_new(fresh_in_bank(i % 2));
    wait_quiet();
    checkpoint();

    step("forward buffer");
    stall_stream();
    backpressure_cycles = 0;
    a = fresh_address();
    write_new(a);
    for (int i = 0; i < FORWARD_SLOTS + 16; i++) read(a);
    for (int i = 0; i < FORWARD_SLOTS + 8; i++) config_read(8'(i % 8));
    wait_core(400);
    expect_backpressure("forward buffer");
    set_ready(1);
    wait_quiet();

    step("tags");
    set_ready(0);
    backpressure_cycles = 0;
    addresses.delete();
    for (int i = 0; i < 24; i++) begin
      addresses.push_back(fresh_address());
      write_new(addresses[i]);
    end
    for (int bank = 0; bank < 16; bank++)
      for (int i = 0; i < 15; i++) read(fresh_in_bank(bank));
    foreach (addresses[i]) read(addresses[i]);
    for (int i = 0; i < 16; i++) read(addresses[i]);
    wait_core(600);
    expect_backpressure("tags");
    set_ready(1);
    wait_quiet();
    checkpoint();

    step("every way of every set, held and cleared by a core reset");
    for (int round = 0; round < 8; round++) fill_sets(16 * round, 0, 1);
    checkpoint();
    step("every way of every set, held and then drained");
    for (int round = 0; round < 8; round++) fill_sets(16 * round + 15, 1, 0);
  endtask

  // RUN 4: DEADLOCK AND STARVATION
  task automatic measure_read_wait(int reads, int spacing);
    int batch_limit;
    real bound_ns;
    batch_limit = int'(shadow[REG_DRAIN][39:32]);
    bound_ns = (real'((batch_limit + int'(shadow[REG_STREAM_LEAD][4:0]) + 3) * int'(shadow[REG_DEV_TIMING][3:0])) +
                real'(device.return_latency + 4)) * phy_period_ns + 16.0 * core_period_ns;
    stream_address = fresh_address() & 24'hF0_0000;
    generator = WRITE_STREAM;
    wait_core(spacing);
    for (int i = 0; i < reads; i++) begin
      real taken;
      stream_read_address = fresh_in_bank(5);
      stream_read_wanted = 1;
      read_wait_max_ns = 0.0;
      while (stream_read_wanted) core_edge();
      wait_core(spacing);
      if (read_wait_max_ns == 0.0) bench_fail($sformatf("read of %06h not answered within %0d cycles of a write stream",
                                                        stream_read_address, spacing));
      $display("read under a write stream (batch limit %0d): answered in %0.1f ns, bound %0.1f ns",
               batch_limit, read_wait_max_ns, bound_ns);
      if (read_wait_max_ns > stream_wait_worst_ns) stream_wait_worst_ns = read_wait_max_ns;
      if (read_wait_max_ns > bound_ns)
        bench_fail($sformatf("read under a write stream answered in %0.1f ns, bound %0.1f ns", read_wait_max_ns, bound_ns));
    end
    generator = NONE;
    wait_quiet();
  endtask

  // In write mode only flagged reads may issue, so once the batch has started
  // no READ appears until the given number of WRITEs has issued.
  task automatic expect_batch_without_reads(int batch);
    int writes;
    writes = 0;
    device.ready_request = 1;
    for (int i = 0; i < 400 && writes < batch; i++) begin
      phy_edge();
      if (phy_cmd === CMD_WRITE) writes++;
      else if (phy_cmd === CMD_READ && writes > 0)
        bench_fail($sformatf("READ to bank %0d after %0d WRITEs of a batch, with no read flagged", phy_bank, writes));
    end
    if (writes < batch) bench_fail($sformatf("only %0d WRITEs in the batch after phy_ready rose", writes));
  endtask

  // Three window slots get writes whose addresses are read at every position
  // of their bank queues, and the fourth slot gets a filler. The fillers keep
  // write mode on, in which only flagged reads issue, so a read that missed
  // its flag is overtaken by the WRITE to its address.
  task automatic war_every_position(int filler_slot, int slot_bank [4]);
    bit [23:0] target [4];
    bit target_bank [16];
    int other [$];

    foreach (target_bank[b]) target_bank[b] = 0;
    for (int s = 0; s < 4; s++)
      if (s != filler_slot) begin
        target[s] = fresh_in_bank(slot_bank[s]);
        target_bank[slot_bank[s]] = 1;
      end
    foreach (target_bank[b]) if (!target_bank[b]) other.push_back(b);

    // the reads of the other banks fill the held command path
    set_ready(0);
    foreach (other[i]) read(fresh_in_bank(other[i]));
    wait_offered();
    wait_core(60);

    for (int position = 0; position < BANK_QUEUE_DEPTH; position++)
      for (int s = 0; s < 4; s++) if (s != filler_slot) read(target[s]);
    for (int s = 0; s < 4; s++) begin
      if (s == filler_slot) write_new(fresh_in_bank(other[s]));
      else write_new(target[s]);
    end
    for (int i = 0; i < 60; i++) write_new(fresh_in_bank(other[i % other.size()]));
    wait_offered();
    wait_core(60);
    set_ready(1);
    wait_quiet();
    checkpoint();
  endtask

  // The drain window holds the next four owner writes in staging order. Three
  // of them are held by reads of their addresses, and the fourth, at the given
  // place in staging order, issues. Only then is a late write taken. It is now
  // among the next four owner writes and nothing holds it, so with a read
  // queued and staging at the high watermark of 1 it must issue while the
  // other three are still held. Each held address is read 12 times in its own
  // bank, which holds its write for at least 11 x tRC = 165 PHY cycles at tRC
  // 15 after the first of those READs.
  task automatic write_past_held_window(int position);
    int held_bank [3] = '{9, 10, 11};
    bit [23:0] held [3];
    int held_reads [3];
    bit [23:0] passing;
    bit [23:0] late;
    int copies;
    bit done;

    copies = BANK_QUEUE_DEPTH - 2;     // beside the stall read, with a place spare
    stall_stream();
    foreach (held[k]) begin
      held[k] = fresh_in_bank(held_bank[k]);
      held_reads[k] = 0;
      repeat (copies) read(held[k]);
    end
    passing = fresh_in_bank(2);
    for (int k = 0; k < 3; k++) begin
      if (k == position) write_new(passing);
      write_new(held[k]);
    end
    if (position == 3) write_new(passing);
    wait_offered();
    wait_core(100);

    device.ready_request = 1;
    done = 0;
    for (int i = 0; i < 400 && !done; i++) begin
      phy_edge();
      foreach (held[k]) if (phy_cmd === CMD_READ && {phy_addr, phy_bank} == held[k]) held_reads[k]++;
      done = phy_cmd === CMD_WRITE && {phy_addr, phy_bank} == passing;
    end
    if (!done) bench_fail($sformatf("no WRITE of %06h within 400 PHY cycles of phy_ready", passing));

    late = fresh_in_bank(13);
    write_new(late);
    done = 0;
    for (int i = 0; i < 400 && !done; i++) begin
      phy_edge();
      foreach (held[k]) begin
        if (phy_cmd === CMD_READ && {phy_addr, phy_bank} == held[k]) held_reads[k]++;
        if (held_reads[k] == copies)
          bench_fail($sformatf("every READ of %06h, which holds a window write, came before the WRITE of %06h, taken after write %0d of 4 had issued",
                               held[k], late, position + 1));
      end
      done = phy_cmd === CMD_WRITE && {phy_addr, phy_bank} == late;
    end
    if (!done) bench_fail($sformatf("no WRITE of %06h within 400 PHY cycles of its request", late));
    $display("write %0d of 4 issued, then a late write issued with %0d, %0d and %0d of %0d READs left on the held writes",
             position + 1, copies - held_reads[0], copies - held_reads[1], copies - held_reads[2], copies);
    wait_quiet();
    checkpoint();
  endtask

  // While reads stay queued and staging stays above the high watermark, every
  // batch ends on its limit, so each run of batch_limit WRITEs must be
  // followed by at least min_reads READs.
  task automatic expect_read_quota(int reads, int writes);
    int batch_limit;
    int min_reads;
    int margin;
    int run_writes;
    int run_reads;
    int read_total;
    int write_total;
    int checked;
    bit limited;
    batch_limit = int'(shadow[REG_DRAIN][39:32]);
    min_reads = int'(shadow[REG_DRAIN][47:40]);
    margin = int'(shadow[REG_STREAM_LEAD][4:0]) + 4;
    run_writes = 0;
    run_reads = 0;
    read_total = 0;
    write_total = 0;
    checked = 0;
    limited = 0;
    device.ready_request = 1;
    while (reads - read_total > margin && writes - write_total - margin > int'(shadow[REG_DRAIN][24:16])) begin
      phy_edge();
      if (phy_cmd === CMD_WRITE) begin
        if (run_writes == 0 && limited) begin
          if (run_reads < min_reads)
            bench_fail($sformatf("WRITE after %0d READs that followed a batch of %0d WRITEs, min_reads %0d",
                                 run_reads, batch_limit, min_reads));
          checked++;
        end
        run_writes++;
        write_total++;
        run_reads = 0;
        if (run_writes > batch_limit)
          bench_fail($sformatf("%0d WRITEs in a row with reads queued, batch_limit %0d", run_writes, batch_limit));
      end else if (phy_cmd === CMD_READ) begin
        if (run_writes > 0) limited = run_writes == batch_limit;
        run_writes = 0;
        run_reads++;
        read_total++;
      end
    end
    if (checked < 5) bench_fail($sformatf("only %0d limited batches seen before the reads ran out", checked));
    $display("read quota: %0d limited batches, each followed by at least %0d READs", checked, min_reads);
  endtask

  task automatic test_starvation();
    bit [23:0] flagged [$];

    step("R4: every window write flagged while staging is above the high watermark");
    for (int round = 0; round < 2; round++) begin
      if (round == 0) stall_stream();
      flagged.delete();
      for (int i = 0; i < 4; i++) begin
        flagged.push_back(fresh_in_bank(6));
        read(flagged[i]);
      end
      foreach (flagged[i]) write_new(flagged[i]);
      for (int i = 0; i < 40; i++) write_new(fresh_address());
      foreach (flagged[i]) read(flagged[i]);
      wait_offered();
      wait_core(200);
      set_ready(1);
      wait_quiet();
      checkpoint();
    end

    step("write after read in every bank, one write in each window slot");
    for (int bank = 0; bank < 16; bank++) begin
      bit [23:0] pair [4];
      stall_stream();
      foreach (pair[k]) begin
        pair[k] = fresh_in_bank(bank);
        read(pair[k]);
      end
      foreach (pair[k]) write_new(pair[k]);
      for (int i = 0; i < 30; i++) write_new(fresh_address());
      wait_offered();
      wait_core(100);
      set_ready(1);
      wait_quiet();
      checkpoint();
    end

    // A slot takes the banks in turn, from bank 4s, over the rounds in which it
    // holds a write, so 22 rounds give every slot every bank.
    step("write after read at every position of every bank queue, in every window slot");
    set_register(REG_DRAIN, 64'h0000_04FF_0018_0008);
    for (int round = 0; round < 6; round++)
      for (int filler_slot = 0; filler_slot < 4; filler_slot++) begin
        int slot_bank [4];
        int order [4];
        for (int s = 0; s < 4; s++) begin
          order[s] = 3 * round + (s > filler_slot ? filler_slot : filler_slot - 1);
          slot_bank[s] = (order[s] + 4 * s) % 16;
        end
        if (order[(filler_slot + 1) % 4] < 16 || order[(filler_slot + 3) % 4] < 16)
          war_every_position(filler_slot, slot_bank);
      end
    set_register(REG_DRAIN, RESET_VALUE[REG_DRAIN]);

    step("a write taken behind three held window writes, the fourth issued from each place");
    set_register(REG_DRAIN, 64'h0000_0110_0001_0000);
    set_register(REG_DEV_TIMING, {shadow[REG_DEV_TIMING][63:4], 4'd15});
    for (int position = 0; position < 4; position++) write_past_held_window(position);
    set_register(REG_DEV_TIMING, RESET_VALUE[REG_DEV_TIMING]);
    set_register(REG_DRAIN, RESET_VALUE[REG_DRAIN]);

    step("write batches with a read queued in every bank and none flagged");
    stall_stream();
    for (int b = 0; b < 16; b++) read(fresh_in_bank(b));
    for (int i = 0; i < 40; i++) write_new(fresh_address());
    wait_offered();
    wait_core(100);
    expect_batch_without_reads(int'(shadow[REG_DRAIN][39:32]));
    wait_quiet();
    checkpoint();

    // With no batch limit and a low watermark of 0 the batch drains staging.
    // The writes share two banks, so tRC leaves idle cycles in which a read
    // could be picked, and every bank queue holds reads deep into its entries.
    set_register(REG_DRAIN, 64'h0000_04FF_0018_0000);
    stall_stream();
    for (int b = 0; b < 16; b++)
      for (int k = 0; k < 12; k++) read(fresh_in_bank(b));
    for (int i = 0; i < 48; i++) write_new(fresh_in_bank(i % 2));
    wait_offered();
    wait_core(100);
    expect_batch_without_reads(40);
    wait_quiet();

    step("limited batches of 5 WRITEs, each followed by at least 7 READs");
    set_register(REG_DRAIN, 64'h0000_0705_0018_0008);
    set_ready(0);
    for (int k = 0; k < 10; k++)
      for (int b = 0; b < 16; b++) read(fresh_in_bank(b));
    for (int i = 0; i < 120; i++) write_new(fresh_address());
    wait_offered();
    wait_core(100);
    expect_read_quota(160, 120);
    wait_quiet();
    checkpoint();

    // With every read in one bank, tRC keeps a further READ from following
    // the last one of the quota before write mode returns, so each run of
    // READs is exactly as long as the quota allows.
    step("limited batches of 5 WRITEs with every queued read in bank 11");
    set_ready(0);
    for (int i = 0; i < 20; i++) read(fresh_in_bank(11));
    for (int i = 0; i < 120; i++) write_new(fresh_in_bank(i % 11));
    for (int i = 0; i < 50; i++) read(fresh_in_bank(11));
    wait_core(400);
    expect_read_quota(70, 120);
    wait_quiet();
    checkpoint();
    set_register(REG_DRAIN, RESET_VALUE[REG_DRAIN]);

    step("a steady write stream with one queued read");
    measure_read_wait(6, 600);
    set_register(REG_DRAIN, 64'h0000_0104_0018_0008);
    measure_read_wait(6, 600);
    set_register(REG_DRAIN, 64'h0000_0102_00F0_0010);
    measure_read_wait(3, 800);
    set_register(REG_DRAIN, RESET_VALUE[REG_DRAIN]);
    $display("FIGURE read_wait_max_ns %0.1f", stream_wait_worst_ns);
    checkpoint();
  endtask

  // RUN 5: CONFIGURATION
  task automatic traffic(int count, int banks);
    bit [23:0] recent [$];
    for (int i = 0; i < count; i++) begin
      int choice;
      bit [23:0] a;
      choice = random_below(10);
      a = (recent.size() > 0 && random_below(3) == 0) ? recent[random_below(recent.size())]
                                                     : fresh_in_bank(random_below(banks));
      if (choice < 5) read(a);
      else if (choice < 9) begin
        write_new(a);
        recent.push_back(a);
      end else idle(random_below(6));
    end
    wait_quiet();
  endtask

  // the sustained workload with the current registers: 500 PHY cycles of warm-up, then 4,000 measured
  task automatic measure_issue_rate(output real rate);
    device.measured_commands = 0;
    device.measure_first = device.cycle + 500;
    device.measure_after = device.measure_first + 4000;
    generator = WORKLOAD;
    while (device.cycle < device.measure_after) phy_edge();
    generator = NONE;
    rate = 100.0 * real'(device.measured_commands) / 4000.0;
    wait_quiet();
  endtask

  task automatic test_config();
    bit [23:0] a [3];
    bit [23:0] addresses [$];
    bit [6:0] set;
    int timings [7][2] = '{'{6, 13}, '{2, 3}, '{15, 16}, '{0, 31}, '{3, 4}, '{1, 1}, '{4, 10}};
    int leads [4] = '{3, 31, 5, 1};

    step("reset values, undefined numbers and ignored address bits");
    for (int r = 0; r < 9; r++) config_read(8'(r));
    config_read(8'd100);
    config_read(8'd255);
    wait_quiet();

    step("R5: a fence behind writes below the low watermark, then a new seed");
    foreach (a[i]) begin
      a[i] = fresh_address();
      write_new(a[i]);
    end
    config_write(REG_HASH_SEED, 64'h2A);
    foreach (a[i]) read(a[i]);
    config_read(REG_HASH_SEED);
    wait_quiet();
    foreach (a[i]) write_new(a[i]);
    foreach (a[i]) read(a[i]);
    set = 7'(random64());
    for (int i = 0; i < DIRECTORY_WAYS + 2; i++) begin
      addresses.push_back(fresh_in_set(set));
      write_new(addresses[i]);
    end
    foreach (addresses[i]) read(addresses[i]);
    config_write(REG_HASH_SEED, 64'h55);
    foreach (addresses[i]) read(addresses[i]);
    foreach (a[i]) read(a[i]);
    config_read(REG_HASH_SEED);
    wait_quiet();

    step("fence timing after the last read response");
    device.return_latency = 40;
    for (int i = 0; i < 24; i++) begin
      wait_core(random_below(40));
      read(fresh_in_bank(i % 16));
      if (i % 3 == 1) idle(random_below(20));
      config_write(REG_HASH_SEED, 64'(random_below(128)));
      config_read(REG_HASH_SEED);
      wait_quiet();
      if (last_response_cycle - previous_response_cycle != 16)
        bench_fail($sformatf("config read behind a fence answered %0d core cycles after the last read response, expected 16",
                             last_response_cycle - previous_response_cycle));
    end
    device.return_latency = 4;

    step("read-only, undefined and reserved bits");
    config_write(REG_QUIET_TIME, 64'h1234);
    config_write(REG_STATUS, 64'hFFFF_FFFF);
    config_write(8'd9, 64'h77);
    config_write(REG_STREAM_LEAD, 64'hFFFF_FFFF_FFFF_FF0C);
    for (int r = 0; r < 10; r++) config_read(8'(r));
    wait_quiet();
    set_register(REG_STREAM_LEAD, RESET_VALUE[REG_STREAM_LEAD]);

    step("DEV_TIMING with traffic, even and odd write latency");
    foreach (timings[i]) begin
      set_register(REG_DEV_TIMING, 64'(timings[i][1] << 8 | timings[i][0]));
      traffic(250, 3);
      traffic(150, 16);
      checkpoint();
    end

    step("STREAM_LEAD and DRAIN settings");
    foreach (leads[i]) begin
      set_register(REG_STREAM_LEAD, 64'(leads[i]));
      traffic(300, 16);
    end
    set_register(REG_STREAM_LEAD, RESET_VALUE[REG_STREAM_LEAD]);
    set_register(REG_DRAIN, 64'h0000_0101_0004_0002);
    traffic(300, 16);
    set_register(REG_DRAIN, 64'h0000_00FF_0100_00C8);
    traffic(400, 16);
    set_register(REG_DRAIN, 64'h0000_0000_0001_0000);
    traffic(200, 16);
    set_register(REG_DRAIN, RESET_VALUE[REG_DRAIN]);
    checkpoint();

    step("issue rate at both ends of the full-rate STREAM_LEAD range");
    begin
      real rate_longest;
      real rate_shortest;
      set_register(REG_STREAM_LEAD, 64'd31);
      measure_issue_rate(rate_longest);
      set_register(REG_STREAM_LEAD, 64'd6);
      measure_issue_rate(rate_shortest);
      set_register(REG_STREAM_LEAD, RESET_VALUE[REG_STREAM_LEAD]);
      $display("issue rate %0.1f%% at STREAM_LEAD 31, %0.1f%% at 6", rate_longest, rate_shortest);
      if (rate_shortest < 85.0 || rate_shortest < rate_longest - 2.0)
        bench_fail($sformatf("issue rate %0.1f%% at STREAM_LEAD 6 against %0.1f%% at 31, not the full rate",
                             rate_shortest, rate_longest));
    end

    step("a burst with no READ outstanding");
    wait_quiet();
    wait_core(50);
    device.stray_request = 1;
    wait_core(100);
    strays_settled = device.stray_count;
    if (strays_settled != 1) bench_fail("the device model did not send its stray burst");
    config_read(REG_STATUS);
    traffic(50, 16);
    config_write(REG_HASH_SEED, shadow[REG_HASH_SEED]);
    config_read(REG_STATUS);
    wait_quiet();
    for (int r = 0; r < REGISTER_COUNT; r++) config_read(8'(r));
    wait_quiet();
  endtask

  // RUN 6: ECC
  function automatic bit [143:0] flip(int first, int second = -1, int third = -1);
    bit [143:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    if (second >= 0) mask[second] = 1'b1;
    if (third >= 0) mask[third] = 1'b1;
    return mask;
  endfunction

  task automatic faulty_read(bit [143:0] mask, bit [23:0] address = '1);
    if (address == '1) address = fresh_address();
    device.fault_mask[address] = mask;
    read(address);
  endtask

  task automatic test_ecc();
    bit [23:0] a;
    int single_in_word0;
    int double_in_word0;
    int positions [9] = '{0, 1, 31, 55, 56, 63, 64, 67, 71};

    step("single errors in data and check bits of each codeword");
    foreach (positions[i]) begin
      faulty_read(flip(positions[i]));
      faulty_read(flip(72 + positions[i]));
    end
    faulty_read(flip(5, 72 + 9));
    faulty_read(flip(70, 72 + 66));

    step("double errors");
    faulty_read(flip(3, 40));
    faulty_read(flip(0, 64));
    faulty_read(flip(64, 65));
    faulty_read(flip(72 + 10, 72 + 11));
    faulty_read(flip(72 + 63, 72 + 71));
    faulty_read(flip(8, 9, 72 + 20));
    faulty_read(flip(72 + 8, 72 + 9, 20));
    wait_quiet();

    step("random single and double errors, back to back with clean reads");
    for (int i = 0; i < 40; i++) begin
      int first;
      int second;
      first = random_below(72);
      do second = random_below(72); while (second == first);
      single_in_word0 = random_below(2);
      double_in_word0 = random_below(2);
      faulty_read(flip(single_in_word0 ? first : 72 + first));
      read(fresh_address());
      faulty_read(flip(double_in_word0 ? first : 72 + first, double_in_word0 ? second : 72 + second));
    end
    wait_quiet();

    step("a written word, corrected after it reached the device");
    for (int i = 0; i < 8; i++) begin
      a = fresh_address();
      write_new(a);
      checkpoint();
      faulty_read(flip(random_below(144)), a);
      read(a);
      wait_quiet();
      device.fault_mask.delete(a);
    end

    step("exact counts after a fence");
    checkpoint();
    config_read(REG_STATUS);
    wait_quiet();
    $display("ECC: %0d corrected and %0d uncorrectable responses", corrected_responses, uncorrectable_responses);
  endtask

  // TEST MODE
  // test_mode is switched only while both functional clocks are low, so the
  // root muxes make no short pulse.
  task automatic set_test_mode(bit value);
    do begin
      @(negedge core_clk);
      #(0.01);
    end while (phy_clk !== 1'b0);
    test_mode = value;
  endtask

  // with test_mode set and scan_clk stopped, no flop of either domain may move
  task automatic expect_frozen_in_test_mode();
    logic [1:0] command;
    logic write_valid;
    logic ready;
    logic channel_reset;
    set_ready(0);
    for (int b = 0; b < 16; b++) read(fresh_in_bank(b));
    wait_offered();
    wait_core(100);
    set_test_mode(1);
    command = phy_cmd;
    write_valid = phy_wdata_valid;
    ready = cl_req_ready;
    channel_reset = cl_chan_reset;
    device.ready_request = 1;
    repeat (40) begin
      phy_edge();
      if (phy_cmd !== command || phy_wdata_valid !== write_valid || cl_req_ready !== ready ||
          cl_chan_reset !== channel_reset || cl_rsp_valid !== 1'b0)
        bench_fail("a port register moved while test_mode held both clock roots on a stopped scan_clk");
    end
    device.ready_request = 0;
    wait_phy(3);
    set_test_mode(0);
    set_ready(1);
    wait_quiet();
    checkpoint();
  endtask

  // RUN 7: REFRESH AND PHY_READY
  task automatic test_refresh_phy_ready();
    int counted [16];
    int low_cycles [7] = '{1, 2, 3, 7, 40, 300, 900};

    step("idle at the default interval");
    wait_core(int'(16.0 * 562.0 * 1.1));

    step("idle at a short interval");
    set_register(REG_REFRESH, 64'h1_0280);
    foreach (counted[b]) counted[b] = device.refresh_per_bank[b];
    wait_core(3 * 640);
    foreach (counted[b])
      if (device.refresh_per_bank[b] - counted[b] < 2)
        bench_fail($sformatf("bank %0d got %0d AREFs in three idle refresh intervals", b, device.refresh_per_bank[b] - counted[b]));

    step("enable cleared");
    set_register(REG_REFRESH, 64'h0_0280);
    wait_core(700);
    foreach (counted[b]) counted[b] = device.refresh_per_bank[b];
    wait_core(1400);
    foreach (counted[b])
      if (device.refresh_per_bank[b] != counted[b]) bench_fail("AREF issued with refresh disabled");
    set_register(REG_REFRESH, 64'h1_0280);

    step("refresh under traffic, phy_ready low in mid-traffic");
    build_hot_addresses();
    generator = MIX;
    foreach (low_cycles[i]) begin
      wait_core(300 + random_below(200));
      device.ready_request = 0;
      wait_phy(low_cycles[i]);
      device.ready_request = 1;
    end
    wait_core(400);
    generator = NONE;
    wait_quiet();
    set_register(REG_REFRESH, RESET_VALUE[REG_REFRESH]);
    checkpoint();

    step("a fence that waits on slow read data while refresh requests are held");
    set_register(REG_REFRESH, 64'h1_0050);
    device.return_latency = 40;
    for (int i = 0; i < 4; i++) read(fresh_in_bank(i));
    checkpoint();
    device.return_latency = 4;
    set_register(REG_REFRESH, RESET_VALUE[REG_REFRESH]);

    step("test mode with scan_clk stopped, commands held and phy_ready rising");
    expect_frozen_in_test_mode();
  endtask

  // RUNS 8 TO 10: RESETS
  // Every request of the replay list reads an address only after writing it,
  // or reads one that is never written, so its responses do not depend on
  // what earlier traffic left in the device.
  function automatic void build_replay_requests();
    bit [23:0] written [$];
    for (int i = 0; i < 72; i++) begin
      written.push_back(fresh_address());
      write_new(written[i]);
      read(written[i]);
      if (i >= 3) read(written[i - 3]);
      if (i % 4 == 0) read(fresh_in_bank(i % 16));
      if (i % 9 == 8) idle(1 + random_below(6));
      if (i == 40) begin
        config_write(REG_DRAIN, 64'h0000_0204_0010_0004);
        config_read(REG_DRAIN);
      end
    end
    for (int i = 0; i < 24; i++) write_new(written[random_below(written.size())]);
    foreach (written[i]) if (i % 5 == 0) read(written[i]);
    config_read(REG_STATUS);
    replay_requests = requests;
    requests.delete();
  endfunction

  function automatic longint clock_pattern_ps();
    longint core_ps;
    longint phy_ps;
    longint divisor;
    longint remainder;
    core_ps = longint'(core_period_ns * 1000.0);
    phy_ps = longint'(phy_period_ns * 1000.0);
    divisor = core_ps;
    remainder = phy_ps;
    while (remainder != 0) begin
      longint next;
      next = divisor % remainder;
      divisor = remainder;
      remainder = next;
    end
    return core_ps / divisor * phy_ps;
  endfunction

  // The pins are released a whole number of clock patterns after the
  // reference release, so both clocks stand at the same phase and the ports
  // must repeat the reference cycle for cycle. The reference is taken with
  // the channel idle.
  task automatic replay_after_reset(bit core_pin, bit phy_pin, bit reference, string what);
    real now_ns;
    longint now_ps;
    longint release_ps;
    longint pattern_ps;
    int responses;
    pattern_ps = clock_pattern_ps();

    device.return_latency = 4;
    #(0.2);
    if (core_pin) core_rst_n = 1'b0;
    if (phy_pin) phy_rst_n = 1'b0;
    // $realtime goes through a real variable, because inside the cast the
    // simulator truncated it to whole nanoseconds
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    release_ps = now_ps + 100_000;
    if (!reference) release_ps = replay_release_ps + (release_ps - replay_release_ps + pattern_ps - 1) / pattern_ps * pattern_ps;
    for (int i = 0; i < 20 && !in_channel_reset; i++) core_edge();
    if (!in_channel_reset) bench_fail("cl_chan_reset did not rise within 20 cycles of a reset pulse");
    // requests left over from the traffic are withdrawn, since none can be taken in reset
    requests.delete();
    idle_left = 0;
    foreach (replay_requests[i]) requests.push_back(replay_requests[i]);
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    #(real'(release_ps - now_ps) / 1000.0);
    if (reference) begin
      replay_release_ps = release_ps;
      reference_core.delete();
      reference_phy.delete();
    end else begin
      replay_core.delete();
      replay_phy.delete();
    end
    replay_into_reference = reference;
    replay_recording = 1;
    core_rst_n = 1'b1;
    phy_rst_n = 1'b1;
    wait (!replay_recording);
    wait_quiet();
    checkpoint();
    if (reference) return;

    if (replay_core.size() != reference_core.size() || replay_phy.size() != reference_phy.size())
      bench_fail($sformatf("%s replay: %0d core and %0d PHY cycles recorded, reference %0d and %0d",
                           what, replay_core.size(), replay_phy.size(), reference_core.size(), reference_phy.size()));
    foreach (replay_core[i])
      if (replay_core[i] != reference_core[i])
        bench_fail($sformatf("%s replay: core cycle %0d after the release gave ready %b valid %b chan_reset %b status %0d data %032h, reference ready %b valid %b chan_reset %b status %0d data %032h",
                             what, i, replay_core[i].ready, replay_core[i].response, replay_core[i].channel_reset,
                             replay_core[i].status, replay_core[i].data, reference_core[i].ready,
                             reference_core[i].response, reference_core[i].channel_reset, reference_core[i].status,
                             reference_core[i].data));
    foreach (replay_phy[i])
      if (replay_phy[i] != reference_phy[i])
        bench_fail($sformatf("%s replay: PHY cycle %0d after the release gave cmd %0d bank %0d addr %05h wdata_valid %b, reference cmd %0d bank %0d addr %05h wdata_valid %b",
                             what, i, replay_phy[i].command, replay_phy[i].bank, replay_phy[i].address,
                             replay_phy[i].write_valid, reference_phy[i].command, reference_phy[i].bank,
                             reference_phy[i].address, reference_phy[i].write_valid));
    responses = 0;
    foreach (reference_core[i]) if (reference_core[i].response) responses++;
    if (!failed)
      $display("%s replay: %0d core and %0d PHY cycles match the reference, %0d responses", what,
               replay_core.size(), replay_phy.size(), responses);
  endtask

  task automatic reset_in_traffic(bit core_pin, bit phy_pin, int latency, string what);
    bit [23:0] old;
    device.return_latency = latency;
    generator = MIX;
    wait_core(1200 + random_below(300));
    generator = NONE;
    old = hot[0];
    reset_seen_after(core_pin, phy_pin, core_pin ? 3.0 * core_period_ns : 2.0 * phy_period_ns);
    read(old);
    write_new(old);
    read(old);
    expect_first_take(what);
    device.return_latency = 4;
    generator = MIX;
    wait_core(1200);
    generator = NONE;
    wait_quiet();
    checkpoint();
    // bursts of READs from before the reset arrive in the quiet time and are not counted
    config_read(REG_STATUS);
    wait_quiet();
    $display("%s: recovered, first request taken at the edge where cl_req_ready rose", what);

    device.return_latency = latency;
    generator = MIX;
    wait_core(600 + random_below(300));
    generator = NONE;
    replay_after_reset(core_pin, phy_pin, 0, what);
  endtask

  task automatic test_core_reset();
    build_hot_addresses();
    build_replay_requests();
    replay_after_reset(1, 1, 1, "reference");
    reset_in_traffic(1, 0, 40, "core reset");
    reset_in_traffic(1, 0, 4, "core reset");
    reset_in_traffic(1, 1, 30, "both resets");
  endtask

  task automatic test_phy_reset();
    build_hot_addresses();
    build_replay_requests();
    replay_after_reset(1, 1, 1, "reference");
    reset_in_traffic(0, 1, 40, "PHY reset");
    reset_in_traffic(0, 1, 4, "PHY reset");
  endtask

  task automatic idle_reset(bit core_pin, bit phy_pin, bit hold_staged, string what);
    bit [23:0] old [$];
    // with no read queued the writes would drain, so a stalled read keeps them staged
    if (hold_staged) stall_stream();
    for (int i = 0; i < 6; i++) begin
      old.push_back(fresh_address());
      write_new(old[i]);
    end
    read(old[0]);
    read(old[5]);
    wait_offered();
    wait_core(300);
    reset_seen_after(core_pin, phy_pin, core_pin ? 0.5 * core_period_ns : 0.5 * phy_period_ns);
    write_new(fresh_address());
    expect_first_take(what);
    set_ready(1);
    for (int i = 0; i < 6; i++) write_new(fresh_address());
    foreach (old[i]) read(old[i]);
    wait_quiet();
    checkpoint();
    $display("%s with the channel idle: old addresses read the device content", what);
  endtask

  task automatic test_reset_idle();
    idle_reset(1, 0, 1, "core reset");
    idle_reset(0, 1, 1, "PHY reset");
    idle_reset(1, 0, 0, "core reset");
    idle_reset(0, 1, 0, "PHY reset");
    step("pulses shorter than a clock period, at many phases, with a READ held in the command path");
    for (int i = 0; i < 32; i++) begin
      set_ready(0);
      read(fresh_in_bank(i % 16));
      wait_offered();
      wait_core(60 + i);
      reset_seen_after(i % 2 == 0, i % 2 == 1, 0.3 * core_period_ns);
      wait_recovered();
      set_ready(1);
      read(fresh_in_bank(i % 16));
      read(fresh_in_bank((i + 3) % 16));
      wait_quiet();
    end
    checkpoint();

    step("the same with a bank queue held full of reads");
    stall_stream();
    for (int i = 0; i < 12; i++) read(fresh_in_bank(4));
    wait_offered();
    wait_core(300);
    reset_seen_after(1, 0, core_period_ns);
    wait_recovered();
    set_ready(1);
    for (int i = 0; i < 12; i++) read(fresh_in_bank(4));
    wait_quiet();
    checkpoint();
  endtask

  // RUN 11: READ RETURN LATENCY
  task automatic test_return_latency();
    real bound_ns;
    real worst_ns;
    real best_ns;
    int phase_bins [8];
    int covered;
    bound_ns = 2.0 * phy_period_ns + 6.0 * core_period_ns;
    worst_ns = 0.0;
    best_ns = 1.0e9;
    foreach (phase_bins[i]) phase_bins[i] = 0;

    // Bad input: an earlier read waits out tRC in a busy bank, so the measured
    // read's response waits for it in the return order.
    if (earlier_read) set_register(REG_DEV_TIMING, {shadow[REG_DEV_TIMING][63:4], 4'd15});

    for (int i = 0; i < 96; i++) begin
      real sample_time;
      real sample_phase;
      real latency;
      int bursts;
      wait_quiet();
      wait_core(5 + random_below(40));
      burst_sample_time.delete();
      burst_sample_phase.delete();
      if (earlier_read) begin
        read(fresh_in_bank((i + 1) % 16));
        read(fresh_in_bank((i + 1) % 16));
      end
      read(fresh_in_bank(i % 16));
      wait_quiet();
      bursts = earlier_read ? 3 : 1;
      if (burst_sample_time.size() != bursts) bench_fail($sformatf("latency: expected %0d bursts", bursts));
      sample_time = burst_sample_time[bursts / 2];
      sample_phase = burst_sample_phase[bursts / 2];
      // previous_core_edge was the edge that launched the response when the checker ran
      latency = response_launch_time - sample_time;
      phase_bins[int'($floor(sample_phase * 8.0)) % 8]++;
      if (latency > worst_ns) worst_ns = latency;
      if (latency < best_ns) best_ns = latency;
      if (latency > bound_ns)
        bench_fail($sformatf("read return took %0.3f ns at phase %0.2f, bound %0.3f ns", latency, sample_phase, bound_ns));
    end
    covered = 0;
    foreach (phase_bins[i]) if (phase_bins[i] > 0) covered++;
    $display("read return: %0.3f to %0.3f ns over %0d of 8 phase bins, bound %0.3f ns", best_ns, worst_ns, covered, bound_ns);
    $display("FIGURE return_latency_max_ns %0.3f", worst_ns);
    if (covered < 8) bench_fail($sformatf("latency sweep covered only %0d of 8 clock phase phase_bins", covered));
  endtask

  // RUN 12: RANDOM MIX
  task automatic test_random();
    build_hot_addresses();
    for (int round = 0; round < 12; round++) begin
      int action;
      generator = MIX;
      wait_core(800 + random_below(800));
      action = random_below(6);
      case (action)
        0: begin
          device.ready_request = 0;
          wait_phy(1 + random_below(200));
          device.ready_request = 1;
        end
        1: config_write(REG_HASH_SEED, 64'(random_below(128)));
        2: begin
          int low;
          int high;
          int min_reads;
          int batch_limit;
          low = random_below(32);
          high = low + 1 + random_below(64);
          min_reads = 1 + random_below(8);
          batch_limit = 1 + random_below(32);
          config_write(REG_DRAIN, {16'd0, 8'(min_reads), 8'(batch_limit), 7'd0, 9'(high), 7'd0, 9'(low)});
        end
        3: begin
          int rl;
          int trc;
          generator = NONE;
          wait_quiet();
          rl = random_below(32);
          trc = random_below(16);
          set_register(REG_DEV_TIMING, {51'd0, 5'(rl), 4'd0, 4'(trc)});
        end
        4: config_write(REG_STREAM_LEAD, 64'(random_below(32)));
        default: begin
          generator = NONE;
          wait_quiet();
          checkpoint();
        end
      endcase
    end
    generator = NONE;
    wait_quiet();
    set_register(REG_DEV_TIMING, RESET_VALUE[REG_DEV_TIMING]);
    checkpoint();
  endtask

  // RUN 13: BURSTS WITH NO READ OUTSTANDING
  // Once junk stops and its last burst has been counted, a fence and a STATUS
  // read must show exactly the bursts sent.
  task automatic junk_settled(string what);
    wait_quiet();
    device.junk_bursts = 0;
    wait_core(50);
    strays_settled = device.stray_count;
    if (strays_settled > 65535) bench_fail("more junk bursts than STATUS.dropped can count");
    checkpoint();
    config_read(REG_STATUS);
    wait_quiet();
    $display("%s: %0d junk bursts dropped in all", what, strays_settled);
  endtask

  task automatic test_junk_burst();
    int latencies [4] = '{23, 1, 4, 40};
    build_hot_addresses();

    // Junk stops two PHY cycles before phy_ready rises, so none is next to a READ.
    step("junk in every cycle while the command stream is held");
    set_ready(0);
    device.junk_percent = 100;
    device.junk_bursts = 1;
    for (int b = 0; b < 16; b++) read(fresh_in_bank(b));
    wait_offered();
    wait_core(200);
    device.junk_bursts = 0;
    wait_phy(2);
    set_ready(1);
    junk_settled("held stream");

    foreach (latencies[i]) begin
      device.return_latency = latencies[i];

      step($sformatf("single reads into an idle channel, junk in every free cycle, return latency %0d", latencies[i]));
      device.junk_percent = 100;
      device.junk_bursts = 1;
      for (int k = 0; k < 24; k++) begin
        wait_quiet();
        wait_core(random_below(40));
        read(fresh_in_bank(k % 16));
        if (k % 2 == 1) begin
          idle(random_below(30));
          read(fresh_in_bank((k + 5) % 16));
          read(fresh_in_bank((k + 9) % 16));
        end
      end
      junk_settled("single reads");

      step($sformatf("mixed traffic, junk in half the free cycles, return latency %0d", latencies[i]));
      device.junk_percent = 50;
      device.junk_bursts = 1;
      generator = MIX;
      wait_core(1500);
      generator = NONE;
      junk_settled("mixed traffic");
    end
    device.return_latency = 4;
  endtask

  // RUN 14: REFRESH UNDER CONFIG REQUESTS
  // How soon a new interval takes over is not specified, so the watch keeps
  // the looser limit for one old period after the change, with the channel
  // idle.
  task automatic change_refresh_interval(int interval);
    real old_limit;
    int old_period;
    old_limit = device.refresh_limit_ns;
    old_period = 16 * (int'(shadow[REG_REFRESH][15:0]) >> 4);
    set_register(REG_REFRESH, {47'd0, 1'b1, 16'(interval)});
    if (old_limit > device.refresh_limit_ns) device.refresh_limit_ns = old_limit;
    wait_core(old_period + 16 * (interval >> 4));
    update_refresh_watch();
    device.reset_ages();
  endtask

  // Every bank must keep within the watch's limit throughout, and get at least
  // one AREF less than the whole periods in the stream.
  task automatic refresh_under_config(generator_t kind, int gap, int cycles);
    int counted [16];
    longint first_cycle;
    int period;
    int least;
    int fewest;
    string stream;
    period = 16 * (int'(shadow[REG_REFRESH][15:0]) >> 4);
    least = cycles / period - 1;
    if (kind == CONFIG_WRITES) stream = "config writes";
    else stream = "config write and STATUS read pairs";
    step($sformatf("%s with %0d idle cycles, interval %0d, %0d core cycles",
                   stream, gap, int'(shadow[REG_REFRESH][15:0]), cycles));
    foreach (counted[b]) counted[b] = device.refresh_per_bank[b];
    first_cycle = core_cycle;
    config_gap = gap;
    generator = kind;
    while (core_cycle - first_cycle < cycles) core_edge();
    generator = NONE;
    fewest = cycles;
    foreach (counted[b]) begin
      int count;
      count = device.refresh_per_bank[b] - counted[b];
      if (count < fewest) fewest = count;
      if (count < least)
        bench_fail($sformatf("bank %0d got %0d AREFs in %0d core cycles of config requests, at least %0d expected at interval %0d",
                             b, count, cycles, least, int'(shadow[REG_REFRESH][15:0])));
    end
    $display("fewest AREFs to a bank %0d, at least %0d expected", fewest, least);
    wait_quiet();
    checkpoint();
  endtask

  task automatic test_refresh_config();
    int intervals [2] = '{400, 80};
    refresh_under_config(CONFIG_WRITES, 0, 36000);
    refresh_under_config(CONFIG_PAIRS, 1, 36000);
    foreach (intervals[i]) begin
      int cycles;
      change_refresh_interval(intervals[i]);
      cycles = 8 * 16 * (intervals[i] >> 4);
      if (cycles < 1500) cycles = 1500;
      for (int gap = 0; gap < 3; gap++) begin
        refresh_under_config(CONFIG_WRITES, gap, cycles);
        refresh_under_config(CONFIG_PAIRS, gap, cycles);
      end
    end
    set_register(REG_REFRESH, RESET_VALUE[REG_REFRESH]);
  endtask

  // RUN 15: RESET ASSERTED DURING A TRANSFER
  typedef enum {RESPONSE, COMMAND, WRITE_DATA} transfer_t;

  function automatic bit transfer_on_ports(transfer_t kind);
    case (kind)
      RESPONSE: return cl_rsp_valid === 1'b1;
      COMMAND: return phy_cmd === CMD_READ || phy_cmd === CMD_WRITE || phy_cmd === CMD_AREF;
      default: return phy_wdata_valid === 1'b1;
    endcase
  endfunction

  function automatic bit ports_in_reset();
    return cl_req_ready === 1'b0 && cl_rsp_valid === 1'b0 && cl_chan_reset === 1'b1 &&
           phy_cmd === CMD_NOP && phy_wdata_valid === 1'b0;
  endfunction

  function automatic string port_values();
    return $sformatf("cl_req_ready %b cl_rsp_valid %b cl_chan_reset %b phy_cmd %0d phy_wdata_valid %b",
                     cl_req_ready, cl_rsp_valid, cl_chan_reset, phy_cmd, phy_wdata_valid);
  endfunction

  // within 30 ps of an edge of either clock, rising or falling
  function automatic bit near_clock_edge(real time_ns);
    real core_phase;
    real phy_phase;
    core_phase = time_ns - core_rise_time;
    core_phase -= $floor(core_phase / (core_period_ns / 2.0)) * (core_period_ns / 2.0);
    phy_phase = time_ns - phy_rise_time;
    phy_phase -= $floor(phy_phase / (phy_period_ns / 2.0)) * (phy_period_ns / 2.0);
    return core_phase < 0.03 || core_phase > core_period_ns / 2.0 - 0.03 ||
           phy_phase < 0.03 || phy_phase > phy_period_ns / 2.0 - 0.03;
  endfunction

  // The pin falls between edges while the transfer is on the ports. The five
  // outputs must show their reset values 5 ps later, before any clock edge,
  // and at every edge of either clock until the channel has recovered.
  task automatic reset_during_transfer(bit core_pin, transfer_t kind, int latency, string what);
    bit [23:0] old;
    real cycle_end;
    real assert_time;
    real fraction;
    real width_ns;
    int edges;

    device.return_latency = latency;
    generator = MIX;
    wait_core(400 + random_below(300));
    // drawn here, because a draw after a phy_clk edge could race the port driver's
    fraction = real'(random_below(1000)) / 1000.0;
    edges = 0;
    do begin
      if (kind == RESPONSE) core_edge();
      else phy_edge();
      edges++;
      if (edges > 4000) bench_fail($sformatf("%s: no transfer on the ports in 4000 cycles of traffic", what));
    end while (!transfer_on_ports(kind));
    generator = NONE;

    cycle_end = kind == RESPONSE ? core_rise_time + core_period_ns : phy_rise_time + phy_period_ns;
    do begin
      assert_time = $realtime + 0.03 + fraction * (cycle_end - $realtime - 0.06);
      fraction += 0.382;
      fraction -= $floor(fraction);
    end while (near_clock_edge(assert_time));
    #(assert_time - $realtime);
    if (!transfer_on_ports(kind)) bench_fail($sformatf("%s: the transfer left the ports before the pin fell", what));

    if (core_pin) core_rst_n = 1'b0;
    else phy_rst_n = 1'b0;
    #(0.005);
    if (core_rise_time >= assert_time || phy_rise_time >= assert_time)
      bench_fail($sformatf("%s: a clock edge fell between the assertion and the check", what));
    if (!ports_in_reset())
      bench_fail($sformatf("%s: 5 ps after the pin fell at %0.3f ns, before any clock edge: %s",
                           what, assert_time, port_values()));

    width_ns = core_pin ? 3.0 * core_period_ns : 2.0 * phy_period_ns;
    fork
      begin
        #(width_ns);
        core_rst_n = 1'b1;
        phy_rst_n = 1'b1;
      end
    join_none
    old = hot[0];
    read(old);
    write_new(old);
    read(old);

    edges = 0;
    forever begin
      @(posedge core_clk or posedge phy_clk);
      #(0.005);
      if (core_rst_n && phy_rst_n && cl_chan_reset === 1'b0) break;
      if (!ports_in_reset())
        bench_fail($sformatf("%s: %s at the edge at %0.3f ns, %0.3f ns after the pin fell",
                             what, port_values(), $realtime - 0.005, $realtime - 0.005 - assert_time));
      edges++;
      if (edges > 2000) bench_fail($sformatf("%s: not recovered within 2000 clock edges", what));
    end
    expect_first_take(what);
    $display("%s: reset values from the assertion at %0.3f ns through %0d edges to recovery",
             what, assert_time, edges);

    device.return_latency = 4;
    generator = MIX;
    wait_core(1000);
    generator = NONE;
    wait_quiet();
    checkpoint();
    config_read(REG_STATUS);
    wait_quiet();
  endtask

  task automatic test_reset_edge();
    build_hot_addresses();
    reset_during_transfer(1, RESPONSE, 40, "core reset during a response");
    reset_during_transfer(0, COMMAND, 4, "PHY reset during a command");
    reset_during_transfer(1, WRITE_DATA, 30, "core reset during write data");
    reset_during_transfer(0, RESPONSE, 4, "PHY reset during a response");
    reset_during_transfer(1, COMMAND, 40, "core reset during a command");
    reset_during_transfer(0, WRITE_DATA, 4, "PHY reset during write data");
  endtask

  // RUN
  task automatic run_named(string name);
    case (name)
      "workload": test_workload();
      "ordering": test_ordering();
      "resources": test_resources();
      "starvation": test_starvation();
      "config": test_config();
      "ecc": test_ecc();
      "refresh_phy_ready": test_refresh_phy_ready();
      "core_reset": test_core_reset();
      "phy_reset": test_phy_reset();
      "reset_idle": test_reset_idle();
      "return_latency": test_return_latency();
      "random": test_random();
      "junk_burst": test_junk_burst();
      "refresh_config": test_refresh_config();
      "reset_edge": test_reset_edge();
      "case": run_case_file(case_path, 1);
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic run_test();
    if (read_latency_override > 0) device.return_latency = read_latency_override;
    if (test_name == "workload" && stream_lead < 0) generator = WORKLOAD;
    wait_core(20);
    core_rst_n = 1'b1;
    phy_rst_n = 1'b1;
    wait_recovered();
    if (test_name == "workload" && stream_lead >= 0) begin
      set_register(REG_STREAM_LEAD, 64'(stream_lead));
      $display("STREAM_LEAD %0d", int'(shadow[REG_STREAM_LEAD][4:0]));
      generator = WORKLOAD;
      device.measure_first = device.cycle + 500;
      device.measure_after = device.measure_first + 4000;
    end
    last_progress = $realtime;
    run_named(test_name);
    if (then_name != "") begin
      generator = NONE;
      wait_quiet();
      checkpoint();
      run_named(then_name);
    end
    generator = NONE;
    wait_quiet();
    checkpoint();
    if (expected.size() != 0 || requests.size() != 0) bench_fail("requests or responses left at the end");
    $display("%0d requests taken, %0d responses, %0d READ, %0d WRITE, %0d AREF",
             taken_count, response_count, device.read_count, device.write_count, device.refresh_count);
    $display("FIGURE cycles %0d", core_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

endmodule
