// Configuration and status registers, and the fence that applies a configuration write.
module rts_config (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER ACCESS
  input  logic        cfg_write,
  input  logic [7:0]  cfg_write_num,
  // Bits outside the defined fields are ignored on a write.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cfg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  cfg_read_num,
  output logic [63:0] cfg_read_data,

  // FENCE
  input  logic        fence_request,
  output logic        fence_open,
  input  logic [8:0]  stage_count,
  input  logic        s2_valid,
  input  logic        lookup_empty,
  input  logic        tag_idle,
  input  logic        queues_empty,
  input  logic [5:0]  xing_level,
  input  logic        phy_busy,         // synchronized to core_clk
  output logic        fence_waiting,

  // WRITE MODE
  input  logic        stage_full,
  input  logic        set_full_hold,
  output logic        force_write,

  // STATUS EVENTS
  input  logic        ecc_corrected_pulse,
  input  logic        ecc_uncorrectable_pulse,
  input  logic [15:0] dropped_count_gray,   // synchronized to core_clk

  // FIELDS
  output logic [3:0]  cfg_trc,
  output logic [4:0]  cfg_rl,
  output logic [15:0] cfg_refresh_interval,
  output logic        cfg_refresh_enable,
  output logic [8:0]  cfg_drain_low,
  output logic [8:0]  cfg_drain_high,
  output logic [7:0]  cfg_batch_limit,
  output logic [7:0]  cfg_read_quota,
  output logic [6:0]  cfg_hash_seed,
  output logic [4:0]  cfg_stream_lead
);

  localparam logic [7:0] REG_DEV_TIMING = 8'd0;
  localparam logic [7:0] REG_REFRESH = 8'd1;
  localparam logic [7:0] REG_DRAIN = 8'd2;
  localparam logic [7:0] REG_HASH_SEED = 8'd3;
  localparam logic [7:0] REG_STREAM_LEAD = 8'd4;
  localparam logic [7:0] REG_QUIET_TIME = 8'd5;
  localparam logic [7:0] REG_STATUS = 8'd6;

  localparam logic [15:0] QUIET_TIME = 16'd64;   // rts_phy_seq holds the same count
  localparam logic [15:0] REFRESH_INTERVAL_MIN = 16'd80;

  // FENCE
  // The channel must stay empty for three cycles before the write applies,
  // to cover the skew between the crossing level and phy_busy synchronizers.
  // An empty staging buffer implies an empty drain window, because entries
  // are freed only after they retire.
  logic       channel_empty;
  logic [1:0] empty_cycles;

  assign channel_empty = (stage_count == 9'd0) & ~s2_valid & lookup_empty & tag_idle & queues_empty
                       & (xing_level == 6'd0) & ~phy_busy;
  assign fence_open = channel_empty & (empty_cycles == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_cycles <= 2'd0;
      force_write <= 1'b0;
      fence_waiting <= 1'b0;
    end else begin
      if (!channel_empty || cfg_write) begin
        empty_cycles <= 2'd0;
      end else if (empty_cycles != 2'd3) begin
        empty_cycles <= empty_cycles + 2'd1;
      end
      force_write <= stage_full | set_full_hold | fence_request;
      fence_waiting <= fence_request;
    end
  end

  // WRITABLE REGISTERS
  // Fields written outside their legal range are clamped to the nearest
  // legal value.
  logic [3:0]  write_trc;
  logic [4:0]  write_rl;
  logic [15:0] write_interval;
  logic [7:0]  write_quota;
  logic [4:0]  write_lead;

  always_comb begin
    write_trc = cfg_write_data[3:0];
    if (write_trc < 4'd2) begin
      write_trc = 4'd2;
    end
    write_rl = cfg_write_data[12:8];
    if (write_rl < 5'd3) begin
      write_rl = 5'd3;
    end else if (write_rl > 5'd16) begin
      write_rl = 5'd16;
    end
    write_interval = cfg_write_data[15:0];
    if (write_interval < REFRESH_INTERVAL_MIN) begin
      write_interval = REFRESH_INTERVAL_MIN;
    end
    write_quota = cfg_write_data[47:40];
    if (write_quota == 8'd0) begin
      write_quota = 8'd1;
    end
    write_lead = cfg_write_data[4:0];
    if (write_lead < 5'd3) begin
      write_lead = 5'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_trc <= 4'd4;
      cfg_rl <= 5'd10;
      cfg_refresh_interval <= 16'd9000;
      cfg_refresh_enable <= 1'b1;
      cfg_drain_low <= 9'd8;
      cfg_drain_high <= 9'd24;
      cfg_batch_limit <= 8'd16;
      cfg_read_quota <= 8'd4;
      cfg_hash_seed <= 7'd0;
      cfg_stream_lead <= 5'd8;
    end else if (cfg_write) begin
      case (cfg_write_num)
        REG_DEV_TIMING: begin
          cfg_trc <= write_trc;
          cfg_rl <= write_rl;
        end
        REG_REFRESH: begin
          cfg_refresh_interval <= write_interval;
          cfg_refresh_enable <= cfg_write_data[16];
        end
        REG_DRAIN: begin
          cfg_drain_low <= cfg_write_data[8:0];
          cfg_drain_high <= cfg_write_data[24:16];
          cfg_batch_limit <= cfg_write_data[39:32];
          cfg_read_quota <= write_quota;
        end
        REG_HASH_SEED: begin
          cfg_hash_seed <= cfg_write_data[6:0];
        end
        REG_STREAM_LEAD: begin
          cfg_stream_lead <= write_lead;
        end
        default: begin
        end
      endcase
    end
  end

  // STATUS COUNTERS
  // The PHY side saturates its own count, so only the Gray decode is here.
  logic [15:0] dropped_count;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dropped_count[i] = ^(dropped_count_gray >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
    end else begin
      if (ecc_corrected_pulse && corrected_count != 16'hFFFF) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (ecc_uncorrectable_pulse && uncorrectable_count != 16'hFFFF) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end
    end
  end

  // READ MUX
  always_comb begin
    case (cfg_read_num)
      REG_DEV_TIMING: cfg_read_data = {51'd0, cfg_rl, 4'd0, cfg_trc};
      REG_REFRESH: cfg_read_data = {47'd0, cfg_refresh_enable, cfg_refresh_interval};
      REG_DRAIN: cfg_read_data = {16'd0, cfg_read_quota, cfg_batch_limit, 7'd0, cfg_drain_high, 7'd0, cfg_drain_low};
      REG_HASH_SEED: cfg_read_data = {57'd0, cfg_hash_seed};
      REG_STREAM_LEAD: cfg_read_data = {59'd0, cfg_stream_lead};
      REG_QUIET_TIME: cfg_read_data = {48'd0, QUIET_TIME};
      REG_STATUS: cfg_read_data = {16'd0, uncorrectable_count, corrected_count, dropped_count};
      default: cfg_read_data = 64'd0;
    endcase
  end

endmodule
