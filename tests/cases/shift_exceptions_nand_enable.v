module shift_small(scan_clk, scan_en, test_mode, scan_in, sync_in, scan_out);
  input scan_clk;
  input scan_en;
  input test_mode;
  input scan_in;
  input [1:0] sync_in;
  output scan_out;
  wire enable_buffered;
  wire enable_gated;
  wire chain;
  wire chain_out;

  BUFx2_ASAP7_75t_R enable_buffer (
    .A(scan_en),
    .Y(enable_buffered)
  );
  NAND2xp5_ASAP7_75t_R enable_gate (
    .A(scan_en),
    .B(test_mode),
    .Y(enable_gated)
  );
  SDFHx1_ASAP7_75t_R \u_sync.meta[0]$_DFF_P_  (
    .CLK(scan_clk),
    .D(sync_in[0]),
    .SE(enable_buffered),
    .SI(scan_in),
    .QN(chain)
  );
  SDFHx1_ASAP7_75t_R \u_sync.meta[1]$_DFF_P_  (
    .CLK(scan_clk),
    .D(sync_in[1]),
    .SE(enable_gated),
    .SI(chain),
    .QN(chain_out)
  );
  INVx1_ASAP7_75t_R scan_out_inverter (
    .A(chain_out),
    .Y(scan_out)
  );
endmodule
