// ============================================================================
// reset_sync.sv : reset synchronizer, both edges on the clock
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assertion is synchronized as well as release, so that port handshakes
  // change only on clock edges seen by the neighbours that keep running.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The early copy closes the ports one cycle before the logic resets, so
  // no transfer is taken while the logic behind a port is in reset. It has
  // few loads and reaches the port gates quickly.
  assign rst_early_n = stage2 | test_mode;
  assign rst_out_n   = stage3 | test_mode;

endmodule
