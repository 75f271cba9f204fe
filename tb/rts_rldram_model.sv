`timescale 1ns/1ps

module rts_rldram_model
  import rts_tb_pkg::*;
(
  input  logic         phy_clk,
  input  logic         core_rst_n,
  input  logic         phy_rst_n,
  output logic         phy_ready,
  input  logic [1:0]   phy_cmd,
  input  logic [3:0]   phy_bank,
  input  logic [19:0]  phy_addr,
  input  logic         phy_wdata_valid,
  input  logic [143:0] phy_wdata,
  input  logic         phy_wdata_phase,
  output logic         phy_rdata_valid,
  output logic [143:0] phy_rdata
);

  // SETTINGS
  real period_ns = 1.876;
  int trc = 4;                 // PHY cycles
  int rl = 10;                 // tCK, WL = RL + 1
  int trc_check = 4;           // the smaller of old and new while a DEV_TIMING change is pending
  int return_latency = 4;      // PHY cycles from the READ's cycle to its burst
  int ready_allowance = 2;     // cycles after phy_ready falls in which a command may still appear
  bit checking = 0;

  // REFRESH WATCH
  bit refresh_check = 1;
  real refresh_limit_ns = 1.0e9;
  real refresh_age_ns [16];

  // STATE
  longint cycle = 0;
  bit ready_request = 1;
  int ready_low_cycles = 0;
  bit reset_window = 1;        // missing write data is excused
  bit pins_low = 1;
  int edges_in_reset = 0;
  longint quiet_until = 0;
  longint last_command [16];

  typedef struct {
    longint first;
    longint after;
    bit write;
  } burst_t;
  burst_t bursts [$];

  typedef struct {
    longint due;
    bit phase;
    bit [23:0] address;
    int id;
  } write_t;
  write_t pending_writes [$];
  bit [143:0] write_data [int];
  bit write_done [int];
  bit write_lost [int];
  int latest_write [bit [23:0]];
  int next_write_id = 0;

  bit [143:0] storage [bit [23:0]];
  bit undefined_word [bit [23:0]];
  bit [143:0] fault_mask [bit [23:0]];

  typedef struct {
    longint due;
    bit [23:0] address;
    int write_id;
    bit [143:0] data;
    bit [143:0] mask;
  } read_t;
  read_t pending_reads [$];

  typedef struct {
    bit [23:0] address;
    bit [127:0] data;
  } captured_t;
  captured_t captured [$];

  // own generator, so that the order of processes at one instant never changes the stimulus
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [143:0] random_burst();
    bit [63:0] lower;
    bit [63:0] middle;
    bit [15:0] upper;
    lower = next_random(random_state);
    middle = next_random(random_state);
    upper = 16'(next_random(random_state));
    return {upper, middle, lower};
  endfunction

  bit stray_request = 0;
  int stray_count = 0;

  // a junk burst in a share of the PHY cycles with no READ outstanding, one in three all zero
  bit junk_bursts = 0;
  int junk_percent = 100;

  // COUNTS
  int read_count = 0;
  int write_count = 0;
  int refresh_count = 0;
  int refresh_per_bank [16];
  int writes_to [bit [23:0]];
  longint measure_first = -1;
  longint measure_after = -1;
  int measured_commands = 0;

  initial begin
    phy_ready = 1'b0;
    phy_rdata_valid = 1'b0;
    phy_rdata = '0;
    for (int b = 0; b < 16; b++) begin
      last_command[b] = -1000;
      refresh_age_ns[b] = 0.0;
      refresh_per_bank[b] = 0;
    end
  end

  // CONTENT
  function automatic bit [143:0] content(bit [23:0] address);
    if (storage.exists(address)) return storage[address];
    return encode_burst(initial_content(address));
  endfunction

  function automatic bit is_undefined(bit [23:0] address);
    return undefined_word.exists(address);
  endfunction

  function automatic void set_timing(int new_trc, int new_rl);
    trc = new_trc;
    rl = new_rl;
    trc_check = new_trc;
  endfunction

  function automatic void reset_ages();
    for (int b = 0; b < 16; b++) refresh_age_ns[b] = 0.0;
  endfunction

  // RESET PINS
  always @(negedge core_rst_n or negedge phy_rst_n) begin
    reset_window = 1;
    pins_low = 1;
    edges_in_reset = 0;
  end

  always @(posedge core_rst_n or posedge phy_rst_n) begin
    if (core_rst_n && phy_rst_n && pins_low) begin
      pins_low = 0;
      quiet_until = cycle + QUIET_CYCLES;
      trc = RESET_VALUE[REG_DEV_TIMING][3:0];
      rl = RESET_VALUE[REG_DEV_TIMING][12:8];
      trc_check = trc;
      reset_ages();
      checking = 1;
    end
  end

  // BUS OCCUPANCY
  function automatic void add_burst(longint first, bit write);
    burst_t incoming;
    string kind;
    string other;
    incoming.first = first;
    incoming.after = first + 2;
    incoming.write = write;
    kind = write ? "write" : "read";
    foreach (bursts[i]) begin
      other = bursts[i].write ? "write" : "read";
      if (incoming.first < bursts[i].after && bursts[i].first < incoming.after)
        bench_fail($sformatf("device: %s burst at tCK %0d collides with %s burst at tCK %0d",
                             kind, first, other, bursts[i].first));
      else if (incoming.write != bursts[i].write &&
               ((incoming.first >= bursts[i].after && incoming.first < bursts[i].after + 1) ||
                (bursts[i].first >= incoming.after && bursts[i].first < incoming.after + 1)))
        bench_fail($sformatf("device: no 1 tCK turnaround between %s burst at tCK %0d and %s burst at tCK %0d",
                             kind, first, other, bursts[i].first));
    end
    while (bursts.size() > 0 && bursts[0].after + 4 < first) void'(bursts.pop_front());
    bursts.push_back(incoming);
  endfunction

  // PHY CYCLE
  always @(posedge phy_clk) begin
    bit [1:0] command;
    bit [23:0] address;
    bit write_due;
    cycle++;
    command = phy_cmd;
    address = {phy_addr, phy_bank};

    if (phy_ready === 1'b1) ready_low_cycles = 0;
    else ready_low_cycles++;

    if (pins_low) edges_in_reset++;
    if (reset_window && !pins_low && cycle >= quiet_until) reset_window = 0;

    // RESET VALUES
    if (checking && pins_low && edges_in_reset >= 2 && (phy_cmd !== CMD_NOP || phy_wdata_valid !== 1'b0))
      bench_fail("device: phy_cmd or phy_wdata_valid active during reset");

    // WRITE DATA
    write_due = 0;
    for (int i = 0; i < pending_writes.size(); i++) begin
      if (pending_writes[i].due == cycle) begin
        write_t entry;
        entry = pending_writes[i];
        pending_writes.delete(i);
        write_due = 1;
        if (phy_wdata_valid === 1'b1) begin
          if (phy_wdata_phase !== entry.phase)
            bench_fail($sformatf("device: phy_wdata_phase %b for WL %0d", phy_wdata_phase, rl + 1));
          if (!burst_is_codeword(phy_wdata))
            bench_fail($sformatf("device: write data to %06h is not a Hsiao codeword: %036h", entry.address, phy_wdata));
          write_data[entry.id] = phy_wdata;
          storage[entry.address] = phy_wdata;
          if (undefined_word.exists(entry.address)) undefined_word.delete(entry.address);
          begin
            captured_t record;
            record.address = entry.address;
            record.data = {phy_wdata[135:72], phy_wdata[63:0]};
            captured.push_back(record);
          end
        end else if (reset_window) begin
          write_lost[entry.id] = 1;
          undefined_word[entry.address] = 1;
        end else begin
          bench_fail($sformatf("device: no write data in cycle %0d for WRITE to %06h", cycle, entry.address));
        end
        write_done[entry.id] = 1;
        if (latest_write.exists(entry.address) && latest_write[entry.address] == entry.id)
          latest_write.delete(entry.address);
        break;
      end
    end
    if (!write_due && checking && phy_wdata_valid === 1'b1)
      bench_fail($sformatf("device: phy_wdata_valid in cycle %0d with no WRITE due", cycle));

    // COMMAND
    if (checking && command != CMD_NOP) begin
      if (cycle < quiet_until)
        bench_fail($sformatf("device: command %0d during the quiet time after reset", command));
      if (ready_low_cycles > ready_allowance)
        bench_fail($sformatf("device: command %0d %0d cycles after phy_ready fell", command, ready_low_cycles));
      if (cycle - last_command[phy_bank] < trc_check)
        bench_fail($sformatf("device: tRC on bank %0d, commands %0d cycles apart (tRC %0d)",
                             phy_bank, cycle - last_command[phy_bank], trc_check));
      last_command[phy_bank] = cycle;
      if (cycle >= measure_first && cycle < measure_after && (command == CMD_READ || command == CMD_WRITE))
        measured_commands++;
    end

    if (checking && command == CMD_WRITE) begin
      write_t entry;
      add_burst(2 * cycle + rl + 1, 1);
      entry.due = cycle + (rl + 1) / 2;
      entry.phase = (rl + 1) % 2;
      entry.address = address;
      entry.id = next_write_id++;
      pending_writes.push_back(entry);
      write_done[entry.id] = 0;
      latest_write[address] = entry.id;
      write_count++;
      writes_to[address] = writes_to.exists(address) ? writes_to[address] + 1 : 1;
    end

    if (checking && command == CMD_READ) begin
      read_t entry;
      add_burst(2 * cycle + rl, 0);
      entry.due = cycle + return_latency - 1;
      entry.address = address;
      entry.write_id = latest_write.exists(address) ? latest_write[address] : -1;
      entry.data = content(address);
      entry.mask = fault_mask.exists(address) ? fault_mask[address] : '0;
      pending_reads.push_back(entry);
      read_count++;
    end

    if (checking && command == CMD_AREF) begin
      refresh_count++;
      refresh_per_bank[phy_bank]++;
      refresh_age_ns[phy_bank] = 0.0;
    end

    // READ RETURN
    phy_rdata_valid <= 1'b0;
    phy_rdata <= random_burst();
    if (pending_reads.size() > 0 && pending_reads[0].due <= cycle) begin
      read_t entry;
      entry = pending_reads[0];
      // hold a burst until the data of an earlier WRITE to its word has gone out
      if (entry.write_id < 0 || write_done[entry.write_id]) begin
        bit [143:0] burst;
        void'(pending_reads.pop_front());
        burst = entry.data;
        if (entry.write_id >= 0) burst = write_lost[entry.write_id] ? random_burst() : write_data[entry.write_id];
        phy_rdata_valid <= 1'b1;
        phy_rdata <= burst ^ entry.mask;
      end
    end else if (stray_request && pending_reads.size() == 0) begin
      stray_request = 0;
      stray_count++;
      phy_rdata_valid <= 1'b1;
    end else if (junk_bursts && checking && !reset_window && pending_reads.size() == 0) begin
      // The burst lands in the next cycle, whose command is not seen yet, so junk
      // falls in a READ's own cycle as well as in the one before it.
      if (next_random(random_state) % 100 < longint'(junk_percent)) begin
        stray_count++;
        phy_rdata_valid <= 1'b1;
        if (next_random(random_state) % 3 == 0) phy_rdata <= '0;
      end
    end

    // REFRESH AGE
    if (checking && refresh_check && !reset_window && phy_ready === 1'b1)
      for (int b = 0; b < 16; b++) begin
        refresh_age_ns[b] += period_ns;
        if (refresh_age_ns[b] > refresh_limit_ns)
          bench_fail($sformatf("device: bank %0d has had no AREF for %0.1f ns (limit %0.1f ns)",
                               b, refresh_age_ns[b], refresh_limit_ns));
      end

    phy_ready <= ready_request;
  end

endmodule
