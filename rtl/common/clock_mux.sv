// ============================================================================
// clock_mux.sv : functional or test clock select
// ============================================================================
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // select_test is static within a mode, so no glitch-free switch is needed
  assign clk_out = select_test ? clk_test : clk_func;

endmodule
