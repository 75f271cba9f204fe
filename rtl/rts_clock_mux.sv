// Clock root selection between the functional clock and scan_clk.
module rts_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk
);

  logic func_select;

  // The kit has no MUX2 cell, so the mux is an AO22 with an inverter on
  // the select. Both are instantiated to keep the clock root a fixed,
  // known cell pair that synthesis cannot restructure or share.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
