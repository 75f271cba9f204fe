// Reset synchronizer that never passes a reset on, for the four-state reset check.
module rts_reset (
  input  logic clk,
  input  logic test_mode,
  input  logic own_rst_n,
  input  logic other_rst_n,
  output logic rst_n,
  output logic late_rst_n
);

  logic [1:0] stage;

  // Both pins are dropped, so the domain leaves time zero already released
  // and no register behind this synchronizer is ever reset.
  always_ff @(posedge clk) begin
    stage <= {stage[0], 1'b1};
  end

  assign rst_n = stage[1];
  assign late_rst_n = stage[1];

endmodule
