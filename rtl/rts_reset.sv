// Reset synchronizer for one clock domain, taking both reset pins.
module rts_reset (
  input  logic clk,
  input  logic test_mode,
  input  logic own_rst_n,
  input  logic other_rst_n,
  output logic rst_n,       // domain reset
  output logic late_rst_n   // four cycles longer, for logic behind regional gates
);

  logic [1:0] own_stage;
  logic [1:0] other_stage;
  logic       both_released;
  logic [3:0] late_stage;

  // PIN SYNCHRONIZERS
  // Each pin is synchronized on its own, so a combined reset never crosses.
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      own_stage <= 2'b00;
    end else begin
      own_stage <= {own_stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      other_stage <= 2'b00;
    end else begin
      other_stage <= {other_stage[0], 1'b1};
    end
  end

  assign both_released = own_stage[1] & other_stage[1];

  // STRETCH FOR GATED LOGIC
  always_ff @(posedge clk or negedge both_released) begin
    if (!both_released) begin
      late_stage <= 4'b0000;
    end else begin
      late_stage <= {late_stage[2:0], 1'b1};
    end
  end

  // TEST BYPASS
  // late_rst_n's bypass is a fixed cell pair, as in rts_clock_mux. Merged into the
  // reset logic behind it, the pin would reach the registers through gates that
  // case analysis on test_mode no longer cuts, and load the reset pins' bound.
  logic func_select;

  assign rst_n = test_mode ? own_rst_n : both_released;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_late_mux (
    .A1 (late_stage[3]),
    .A2 (func_select),
    .B1 (own_rst_n),
    .B2 (test_mode),
    .Y  (late_rst_n)
  );

endmodule
