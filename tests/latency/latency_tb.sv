// ============================================================================
// latency_tb.sv : weight beat to bank write latency check
// ============================================================================
`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_PERIOD   = 1.0;
  localparam real FABRIC_PERIOD = 1.6;
  localparam int  ISOLATED      = 24;
  localparam int  STREAMED      = 40;

  typedef struct {
    logic [127:0] even_row;
    logic [127:0] odd_row;
    longint       accepted;
    int           beat;
  } pending_t;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic [511:0] w_tdata  [2];
  logic [63:0]  w_tkeep  [2];
  logic         w_tvalid [2];
  logic         w_tlast  [2];
  logic         w_tready [2];
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         vec_tready;
  logic [15:0]  scan_out;
  longint       core_cycle;
  int           limit;
  int           errors;
  int           worst;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  gemv_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .w0_tdata      (w_tdata[0]),
    .w0_tkeep      (w_tkeep[0]),
    .w0_tvalid     (w_tvalid[0]),
    .w0_tready     (w_tready[0]),
    .w0_tlast      (w_tlast[0]),
    .w1_tdata      (w_tdata[1]),
    .w1_tkeep      (w_tkeep[1]),
    .w1_tvalid     (w_tvalid[1]),
    .w1_tready     (w_tready[1]),
    .w1_tlast      (w_tlast[1]),
    .vec_tdata     ('0),
    .vec_tvalid    (1'b0),
    .vec_tready    (vec_tready),
    .vec_tlast     (1'b0),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tready    (1'b1),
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
  // Bank pins of every partition
  // ==========================================================================
  logic         bank_write [4][4];
  logic [7:0]   bank_addr  [4][4];
  logic [127:0] bank_wdata [4][4];

  for (genvar b = 0; b < 4; b++) begin : g_probe
    assign bank_write[0][b] = dut.u_part0.g_bank[b].u_bank.ce & dut.u_part0.g_bank[b].u_bank.we;
    assign bank_write[1][b] = dut.u_part1.g_bank[b].u_bank.ce & dut.u_part1.g_bank[b].u_bank.we;
    assign bank_write[2][b] = dut.u_part2.g_bank[b].u_bank.ce & dut.u_part2.g_bank[b].u_bank.we;
    assign bank_write[3][b] = dut.u_part3.g_bank[b].u_bank.ce & dut.u_part3.g_bank[b].u_bank.we;
    assign bank_addr[0][b]  = dut.u_part0.g_bank[b].u_bank.addr;
    assign bank_addr[1][b]  = dut.u_part1.g_bank[b].u_bank.addr;
    assign bank_addr[2][b]  = dut.u_part2.g_bank[b].u_bank.addr;
    assign bank_addr[3][b]  = dut.u_part3.g_bank[b].u_bank.addr;
    assign bank_wdata[0][b] = dut.u_part0.g_bank[b].u_bank.wdata;
    assign bank_wdata[1][b] = dut.u_part1.g_bank[b].u_bank.wdata;
    assign bank_wdata[2][b] = dut.u_part2.g_bank[b].u_bank.wdata;
    assign bank_wdata[3][b] = dut.u_part3.g_bank[b].u_bank.wdata;
  end

  // ==========================================================================
  // Accepted beats and bank writes, matched in order per partition
  // ==========================================================================
  pending_t pending [4][$];
  int       lane_beats [4];
  int       writes_seen;

  function automatic void fail(string message);
    errors++;
    $display("LATENCY FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge core_clk) begin
    for (int q = 0; q < 2; q++) begin
      if (w_tvalid[q] && w_tready[q]) begin
        for (int l = 0; l < 2; l++) begin
          pending_t entry;
          entry.even_row = w_tdata[q][256*l +: 128];
          entry.odd_row  = w_tdata[q][256*l + 128 +: 128];
          entry.accepted = core_cycle;
          entry.beat     = lane_beats[2*q + l];
          lane_beats[2*q + l]++;
          pending[2*q + l].push_back(entry);
        end
      end
    end

    // the macro writes on this edge what its pins hold now
    for (int p = 0; p < 4; p++) begin
      for (int pair = 0; pair < 2; pair++) begin
        if (bank_write[p][2*pair] || bank_write[p][2*pair + 1]) begin
          pending_t entry;
          int       latency;
          int       address;
          if (pending[p].size() == 0) begin
            fail($sformatf("partition %0d writes pair %0d with no beat pending", p, pair));
            continue;
          end
          entry   = pending[p].pop_front();
          latency = int'(core_cycle - entry.accepted);
          address = 4 * ((entry.beat / 8) % 64) + (entry.beat % 8) / 2;
          writes_seen++;
          if (latency > worst) begin
            worst = latency;
          end
          if (latency > limit) begin
            fail($sformatf("partition %0d beat %0d written %0d cycles after acceptance, limit %0d",
                           p, entry.beat, latency, limit));
          end
          if (pair != entry.beat % 2 || !bank_write[p][2*pair] || !bank_write[p][2*pair + 1]
              || bank_addr[p][2*pair] != address || bank_addr[p][2*pair + 1] != address
              || bank_wdata[p][2*pair] !== entry.even_row || bank_wdata[p][2*pair + 1] !== entry.odd_row) begin
            fail($sformatf("partition %0d beat %0d: write to pair %0d address %0d differs from the layout",
                           p, entry.beat, pair, bank_addr[p][2*pair]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic send_beat();
    for (int q = 0; q < 2; q++) begin
      for (int k = 0; k < 16; k++) begin
        w_tdata[q][32*k +: 32] = $urandom;
      end
      w_tkeep[q]  = '1;
      w_tlast[q]  = 1'b0;
      w_tvalid[q] = 1'b1;
    end
    do begin
      @(posedge core_clk);
    end while (!(w_tready[0] && w_tready[1]));
    @(negedge core_clk);
    w_tvalid = '{1'b0, 1'b0};
  endtask

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 6;
    end
    errors      = 0;
    worst       = 0;
    writes_seen = 0;
    core_cycle  = 0;
    lane_beats  = '{0, 0, 0, 0};
    w_tvalid    = '{1'b0, 1'b0};
    w_tdata     = '{'0, '0};
    w_tkeep     = '{'0, '0};
    w_tlast     = '{1'b0, 1'b0};
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (12) @(posedge fabric_clk);
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // isolated beats, then a stream
    @(negedge core_clk);
    for (int i = 0; i < ISOLATED; i++) begin
      send_beat();
      repeat (12) @(negedge core_clk);
    end
    for (int i = 0; i < STREAMED; i++) begin
      send_beat();
    end
    repeat (30) @(posedge core_clk);

    for (int p = 0; p < 4; p++) begin
      if (pending[p].size() != 0) begin
        fail($sformatf("partition %0d: %0d beats never written", p, pending[p].size()));
      end
    end
    if (writes_seen != 4 * (ISOLATED + STREAMED)) begin
      fail($sformatf("%0d bank writes seen for %0d lane beats", writes_seen, 4 * (ISOLATED + STREAMED)));
    end
    $display("FIGURE beat_to_bank_latency %0d", worst);
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20_000;
    fail("watchdog");
    $finish;
  end

endmodule
