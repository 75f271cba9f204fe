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
  assign rst_n = test_mode ? own_rst_n : both_released;
  assign late_rst_n = test_mode ? own_rst_n : late_stage[3];

endmodule
