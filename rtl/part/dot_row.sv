// ============================================================================
// dot_row.sv : sixteen-wide signed INT8 dot product
// ============================================================================
module dot_row
  import gemv_pkg::*;
#(
  parameter int ROW_BITS  = 5,
  parameter int SUM_WIDTH = 20
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic [ROW_BITS-1:0]         in_row,
  input  logic [X_WIDTH-1:0]          weights,
  input  logic [X_WIDTH-1:0]          x,
  output logic                        out_valid,
  output logic [ROW_BITS-1:0]         out_row,
  output logic signed [SUM_WIDTH-1:0] out_sum,
  output logic                        busy
);

  localparam int TERMS         = X_WIDTH / 8;
  localparam int GROUPS        = TERMS / 4;
  localparam int PRODUCT_WIDTH = 16;
  localparam int PARTIAL_WIDTH = PRODUCT_WIDTH + 2;

  logic                            product_valid;
  logic                            partial_valid;
  logic                            product_clk;
  logic                            partial_clk;
  logic                            sum_clk;
  logic [ROW_BITS-1:0]             product_row;
  logic [ROW_BITS-1:0]             partial_row;
  logic [TERMS-1:0][PRODUCT_WIDTH-1:0]  product;
  logic [GROUPS-1:0][PARTIAL_WIDTH-1:0] partial;
  logic [GROUPS-1:0][PARTIAL_WIDTH-1:0] partial_next;
  logic signed [SUM_WIDTH-1:0]     sum_next;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      partial_valid <= product_valid;
      out_valid     <= partial_valid;
    end
  end

  assign busy = product_valid | partial_valid | out_valid;

  // products
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    always_ff @(posedge product_clk) begin
      product[t] <= $signed(weights[8 * t +: 8]) * $signed(x[8 * t +: 8]);
    end
  end

  always_ff @(posedge product_clk) begin
    product_row <= in_row;
  end

  // sums of four
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      partial_next[g] = PARTIAL_WIDTH'($signed(product[4 * g])) + PARTIAL_WIDTH'($signed(product[4 * g + 1])) + PARTIAL_WIDTH'($signed(product[4 * g + 2])) + PARTIAL_WIDTH'($signed(product[4 * g + 3]));
    end
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial     <= partial_next;
    partial_row <= product_row;
  end

  // row total
  always_comb begin
    sum_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sum_next = sum_next + SUM_WIDTH'($signed(partial[g]));
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    out_sum <= sum_next;
    out_row <= partial_row;
  end

endmodule
