// ============================================================================
// gemv_part.sv : hardened partition, 64 output rows
// ============================================================================
module gemv_part
  import gemv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // weight lane
  input  logic                   wt_valid,
  input  logic [LANE_WIDTH-1:0]  wt_data,
  output logic                   wt_credit,

  // descriptors
  input  logic                   desc_valid,
  input  logic [3:0]             desc_mask,
  input  logic [X_WIDTH-1:0]     desc_x,
  input  logic                   desc_last,
  output logic                   desc_credit,

  // rows out
  output logic                   res_valid,
  output logic [63:0]            res_data,
  input  logic                   res_credit,

  // memory test
  input  logic                   bist_start,
  output logic                   bist_busy,
  output logic                   bist_done,
  output logic [3:0]             bist_fail,

  // scan
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   scan_en,
  input  logic                   test_mode
);

  localparam int ROWS      = 64;
  localparam int ROW_BITS  = $clog2(ROWS / DOT_ROWS);
  localparam int SUM_WIDTH = 20;

  // weight path
  logic                             head_valid;
  logic [LANE_WIDTH-1:0]            head_data;
  logic                             buffer_full;
  logic                             write_grant;

  // reader
  logic                             read_ready;
  logic                             read_request;
  logic                             read_grant;
  logic [2:0]                       read_beat;
  logic [1:0]                       tile_row;
  logic                             first_tile;

  // descriptor head
  logic                             desc_head_valid;
  logic [3:0]                       desc_head_mask;
  logic                             desc_head_last;
  logic [X_WIDTH-1:0]               desc_head_x;
  logic                             desc_pop;

  // banks
  logic [3:0]                       bank_ce;
  logic [3:0]                       bank_we;
  logic [3:0][7:0]                  bank_addr;
  logic [3:0][X_WIDTH-1:0]          bank_wdata;
  logic [3:0][X_WIDTH-1:0]          bank_rdata;

  // operands and sums
  logic                             operand_valid;
  logic [ROW_BITS-1:0]              operand_row;
  logic [DOT_ROWS-1:0][X_WIDTH-1:0] operand_weights;
  logic [X_WIDTH-1:0]               operand_x;
  logic                             operand_busy;
  logic [DOT_ROWS-1:0]              sum_valid;
  logic [DOT_ROWS-1:0][ROW_BITS-1:0] sum_row;
  logic [DOT_ROWS-1:0][SUM_WIDTH-1:0] sum_value;
  logic [DOT_ROWS-1:0]              dot_busy;

  // strip end and results
  logic                             accumulator_busy;
  logic                             pipeline_busy;
  logic                             strip_copy;
  logic [ROWS-1:0][ACC_WIDTH-1:0]   acc_value;
  logic [ROWS-1:0]                  acc_fresh;
  logic                             result_full;

  // memory test
  logic                             bist_ce;
  logic                             bist_we;
  logic [7:0]                       bist_addr;
  logic [X_WIDTH-1:0]               bist_wdata;

  // --------------------------------------------------------------------------
  // Weight input and ring
  // --------------------------------------------------------------------------

  // The ring pointers, the write buffer and the sequencer are held cleared
  // while the memory test runs, so they start empty when it ends.
  weight_input u_weight_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (bist_busy),
    .wt_valid    (wt_valid),
    .wt_data     (wt_data),
    .write_grant (write_grant),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .buffer_full (buffer_full)
  );

  bank_arbiter u_bank_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .clear        (bist_busy),
    .write_valid  (head_valid),
    .write_data   (head_data),
    .write_full   (buffer_full),
    .write_grant  (write_grant),
    .read_request (read_request),
    .read_grant   (read_grant),
    .read_beat    (read_beat),
    .wt_credit    (wt_credit),
    .bist_active  (bist_busy),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Descriptors and tile order
  // --------------------------------------------------------------------------

  desc_fifo u_desc_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (bist_busy),
    .push       (desc_valid),
    .push_mask  (desc_mask),
    .push_last  (desc_last),
    .push_x     (desc_x),
    .pop        (desc_pop),
    .head_valid (desc_head_valid),
    .head_mask  (desc_head_mask),
    .head_last  (desc_head_last),
    .head_x     (desc_head_x)
  );

  assign pipeline_busy = operand_busy | (|dot_busy) | accumulator_busy;

  tile_sequencer u_tile_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (bist_busy),
    .head_valid    (desc_head_valid),
    .head_mask     (desc_head_mask),
    .head_last     (desc_head_last),
    .head_pop      (desc_pop),
    .desc_credit   (desc_credit),
    .read_ready    (read_ready),
    .read_request  (read_request),
    .tile_row      (tile_row),
    .first_tile    (first_tile),
    .read_grant    (read_grant),
    .read_beat     (read_beat),
    .pipeline_busy (pipeline_busy),
    .result_full   (result_full),
    .strip_copy    (strip_copy)
  );

  // --------------------------------------------------------------------------
  // Dot products and accumulators
  // --------------------------------------------------------------------------

  operand_stage #(
    .ROW_BITS (ROW_BITS)
  ) u_operand_stage (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_ready      (read_ready),
    .read_grant      (read_grant),
    .read_beat       (read_beat),
    .tile_row        (tile_row),
    .first_tile      (first_tile),
    .head_x          (desc_head_x),
    .bank_rdata      (bank_rdata),
    .operand_valid   (operand_valid),
    .operand_row     (operand_row),
    .operand_weights (operand_weights),
    .operand_x       (operand_x),
    .busy            (operand_busy)
  );

  for (genvar k = 0; k < DOT_ROWS; k++) begin : g_dot
    dot_row #(
      .ROW_BITS  (ROW_BITS),
      .SUM_WIDTH (SUM_WIDTH)
    ) u_dot_row (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (operand_valid),
      .in_row    (operand_row),
      .weights   (operand_weights[k]),
      .x         (operand_x),
      .out_valid (sum_valid[k]),
      .out_row   (sum_row[k]),
      .out_sum   (sum_value[k]),
      .busy      (dot_busy[k])
    );
  end

  accumulator_bank #(
    .ROWS      (ROWS),
    .ROW_BITS  (ROW_BITS),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_accumulator_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .update_valid (sum_valid),
    .update_row   (sum_row),
    .update_sum   (sum_value),
    .strip_copy   (strip_copy),
    .acc_value    (acc_value),
    .acc_fresh    (acc_fresh),
    .busy         (accumulator_busy)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  result_drain #(
    .ROWS (ROWS)
  ) u_result_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .strip_copy  (strip_copy),
    .acc_value   (acc_value),
    .acc_fresh   (acc_fresh),
    .result_full (result_full),
    .res_credit  (res_credit),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  // --------------------------------------------------------------------------
  // Memory test and scan
  // --------------------------------------------------------------------------

  mbist_march #(
    .WIDTH        (X_WIDTH),
    .MEMS         (4),
    .READ_LATENCY (2)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (bank_rdata)
  );

  // chains are stitched after placement
  assign scan_out = scan_in;

endmodule
