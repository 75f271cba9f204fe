module pluvialis_rts(core_clk, phy_clk, scan_clk, test_mode, scan_en, west_out, east_out, phy_out);
  input core_clk;
  input phy_clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  output west_out;
  output east_out;
  output phy_out;
  wire core_root;
  wire core_select;
  wire phy_root;
  wire phy_select;
  wire west_gclk;
  wire east_gclk;
  wire enable;
  wire enable_n;
  wire trunk_clk0;
  wire trunk_clk1;
  wire trunk_clk2;
  wire trunk_clk3;
  wire trunk_clk4;
  wire trunk_clk5;
  wire trunk_clk6;
  wire trunk_clk7;
  wire trunk_clk8;
  wire trunk_clk9;
  wire west_clk0;
  wire west_clk1;
  wire west_clk2;
  wire west_clk3;
  wire west_clk4;
  wire west_clk5;
  wire west_clk6;
  wire west_clk7;
  wire west_clk8;
  wire west_clk9;
  wire west_clk10;
  wire east_clk0;
  wire east_clk1;
  wire east_clk2;
  wire east_clk3;
  wire east_clk4;
  wire east_clk5;
  wire east_clk6;
  wire east_clk7;
  wire east_clk8;
  wire phy_clk0;
  wire phy_clk1;
  wire phy_clk2;
  wire phy_clk3;
  wire phy_clk4;
  wire phy_clk5;
  wire phy_clk6;
  wire phy_clk7;
  wire phy_clk8;
  wire phy_clk9;
  wire phy_clk10;
  wire west_q0;
  wire west_q1;
  wire west_q2;
  wire west_q3;
  wire east_q0;
  wire east_q1;
  wire east_q2;
  wire east_q3;
  wire phy_q0;
  wire phy_q1;
  wire phy_q2;
  wire phy_q3;

  INVx2_ASAP7_75t_R \u_core_clock_mux.u_select_inv  (
    .A(test_mode),
    .Y(core_select)
  );
  AO22x2_ASAP7_75t_R \u_core_clock_mux.u_mux  (
    .A1(core_clk),
    .A2(core_select),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(core_root)
  );
  INVx2_ASAP7_75t_R \u_phy_clock_mux.u_select_inv  (
    .A(test_mode),
    .Y(phy_select)
  );
  AO22x2_ASAP7_75t_R \u_phy_clock_mux.u_mux  (
    .A1(phy_clk),
    .A2(phy_select),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(phy_root)
  );
  BUFx2_ASAP7_75t_R trunk_buffer0 (
    .A(core_root),
    .Y(trunk_clk0)
  );
  BUFx2_ASAP7_75t_R trunk_buffer1 (
    .A(trunk_clk0),
    .Y(trunk_clk1)
  );
  BUFx2_ASAP7_75t_R trunk_buffer2 (
    .A(trunk_clk1),
    .Y(trunk_clk2)
  );
  BUFx2_ASAP7_75t_R trunk_buffer3 (
    .A(trunk_clk2),
    .Y(trunk_clk3)
  );
  BUFx2_ASAP7_75t_R trunk_buffer4 (
    .A(trunk_clk3),
    .Y(trunk_clk4)
  );
  BUFx2_ASAP7_75t_R trunk_buffer5 (
    .A(trunk_clk4),
    .Y(trunk_clk5)
  );
  BUFx2_ASAP7_75t_R trunk_buffer6 (
    .A(trunk_clk5),
    .Y(trunk_clk6)
  );
  BUFx2_ASAP7_75t_R trunk_buffer7 (
    .A(trunk_clk6),
    .Y(trunk_clk7)
  );
  BUFx2_ASAP7_75t_R trunk_buffer8 (
    .A(trunk_clk7),
    .Y(trunk_clk8)
  );
  BUFx2_ASAP7_75t_R trunk_buffer9 (
    .A(trunk_clk8),
    .Y(trunk_clk9)
  );
  DFFHQNx1_ASAP7_75t_R enable_reg (
    .CLK(trunk_clk9),
    .D(enable_n),
    .QN(enable)
  );
  INVx1_ASAP7_75t_R enable_inv (
    .A(enable),
    .Y(enable_n)
  );
  ICGx1_ASAP7_75t_R \u_cg_west.u_icg  (
    .CLK(core_root),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(west_gclk)
  );
  BUFx2_ASAP7_75t_R west_buffer0 (
    .A(west_gclk),
    .Y(west_clk0)
  );
  BUFx2_ASAP7_75t_R west_buffer1 (
    .A(west_clk0),
    .Y(west_clk1)
  );
  BUFx2_ASAP7_75t_R west_buffer2 (
    .A(west_clk1),
    .Y(west_clk2)
  );
  BUFx2_ASAP7_75t_R west_buffer3 (
    .A(west_clk2),
    .Y(west_clk3)
  );
  BUFx2_ASAP7_75t_R west_buffer4 (
    .A(west_clk3),
    .Y(west_clk4)
  );
  BUFx2_ASAP7_75t_R west_buffer5 (
    .A(west_clk4),
    .Y(west_clk5)
  );
  BUFx2_ASAP7_75t_R west_buffer6 (
    .A(west_clk5),
    .Y(west_clk6)
  );
  BUFx2_ASAP7_75t_R west_buffer7 (
    .A(west_clk6),
    .Y(west_clk7)
  );
  BUFx2_ASAP7_75t_R west_buffer8 (
    .A(west_clk7),
    .Y(west_clk8)
  );
  BUFx2_ASAP7_75t_R west_buffer9 (
    .A(west_clk8),
    .Y(west_clk9)
  );
  BUFx2_ASAP7_75t_R west_buffer10 (
    .A(west_clk9),
    .Y(west_clk10)
  );
  DFFHQNx1_ASAP7_75t_R west_reg0 (
    .CLK(west_clk10),
    .D(west_q0),
    .QN(west_q0)
  );
  DFFHQNx1_ASAP7_75t_R west_reg1 (
    .CLK(west_clk10),
    .D(west_q1),
    .QN(west_q1)
  );
  DFFHQNx1_ASAP7_75t_R west_reg2 (
    .CLK(west_clk10),
    .D(west_q2),
    .QN(west_q2)
  );
  DFFHQNx1_ASAP7_75t_R west_reg3 (
    .CLK(west_clk10),
    .D(west_q3),
    .QN(west_q3)
  );
  ICGx1_ASAP7_75t_R \u_cg_east.u_icg  (
    .CLK(core_root),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(east_gclk)
  );
  BUFx2_ASAP7_75t_R east_buffer0 (
    .A(east_gclk),
    .Y(east_clk0)
  );
  BUFx2_ASAP7_75t_R east_buffer1 (
    .A(east_clk0),
    .Y(east_clk1)
  );
  BUFx2_ASAP7_75t_R east_buffer2 (
    .A(east_clk1),
    .Y(east_clk2)
  );
  BUFx2_ASAP7_75t_R east_buffer3 (
    .A(east_clk2),
    .Y(east_clk3)
  );
  BUFx2_ASAP7_75t_R east_buffer4 (
    .A(east_clk3),
    .Y(east_clk4)
  );
  BUFx2_ASAP7_75t_R east_buffer5 (
    .A(east_clk4),
    .Y(east_clk5)
  );
  BUFx2_ASAP7_75t_R east_buffer6 (
    .A(east_clk5),
    .Y(east_clk6)
  );
  BUFx2_ASAP7_75t_R east_buffer7 (
    .A(east_clk6),
    .Y(east_clk7)
  );
  BUFx2_ASAP7_75t_R east_buffer8 (
    .A(east_clk7),
    .Y(east_clk8)
  );
  DFFHQNx1_ASAP7_75t_R east_reg0 (
    .CLK(east_clk8),
    .D(east_q0),
    .QN(east_q0)
  );
  DFFHQNx1_ASAP7_75t_R east_reg1 (
    .CLK(east_clk8),
    .D(east_q1),
    .QN(east_q1)
  );
  DFFHQNx1_ASAP7_75t_R east_reg2 (
    .CLK(east_clk8),
    .D(east_q2),
    .QN(east_q2)
  );
  DFFHQNx1_ASAP7_75t_R east_reg3 (
    .CLK(east_clk8),
    .D(east_q3),
    .QN(east_q3)
  );
  BUFx2_ASAP7_75t_R phy_buffer0 (
    .A(phy_root),
    .Y(phy_clk0)
  );
  BUFx2_ASAP7_75t_R phy_buffer1 (
    .A(phy_clk0),
    .Y(phy_clk1)
  );
  BUFx2_ASAP7_75t_R phy_buffer2 (
    .A(phy_clk1),
    .Y(phy_clk2)
  );
  BUFx2_ASAP7_75t_R phy_buffer3 (
    .A(phy_clk2),
    .Y(phy_clk3)
  );
  BUFx2_ASAP7_75t_R phy_buffer4 (
    .A(phy_clk3),
    .Y(phy_clk4)
  );
  BUFx2_ASAP7_75t_R phy_buffer5 (
    .A(phy_clk4),
    .Y(phy_clk5)
  );
  BUFx2_ASAP7_75t_R phy_buffer6 (
    .A(phy_clk5),
    .Y(phy_clk6)
  );
  BUFx2_ASAP7_75t_R phy_buffer7 (
    .A(phy_clk6),
    .Y(phy_clk7)
  );
  BUFx2_ASAP7_75t_R phy_buffer8 (
    .A(phy_clk7),
    .Y(phy_clk8)
  );
  BUFx2_ASAP7_75t_R phy_buffer9 (
    .A(phy_clk8),
    .Y(phy_clk9)
  );
  BUFx2_ASAP7_75t_R phy_buffer10 (
    .A(phy_clk9),
    .Y(phy_clk10)
  );
  DFFHQNx1_ASAP7_75t_R phy_reg0 (
    .CLK(phy_clk10),
    .D(phy_q0),
    .QN(phy_q0)
  );
  DFFHQNx1_ASAP7_75t_R phy_reg1 (
    .CLK(phy_clk10),
    .D(phy_q1),
    .QN(phy_q1)
  );
  assign west_out = west_q0;
  assign east_out = east_q0;
  assign phy_out = phy_q0;
endmodule
