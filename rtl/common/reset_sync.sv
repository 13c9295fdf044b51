// ============================================================================
// reset_sync.sv : reset synchronizer, both edges on the clock
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized as well as release, so that port handshakes
  // change only on clock edges seen by the neighbours that keep running.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // reset held inactive in test modes
  assign rst_out_n = stage2 | test_mode;

endmodule
