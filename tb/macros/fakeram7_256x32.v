// ============================================================================
// fakeram7_256x32.v : simulation model of the fakeram7_256x32 macro
// ============================================================================
module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] mem [0:255];

  // A write replaces the word and leaves rd_out unchanged; a read updates
  // rd_out after the edge and holds it until the next read.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
