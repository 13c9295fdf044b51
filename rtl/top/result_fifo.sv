// ============================================================================
// result_fifo.sv : result beat FIFO for one partition
// ============================================================================
module result_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;
  logic [WIDTH-1:0]       entry [DEPTH];
  logic [DEPTH-1:0]       entry_clk;

  // entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_WIDTH'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      stored <= push_data;
    end

    assign entry[slot] = stored;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_WIDTH + 1)'(push) - (INDEX_WIDTH + 1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data  = entry[read_index];

endmodule
