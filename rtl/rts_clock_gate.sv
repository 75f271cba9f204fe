// Regional clock gate with its enable register.
module rts_clock_gate (
  input  logic clk,
  input  logic enable_next,
  input  logic force_open,
  input  logic test_enable,
  output logic gclk
);

  logic enable;

  // The enable is registered beside the gate on the ungated clock, so
  // the gate sees a full cycle of setup however early its tap is.
  always_ff @(posedge clk) begin
    enable <= enable_next | force_open;
  end

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
