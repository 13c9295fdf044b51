// ============================================================================
// result_drain.sv : result register set and credited row output
// ============================================================================
module result_drain
  import gemv_pkg::*;
#(
  parameter int ROWS = 64
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // strip end copy
  input  logic                           strip_copy,
  input  logic [ROWS-1:0][ACC_WIDTH-1:0] acc_value,
  input  logic [ROWS-1:0]                acc_fresh,
  output logic                           result_full,

  // rows out
  input  logic                           res_credit,
  output logic                           res_valid,
  output logic [63:0]                    res_data
);

  localparam int BEATS       = ROWS / 2;
  localparam int BEAT_BITS   = $clog2(BEATS);
  localparam int CREDIT_BITS = $clog2(RES_DEPTH + 1);

  logic                          result_clk;
  logic                          data_clk;
  logic [ROWS-1:0][ACC_WIDTH-1:0] result_value;
  logic [ROWS-1:0]               result_zero;
  logic [BEAT_BITS-1:0]          beat;
  logic [CREDIT_BITS-1:0]        credits;
  logic                          send;
  logic [ACC_WIDTH-1:0]          even_value;
  logic [ACC_WIDTH-1:0]          odd_value;
  logic                          even_zero;
  logic                          odd_zero;

  // result register set
  // Rows never written in the strip are marked here and read as zero, which
  // saves clearing the accumulators.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (strip_copy),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_value <= acc_value;
    result_zero  <= acc_fresh;
  end

  // drain control
  assign send = result_full & (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_full <= 1'b0;
      beat        <= '0;
      credits     <= CREDIT_BITS'(RES_DEPTH);
      res_valid   <= 1'b0;
    end else begin
      if (strip_copy) begin
        result_full <= 1'b1;
      end else if (send && (beat == BEAT_BITS'(BEATS - 1))) begin
        result_full <= 1'b0;
      end
      if (send) begin
        beat <= beat + 1'b1;
      end
      credits   <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(res_credit);
      res_valid <= send;
    end
  end

  // beat data
  assign even_value = result_value[{beat, 1'b0}];
  assign odd_value  = result_value[{beat, 1'b1}];
  assign even_zero  = result_zero[{beat, 1'b0}];
  assign odd_zero   = result_zero[{beat, 1'b1}];

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_data[31:0]  <= even_zero ? 32'd0 : 32'($signed(even_value));
    res_data[63:32] <= odd_zero ? 32'd0 : 32'($signed(odd_value));
  end

endmodule
