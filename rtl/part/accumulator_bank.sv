// ============================================================================
// accumulator_bank.sv : output row accumulators with fresh flags
// ============================================================================
module accumulator_bank
  import gemv_pkg::*;
#(
  parameter int ROWS      = 64,
  parameter int ROW_BITS  = 5,
  parameter int SUM_WIDTH = 20
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // updates, one port per dot-product row
  input  logic [DOT_ROWS-1:0]                        update_valid,
  input  logic [DOT_ROWS-1:0][ROW_BITS-1:0]          update_row,
  input  logic [DOT_ROWS-1:0][SUM_WIDTH-1:0]         update_sum,

  // strip end
  input  logic                                       strip_copy,
  output logic [ROWS-1:0][ACC_WIDTH-1:0]             acc_value,
  output logic [ROWS-1:0]                            acc_fresh,
  output logic                                       busy
);

  // Port k owns rows k, k + DOT_ROWS, ... in the order of its row index.
  localparam int PORT_ROWS = ROWS / DOT_ROWS;

  logic [DOT_ROWS-1:0]                 read_valid;
  logic [DOT_ROWS-1:0][ROW_BITS-1:0]   read_row;
  logic [DOT_ROWS-1:0][SUM_WIDTH-1:0]  read_sum;
  logic [DOT_ROWS-1:0][ACC_WIDTH-1:0]  read_base;
  logic [DOT_ROWS-1:0][ACC_WIDTH-1:0]  new_value;
  logic [ROWS-1:0]                     row_write;
  logic [ROWS-1:0]                     row_clk;

  // read and add per port
  // The loop is read, then add and write, so a row must not come back
  // within two cycles. A row returns at most once a tile (eight cycles or
  // more), so no bypass is needed.
  for (genvar k = 0; k < DOT_ROWS; k++) begin : g_port
    logic [PORT_ROWS-1:0][ACC_WIDTH-1:0] port_value;
    logic [PORT_ROWS-1:0]                port_fresh;

    for (genvar m = 0; m < PORT_ROWS; m++) begin : g_view
      assign port_value[m] = acc_value[m * DOT_ROWS + k];
      assign port_fresh[m] = acc_fresh[m * DOT_ROWS + k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid[k] <= 1'b0;
      end else begin
        read_valid[k] <= update_valid[k];
      end
    end

    logic                 read_clk;
    logic [ROW_BITS-1:0]  row_held;
    logic [SUM_WIDTH-1:0] sum_held;
    logic [ACC_WIDTH-1:0] base_held;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (update_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    // A fresh row starts from zero instead of the previous strip's value.
    always_ff @(posedge read_clk) begin
      row_held <= update_row[k];
      sum_held <= update_sum[k];
      if (port_fresh[update_row[k]]) begin
        base_held <= '0;
      end else begin
        base_held <= port_value[update_row[k]];
      end
    end

    assign read_row[k]  = row_held;
    assign read_sum[k]  = sum_held;
    assign read_base[k] = base_held;

    assign new_value[k] = read_base[k] + ACC_WIDTH'($signed(read_sum[k]));
  end

  // accumulators
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    localparam int PORT = i % DOT_ROWS;
    localparam int SLOT = i / DOT_ROWS;

    logic [ACC_WIDTH-1:0] value;

    assign row_write[i] = read_valid[PORT] & (read_row[PORT] == ROW_BITS'(SLOT));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[i])
    );

    always_ff @(posedge row_clk[i]) begin
      value <= new_value[PORT];
    end

    assign acc_value[i] = value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acc_fresh[i] <= 1'b1;
      end else if (strip_copy) begin
        acc_fresh[i] <= 1'b1;
      end else if (row_write[i]) begin
        acc_fresh[i] <= 1'b0;
      end
    end
  end

  assign busy = |read_valid;

endmodule
