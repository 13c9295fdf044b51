// ============================================================================
// four_state_tb.sv : control outputs known after reset, idle inputs
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD   = 1.0;
  localparam real FABRIC_PERIOD = 1.6;
  localparam int  RESET_CYCLES  = 10;
  localparam int  IDLE_CYCLES   = 300;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  logic        core_clk   = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        w0_tready;
  logic        w1_tready;
  logic        vec_tready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever begin
      #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
    end
  end

  gemv_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .w0_tdata      ('0),
    .w0_tkeep      ('0),
    .w0_tvalid     (1'b0),
    .w0_tready     (w0_tready),
    .w0_tlast      (1'b0),
    .w1_tdata      ('0),
    .w1_tkeep      ('0),
    .w1_tvalid     (1'b0),
    .w1_tready     (w1_tready),
    .w1_tlast      (1'b0),
    .vec_tdata     ('0),
    .vec_tvalid    (1'b0),
    .vec_tready    (vec_tready),
    .vec_tlast     (1'b0),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tready    (1'b0),
    .res_tlast     (res_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    ('0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .test_clk0     (1'b0),
    .test_clk1     (1'b0),
    .test_clk2     (1'b0),
    .test_clk3     (1'b0)
  );

  // ==========================================================================
  // Checks at every rising edge of either clock
  // ==========================================================================
  bit armed;
  int errors;
  int core_checks;
  int fabric_checks;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FOUR STATE FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  always @(posedge core_clk) begin
    if (armed) begin
      core_checks++;
      if ($isunknown({w0_tready, w1_tready, vec_tready, res_tvalid, res_tlast})) begin
        fail($sformatf("core edge: w0_tready %b w1_tready %b vec_tready %b res_tvalid %b res_tlast %b",
                       w0_tready, w1_tready, vec_tready, res_tvalid, res_tlast));
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (armed) begin
      fabric_checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("fabric edge: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // ==========================================================================
  // Resets, then each reset alone with the other domain running
  // ==========================================================================
  task automatic pulse(ref logic reset);
    @(negedge fabric_clk);
    reset = 1'b0;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #0.1;
    reset = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
  endtask

  initial begin
    errors        = 0;
    core_checks   = 0;
    fabric_checks = 0;

    // +check_before_reset arms the checks before any reset has acted, the
    // bad input that shows the check failing
    armed        = $test$plusargs("check_before_reset");
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    armed        = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    pulse(core_rst_n);
    pulse(fabric_rst_n);

    $display("FIGURE four_state_core_edges %0d", core_checks);
    $display("FIGURE four_state_fabric_edges %0d", fabric_checks);
    // The idle waits are core cycles, so the fabric edges in them follow
    // the ratio of the periods
    if (core_checks < 3 * IDLE_CYCLES ||
        fabric_checks < int'(3.0 * IDLE_CYCLES * CORE_PERIOD / FABRIC_PERIOD)) begin
      fail("too few edges checked");
    end
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // +unknown_output drives w0_tready unknown for one core cycle in mid-run,
  // the second bad input
  initial begin
    if ($test$plusargs("unknown_output")) begin
      #700;
      force w0_tready = 1'bx;
      #(CORE_PERIOD);
      release w0_tready;
    end
  end

  initial begin
    #5_000;
    fail("watchdog");
    $finish;
  end

endmodule
