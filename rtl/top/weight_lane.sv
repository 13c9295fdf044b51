// ============================================================================
// weight_lane.sv : lane register and output register to a partition
// ============================================================================
module weight_lane
  import gemv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [LANE_WIDTH-1:0] in_data,
  output logic                  out_valid,
  output logic [LANE_WIDTH-1:0] out_data
);

  logic                  lane_valid;
  logic [LANE_WIDTH-1:0] lane_data;
  logic                  lane_clk;
  logic                  out_clk;

  // lane register, beside the keep-out
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= in_data;
  end

  // output register, at the partition edge
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      lane_valid <= in_valid;
      out_valid  <= lane_valid;
    end
  end

endmodule
