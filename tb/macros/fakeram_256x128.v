// ============================================================================
// fakeram_256x128.v : simulation model of the fakeram_256x128 macro
// ============================================================================
// Shared with the testbench. Both macro models carry this package, and the
// guard keeps the copy that is compiled first.
`ifndef SRAM_MODEL_PKG
`define SRAM_MODEL_PKG
package sram_model_pkg;

  // accesses of all macros, counted at clock edges with ce_in not low
  longint unsigned accesses = 0;

  // One stuck bit in one word of the macro whose path contains fault_scope
  // and ends with fault_macro. Set fault_macro to "" to clear the fault.
  string fault_scope   = "";
  string fault_macro   = "";
  int    fault_address = 0;
  int    fault_bit     = 0;
  bit    fault_value   = 1'b0;

  // Matches a path as printed by %m, with escapes and spaces dropped, so
  // that names flattened into a netlist match as well
  function automatic bit fault_here(string path);
    string name;
    name = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        name = {name, string'(path[i])};
      end
    end
    if (fault_macro.len() == 0 || name.len() < fault_macro.len()) begin
      return 1'b0;
    end
    if (name.substr(name.len() - fault_macro.len(), name.len() - 1) != fault_macro) begin
      return 1'b0;
    end
    for (int i = 0; i + fault_scope.len() <= name.len(); i++) begin
      if (name.substr(i, i + fault_scope.len() - 1) == fault_scope) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
`endif

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];
  string      path;

  initial begin
    path = $sformatf("%m");
  end

  // A write replaces the word and leaves rd_out unchanged; a read updates
  // rd_out after the edge and holds it until the next read.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= read_word(addr_in);
      end
    end
  end

  // access count
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      sram_model_pkg::accesses++;
    end
  end

  // A stuck bit shows on every read of its word, whatever was written.
  function automatic [127:0] read_word(input [7:0] address);
    reg [127:0] word;
    word = mem[address];
    if (sram_model_pkg::fault_macro.len() > 0 && address == sram_model_pkg::fault_address
        && sram_model_pkg::fault_here(path)) begin
      word[sram_model_pkg::fault_bit % 128] = sram_model_pkg::fault_value;
    end
    return word;
  endfunction

endmodule
