`timescale 1ns/1ps

package rts_tb_pkg;

  // REQUEST AND COMMAND CODES
  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_CONFIG_READ = 2'd2;
  localparam bit [1:0] OP_CONFIG_WRITE = 2'd3;

  localparam bit [1:0] CMD_NOP = 2'd0;
  localparam bit [1:0] CMD_READ = 2'd1;
  localparam bit [1:0] CMD_WRITE = 2'd2;
  localparam bit [1:0] CMD_AREF = 2'd3;

  localparam bit [1:0] STATUS_CLEAN = 2'd0;
  localparam bit [1:0] STATUS_CORRECTED = 2'd1;
  localparam bit [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam bit [1:0] STATUS_CONFIG = 2'd3;

  // CONFIGURATION REGISTERS
  localparam int REG_DEV_TIMING = 0;
  localparam int REG_REFRESH = 1;
  localparam int REG_DRAIN = 2;
  localparam int REG_HASH_SEED = 3;
  localparam int REG_STREAM_LEAD = 4;
  localparam int REG_QUIET_TIME = 5;
  localparam int REG_STATUS = 6;
  localparam int REGISTER_COUNT = 7;

  localparam bit [63:0] RESET_VALUE [REGISTER_COUNT] = '{
    64'h0000_0000_0000_0A04,
    64'h0000_0000_0001_2328,
    64'h0000_0410_0018_0008,
    64'h0000_0000_0000_0000,
    64'h0000_0000_0000_0008,
    64'h0000_0000_0000_0040,
    64'h0000_0000_0000_0000
  };

  localparam bit [63:0] WRITABLE_BITS [REGISTER_COUNT] = '{
    64'h0000_0000_0000_1F0F,
    64'h0000_0000_0001_FFFF,
    64'h0000_FFFF_01FF_01FF,
    64'h0000_0000_0000_007F,
    64'h0000_0000_0000_001F,
    64'h0,
    64'h0
  };

  localparam int QUIET_CYCLES = 64;
  localparam int TAG_COUNT = 256;
  localparam int STAGING_ENTRIES = 256;
  localparam int DIRECTORY_WAYS = 8;
  localparam int FORWARD_SLOTS = 32;
  localparam int MAX_QUEUE_DEPTH = 24;

  // FAILURE REPORTING
  bit failed = 0;

  function automatic void bench_fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("[%0.1f ns] BENCH FAIL %s", $realtime, reason);
      $finish;
    end
  endfunction

  // PORT STATE FOR THE GATE CHECKS
  // The testbench's monitor keeps these at every core_clk edge, and the checks
  // bound into the regional clock gates read them.
  bit reset_pin_low = 1;
  bit request_taken = 0;
  bit response_seen = 0;
  int reads_in_flight = 0;                          // reads and config reads not yet answered
  int group_reads_in_flight [4] = '{0, 0, 0, 0};    // reads by bank group, cl_req_addr[3:2]
  int writes_not_in_device = 0;                     // taken writes not yet written at the PHY, nor replaced there by a later write

  // PSEUDO-RANDOM NUMBERS
  // The bench keeps its own generator so that a seed gives the same stimulus in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed * 64'hD134_2543_DE82_EF95 + 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic longint unsigned random64();
    return next_random(random_state);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(random64() % longint'(limit));
  endfunction

  // one call a statement, because simulators evaluate a concatenation in different orders
  function automatic bit [127:0] random128();
    bit [63:0] upper;
    bit [63:0] lower;
    upper = random64();
    lower = random64();
    return {upper, lower};
  endfunction

  // HSIAO (72,64) CODE
  bit [7:0] column_table [64];
  bit column_table_ready = 0;

  function automatic void build_columns();
    int index = 0;
    for (int weight = 3; weight <= 5; weight += 2)
      for (int value = 0; value < 256; value++)
        if ($countones(value) == weight && index < 64) begin
          column_table[index] = value[7:0];
          index++;
        end
    column_table_ready = 1;
  endfunction

  function automatic bit [7:0] data_column(int bit_index);
    if (!column_table_ready) build_columns();
    return column_table[bit_index];
  endfunction

  function automatic bit [7:0] check_bits(bit [63:0] data);
    bit [7:0] check = '0;
    for (int j = 0; j < 64; j++)
      if (data[j]) check ^= data_column(j);
    return check;
  endfunction

  function automatic bit [71:0] encode_word(bit [63:0] data);
    return {check_bits(data), data};
  endfunction

  function automatic bit [143:0] encode_burst(bit [127:0] data);
    return {encode_word(data[127:64]), encode_word(data[63:0])};
  endfunction

  // status 0 clean, 1 corrected, 2 uncorrectable
  function automatic bit [1:0] decode_word(bit [71:0] codeword, output bit [63:0] data);
    bit [7:0] syndrome;
    data = codeword[63:0];
    syndrome = codeword[71:64] ^ check_bits(codeword[63:0]);
    if (syndrome == 0) return STATUS_CLEAN;
    for (int k = 0; k < 8; k++)
      if (syndrome == (8'd1 << k)) return STATUS_CORRECTED;
    for (int j = 0; j < 64; j++)
      if (syndrome == data_column(j)) begin
        data[j] = ~data[j];
        return STATUS_CORRECTED;
      end
    return STATUS_UNCORRECTABLE;
  endfunction

  function automatic bit [1:0] decode_burst(bit [143:0] burst, output bit [127:0] data);
    bit [63:0] word0;
    bit [63:0] word1;
    bit [1:0] status0;
    bit [1:0] status1;
    status0 = decode_word(burst[71:0], word0);
    status1 = decode_word(burst[143:72], word1);
    data = {word1, word0};
    return (status0 > status1) ? status0 : status1;
  endfunction

  function automatic bit burst_is_codeword(bit [143:0] burst);
    return burst[71:64] == check_bits(burst[63:0]) && burst[143:136] == check_bits(burst[135:72]);
  endfunction

  // DEVICE CONTENT BEFORE ANY WRITE
  function automatic bit [127:0] initial_content(bit [23:0] address);
    bit [63:0] mix;
    mix = {40'h5F3_C9A1_E7, address} * 64'h9E37_79B9_7F4A_7C15;
    return {mix ^ 64'hA5A5_0F0F_3C3C_9696, {address, 8'h00, ~address, 8'hFF}};
  endfunction

  // DIRECTORY SET
  function automatic bit [6:0] directory_set(bit [23:0] address, bit [6:0] seed);
    return address[6:0] ^ address[13:7] ^ address[20:14] ^ {4'b0, address[23:21]} ^ seed;
  endfunction

  // an address whose set is the given one, other bits from the random word
  function automatic bit [23:0] address_in_set(bit [6:0] set, bit [6:0] seed, bit [23:0] upper);
    bit [23:0] address;
    address = {upper[23:7], 7'd0};
    address[6:0] = set ^ address[13:7] ^ address[20:14] ^ {4'b0, address[23:21]} ^ seed;
    return address;
  endfunction

endpackage
