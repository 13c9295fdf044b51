// ============================================================================
// desc_fifo.sv : partition descriptor FIFO
// ============================================================================
module desc_fifo
  import gemv_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               push,
  input  logic [3:0]         push_mask,
  input  logic               push_last,
  input  logic [X_WIDTH-1:0] push_x,
  input  logic               pop,
  output logic               head_valid,
  output logic [3:0]         head_mask,
  output logic               head_last,
  output logic [X_WIDTH-1:0] head_x
);

  localparam int INDEX_BITS = $clog2(DESC_DEPTH);
  localparam int COUNT_BITS = $clog2(DESC_DEPTH + 1);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [DESC_DEPTH-1:0] entry_load;
  logic [DESC_DEPTH-1:0] entry_clk;
  logic [3:0]            entry_mask [DESC_DEPTH];
  logic                  entry_last [DESC_DEPTH];
  logic [X_WIDTH-1:0]    entry_x    [DESC_DEPTH];

  // entries
  for (genvar e = 0; e < DESC_DEPTH; e++) begin : g_entry
    logic [3:0]         stored_mask;
    logic               stored_last;
    logic [X_WIDTH-1:0] stored_x;

    assign entry_load[e] = push & (write_index == INDEX_BITS'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored_mask <= push_mask;
      stored_last <= push_last;
      stored_x    <= push_x;
    end

    assign entry_mask[e] = stored_mask;
    assign entry_last[e] = stored_last;
    assign entry_x[e]    = stored_x;
  end

  // pointers
  always_comb begin
    count_next = count;
    if (push) begin
      count_next = count_next + 1'b1;
    end
    if (pop) begin
      count_next = count_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      head_valid  <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DESC_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(DESC_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count      <= count_next;
      head_valid <= (count_next != '0);
    end
  end

  // head entry
  assign head_mask = entry_mask[read_index];
  assign head_last = entry_last[read_index];
  assign head_x    = entry_x[read_index];

endmodule
