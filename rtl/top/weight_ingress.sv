// ============================================================================
// weight_ingress.sv : weight port register, lane credits and tready
// ============================================================================
module weight_ingress
  import gemv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic                      clear_n,
  input  logic                      scan_en,
  input  logic                      bist_hold,
  input  logic                      check_hold,

  // port
  input  logic [2*LANE_WIDTH-1:0]   tdata,
  input  logic [2*LANE_WIDTH/8-1:0] tkeep,
  input  logic                      tvalid,
  input  logic                      tlast,
  output logic                      tready,

  // lanes
  output logic [1:0]                lane_valid,
  output logic [LANE_WIDTH-1:0]     lane_data [2],
  input  logic [1:0]                lane_credit,

  // tile count check
  output logic                      last_taken,
  output logic                      lane_last,

  // status
  output logic [15:0]               strips,
  output logic                      credits_full
);

  localparam int COUNT_WIDTH = $clog2(BEAT_CREDITS + 1);
  localparam int KEEP_HALF   = LANE_WIDTH / 8;

  logic                   ready_q;
  logic                   accept;
  logic [1:0]             present;
  logic [1:0]             take;
  logic [1:0]             credit_return;
  logic [COUNT_WIDTH-1:0] credits [2];
  logic [1:0]             lane_open;
  logic [1:0]             lane_clk;

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  assign tready     = ready_q & port_rst_n & ~bist_hold & ~check_hold;
  assign accept     = tvalid & tready;
  assign last_taken = accept & tlast;

  for (genvar lane = 0; lane < 2; lane++) begin : g_take
    assign present[lane] = |tkeep[KEEP_HALF*lane +: KEEP_HALF];
    assign take[lane]    = accept & present[lane];
  end

  // ==========================================================================
  // Lane credits
  // ==========================================================================

  // partition returns, registered at the ingress
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= lane_credit;
    end
  end

  // A beat is charged to a lane one cycle after acceptance, from the port
  // register, so tkeep reaches no counter in the accepting cycle. The open
  // test counts the beat in flight and the one offered now as taken on both
  // lanes, which is pessimistic for an empty lane by one cycle at most.
  for (genvar lane = 0; lane < 2; lane++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!clear_n) begin
        credits[lane] <= COUNT_WIDTH'(BEAT_CREDITS);
      end else begin
        credits[lane] <= credits[lane] - COUNT_WIDTH'(lane_valid[lane]) + (credit_return[lane] ? COUNT_WIDTH'(8) : '0);
      end
    end

    assign lane_open[lane] = (credits[lane] > COUNT_WIDTH'(2))
                           | credit_return[lane]
                           | ((credits[lane] == COUNT_WIDTH'(2)) & ~(lane_valid[lane] & accept))
                           | ((credits[lane] == COUNT_WIDTH'(1)) & ~lane_valid[lane] & ~accept);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= &lane_open & ~bist_hold;
    end
  end

  assign credits_full = (credits[0] == COUNT_WIDTH'(BEAT_CREDITS)) & (credits[1] == COUNT_WIDTH'(BEAT_CREDITS)) & ~(|lane_valid);

  // ==========================================================================
  // Port register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_last  <= 1'b0;
    end else begin
      lane_valid <= take;
      lane_last  <= last_taken;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_port
    logic [LANE_WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      stored <= tdata[LANE_WIDTH*lane +: LANE_WIDTH];
    end

    assign lane_data[lane] = stored;
  end

  // ==========================================================================
  // Strip count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strips <= '0;
    end else if (accept & tlast) begin
      strips <= strips + 16'd1;
    end
  end

endmodule
