// ============================================================================
// scan_lockup.sv : lockup latch between scan phases
// ============================================================================
module scan_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // transparent while clk is low, so the launching phase's data moves on
  // half a period after its edge
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
