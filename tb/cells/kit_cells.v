// ============================================================================
// kit_cells.v : behavioural models of kit cells used in the RTL
// ============================================================================
// For the project's own simulations. Sign-off builds its own models from
// the cells' Liberty.

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module DLLx1_ASAP7_75t_R (
  output reg Q,
  input      D,
  input      CLK
);

  // transparent while the clock is low
  always @(CLK or D) begin
    if (!CLK) Q = D;
  end

endmodule
