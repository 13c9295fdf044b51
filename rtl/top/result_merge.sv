// ============================================================================
// result_merge.sv : result beats of four partitions in row order
// ============================================================================
module result_merge
  import gemv_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // partitions
  input  logic [PARTS-1:0] part_valid,
  input  logic [63:0]      part_data [PARTS],
  output logic [PARTS-1:0] part_credit,
  input  logic [PARTS-1:0] strip_issued,

  // port
  output logic [63:0]      res_tdata,
  output logic             res_tvalid,
  output logic             res_tlast,
  input  logic             res_tready,

  output logic             empty
);

  localparam int BEATS = 32;

  logic             ready_open;
  logic [PARTS-1:0] input_valid;
  logic [63:0]      input_data [PARTS];
  logic [PARTS-1:0] input_clk;
  logic [PARTS-1:0] head_valid;
  logic [63:0]      head_data [PARTS];
  logic [PARTS-1:0] pop;
  logic [PARTS-1:0] strip_merged;
  logic [3:0]       pending [PARTS];
  logic [PARTS-1:0] settled;

  logic [6:0]       beat;
  logic [1:0]       current;
  logic             take;
  logic             out_valid;
  logic             out_clk;

  // ==========================================================================
  // Partition inputs
  // ==========================================================================

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [63:0] stored;

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (part_valid[part]),
      .test_enable (scan_en),
      .gated_clk   (input_clk[part])
    );

    always_ff @(posedge input_clk[part]) begin
      stored <= part_data[part];
    end

    assign input_data[part] = stored;

    result_fifo #(
      .WIDTH (64),
      .DEPTH (RES_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (input_valid[part]),
      .push_data  (input_data[part]),
      .pop        (pop[part]),
      .head_valid (head_valid[part]),
      .head_data  (head_data[part])
    );

    // strips owed by the partition, from its end descriptor to its last beat
    assign strip_merged[part] = pop[part] & (beat[4:0] == 5'(BEATS - 1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[part] <= '0;
      end else begin
        pending[part] <= pending[part] + 4'(strip_issued[part]) - 4'(strip_merged[part]);
      end
    end

    assign settled[part] = (pending[part] == '0) & ~head_valid[part] & ~input_valid[part];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
      part_credit <= '0;
    end else begin
      input_valid <= part_valid;
      part_credit <= pop;
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  // a beat leaves only while the port is open
  assign ready_open = res_tready & port_rst_n;

  assign current = beat[6:5];
  assign take    = head_valid[current] & (~out_valid | ready_open);

  always_comb begin
    pop          = '0;
    pop[current] = take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (take) begin
      beat <= beat + 7'd1;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      res_tlast <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
      res_tlast <= &beat;
    end else if (ready_open) begin
      out_valid <= 1'b0;
      res_tlast <= 1'b0;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    res_tdata <= head_data[current];
  end

  assign res_tvalid = out_valid & port_rst_n;

  assign empty = (&settled) & ~out_valid;

endmodule
