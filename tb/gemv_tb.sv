// ============================================================================
// gemv_tb.sv : self-checking top-level testbench of gemv_engine
// ============================================================================
`timescale 1ns/1ps

module gemv_tb;

  import gemv_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [11:0] CONFIG      = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] HALF_STATE  = 12'h008;
  localparam logic [11:0] COMMIT      = 12'h00C;
  localparam logic [11:0] BIST_CTRL   = 12'h010;
  localparam logic [11:0] BIST_STATUS = 12'h014;
  localparam logic [11:0] W0_STRIPS   = 12'h018;
  localparam logic [11:0] W1_STRIPS   = 12'h01C;
  localparam logic [11:0] CHECK       = 12'h020;
  localparam logic [11:0] INDEX_BASE  = 12'h400;

  // Reset edges, counted from the raw edge with the first clock edge after
  // it as 1. Simulation has no metastable first sample, so the later edge
  // that the interface allows for one is never taken.
  localparam int  CLOSE_EDGE        = 2;
  localparam int  CORE_OPEN_EDGE    = 4;
  localparam int  FABRIC_FIRST_EDGE = 5;
  localparam real FABRIC_PERIOD     = 1.6;
  localparam real TILE_GOAL         = 8.2;

  typedef enum int {
    AHB_OKAY,
    AHB_ERROR,
    AHB_ABORTED,
    AHB_CANCELLED
  } ahb_response_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
  } ahb_request_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
  } weight_beat_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } vector_beat_t;

  typedef struct {
    logic [63:0] data;
    int          strip;
    int          beat;
    logic [3:0]  unchecked;
  } result_beat_t;

  class index_job;
    gemv_strip strip;
    bit        descending;
    bit        all_words;
    int        commit_delay;

    function new(gemv_strip strip);
      this.strip        = strip;
      this.descending   = 0;
      this.all_words    = 0;
      this.commit_delay = 0;
    endfunction
  endclass

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real    core_period;
  real    fabric_phase;
  logic   core_clk;
  logic   fabric_clk;
  logic   core_rst_n;
  logic   fabric_rst_n;
  longint core_cycle;
  longint fabric_cycle;
  int     seed;
  string  test_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fabric_phase = real'($urandom_range(1599)) / 1000.0;
  end

  initial begin
    core_clk = 1'b0;
    #(core_period);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(core_period + fabric_phase);
    forever begin
      #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    core_cycle = 0;
    forever begin
      @(posedge core_clk);
      core_cycle++;
    end
  end

  initial begin
    fabric_cycle = 0;
    forever begin
      @(posedge fabric_clk);
      fabric_cycle++;
    end
  end

  // Edges seen since the raw reset fell, and since it rose
  int core_reset_edges;
  int fabric_reset_edges;
  int core_release_edges;
  int fabric_release_edges;

  always @(posedge core_clk) begin
    core_reset_edges   <= core_rst_n ? 0 : core_reset_edges + 1;
    core_release_edges <= core_rst_n ? core_release_edges + 1 : 0;
  end

  always @(posedge fabric_clk) begin
    fabric_reset_edges   <= fabric_rst_n ? 0 : fabric_reset_edges + 1;
    fabric_release_edges <= fabric_rst_n ? fabric_release_edges + 1 : 0;
  end

  // Called at a clock edge: which edge of the reset, or after its release,
  // this is, 0 when none
  function automatic int core_reset_age();
    return core_rst_n ? 0 : core_reset_edges + 1;
  endfunction

  function automatic int fabric_reset_age();
    return fabric_rst_n ? 0 : fabric_reset_edges + 1;
  endfunction

  function automatic int core_release_age();
    return core_rst_n ? core_release_edges + 1 : 0;
  endfunction

  function automatic int fabric_release_age();
    return fabric_rst_n ? fabric_release_edges + 1 : 0;
  endfunction

  // Called at a core edge: no transfer may be sampled here. The ports close
  // on the second edge of the reset and may open on the fourth after it.
  function automatic bit core_ports_shut();
    return core_reset_age() > CLOSE_EDGE
        || (core_release_age() > 0 && core_release_age() <= CORE_OPEN_EDGE);
  endfunction

  function automatic string core_edge_name();
    if (core_reset_age() > 0) begin
      return $sformatf("edge %0d of core reset", core_reset_age());
    end
    return $sformatf("edge %0d after core reset", core_release_age());
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [511:0] w0_tdata;
  logic [63:0]  w0_tkeep;
  logic         w0_tvalid;
  logic         w0_tready;
  logic         w0_tlast;
  logic [511:0] w1_tdata;
  logic [63:0]  w1_tkeep;
  logic         w1_tvalid;
  logic         w1_tready;
  logic         w1_tlast;
  logic [127:0] vec_tdata;
  logic         vec_tvalid;
  logic         vec_tready;
  logic         vec_tlast;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tready;
  logic         res_tlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         test_mode;
  logic         test_clk0;
  logic         test_clk1;
  logic         test_clk2;
  logic         test_clk3;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // ==========================================================================
  // Test clocks, four phases 2.5 ns apart, only in the scan run
  // ==========================================================================
  localparam int  SCAN_CHAINS = 16;
  localparam real TEST_PERIOD = 10.0;

  logic [SCAN_CHAINS-1:0] scan_data;
  logic [3:0]             test_clock;
  logic                   scan_shift;

  assign scan_in   = scan_data;
  assign scan_en   = scan_shift;
  assign test_mode = scan_shift;
  assign test_clk0 = test_clock[0];
  assign test_clk1 = test_clock[1];
  assign test_clk2 = test_clock[2];
  assign test_clk3 = test_clock[3];

  // scan_en and test_mode stay 0 in every functional run, which the func
  // constraints rely on where they cut the scan paths
  always @(posedge core_clk) begin
    if (test_name != "" && test_name != "scan" && (scan_en !== 1'b0 || test_mode !== 1'b0)) begin
      fail($sformatf("scan_en %b and test_mode %b in the functional run %s", scan_en, test_mode, test_name));
    end
  end

  // The clocks start when the scan run signals it, by an event rather than
  // by a level of scan_shift: a gate-level run that fills every variable
  // with ones starts scan_shift at 1, which a level test took for the start.
  event test_clocks_start;

  for (genvar k = 0; k < 4; k++) begin : g_test_clock
    initial begin
      test_clock[k] = 1'b0;
      @(test_clocks_start);
      #(TEST_PERIOD * k / 4.0);
      forever begin
        test_clock[k] = 1'b1;
        #(TEST_PERIOD / 2.0);
        test_clock[k] = 1'b0;
        #(TEST_PERIOD / 2.0);
      end
    end
  end

  gemv_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .w0_tdata      (w0_tdata),
    .w0_tkeep      (w0_tkeep),
    .w0_tvalid     (w0_tvalid),
    .w0_tready     (w0_tready),
    .w0_tlast      (w0_tlast),
    .w1_tdata      (w1_tdata),
    .w1_tkeep      (w1_tkeep),
    .w1_tvalid     (w1_tvalid),
    .w1_tready     (w1_tready),
    .w1_tlast      (w1_tlast),
    .vec_tdata     (vec_tdata),
    .vec_tvalid    (vec_tvalid),
    .vec_tready    (vec_tready),
    .vec_tlast     (vec_tlast),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tlast     (res_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .test_clk0     (test_clk0),
    .test_clk1     (test_clk1),
    .test_clk2     (test_clk2),
    .test_clk3     (test_clk3)
  );

  // ==========================================================================
  // Late half in-use flags, for RTL runs by hand
  // ==========================================================================
  // With LATE_IN_USE defined, +late_in_use hands the host interface the
  // engine's half in-use flags one core cycle later than its own register
  // does, which shows how much margin the fabric side keeps on them. The
  // chain samples the same terms as that register at the same edge. It
  // stays out of the default build, because a gate-level bench cannot reach
  // inside the netlist.
`ifdef LATE_IN_USE
  logic [1:0] in_use_sampled;
  logic [1:0] in_use_late;

  always @(posedge core_clk) begin
    in_use_sampled <= dut.half_ready | {2{dut.bist_hold}};
    in_use_late    <= in_use_sampled;
  end

  // The force is repeated at each change of the chain. Some simulators
  // apply a forced value only when the register's own block runs, which
  // the fabric side would see one core cycle later still.
  initial begin
    if ($test$plusargs("late_in_use")) begin
      $display("late_in_use: half in-use flags reach the host interface one core cycle late");
      force dut.half_blocked = in_use_late;
      forever begin
        @(in_use_late);
        force dut.half_blocked = in_use_late;
      end
    end
  end
`else
  initial begin
    if ($test$plusargs("late_in_use")) begin
      $display("BENCH FAIL +late_in_use needs a build with LATE_IN_USE defined");
      $finish;
    end
  end
`endif

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (errors >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Weight sources
  // ==========================================================================
  weight_beat_t weight_queue [2][$];
  logic [511:0] weight_data  [2];
  logic [63:0]  weight_keep  [2];
  logic         weight_valid [2];
  logic         weight_last  [2];
  logic         weight_ready [2];
  int           weight_valid_percent [2];
  bit           weight_noise [2];
  bit           keep_noise;
  int           empty_beat_percent;
  longint       weight_beats [2];
  int           weight_strips [2];
  longint       first_weight_cycle;

  assign w0_tdata        = weight_data[0];
  assign w0_tkeep        = weight_keep[0];
  assign w0_tvalid       = weight_valid[0];
  assign w0_tlast        = weight_last[0];
  assign weight_ready[0] = w0_tready;
  assign w1_tdata        = weight_data[1];
  assign w1_tkeep        = weight_keep[1];
  assign w1_tvalid       = weight_valid[1];
  assign w1_tlast        = weight_last[1];
  assign weight_ready[1] = w1_tready;

  function automatic logic [511:0] noise512();
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [127:0] noise128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  for (genvar q = 0; q < 2; q++) begin : g_weight_source
    initial begin
      bit accepted;
      weight_valid[q] = 1'b0;
      weight_data[q]  = '0;
      weight_keep[q]  = '0;
      weight_last[q]  = 1'b0;
      forever begin
        @(posedge core_clk);
        accepted = weight_valid[q] && weight_ready[q];
        if (accepted) begin
          if (core_ports_shut()) begin
            fail($sformatf("w%0d beat accepted at %s", q, core_edge_name()));
          end else if (core_reset_age() == 0) begin
            if (weight_queue[q].size() == 0) begin
              fail($sformatf("w%0d accepted a beat that was not offered", q));
            end else begin
              void'(weight_queue[q].pop_front());
            end
            if (first_weight_cycle < 0) begin
              first_weight_cycle = core_cycle;
            end
            weight_beats[q]++;
            if (weight_last[q]) begin
              weight_strips[q]++;
            end
          end
        end

        @(negedge core_clk);
        if (accepted || !weight_valid[q] || weight_noise[q] || !core_rst_n) begin
          weight_noise[q] = !core_rst_n;
          if (!core_rst_n) begin
            weight_valid[q] = 1'b1;
            weight_data[q]  = noise512();
            weight_keep[q]  = {$urandom, $urandom};
            weight_last[q]  = 1'($urandom);
          end else if (weight_queue[q].size() > 0 && $urandom_range(99) < weight_valid_percent[q]) begin
            weight_valid[q] = 1'b1;
            weight_data[q]  = weight_queue[q][0].data;
            weight_keep[q]  = weight_queue[q][0].keep;
            weight_last[q]  = weight_queue[q][0].last;
          end else begin
            weight_valid[q] = 1'b0;
            weight_data[q]  = noise512();
            weight_keep[q]  = {$urandom, $urandom};
            weight_last[q]  = 1'($urandom);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Vector source
  // ==========================================================================
  vector_beat_t vector_queue [$];
  int           vector_valid_percent;
  int           vectors_accepted;
  longint       last_vector_cycle;
  bit           vector_noise;

  initial begin
    bit accepted;
    vec_tvalid = 1'b0;
    vec_tdata  = '0;
    vec_tlast  = 1'b0;
    forever begin
      @(posedge core_clk);
      accepted = vec_tvalid && vec_tready;
      if (accepted) begin
        if (core_ports_shut()) begin
          fail($sformatf("vec beat accepted at %s", core_edge_name()));
        end else if (core_reset_age() == 0) begin
          if (vector_queue.size() == 0) begin
            fail("vec accepted a beat that was not offered");
          end else begin
            void'(vector_queue.pop_front());
          end
          if (vec_tlast) begin
            vectors_accepted++;
            last_vector_cycle = core_cycle;
          end
        end
      end

      @(negedge core_clk);
      if (accepted || !vec_tvalid || vector_noise || !core_rst_n) begin
        vector_noise = !core_rst_n;
        if (!core_rst_n) begin
          vec_tvalid = 1'b1;
          vec_tdata  = noise128();
          vec_tlast  = 1'($urandom);
        end else if (vector_queue.size() > 0 && $urandom_range(99) < vector_valid_percent) begin
          vec_tvalid = 1'b1;
          vec_tdata  = vector_queue[0].data;
          vec_tlast  = vector_queue[0].last;
        end else begin
          vec_tvalid = 1'b0;
          vec_tdata  = noise128();
          vec_tlast  = 1'($urandom);
        end
      end
    end
  end

  // ==========================================================================
  // Result sink and scoreboard
  // ==========================================================================
  result_beat_t expected_queue [$];
  int           result_ready_percent;
  int           result_stall_cycles;
  int           strips_checked;
  int           results_received;
  longint       last_result_cycle;

  initial begin
    bit accepted;
    res_tready = 1'b0;
    forever begin
      @(posedge core_clk);
      accepted = res_tvalid && res_tready;
      if (accepted) begin
        if (core_ports_shut()) begin
          fail($sformatf("result beat accepted at %s", core_edge_name()));
        end else if (core_reset_age() == 0) begin
          if (expected_queue.size() == 0) begin
            fail($sformatf("unexpected result beat %h", res_tdata));
          end else begin
            result_beat_t expected;
            expected = expected_queue.pop_front();
            results_received++;

            // rows that a flagged stream error leaves undefined are not compared
            if (!expected.unchecked[expected.beat / 32] && res_tdata !== expected.data) begin
              fail($sformatf("strip %0d beat %0d (rows %0d, %0d): got %h expected %h",
                             expected.strip, expected.beat, 2 * expected.beat,
                             2 * expected.beat + 1, res_tdata, expected.data));
            end
            if (res_tlast !== (expected.beat == RESULT_BEATS - 1)) begin
              fail($sformatf("strip %0d beat %0d: res_tlast %b", expected.strip, expected.beat, res_tlast));
            end
            if (expected.beat == RESULT_BEATS - 1) begin
              strips_checked++;
            end
          end
          last_result_cycle = core_cycle;
        end
      end

      @(negedge core_clk);
      if (result_stall_cycles > 0) begin
        result_stall_cycles--;
        res_tready = 1'b0;
      end else begin
        res_tready = ($urandom_range(99) < result_ready_percent);
      end
    end
  end

  // ==========================================================================
  // Port protocol checks
  // ==========================================================================
  realtime last_core_edge;
  bit      protocol_armed;
  logic    held_valid;
  logic    held_ready;
  logic [63:0] held_data;
  logic    held_last;

  longint  last_ready_cycle;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    if (w0_tready === 1'b1 || w1_tready === 1'b1 || vec_tready === 1'b1) begin
      last_ready_cycle = core_cycle;
    end
  end

  // Handshake outputs move only on core clock edges
  always @(w0_tready or w1_tready or vec_tready or res_tvalid) begin
    if (protocol_armed && $realtime != last_core_edge) begin
      fail("a core port handshake output changed between core clock edges");
    end
  end

  always @(posedge core_clk) begin
    if (protocol_armed && core_reset_age() == 0 && held_valid === 1'b1 && held_ready !== 1'b1) begin
      if (res_tvalid !== 1'b1) begin
        fail("res_tvalid dropped before res_tready");
      end else if (res_tdata !== held_data || res_tlast !== held_last) begin
        fail("res_tdata or res_tlast changed while waiting for res_tready");
      end
    end
    held_valid = res_tvalid;
    held_ready = res_tready;
    held_data  = res_tdata;
    held_last  = res_tlast;
  end

  // Reset edges of the last rising edge, read at the falling edge after it
  int core_edge_reset;
  int core_edge_release;
  int fabric_edge_reset;
  int fabric_edge_release;
  bit core_reset_seen;
  bit fabric_reset_seen;

  always @(posedge core_clk) begin
    core_edge_reset   = core_reset_age();
    core_edge_release = core_release_age();
  end

  always @(posedge fabric_clk) begin
    fabric_edge_reset   = fabric_reset_age();
    fabric_edge_release = fabric_release_age();
  end

  // Port state set by a rising edge is checked at the falling edge after it.
  // Outputs must be known from the first closed cycle on.
  always @(negedge core_clk) begin
    if (protocol_armed) begin
      if (core_edge_reset >= CLOSE_EDGE
          || (core_edge_release > 0 && core_edge_release < CORE_OPEN_EDGE)) begin
        core_reset_seen = 1;
        if (w0_tready !== 1'b0 || w1_tready !== 1'b0 || vec_tready !== 1'b0 || res_tvalid !== 1'b0) begin
          fail($sformatf("core ports open after %s edge %0d (w0 %b w1 %b vec %b res %b)",
                         core_edge_reset > 0 ? "reset" : "release",
                         core_edge_reset > 0 ? core_edge_reset : core_edge_release,
                         w0_tready, w1_tready, vec_tready, res_tvalid));
        end
      end else if (core_reset_seen
                   && ^{w0_tready, w1_tready, vec_tready, res_tvalid, res_tlast} === 1'bx) begin
        fail($sformatf("unknown core port control output (w0 %b w1 %b vec %b res %b last %b)",
                       w0_tready, w1_tready, vec_tready, res_tvalid, res_tlast));
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (protocol_armed) begin
      if (fabric_edge_reset >= CLOSE_EDGE
          || (fabric_edge_release > 0 && fabric_edge_release < FABRIC_FIRST_EDGE)) begin
        fabric_reset_seen = 1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("AHB-Lite slave not ready and OKAY after fabric %s edge %0d",
                         fabric_edge_reset > 0 ? "reset" : "release",
                         fabric_edge_reset > 0 ? fabric_edge_reset : fabric_edge_release));
        end
      end else if (fabric_reset_seen && ^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
        fail($sformatf("unknown AHB-Lite response (hreadyout %b hresp %b)", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // The bus holds IDLE until the slave serves it. The edge of the first
  // address phase after a fabric reset is kept for the runs to check.
  int fabric_first_access_edge;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_first_access_edge = 0;
    end else if (fabric_first_access_edge == 0 && ahb_hsel && ahb_htrans[1] && ahb_hready) begin
      fabric_first_access_edge = fabric_release_age();
      if (protocol_armed && fabric_first_access_edge < FABRIC_FIRST_EDGE) begin
        fail($sformatf("address phase at fabric edge %0d after the reset", fabric_first_access_edge));
      end
    end
  end

  // Fabric cycles in which a posted write waited for FIFO room
  int   posted_waits;
  bit   data_phase;
  logic data_posted;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_phase = 0;
    end else begin
      if (data_phase && data_posted && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) begin
        posted_waits++;
      end
      if (ahb_hready) begin
        data_phase  = ahb_hsel && ahb_htrans[1];
        data_posted = ahb_hwrite && (ahb_haddr == COMMIT || ahb_haddr >= INDEX_BASE);
      end
    end
  end

  // COMMIT writes answered OKAY since core reset, as a driver counts them,
  // with the time of the last answer and its place in the core clock period
  int      commits_answered;
  realtime commit_answer_time;
  real     commit_answer_phase;
  bit      commit_data_phase;

  always @(posedge fabric_clk) begin
    if (!core_rst_n) begin
      commits_answered = 0;
    end
    if (!fabric_rst_n) begin
      commit_data_phase = 0;
    end else begin
      if (commit_data_phase && ahb_hreadyout && !ahb_hresp) begin
        commits_answered++;
        commit_answer_time  = $realtime;
        commit_answer_phase = ($realtime - last_core_edge) / core_period;
      end
      if (ahb_hready) begin
        commit_data_phase = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == COMMIT;
      end
    end
  end

  // Last BIST_CTRL write answered, with its place in the core clock period
  // and the address phase sampled at the edge of its answer
  real         bist_answer_phase;
  bit          bist_answer_followed;
  logic [11:0] bist_answer_next_address;
  bit          bist_data_phase;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      bist_data_phase = 0;
    end else begin
      if (bist_data_phase && ahb_hreadyout) begin
        bist_answer_phase        = ($realtime - last_core_edge) / core_period;
        bist_answer_followed     = ahb_hsel && ahb_htrans[1];
        bist_answer_next_address = ahb_haddr;
      end
      if (ahb_hready) begin
        bist_data_phase = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == BIST_CTRL;
      end
    end
  end

  // Edge of the first stream beat after a core reset, for the record
  int core_first_beat_edge;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_first_beat_edge = 0;
    end else if (core_first_beat_edge == 0
                 && ((w0_tvalid && w0_tready) || (w1_tvalid && w1_tready) || (vec_tvalid && vec_tready))) begin
      core_first_beat_edge = core_release_age();
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  bit ahb_busy;

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
    ahb_haddr  = 12'($urandom);
  endtask

  task automatic ahb_present(ahb_request_t request, bit sequential);
    ahb_hsel   = 1'b1;
    ahb_htrans = sequential ? 2'b11 : 2'b10;
    ahb_hburst = sequential ? 3'd1 : 3'd0;
    ahb_hwrite = request.write;
    ahb_haddr  = request.address;
    ahb_hsize  = request.size;
  endtask

  // Pipelined transfers, one address phase behind the other. An ERROR
  // cancels the transfers behind it, and a fabric reset aborts them all.
  task automatic ahb_run(ahb_request_t requests[$], ref ahb_response_t responses[$],
                         ref logic [31:0] read_data[$]);
    int count;
    int next;
    int address;
    int data;
    bit cancel;
    bit error_first;

    count = requests.size();
    responses = {};
    read_data = {};
    for (int i = 0; i < count; i++) begin
      responses.push_back(AHB_CANCELLED);
      read_data.push_back('0);
    end
    while (ahb_busy) begin
      @(posedge fabric_clk);
    end
    ahb_busy = 1;

    next        = 0;
    address     = -1;
    data        = -1;
    cancel      = 0;
    error_first = 0;
    @(negedge fabric_clk);
    if (count > 0) begin
      ahb_present(requests[0], 0);
      address = 0;
      next    = 1;
    end

    while (address >= 0 || data >= 0) begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        for (int i = 0; i < count; i++) begin
          if (i == address || i == data || i >= next) begin
            responses[i] = AHB_ABORTED;
          end
        end
        address = -1;
        data    = -1;
        @(negedge fabric_clk);
        ahb_idle();
        break;
      end

      if (data >= 0) begin
        if (ahb_hresp && !ahb_hreadyout) begin
          error_first = 1;
          cancel      = 1;
        end else if (ahb_hreadyout) begin
          if (ahb_hresp && !error_first) begin
            fail($sformatf("AHB-Lite ERROR at %h without its first cycle", requests[data].address));
          end
          if (!ahb_hresp && error_first) begin
            fail($sformatf("AHB-Lite ERROR at %h ended as OKAY", requests[data].address));
          end
          responses[data] = ahb_hresp ? AHB_ERROR : AHB_OKAY;
          read_data[data] = ahb_hrdata;
          if (!requests[data].write && !ahb_hresp && ^ahb_hrdata === 1'bx) begin
            fail($sformatf("AHB-Lite read of %h returned unknown bits", requests[data].address));
          end
          if (!requests[data].write && ahb_hresp && ahb_hrdata !== '0) begin
            fail($sformatf("AHB-Lite ERROR at %h with read data %h", requests[data].address, ahb_hrdata));
          end
          error_first = 0;
          data        = -1;
        end
      end
      if (ahb_hreadyout && address >= 0 && data < 0) begin
        data    = address;
        address = -1;
      end

      @(negedge fabric_clk);
      if (data >= 0 && requests[data].write) begin
        ahb_hwdata = requests[data].data;
      end
      if (cancel) begin
        address = -1;
      end
      if (address < 0 && !cancel && next < count) begin
        ahb_present(requests[next],
                    next > 0 && requests[next].address == requests[next-1].address + 12'd4);
        address = next;
        next++;
      end
      if (address < 0) begin
        ahb_idle();
      end
    end
    ahb_busy = 0;
  endtask

  function automatic ahb_request_t ahb_request(bit write, logic [11:0] address,
                                                logic [31:0] data = '0, logic [2:0] size = 3'd2);
    ahb_request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.size    = size;
    return request;
  endfunction

  task automatic ahb_single(bit write, logic [11:0] address, logic [31:0] write_data,
                            output logic [31:0] read_data, output ahb_response_t response,
                            input logic [2:0] size = 3'd2);
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    logic [31:0]   data [$];
    requests.push_back(ahb_request(write, address, write_data, size));
    ahb_run(requests, responses, data);
    read_data = data[0];
    response  = responses[0];
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output ahb_response_t response);
    ahb_single(0, address, '0, data, response);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output ahb_response_t response);
    logic [31:0] unused;
    ahb_single(1, address, data, unused, response);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    ahb_response_t response;
    ahb_read(address, data, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("read of %h answered %s", address, response.name()));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] data = '0,
                              logic [2:0] size = 3'd2);
    logic [31:0]   unused;
    ahb_response_t response;
    ahb_single(write, address, data, unused, response, size);
    if (response != AHB_ERROR) begin
      fail($sformatf("%s of %h size %0d answered %s, expected ERROR",
                     write ? "write" : "read", address, size, response.name()));
    end
  endtask

  function automatic logic [31:0] commit_word(gemv_strip strip);
    return {7'd0, 1'(strip.half), 7'd0, strip.last_of_vector, 3'd0, 13'(strip.length)};
  endfunction

  function automatic logic [11:0] index_address(int half, int word);
    return INDEX_BASE + 12'(half * 512 + 4 * word);
  endfunction

  // Index words that hold the strip's columns, partition by partition
  function automatic void push_index_words(gemv_strip strip, ref ahb_request_t requests[$]);
    for (int part = 0; part < PARTS; part++) begin
      for (int group = 0; group < strip.index_words_used(); group++) begin
        requests.push_back(ahb_request(1, index_address(strip.half, 32 * part + group),
                                       strip.index_word(32 * part + group)));
      end
    end
  endfunction

  // ==========================================================================
  // Bus agent
  // ==========================================================================
  // The simulator's build expands every call of a bus task in place, with
  // the whole master inside it. The stream check runs and the CHECK reads
  // therefore reach the bus through this one process, which keeps the
  // build's size and compile time near what they were before those runs.
  typedef enum int {
    AGENT_ACCESS,
    AGENT_IDLE,
    AGENT_CORE_SIDE,
    AGENT_NO_FLAGS
  } agent_job_t;

  bit            agent_request;
  agent_job_t    agent_job;
  bit            agent_write;
  logic [11:0]   agent_address;
  logic [31:0]   agent_data;
  logic [31:0]   agent_value;
  ahb_response_t agent_response;

  initial begin
    agent_request = 0;
    forever begin
      wait (agent_request);
      case (agent_job)
        AGENT_ACCESS:    ahb_single(agent_write, agent_address, agent_data, agent_value, agent_response);
        AGENT_IDLE:      expect_idle(0);
        AGENT_CORE_SIDE: wait_core_side();
        default:         check_no_flags();
      endcase
      agent_request = 0;
    end
  end

  task automatic agent_run(agent_job_t job, bit write = 0, logic [11:0] address = '0, logic [31:0] data = '0);
    wait (!agent_request);
    agent_job     = job;
    agent_write   = write;
    agent_address = address;
    agent_data    = data;
    agent_request = 1;
    wait (!agent_request);
  endtask

  task automatic bus_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] value,
                            output ahb_response_t response);
    agent_run(AGENT_ACCESS, write, address, data);
    value    = agent_value;
    response = agent_response;
  endtask

  task automatic read_check(output logic [31:0] value);
    ahb_response_t response;
    bus_access(0, CHECK, '0, value, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("read of %h answered %s", CHECK, response.name()));
    end
  endtask

  // CHECK reads 0 after legal traffic
  task automatic expect_no_flags();
    agent_run(AGENT_NO_FLAGS);
  endtask

  task automatic check_no_flags();
    logic [31:0]   value;
    ahb_response_t response;
    ahb_single(0, CHECK, '0, value, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("read of %h answered %s", CHECK, response.name()));
    end else if (value !== '0) begin
      fail($sformatf("CHECK reads %h after legal traffic, expected 0", value));
    end
  endtask

  // ==========================================================================
  // Index loader
  // ==========================================================================
  index_job job_queue [$];
  int       commits_done;
  int       core_reset_count;
  longint   first_commit_cycle;
  bit       loader_busy;

  task automatic wait_writable(int half);
    logic [31:0] state;
    forever begin
      read_register(HALF_STATE, state);
      if (state[half]) begin
        break;
      end
      repeat (4) @(posedge fabric_clk);
    end
  endtask

  function automatic void check_responses(gemv_strip strip, ahb_request_t requests[$],
                                         ahb_response_t responses[$], int resets);
    foreach (responses[i]) begin
      if (responses[i] != AHB_OKAY && resets == core_reset_count) begin
        fail($sformatf("strip %0d index write %0d to %h answered %s",
                       strip.id, i, requests[i].address, responses[i].name()));
        break;
      end
    end
  endfunction

  task automatic load_index(index_job job);
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    logic [31:0]   unused [$];
    int            words;
    gemv_strip     strip;
    int            resets;

    resets = core_reset_count;
    strip  = job.strip;
    wait_writable(strip.half);
    words = job.all_words ? INDEX_WORDS / PARTS : strip.index_words_used();
    for (int part = 0; part < PARTS; part++) begin
      for (int group = 0; group < words; group++) begin
        requests.push_back(ahb_request(1, index_address(strip.half, 32 * part + group),
                                       strip.index_word(32 * part + group)));
      end
    end

    // column 0 of partition 0 last, right in front of the commit
    if (job.descending) begin
      requests.reverse();
    end
    if (job.commit_delay == 0) begin
      requests.push_back(ahb_request(1, COMMIT, commit_word(strip)));
    end
    ahb_run(requests, responses, unused);
    check_responses(strip, requests, responses, resets);
    if (job.commit_delay > 0) begin
      repeat (job.commit_delay) @(posedge fabric_clk);
      requests = {ahb_request(1, COMMIT, commit_word(strip))};
      ahb_run(requests, responses, unused);
      check_responses(strip, requests, responses, resets);
    end
    if (first_commit_cycle < 0) begin
      first_commit_cycle = core_cycle;
    end
    commits_done++;
  endtask

  initial begin
    forever begin
      @(posedge fabric_clk);
      if (job_queue.size() > 0 && fabric_rst_n) begin
        loader_busy = 1;
        load_index(job_queue.pop_front());
        loader_busy = 0;
      end
    end
  end

  // ==========================================================================
  // Scenario tasks
  // ==========================================================================
  int     strip_count;
  int     next_half;
  int     strips_expected;
  longint tiles_sent;

  function automatic gemv_strip new_strip(gemv_vector vector, int length, bit last_of_vector,
                                          int percent = 100);
    gemv_strip strip;
    strip = new(strip_count, vector, length, last_of_vector);
    strip_count++;
    strip.fill_all(percent);
    strip.half = next_half;
    next_half ^= 1;
    return strip;
  endfunction

  function automatic void queue_vector(gemv_vector vector);
    vector_beat_t beat;
    for (int b = 0; b < vector.beats; b++) begin
      beat.data = vector.beat(b);
      beat.last = (b == vector.beats - 1);
      vector_queue.push_back(beat);
    end
  endfunction

  // Beats of one port from its two lanes, with the strip's tlast
  function automatic void queue_port(int q, logic [255:0] lane[2][$]);
    weight_beat_t beat;
    int           beats;
    beats = (lane[0].size() > lane[1].size()) ? lane[0].size() : lane[1].size();
    if (beats == 0) begin
      beats = 1;
    end
    for (int b = 0; b < beats; b++) begin
      if ($urandom_range(99) < empty_beat_percent) begin
        beat.data = noise512();
        beat.keep = '0;
        beat.last = 1'b0;
        weight_queue[q].push_back(beat);
      end
      beat.data = noise512();
      beat.keep = '0;
      for (int l = 0; l < 2; l++) begin
        if (b < lane[l].size()) begin
          beat.data[256*l +: 256] = lane[l][b];
          beat.keep[32*l +: 32]   = keep_noise ? ($urandom | (32'd1 << $urandom_range(31))) : '1;
        end
      end
      beat.last = (b == beats - 1);
      weight_queue[q].push_back(beat);
    end
  endfunction

  function automatic void queue_weights(gemv_strip strip);
    logic [255:0] lane [2][$];
    for (int q = 0; q < 2; q++) begin
      strip.lane_beats(2 * q, lane[0]);
      strip.lane_beats(2 * q + 1, lane[1]);
      queue_port(q, lane);
    end
    tiles_sent += strip.all_live_tiles();
  endfunction

  // Partitions named in unchecked return rows that are not compared
  function automatic void queue_results(gemv_strip strip, logic [3:0] unchecked = '0);
    logic [63:0]  beats [$];
    result_beat_t expected;
    strip.result_beats(beats);
    foreach (beats[b]) begin
      expected.data      = beats[b];
      expected.strip     = strip.id;
      expected.beat      = b;
      expected.unchecked = unchecked;
      expected_queue.push_back(expected);
    end
    strips_expected++;
  endfunction

  function automatic index_job queue_index(gemv_strip strip);
    index_job job;
    job = new(strip);
    job_queue.push_back(job);
    return job;
  endfunction

  function automatic void queue_strip(gemv_strip strip);
    void'(queue_index(strip));
    queue_results(strip);
    queue_weights(strip);
  endfunction

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric_cycles(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // Returns at a fabric edge whose distance from the last core edge, as a
  // fraction of the core period, lies in [from, from + width)
  task automatic wait_core_phase(real from, real width);
    real phase;
    int  edges;
    edges = 0;
    do begin
      @(posedge fabric_clk);
      phase = ($realtime - last_core_edge) / core_period;
      edges++;
    end while ((phase < from || phase >= from + width) && edges < 64);
  endtask

  task automatic wait_results();
    while (strips_checked < strips_expected || expected_queue.size() > 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_loader();
    while (job_queue.size() > 0 || loader_busy) begin
      @(posedge fabric_clk);
    end
  endtask

  task automatic wait_vectors(int count);
    while (vectors_accepted < count) begin
      @(posedge core_clk);
    end
  endtask

  // After a core reset the bus answers ERROR until its copy of the reset ends
  task automatic wait_core_side();
    logic [31:0]   status;
    ahb_response_t response;
    int            tries;
    tries = 0;
    do begin
      ahb_read(STATUS, status, response);
      tries++;
    end while (response != AHB_OKAY && tries < 8);
    if (response != AHB_OKAY || (status & 32'h8E) !== '0) begin
      fail($sformatf("STATUS %s %h after core reset", response.name(), status));
    end
  endtask

  // Everything accepted has been computed and drained. No stream check flag
  // rises on legal traffic, which a run that sends faults reads itself.
  task automatic expect_idle(bit check_flags = 1);
    logic [31:0] status;
    int          polls;
    wait_loader();
    wait_results();
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (!status[0] && polls < 50);
    if (status[6:0] !== 7'b000_0001) begin
      fail($sformatf("STATUS %h after the last strip, expected idle", status));
    end
    if (status[7] !== 1'(next_half)) begin
      fail($sformatf("STATUS next_half %b, expected %0d", status[7], next_half));
    end
    expect_register(HALF_STATE, 32'h3, 32'h3);
    expect_register(W0_STRIPS, 32'(weight_strips[0]), 32'hFFFF);
    expect_register(W1_STRIPS, 32'(weight_strips[1]), 32'hFFFF);
    if (check_flags) begin
      expect_no_flags();
    end
  endtask

  // Polls STATUS until the halves in use match, then checks the low byte
  task automatic expect_halves(logic [1:0] in_use, logic [7:0] expected, logic [7:0] mask);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[3:2] !== in_use && polls < 20);
    if ((status[7:0] & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS %h, expected %h under mask %h", status[7:0], expected, mask));
    end
  endtask

  function automatic void print_interval(string name, longint start_cycle, longint tiles);
    real interval;
    interval = 4.0 * real'(last_result_cycle - start_cycle) / real'(tiles);
    $display("FIGURE %s %0.3f", name, interval);
    $display("%s: %0d live tiles, %0d cycles", name, tiles, last_result_cycle - start_cycle);
  endfunction

  // Clears the bench's view of the core side, as the engine does at core reset
  task automatic forget_core_state();
    for (int q = 0; q < 2; q++) begin
      weight_queue[q]  = {};
      weight_strips[q] = 0;
    end
    vector_queue    = {};
    expected_queue  = {};
    job_queue       = {};
    strips_expected = strips_checked;
    next_half       = 0;
  endtask

  // Raw assertion 100 ps before a core edge, release just after one
  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    #(core_period / 2.0 - 0.1);
    core_rst_n = 1'b0;
    core_reset_count++;
    forget_core_state();
    repeat (cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(int cycles);
    @(negedge fabric_clk);
    #(FABRIC_PERIOD / 2.0 - 0.1);
    fabric_rst_n = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
  endtask

  // Returns on the fourth fabric edge after the release, so that an access
  // started now has its address phase sampled on the fifth
  task automatic wait_fabric_open();
    do begin
      @(posedge fabric_clk);
    end while (fabric_release_age() < FABRIC_FIRST_EDGE - 1);
  endtask

  function automatic void check_first_access(string name);
    if (fabric_first_access_edge != FABRIC_FIRST_EDGE) begin
      fail($sformatf("%s sampled at fabric edge %0d after the reset, expected %0d",
                     name, fabric_first_access_edge, FABRIC_FIRST_EDGE));
    end
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic start_engine();
    core_rst_n     = 1'b0;
    fabric_rst_n   = 1'b0;
    protocol_armed = 1;
    ahb_idle();
    ahb_hwdata = '0;
    wait_fabric_cycles(10);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    wait_fabric_open();
    expect_register(CONFIG, 32'h0000_0042, 32'hFF);
    check_first_access("CONFIG read after the first reset");
  endtask

  task automatic run_workload();
    gemv_vector vector;
    gemv_strip  strips [4];
    longint     start_ns;

    result_ready_percent = 85;
    vector = new(MAX_LENGTH);
    queue_vector(vector);
    foreach (strips[s]) begin
      strips[s] = new_strip(vector, MAX_LENGTH, s == 3);
      void'(queue_index(strips[s]));
      queue_results(strips[s]);
    end
    wait_vectors(1);
    while (commits_done < 1) begin
      @(posedge core_clk);
    end

    start_ns = longint'($realtime);
    foreach (strips[s]) begin
      queue_weights(strips[s]);
    end
    wait_results();
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    print_interval("tile_interval", first_weight_cycle, tiles_sent);
    expect_idle();
  endtask

  task automatic run_sparse();
    gemv_vector vectors [3];
    gemv_strip  strips [8];
    int         vector_number;

    result_ready_percent = 70;
    foreach (vectors[v]) begin
      vectors[v] = new(MAX_LENGTH);
    end
    vector_number = 0;
    foreach (strips[s]) begin
      bit last;
      last = (s == 2 || s == 5 || s == 7);
      strips[s] = new_strip(vectors[vector_number], MAX_LENGTH, last, 10);
      void'(queue_index(strips[s]));
      queue_results(strips[s]);
      if (last) begin
        vector_number++;
      end
    end
    queue_vector(vectors[0]);
    wait_vectors(1);
    while (commits_done < 1) begin
      @(posedge core_clk);
    end

    queue_vector(vectors[1]);
    queue_vector(vectors[2]);
    foreach (strips[s]) begin
      queue_weights(strips[s]);
    end
    wait_results();
    print_interval("sparse_tile_interval", first_weight_cycle, tiles_sent);
    expect_idle();
  endtask

  // Very unequal lanes, an empty lane, an empty partition and an empty strip
  task automatic run_lanes();
    gemv_vector vectors [2];
    gemv_strip  strip;

    keep_noise = 1;
    empty_beat_percent = 3;
    weight_valid_percent = '{85, 70};
    result_ready_percent = 80;
    vectors[0] = new(512);
    vectors[1] = new(512);
    queue_vector(vectors[0]);
    queue_vector(vectors[1]);

    strip = new_strip(vectors[0], 512, 0);
    strip.fill(0, 100);
    strip.fill(1, 3);
    strip.fill(2, 50);
    strip.fill(3, 0);
    queue_strip(strip);

    strip = new_strip(vectors[0], 512, 0);
    strip.fill(0, 0);
    strip.fill(1, 100);
    strip.fill(2, 0);
    strip.fill_count(3, 1);
    queue_strip(strip);

    strip = new_strip(vectors[0], 512, 1, 0);
    queue_strip(strip);

    strip = new_strip(vectors[1], 512, 0);
    strip.fill(0, 0);
    strip.fill(1, 0);
    strip.fill(2, 100);
    strip.fill(3, 60);
    strip.kind = WEIGHTS_MOST_POSITIVE;
    queue_strip(strip);

    strip = new_strip(vectors[1], 512, 1);
    strip.fill_count(0, 1);
    strip.fill(1, 100);
    strip.fill(2, 100);
    strip.fill_count(3, 2);
    strip.kind = WEIGHTS_MOST_NEGATIVE;
    queue_strip(strip);

    expect_idle();
  endtask

  // Several strips per vector, the next vector loaded during the first strip
  task automatic run_short_vector();
    gemv_vector vectors [3];
    gemv_strip  strip;

    weight_valid_percent = '{90, 90};
    vector_valid_percent = 60;
    vectors[0] = new(1000);
    vectors[1] = new(1000, VECTOR_BEATS + 4);
    vectors[2] = new(17);
    queue_vector(vectors[0]);
    queue_vector(vectors[1]);
    foreach (vectors[v]) begin
      int strips;
      strips = (v == 2) ? 2 : 3;
      for (int s = 0; s < strips; s++) begin
        strip = new_strip(vectors[v], vectors[v].length, s == strips - 1, (v == 2) ? 100 : 40);
        queue_strip(strip);
      end
    end

    // the third vector waits for the first buffer to be left
    while (vectors_accepted < 2) begin
      @(posedge core_clk);
    end
    queue_vector(vectors[2]);
    expect_idle();
  endtask

  // Result back-pressure, and commits withheld while weights keep arriving
  task automatic run_stalls();
    gemv_vector vector;
    gemv_strip  strip;
    index_job   job;

    weight_valid_percent = '{75, 95};
    vector_valid_percent = 50;
    vector = new(512);
    queue_vector(vector);
    for (int s = 0; s < 4; s++) begin
      strip = new_strip(vector, 512, s == 3, 60);
      job = queue_index(strip);
      if (s == 1 || s == 3) begin
        job.commit_delay = 500;
      end
      queue_results(strip);
      queue_weights(strip);
    end

    fork
      begin
        while (strips_checked < 3) begin
          wait_core_cycles($urandom_range(150, 50));
          result_stall_cycles = $urandom_range(250, 60);
        end
      end
    join_none
    result_ready_percent = 40;
    expect_idle();
  endtask

  // One strip of 256 columns, its results held at the port until every
  // partition has them waiting, then taken with res_tready held at 1. All
  // 128 beats must leave in 128 consecutive cycles.
  localparam int RESULT_HOLD_CYCLES = 4000;

  task automatic check_result_rate(string name, int percent);
    gemv_vector vector;
    gemv_strip  strip;
    index_job   job;
    int         beats;
    int         cycles;
    int         idle_cycles;
    bit         flowing;
    string      gaps;

    result_ready_percent = 100;
    result_stall_cycles  = RESULT_HOLD_CYCLES;
    vector = new(256);
    queue_vector(vector);
    strip = new_strip(vector, 256, 1, percent);
    job = queue_index(strip);
    job.all_words = 1;
    queue_results(strip);
    queue_weights(strip);

    // the strip is in and its results wait
    while (result_stall_cycles > 0) begin
      @(posedge core_clk);
    end
    if (commits_done < strips_expected || weight_queue[0].size() > 0 || weight_queue[1].size() > 0
        || vector_queue.size() > 0 || res_tvalid !== 1'b1) begin
      fail($sformatf("%s strip not complete after %0d cycles of result back-pressure", name, RESULT_HOLD_CYCLES));
    end

    do begin
      @(posedge core_clk);
    end while (res_tready !== 1'b1);
    beats       = 0;
    cycles      = 0;
    idle_cycles = 0;
    flowing     = 1;
    gaps        = "";
    forever begin
      cycles++;
      if (res_tvalid === 1'b1) begin
        beats++;
      end else begin
        idle_cycles++;
        if (flowing) begin
          gaps = {gaps, $sformatf(" %0d", beats - 1)};
        end
      end
      flowing = (res_tvalid === 1'b1);
      if (beats == RESULT_BEATS || cycles == 4 * RESULT_BEATS || res_tready !== 1'b1) begin
        break;
      end
      @(posedge core_clk);
    end

    // beats count from 0, and a gap before the first shows as -1
    $display("result rate, %s strip: %0d beats in %0d cycles, res_tvalid low in %0d, gaps after beats%s",
             name, beats, cycles, idle_cycles, gaps == "" ? " (none)" : gaps);
    if (beats != RESULT_BEATS || cycles != RESULT_BEATS) begin
      fail($sformatf("%s strip: %0d result beats took %0d cycles with res_tready held at 1, expected 128 in 128; res_tvalid low in %0d cycles, gaps after beats%s (0 to 127)",
                     name, beats, cycles, idle_cycles, gaps));
    end
    expect_idle();
  endtask

  task automatic run_result_rate();
    check_result_rate("empty", 0);
    check_result_rate("dense", 100);
  endtask

  // A core reset cuts a strip on every port, then an index write
  task automatic run_core_reset();
    gemv_vector    vectors [2];
    gemv_strip     strip;
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    logic [31:0]   data [$];
    logic [31:0]   status;
    ahb_response_t response;
    int            first_error;

    // cut strips in mid-traffic
    vector_valid_percent = 100;
    result_ready_percent = 15;
    vectors[0] = new(256);
    vectors[1] = new(4096);
    queue_vector(vectors[0]);
    strip = new_strip(vectors[0], 256, 0, 50);
    queue_strip(strip);
    strip = new_strip(vectors[0], 1024, 1, 100);
    queue_strip(strip);
    wait_vectors(1);
    vector_valid_percent = 20;
    queue_vector(vectors[1]);
    while (expected_queue.size() > RESULT_BEATS + 60) begin
      @(posedge core_clk);
    end
    if (weight_queue[0].size() == 0 || weight_queue[1].size() == 0 || vector_queue.size() == 0) begin
      fail("core reset did not land in mid-strip");
    end
    fork
      pulse_core_reset(20);
      begin
        wait_fabric_cycles(6);
        expect_register(HALF_STATE, 32'h0, 32'h3);
        expect_error(0, STATUS);
      end
    join

    // first cycle after the reset: both weight ports and the vector offer data,
    // and the core side still answers ERROR on the bus
    vector_valid_percent = 100;
    result_ready_percent = 100;
    vectors[0] = new(256);
    queue_vector(vectors[0]);
    strip = new_strip(vectors[0], 256, 1, 70);
    queue_results(strip);
    queue_weights(strip);
    expect_error(0, STATUS);
    wait_core_side();
    $display("first stream beat at core edge %0d after the reset", core_first_beat_edge);
    void'(queue_index(strip));
    expect_idle();

    // reset during an index write
    vectors[0] = new(4096);
    queue_vector(vectors[0]);
    strip = new_strip(vectors[0], 4096, 1, 30);
    for (int w = 0; w < INDEX_WORDS; w++) begin
      requests.push_back(ahb_request(1, index_address(strip.half, w), strip.index_word(w)));
    end
    requests.push_back(ahb_request(1, COMMIT, commit_word(strip)));
    fork
      ahb_run(requests, responses, data);
      begin
        wait_fabric_cycles(20);
        pulse_core_reset(14);
      end
    join
    wait_core_side();
    first_error = -1;
    foreach (responses[i]) begin
      if (responses[i] == AHB_ERROR && first_error < 0) begin
        first_error = i;
      end
    end
    if (first_error < 10 || responses[INDEX_WORDS] == AHB_OKAY) begin
      fail($sformatf("index write under core reset: first ERROR at word %0d, commit %s",
                     first_error, responses[INDEX_WORDS].name()));
    end

    // a pending handshake access ends with ERROR
    fork
      ahb_read(STATUS, status, response);
      begin
        @(negedge ahb_hreadyout);
        pulse_core_reset(14);
      end
    join
    if (response != AHB_ERROR) begin
      fail($sformatf("STATUS read pending at core reset answered %s", response.name()));
    end

    // a fresh strip runs after the reset
    wait_core_side();
    vectors[0] = new(300);
    queue_vector(vectors[0]);
    strip = new_strip(vectors[0], 300, 1, 60);
    queue_strip(strip);
    expect_idle();
  endtask

  // Committed strips finish across a fabric reset, an uncommitted index is lost
  task automatic run_fabric_reset();
    gemv_vector    vector;
    gemv_strip     strips [3];
    index_job      job;
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    logic [31:0]   data [$];
    logic [31:0]   value;
    ahb_response_t response;

    vector = new(1024);
    queue_vector(vector);
    strips[0] = new_strip(vector, 1024, 0, 60);
    strips[1] = new_strip(vector, 1024, 0, 60);
    strips[2] = new_strip(vector, 1024, 1, 60);
    queue_strip(strips[0]);
    queue_strip(strips[1]);
    queue_results(strips[2]);
    queue_weights(strips[2]);
    wait_loader();

    // the third index is cut by the reset before its commit
    for (int w = 0; w < INDEX_WORDS; w++) begin
      requests.push_back(ahb_request(1, index_address(strips[2].half, w), strips[2].index_word(w)));
    end
    wait_writable(strips[2].half);
    fork
      ahb_run(requests, responses, data);
      begin
        wait_fabric_cycles(30);
        pulse_fabric_reset(10);
      end
    join
    if (responses[INDEX_WORDS - 1] != AHB_ABORTED) begin
      fail("index write was not cut by the fabric reset");
    end
    if (strips_checked >= 2) begin
      fail("fabric reset did not land in mid-strip");
    end

    // first access after the reset, by a master that was reset too
    wait_fabric_open();
    ahb_read(CONFIG, value, response);
    check_first_access("CONFIG read");
    if (response != AHB_OKAY || value[7:0] !== 8'h42) begin
      fail($sformatf("CONFIG read in the first cycle after fabric reset: %s %h", response.name(), value));
    end
    read_register(HALF_STATE, value);
    if (value[strips[2].half] !== 1'b1) begin
      fail($sformatf("HALF_STATE %h: the uncommitted half is not writable after fabric reset", value));
    end
    job = queue_index(strips[2]);
    job.all_words = 1;
    expect_idle();

    // reset while a handshake is pending, then a handshake access at once
    fork
      ahb_read(STATUS, value, response);
      begin
        @(negedge ahb_hreadyout);
        pulse_fabric_reset(10);
      end
    join
    if (response != AHB_ABORTED) begin
      fail($sformatf("STATUS read cut by fabric reset answered %s", response.name()));
    end
    wait_fabric_open();
    ahb_read(STATUS, value, response);
    check_first_access("STATUS read");
    if (response != AHB_OKAY || value[7:0] !== {1'(next_half), 7'b000_0001}) begin
      fail($sformatf("STATUS read in the first cycle after fabric reset: %s %h", response.name(), value));
    end

    // engine still works
    vector = new(200);
    queue_vector(vector);
    strips[0] = new_strip(vector, 200, 1, 80);
    queue_strip(strips[0]);
    expect_idle();

    run_commit_recovery();
    run_cut_commit_recovery();
  endtask

  // Index words and COMMITs of two strips back to back, then a fabric reset
  // at a range of delays after the second OKAY. The driver takes its count
  // of OKAY commits less STATUS.commit_count, modulo 4, as the number lost,
  // and writes and commits those again in order. No vector is sent before
  // that, so HALF_STATE still shows which commits the core took, and the two
  // must agree. The senders then send the two strips and nothing more.
  // A wrong case is cleared by a core reset, and the wrong cases fail
  // together at the end. Without a metastable sample both commits leave the
  // FIFO before the core sees the reset, so no commit is lost here.
  task automatic run_commit_recovery();
    localparam int  CASES  = 16;
    localparam real FIRST  = 0.1;
    localparam real STEP   = 0.3;
    localparam int  CYCLES = 3000;
    gemv_vector    vector;
    gemv_strip     strips [2];
    index_job      job;
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    logic [31:0]   data [$];
    logic [31:0]   status;
    logic [31:0]   final_status;
    logic [31:0]   final_flags;
    logic [31:0]   state;
    ahb_response_t response;
    int            answered;
    int            count;
    int            lost;
    int            taken;
    int            polls;
    longint        limit;
    real           delay;
    real           phase;
    string         problem;
    string         verdict;
    string         wrong_delays;

    wrong_delays = "";
    for (int n = 0; n < CASES; n++) begin
      delay     = FIRST + STEP * real'(n);
      vector    = new(64);
      strips[0] = new_strip(vector, 64, 0, 60);
      strips[1] = new_strip(vector, 64, 1, 60);
      requests  = {};
      push_index_words(strips[0], requests);
      push_index_words(strips[1], requests);
      requests.push_back(ahb_request(1, COMMIT, commit_word(strips[0])));
      requests.push_back(ahb_request(1, COMMIT, commit_word(strips[1])));

      // fabric reset at the delay after the second OKAY
      answered = commits_answered;
      limit    = fabric_cycle + 200;
      fork
        ahb_run(requests, responses, data);
        begin
          wait (commits_answered == answered + 2 || fabric_cycle > limit);
          #(delay);
          phase        = ($realtime - last_core_edge) / core_period;
          fabric_rst_n = 1'b0;
          repeat (10) @(posedge fabric_clk);
          #0.1;
          fabric_rst_n = 1'b1;
        end
      join
      problem = "";
      foreach (responses[i]) begin
        if (responses[i] != AHB_OKAY && problem == "") begin
          problem = $sformatf("write %0d to %h answered %s", i, requests[i].address, responses[i].name());
        end
      end

      // lost commits from the driver's count and commit_count
      wait_fabric_open();
      ahb_read(STATUS, status, response);
      read_register(HALF_STATE, state);
      count = commits_answered;
      lost  = (count - int'(status[9:8])) & 3;
      taken = int'(!state[strips[0].half]) + int'(!state[strips[1].half]);
      if (problem == "" && response != AHB_OKAY) begin
        problem = $sformatf("STATUS after the reset answered %s", response.name());
      end
      if (problem == "" && state[strips[0].half] && !state[strips[1].half]) begin
        problem = "HALF_STATE shows the second commit taken without the first";
      end
      if (problem == "" && lost != 2 - taken) begin
        problem = $sformatf("commit_count gives %0d lost, HALF_STATE %0d", lost, 2 - taken);
      end

      // the senders send both strips, and the driver commits the lost ones again
      final_status = '0;
      if (problem == "") begin
        queue_vector(vector);
        foreach (strips[s]) begin
          queue_results(strips[s]);
          queue_weights(strips[s]);
        end
        for (int s = 2 - lost; s < 2; s++) begin
          job = new(strips[s]);
          load_index(job);
        end
        limit = core_cycle + CYCLES;
        while ((strips_checked < strips_expected || expected_queue.size() > 0) && core_cycle < limit) begin
          @(posedge core_clk);
        end
        polls = 0;
        do begin
          read_register(STATUS, final_status);
          polls++;
        end while (!final_status[0] && polls < 20);
        read_check(final_flags);
        if (strips_checked < strips_expected) begin
          problem = $sformatf("%0d of %0d strips ended", 2 - (strips_expected - strips_checked), 2);
        end else if (final_flags !== '0) begin
          problem = $sformatf("CHECK %h at the end of legal strips", final_flags);
        end else if (final_status[7:0] !== {1'(next_half), 7'b000_0001}) begin
          problem = $sformatf("STATUS %h at the end, expected idle", final_status);
        end else if (final_status[9:8] !== 2'(commits_answered)) begin
          problem = $sformatf("commit_count %0d at the end, the driver counted %0d", final_status[9:8],
                              commits_answered & 3);
        end
      end

      verdict = "";
      if (problem != "") begin
        verdict = {", WRONG: ", problem};
      end
      $display("commit recovery: case %0d at %0.3f ns, fabric reset %0.2f ns after the second OKAY at core phase %0.2f, HALF_STATE %b, STATUS %h, driver count %0d, lost %0d, STATUS at the end %h%s",
               n, commit_answer_time + delay, delay, phase, state[1:0], status, count & 3, lost, final_status,
               verdict);
      if (problem != "") begin
        wrong_delays = {wrong_delays, $sformatf(" %0.2f", delay)};
        pulse_core_reset(14);
        wait_core_side();
      end
    end
    if (wrong_delays != "") begin
      fail($sformatf("recovery by commit_count after a fabric reset went wrong with the reset at delays (ns)%s",
                     wrong_delays));
    end
  endtask

  // As above, with the fabric reset falling in the data phase of the second
  // COMMIT, at a range of delays after the first OKAY, so that the cut commit
  // is taken by the core in some cases and lost in others. The driver counts
  // the cut commit as sent, then takes its count less STATUS.commit_count,
  // modulo 4, as the number lost, and writes and commits the last ones
  // counted again in order. The run fails unless both outcomes were reached.
  task automatic run_cut_commit_recovery();
    localparam int  CASES  = 16;
    localparam real FIRST  = 0.1;
    localparam real STEP   = 0.2;
    localparam int  CYCLES = 3000;
    gemv_vector    vector;
    gemv_strip     strips [2];
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    logic [31:0]   data [$];
    logic [31:0]   status;
    logic [31:0]   final_status;
    logic [31:0]   final_flags;
    logic [31:0]   state;
    ahb_response_t response;
    ahb_response_t cut_response;
    int            sent;
    int            answered;
    int            count;
    int            lost;
    int            taken;
    int            polls;
    int            cut_lost;
    int            cut_taken;
    int            last;
    bit            in_data_phase;
    longint        limit;
    real           delay;
    real           phase;
    realtime       reset_time;
    string         problem;
    string         outcome;
    string         verdict;
    string         wrong_delays;

    sent         = commits_answered;
    cut_lost     = 0;
    cut_taken    = 0;
    wrong_delays = "";
    for (int n = 0; n < CASES; n++) begin
      delay     = FIRST + STEP * real'(n);
      vector    = new(64);
      strips[0] = new_strip(vector, 64, 0, 60);
      strips[1] = new_strip(vector, 64, 1, 60);
      requests  = {};
      push_index_words(strips[0], requests);
      push_index_words(strips[1], requests);
      requests.push_back(ahb_request(1, COMMIT, commit_word(strips[0])));
      requests.push_back(ahb_request(1, COMMIT, commit_word(strips[1])));
      last = requests.size() - 1;

      // fabric reset at the delay after the first OKAY
      answered      = commits_answered;
      limit         = fabric_cycle + 200;
      in_data_phase = 0;
      fork
        ahb_run(requests, responses, data);
        begin
          wait (commits_answered == answered + 1 || fabric_cycle > limit);
          #(delay);
          reset_time    = $realtime;
          phase         = (reset_time - last_core_edge) / core_period;
          in_data_phase = commit_data_phase;
          fabric_rst_n  = 1'b0;
          repeat (10) @(posedge fabric_clk);
          #0.1;
          fabric_rst_n = 1'b1;
        end
      join

      // driver count: every OKAY commit and the cut one
      cut_response = responses[last];
      problem      = "";
      for (int i = 0; i < last; i++) begin
        if (responses[i] != AHB_OKAY && problem == "") begin
          problem = $sformatf("write %0d to %h answered %s", i, requests[i].address, responses[i].name());
        end
      end
      if (problem == "" && (cut_response != AHB_ABORTED || !in_data_phase)) begin
        problem = $sformatf("the reset missed the data phase of the second COMMIT, which answered %s",
                            cut_response.name());
      end
      foreach (responses[i]) begin
        if (requests[i].address == COMMIT && responses[i] == AHB_OKAY) begin
          sent++;
        end
      end
      if (cut_response == AHB_ABORTED && in_data_phase) begin
        sent++;
      end

      // lost commits from the driver's count and commit_count
      wait_fabric_open();
      ahb_read(STATUS, status, response);
      read_register(HALF_STATE, state);
      count = sent;
      lost  = (sent - int'(status[9:8])) & 3;
      taken = int'(!state[strips[0].half]) + int'(!state[strips[1].half]);
      if (problem == "" && response != AHB_OKAY) begin
        problem = $sformatf("STATUS after the reset answered %s", response.name());
      end
      if (problem == "" && lost > 2) begin
        problem = $sformatf("commit_count gives %0d lost, more than the two outstanding", lost);
      end
      if (problem == "" && state[strips[0].half] && !state[strips[1].half]) begin
        problem = "HALF_STATE shows the second commit taken without the first";
      end
      if (problem == "" && lost != 2 - taken) begin
        problem = $sformatf("commit_count gives %0d lost, HALF_STATE %0d", lost, 2 - taken);
      end

      // the driver writes and commits the lost ones again, in order
      if (problem == "") begin
        sent -= lost;
        for (int s = 2 - lost; s < 2 && problem == ""; s++) begin
          requests = {};
          push_index_words(strips[s], requests);
          requests.push_back(ahb_request(1, COMMIT, commit_word(strips[s])));
          ahb_run(requests, responses, data);
          foreach (responses[i]) begin
            if (responses[i] != AHB_OKAY && problem == "") begin
              problem = $sformatf("rewrite of strip %0d: write %0d to %h answered %s", strips[s].id, i,
                                  requests[i].address, responses[i].name());
            end
          end
          if (responses[responses.size() - 1] == AHB_OKAY) begin
            sent++;
          end
        end
      end

      // the senders send both strips once
      final_status = '0;
      if (problem == "") begin
        queue_vector(vector);
        foreach (strips[s]) begin
          queue_results(strips[s]);
          queue_weights(strips[s]);
        end
        limit = core_cycle + CYCLES;
        while ((strips_checked < strips_expected || expected_queue.size() > 0) && core_cycle < limit) begin
          @(posedge core_clk);
        end
        polls = 0;
        do begin
          read_register(STATUS, final_status);
          polls++;
        end while (!final_status[0] && polls < 20);
        read_check(final_flags);
        if (strips_checked < strips_expected) begin
          problem = $sformatf("%0d of %0d strips ended", 2 - (strips_expected - strips_checked), 2);
        end else if (final_flags !== '0) begin
          problem = $sformatf("CHECK %h at the end of legal strips", final_flags);
        end else if (final_status[7:0] !== {1'(next_half), 7'b000_0001}) begin
          problem = $sformatf("STATUS %h at the end, expected idle", final_status);
        end else if (final_status[9:8] !== 2'(sent)) begin
          problem = $sformatf("commit_count %0d at the end, the driver counted %0d", final_status[9:8], sent & 3);
        end
      end

      outcome = state[strips[1].half] ? "cut commit lost" : "cut commit taken";
      verdict = "";
      if (problem != "") begin
        verdict = {", WRONG: ", problem};
      end else if (lost > 0) begin
        cut_lost++;
      end else begin
        cut_taken++;
      end
      $display("cut commit: case %0d at %0.3f ns, fabric reset %0.2f ns after the first OKAY at core phase %0.2f, second COMMIT %s, STATUS %h, HALF_STATE %b, driver count %0d, lost %0d, %s, STATUS at the end %h%s",
               n, reset_time, delay, phase, cut_response.name(), status, state[1:0],
               count & 3, lost, outcome, final_status, verdict);
      if (problem != "") begin
        wrong_delays = {wrong_delays, $sformatf(" %0.2f", delay)};
        pulse_core_reset(14);
        wait_core_side();
        sent = 0;
      end
    end
    $display("cut commit: lost in %0d right cases, taken in %0d", cut_lost, cut_taken);
    if (wrong_delays != "") begin
      fail($sformatf("recovery of a cut commit went wrong with the reset at delays (ns)%s after the first OKAY",
                     wrong_delays));
    end
    if (cut_lost == 0 || cut_taken == 0) begin
      fail($sformatf("the cut commit was lost in %0d cases and taken in %0d, so one outcome was never reached",
                     cut_lost, cut_taken));
    end
  endtask

  // Writes and commits to busy halves, a commit behind reversed words
  task automatic run_index_busy();
    gemv_vector  vectors [2];
    gemv_strip   strips [$];
    gemv_strip   strip;
    index_job    job;
    logic [31:0] state;

    // register map errors
    expect_error(1, CONFIG, 32'h1);
    expect_error(1, STATUS, 32'h1);
    expect_error(1, HALF_STATE, 32'h1);
    expect_error(1, BIST_STATUS, 32'h1);
    expect_error(0, COMMIT);
    expect_error(0, BIST_CTRL);
    expect_error(0, INDEX_BASE + 12'h010);
    expect_error(0, 12'h600);
    expect_error(0, 12'h024);
    expect_error(1, 12'h200, 32'h1);
    expect_error(0, STATUS, '0, 3'd1);
    expect_error(0, STATUS + 12'h2);
    expect_error(1, INDEX_BASE + 12'h1, 32'h0);
    expect_error(1, INDEX_BASE, '0, 3'd0);
    expect_error(1, COMMIT, 32'h0000_0000);
    expect_error(1, COMMIT, 32'h0000_1001);
    expect_register(HALF_STATE, 32'h3, 32'h3);
    expect_register(W0_STRIPS, 32'h0, 32'hFFFF);
    expect_register(STATUS, 32'h01, 32'hFF);

    // nearly empty strips keep the walkers reading the index
    vectors[0] = new(4096);
    queue_vector(vectors[0]);
    for (int s = 0; s < 5; s++) begin
      strip = new_strip(vectors[0], 4096, s == 4, 1);
      job = queue_index(strip);
      job.descending = 1;
      queue_results(strip);
      queue_weights(strip);
      strips.push_back(strip);
    end

    // right after a commit its half refuses words and commits
    while (commits_done < 2) begin
      @(posedge fabric_clk);
    end
    read_register(HALF_STATE, state);
    if (state[strips[1].half] !== 1'b0) begin
      fail($sformatf("HALF_STATE %h just after the commit of half %0d", state, strips[1].half));
    end
    expect_error(1, index_address(strips[1].half, 3), 32'h0);
    expect_error(1, COMMIT, commit_word(strips[1]));
    expect_idle();

    // commit to the half that is not next: the strips still run in half order
    vectors[1] = new(640);
    queue_vector(vectors[1]);
    strips = {};
    strips.push_back(new_strip(vectors[1], 640, 0, 50));
    strips.push_back(new_strip(vectors[1], 640, 1, 50));
    void'(queue_index(strips[1]));
    wait_loader();
    wait_vectors(2);
    wait_core_cycles(300);

    // next half waits, the other is ready, and so is the second buffer
    expect_register(STATUS, {24'd0, 1'(strips[0].half), 1'b0, 2'b10, 2'(1 << strips[1].half), 2'b00}, 32'hFF);
    if (strips_checked != strips_expected) begin
      fail("a strip ran from the half that was not next");
    end

    // The missing commit completes both, and the next commit names the first
    // half again. Weights are held back so that both halves stay in use.
    void'(queue_index(strips[0]));
    wait_loader();
    expect_halves(2'b11, {1'(strips[0].half), 7'b000_1100}, 8'h8C);
    foreach (strips[s]) begin
      queue_results(strips[s]);
      queue_weights(strips[s]);
    end
    expect_idle();

    // in-order commits, held by a missing vector
    vectors[0] = new(100);
    strips = {};
    strips.push_back(new_strip(vectors[0], 100, 0, 50));
    strips.push_back(new_strip(vectors[0], 100, 1, 50));
    void'(queue_index(strips[0]));
    wait_loader();
    expect_halves(2'(1 << strips[0].half), {1'(strips[1].half), 3'b000, 2'(1 << strips[0].half), 2'b00}, 8'hFF);
    void'(queue_index(strips[1]));
    wait_loader();
    expect_halves(2'b11, {1'(strips[0].half), 7'b000_1100}, 8'hFF);
    queue_vector(vectors[0]);
    foreach (strips[s]) begin
      queue_results(strips[s]);
      queue_weights(strips[s]);
    end
    expect_idle();

    run_status_after_commit();
  endtask

  // STATUS read in the transfer right after a COMMIT, with the transfers
  // started at a fabric edge in each twelfth of the core period in turn.
  // The vector follows the read, so the engine is idle up to the commit and
  // the strip cannot end before STATUS answers. The wrong cases fail
  // together at the end.
  task automatic run_status_after_commit();
    localparam int CASES = 12;
    gemv_vector    vector;
    gemv_strip     strip;
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    logic [31:0]   data [$];
    logic [7:0]    expected;
    int            read;
    bit            wrong;
    string         verdict;
    string         stale_phases;

    stale_phases = "";
    for (int n = 0; n < CASES; n++) begin
      vector   = new(48);
      strip    = new_strip(vector, 48, 1, 50);
      requests = {};
      push_index_words(strip, requests);
      requests.push_back(ahb_request(1, COMMIT, commit_word(strip)));
      requests.push_back(ahb_request(0, STATUS));
      read     = requests.size() - 1;
      expected = {1'(!strip.half), 3'b000, 2'(1 << strip.half), 2'b00};

      wait_core_phase(real'(n) / real'(CASES), 1.0 / real'(CASES));
      ahb_run(requests, responses, data);

      wrong = responses[read] != AHB_OKAY || data[read][7:0] !== expected;
      for (int i = 0; i < read; i++) begin
        wrong |= responses[i] != AHB_OKAY;
      end
      verdict = "";
      if (wrong) begin
        verdict      = ", WRONG";
        stale_phases = {stale_phases, $sformatf(" %0.2f", commit_answer_phase)};
      end
      $display("status after commit: case %0d at %0.3f ns, COMMIT of half %0d OKAY at core phase %0.2f, STATUS %s %h, expected %h%s",
               n, commit_answer_time, strip.half, commit_answer_phase, responses[read].name(), data[read],
               expected, verdict);

      // the strip runs and drains before the next case
      queue_vector(vector);
      queue_results(strip);
      queue_weights(strip);
      expect_idle();
    end
    if (stale_phases != "") begin
      fail($sformatf("STATUS read right after an OKAY COMMIT was wrong at core phases%s", stale_phases));
    end
  endtask

  // One bank of one partition gets a stuck bit in one word, and BIST must
  // report that bank alone. The fault is cleared before the run ends. The
  // scope names the partition instance without the path above it, since a
  // gate-level run may rename the instance within a flattened netlist
  // (dut.u_u_part0 for dut.u_part0).
  task automatic run_bist_fault();
    int            part;
    int            bank;
    logic [31:0]   value;
    ahb_response_t response;
    int            polls;

    part = $urandom_range(PARTS - 1);
    bank = $urandom_range(3);
    sram_model_pkg::fault_scope   = $sformatf("u_part%0d.", part);
    sram_model_pkg::fault_macro   = $sformatf("g_bank[%0d].u_bank.u_macro", bank);
    sram_model_pkg::fault_address = $urandom_range(255);
    sram_model_pkg::fault_bit     = $urandom_range(127);
    sram_model_pkg::fault_value   = 1'($urandom);
    $display("bist: bit %0d of word %0d stuck at %0d in bank %0d of partition %0d",
             sram_model_pkg::fault_bit, sram_model_pkg::fault_address, sram_model_pkg::fault_value,
             bank, part);

    ahb_write(BIST_CTRL, 32'h1, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("BIST start with a stuck bit answered %s", response.name()));
    end
    polls = 0;
    do begin
      wait_fabric_cycles(100);
      read_register(BIST_STATUS, value);
      polls++;
    end while (!value[31] && polls < 100);
    if (value[31:30] !== 2'b10 || value[18:0] !== 19'(1 << (4 * part + bank))) begin
      fail($sformatf("BIST_STATUS %h with bank %0d of partition %0d stuck, expected fail bit %0d alone",
                     value, bank, part, 4 * part + bank));
    end

    sram_model_pkg::fault_macro = "";
  endtask

  task automatic run_bist();
    gemv_vector    vector;
    gemv_strip     strip;
    logic [31:0]   value;
    logic [31:0]   status;
    ahb_response_t response;
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    logic [31:0]   data [$];
    longint        start_cycle;
    int            polls;

    // a start right behind an index word finds the FIFO in use
    requests = {ahb_request(1, index_address(0, 0), 32'h0), ahb_request(1, BIST_CTRL, 32'h1)};
    ahb_run(requests, responses, data);
    if (responses[0] != AHB_OKAY || responses[1] != AHB_ERROR) begin
      fail($sformatf("index word and BIST start answered %s and %s", responses[0].name(), responses[1].name()));
    end

    // a start in mid-strip is refused
    expect_register(BIST_STATUS, 32'h0, 32'hC000_0000);
    vector = new(1024);
    queue_vector(vector);
    strip = new_strip(vector, 1024, 1, 70);
    queue_strip(strip);
    while (weight_beats[0] < 100) begin
      @(posedge core_clk);
    end
    expect_error(1, BIST_CTRL, 32'h1);
    expect_idle();

    // a write without the start bit does nothing
    ahb_write(BIST_CTRL, 32'h0, response);
    expect_register(BIST_STATUS, 32'h0, 32'hC000_0000);

    run_bist_fault();

    // idle start
    ahb_write(BIST_CTRL, 32'h1, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("BIST start while idle answered %s", response.name()));
    end
    read_register(BIST_STATUS, value);
    if (value[31:30] !== 2'b01) begin
      fail($sformatf("BIST_STATUS %h just after the start", value));
    end
    start_cycle = core_cycle;
    expect_register(HALF_STATE, 32'h0, 32'h3);
    expect_error(1, index_address(0, 0), 32'h0);
    expect_error(1, BIST_CTRL, 32'h1);

    // every stream offers data while it runs
    next_half = 0;
    vector = new(800);
    queue_vector(vector);
    strip = new_strip(vector, 800, 1, 60);
    queue_results(strip);
    queue_weights(strip);
    polls = 0;
    do begin
      wait_fabric_cycles(40);
      read_register(STATUS, status);
      read_register(BIST_STATUS, value);
      if (!value[31]) begin
        if (!status[1]) begin
          fail($sformatf("STATUS %h while BIST runs", status));
        end
        if (last_ready_cycle >= start_cycle && last_ready_cycle < core_cycle - 10) begin
          fail($sformatf("a stream was ready in cycle %0d while BIST ran", last_ready_cycle));
        end
      end
      polls++;
    end while (!value[31] && polls < 200);
    if (value[31:30] !== 2'b10 || value[18:0] !== '0) begin
      fail($sformatf("BIST_STATUS %h at the end", value));
    end
    expect_register(STATUS, 32'h0, 32'h80);

    // engine works after the run
    void'(queue_index(strip));
    expect_idle();
  endtask

  // A BIST start on an idle engine with an index word written in the
  // address phase sampled at the edge of the start's OKAY, then HALF_STATE
  // and a COMMIT of the same half. The cases start at a fabric edge in each
  // fifth of the core period in turn, each fifth once for either half. At
  // 1 GHz the fabric edges fall in only five places of the core period,
  // 0.2 periods apart, so each fifth holds one of them. Once BIST has
  // passed, the halves restart at 0, the commit count is unchanged, and a
  // strip with a fresh index and vector must give the model's rows. The
  // wrong cases fail together at the end.
  task automatic run_bist_back_to_back();
    localparam int CASES = 10;
    gemv_vector    vector;
    gemv_strip     strip;
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    logic [31:0]   data [$];
    logic [31:0]   status;
    logic [31:0]   value;
    logic [1:0]    commits;
    int            half;
    int            polls;
    string         problem;
    string         outcome;

    for (int n = 0; n < CASES; n++) begin
      half    = n % 2;
      problem = "";
      read_register(STATUS, status);
      commits = status[9:8];

      // start and index word back to back, HALF_STATE and COMMIT behind them
      wait_core_phase(real'(n % 5) / 5.0, 0.2);
      requests = {ahb_request(1, BIST_CTRL, 32'h1),
                  ahb_request(1, index_address(half, $urandom_range(INDEX_WORDS - 1)), $urandom)};
      ahb_run(requests, responses, data);
      outcome = $sformatf("BIST_CTRL %s at core phase %0.2f, INDEX%0d word %h %s",
                          responses[0].name(), bist_answer_phase, half, requests[1].address, responses[1].name());
      if (responses[0] != AHB_OKAY) begin
        note(problem, "BIST start refused");
      end else if (!bist_answer_followed || bist_answer_next_address !== requests[1].address) begin
        note(problem, "index write not sampled at the edge of the start's OKAY");
      end
      if (responses[1] != AHB_ERROR) begin
        note(problem, "index write not refused");
      end

      requests = {ahb_request(0, HALF_STATE),
                  ahb_request(1, COMMIT, {7'd0, 1'(half), 7'd0, 1'b1, 3'd0, 13'd256})};
      ahb_run(requests, responses, data);
      outcome = {outcome, $sformatf(", HALF_STATE %s %h, COMMIT %s", responses[0].name(), data[0][1:0],
                                    responses[1].name())};
      if (responses[0] != AHB_OKAY || data[0][1:0] !== 2'b00) begin
        note(problem, "a half writable during BIST");
      end
      if (responses[1] != AHB_ERROR) begin
        note(problem, "COMMIT not refused");
      end

      polls = 0;
      do begin
        wait_fabric_cycles(100);
        read_register(BIST_STATUS, value);
        polls++;
      end while (!value[31] && polls < 50);
      read_register(STATUS, status);
      outcome = {outcome, $sformatf(", then BIST_STATUS %h, STATUS %h", value, status[9:0])};
      if (value[31:30] !== 2'b10 || value[18:0] !== '0) begin
        note(problem, "BIST did not pass");
      end
      if (status[9:0] !== {commits, 8'h01}) begin
        note(problem, "engine not idle with halves from 0 and the commit count kept");
      end
      read_register(HALF_STATE, value);
      if (value[1:0] !== 2'b11) begin
        note(problem, $sformatf("HALF_STATE %h after BIST", value[1:0]));
      end
      report_case("bist back to back", $sformatf("start in fifth %0d of the core period", n % 5), outcome, problem);

      next_half = 0;
      vector = new(256);
      queue_vector(vector);
      strip = new_strip(vector, 256, 1, 25);
      queue_strip(strip);
      expect_idle();
    end
    fail_wrong_cases();
  endtask

  // Weights of the whole run arrive before x and the index, so the rings fill
  task automatic run_prefetch();
    gemv_vector vectors [2];
    gemv_strip  strips [2];
    longint     start_cycle;
    longint     vector_cycle;
    real        interval;

    // the second strip sums to 2^26 in every row
    vectors[0] = new(MAX_LENGTH);
    vectors[1] = new(MAX_LENGTH, 0, 1);
    foreach (strips[s]) begin
      strips[s] = new_strip(vectors[s], MAX_LENGTH, 1);
      if (s == 1) begin
        strips[s].kind = WEIGHTS_MOST_NEGATIVE;
      end
      queue_weights(strips[s]);
      queue_results(strips[s]);
    end
    while (weight_beats[0] < 512 || weight_beats[1] < 512) begin
      @(posedge core_clk);
    end
    wait_core_cycles(200);
    if (weight_beats[0] != 512 || weight_beats[1] != 512) begin
      fail($sformatf("%0d and %0d beats accepted before any tile was read, credits are 512",
                     weight_beats[0], weight_beats[1]));
    end

    queue_vector(vectors[0]);
    queue_vector(vectors[1]);
    foreach (strips[s]) begin
      void'(queue_index(strips[s]));
    end
    // The walkers can start once the first vector and commit are in. The
    // commit still crosses the index FIFO, so this start is a few cycles early.
    wait_vectors(1);
    vector_cycle = last_vector_cycle;
    while (commits_done < 1) begin
      @(posedge core_clk);
    end
    start_cycle = (vector_cycle > first_commit_cycle) ? vector_cycle : first_commit_cycle;
    wait_results();
    interval = 4.0 * real'(last_result_cycle - start_cycle) / real'(tiles_sent);
    print_interval("prefetch_tile_interval", start_cycle, tiles_sent);
    if (interval > TILE_GOAL) begin
      fail($sformatf("tile interval %0.3f with full rings, above %0.1f", interval, TILE_GOAL));
    end
    expect_idle();
  endtask

  // ==========================================================================
  // Stream checks
  // ==========================================================================
  typedef enum int {
    FAULT_EXTRA_TILE,
    FAULT_MISSING_TILE,
    FAULT_MASK_COUNT,
    FAULT_PARTIAL_TILE,
    FAULT_CUT_LANE
  } lane_fault_t;

  localparam int CASE_STRIPS  = 3;
  localparam int CASE_LENGTH  = 32;
  localparam int CUT_LENGTH   = 256;
  localparam int STALL_CYCLES = 200;
  localparam int HOLD_CYCLES  = 150;
  localparam int WAIT_LIMIT   = 3000;

  // Stands for a CHECK access answered ERROR. No read returns it, since
  // bits 31:6 read as 0.
  localparam logic [31:0] CHECK_ERROR = 32'hFFFF_FFC0;

  int          next_buffer;
  int          case_number;
  string       wrong_cases;
  logic [31:0] expected_flags;

  function automatic string fault_name(lane_fault_t kind);
    case (kind)
      FAULT_EXTRA_TILE:   return "extra tile";
      FAULT_MISSING_TILE: return "missing tile";
      FAULT_MASK_COUNT:   return "mask count";
      FAULT_CUT_LANE:     return "lane cut after its first tile";
      default:            return "partial tile";
    endcase
  endfunction

  function automatic string lane_name(int part);
    return $sformatf("lane %0d of w%0d (partition %0d)", part % 2, part / 2, part);
  endfunction

  function automatic string position_name(int position);
    if (position == 0) begin
      return "first strip";
    end
    if (position == CASE_STRIPS - 1) begin
      return "last strip";
    end
    return "middle strip";
  endfunction

  // Collects a case's problems, each once
  function automatic void note(inout string problem, input string text);
    if (problem == "") begin
      problem = text;
    end else if (!has_text(problem, text)) begin
      problem = {problem, "; ", text};
    end
  endfunction

  function automatic bit has_text(string whole, string part);
    for (int i = 0; i + part.len() <= whole.len(); i++) begin
      if (whole.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Prints a case's line and keeps the wrong ones for one failure at the end
  function automatic void report_case(string kind, string name, string outcome, string problem);
    string verdict;
    verdict = "OK";
    if (problem != "") begin
      verdict     = {"WRONG: ", problem};
      wrong_cases = {wrong_cases, $sformatf("\n  %s case %0d, %s: %s", kind, case_number, name, problem)};
    end
    $display("%s: case %0d, %s: %s; %s", kind, case_number, name, outcome, verdict);
    case_number++;
  endfunction

  function automatic void fail_wrong_cases();
    if (wrong_cases != "") begin
      fail($sformatf("wrong cases:%s", wrong_cases));
    end
  endfunction

  // A CHECK access that reports into the case instead of failing the run
  task automatic read_flags(output logic [31:0] value, inout string problem);
    ahb_response_t response;
    bus_access(0, CHECK, '0, value, response);
    if (response != AHB_OKAY) begin
      note(problem, $sformatf("CHECK read answered %s", response.name()));
      value = CHECK_ERROR;
    end
  endtask

  task automatic write_flags(logic [31:0] value, inout string problem);
    ahb_response_t response;
    logic [31:0]   unused;
    bus_access(1, CHECK, value, unused, response);
    if (response != AHB_OKAY) begin
      note(problem, $sformatf("CHECK write of %h answered %s", value, response.name()));
    end
  endtask

  task automatic expect_flags(logic [31:0] expected, string when, inout string problem, output logic [31:0] value);
    read_flags(value, problem);
    if (value != CHECK_ERROR && value !== expected) begin
      note(problem, $sformatf("CHECK %s %s, expected %h", flags_text(value), when, expected));
    end
  endtask

  // The reads before the fabric's copy of the core reset ends get ERROR,
  // and the first one served reads 0
  task automatic expect_flags_after_core_reset(inout string problem);
    logic [31:0]   value;
    ahb_response_t response;
    int            tries;
    tries = 0;
    do begin
      bus_access(0, CHECK, '0, value, response);
      tries++;
    end while (response == AHB_ERROR && tries < 8);
    if (response != AHB_OKAY) begin
      note(problem, $sformatf("CHECK read after core reset answered %s", response.name()));
    end else if (value !== '0) begin
      note(problem, $sformatf("CHECK %h in the first read served after core reset", value));
    end
  endtask

  function automatic string flags_text(logic [31:0] value);
    if (value == CHECK_ERROR) begin
      return "ERROR";
    end
    return $sformatf("%h", value);
  endfunction

  // Stimulus
  function automatic void queue_vector_buffer(gemv_vector vector);
    queue_vector(vector);
    next_buffer ^= 1;
  endfunction

  function automatic void queue_port_of(gemv_strip strip, int q);
    logic [255:0] lane [2][$];
    strip.lane_beats(2 * q, lane[0]);
    strip.lane_beats(2 * q + 1, lane[1]);
    queue_port(q, lane);
  endfunction

  // Lanes of one strip with one fault on each partition of parts. Tiles
  // go in and out at a tile boundary, and a partial tile loses one beat.
  function automatic void queue_faulty_weights(gemv_strip strip, logic [3:0] parts, lane_fault_t kind);
    logic [255:0] lanes [PARTS][$];
    logic [255:0] beats [$];
    logic [255:0] lane [2][$];
    int           tiles;
    int           tile;
    for (int p = 0; p < PARTS; p++) begin
      strip.lane_beats(p, beats);
      lanes[p] = beats;
      tiles = beats.size() / 8;
      if (!parts[p]) begin
        continue;
      end
      case (kind)
        FAULT_EXTRA_TILE: begin
          tile = $urandom_range(tiles);
          for (int j = 0; j < 8; j++) begin
            lanes[p].insert(8 * tile, {noise128(), noise128()});
          end
        end
        FAULT_MISSING_TILE: begin
          tile = $urandom_range(tiles - 1);
          for (int j = 0; j < 8; j++) begin
            lanes[p].delete(8 * tile);
          end
        end
        FAULT_PARTIAL_TILE: begin
          tile = $urandom_range(tiles - 1);
          lanes[p].delete(8 * tile + $urandom_range(7));
        end
        FAULT_CUT_LANE: begin
          lanes[p] = lanes[p][0:7];
        end
        default: begin
        end
      endcase
    end
    for (int q = 0; q < 2; q++) begin
      lane[0] = lanes[2 * q];
      lane[1] = lanes[2 * q + 1];
      queue_port(q, lane);
    end
  endfunction

  // The index of a strip with one live bit more or fewer for one partition
  function automatic gemv_strip mask_fault_view(gemv_strip strip, int part, bit add);
    gemv_strip view;
    int        c;
    int        r;
    view      = new(strip.id, strip.vector, strip.length, strip.last_of_vector);
    view.half = strip.half;
    view.seed = strip.seed;
    view.kind = strip.kind;
    foreach (strip.mask[p, k]) begin
      view.mask[p][k] = strip.mask[p][k];
    end
    do begin
      c = $urandom_range(strip.columns() - 1);
      r = $urandom_range(3);
    end while (view.mask[part][c][r] == add);
    view.mask[part][c][r] = add;
    return view;
  endfunction

  function automatic bit stalls_partition(lane_fault_t kind, bit dense);
    return kind == FAULT_MISSING_TILE || kind == FAULT_PARTIAL_TILE || kind == FAULT_CUT_LANE
        || (kind == FAULT_MASK_COUNT && !dense);
  endfunction

  // Waits until the case's strips up to a count are decided as the driver
  // sees it: the last result beat has left and both ports took the strip's
  // tlast. Returns stalled when nothing moves for STALL_CYCLES. Without
  // loader_moves, a loader that waits for a half is not taken as a move.
  task automatic wait_decided(int checked, int port_strips[2], output bit stalled, input bit loader_moves = 1);
    longint last_move;
    longint moves;
    longint seen;
    stalled   = 0;
    last_move = core_cycle;
    seen      = -1;
    while (strips_checked < checked || weight_strips[0] < port_strips[0] || weight_strips[1] < port_strips[1]) begin
      @(posedge core_clk);
      moves = results_received + weight_beats[0] + weight_beats[1] + commits_done + vectors_accepted;
      if (moves != seen || (loader_moves && (loader_busy || job_queue.size() > 0))) begin
        seen      = moves;
        last_move = core_cycle;
      end else if (core_cycle - last_move > STALL_CYCLES) begin
        stalled = 1;
        break;
      end
    end
  endtask

  // ==========================================================================
  // Tile count
  // ==========================================================================
  // One fault on one lane in one strip of three on a short vector. The
  // strip's weights are held until a CHECK read shows no flag, since no
  // flag may rise before the lane carries the faulty strip. CHECK is then
  // read after each strip is decided. The faulty partition's rows of the
  // faulty strip and later are not compared, and the other rows are. The
  // driver's recovery follows: core reset, CHECK read as the first access,
  // and the strips from the oldest one decided since the last clear read
  // sent again. With fabric_reset the faulty strip's beats are sent while
  // the fabric reset is asserted, and CHECK is read as the first access
  // after it.
  task automatic run_fault_case(lane_fault_t kind, int part, int position, bit dense, int length = CASE_LENGTH,
                                bit fabric_reset = 0);
    gemv_vector   vector;
    gemv_strip    strips [CASE_STRIPS];
    gemv_strip    view;
    logic [31:0]  flags;
    logic [31:0]  last_flags;
    logic [31:0]  others;
    int           base_checked;
    int           base_strips [2];
    int           port_strips [2];
    int           decided;
    int           good;
    int           first_seen;
    int           from;
    int           stall_strip;
    bit           stalled;
    longint       limit;
    string        name;
    string        problem;
    string        ending;
    result_beat_t head;

    name    = $sformatf("%s on %s, %s, %s density", fault_name(kind), lane_name(part), position_name(position),
                        dense ? string'("high") : string'("low"));
    if (kind == FAULT_CUT_LANE) begin
      name = $sformatf("finding D2, %s, length %0d, read on a time-out", name, length);
    end
    if (fabric_reset) begin
      name = $sformatf("finding D4, %s, beats sent during a fabric reset", name);
    end
    problem = "";
    others  = ~(32'd1 << part);

    vector = new(length);
    queue_vector_buffer(vector);
    for (int s = 0; s < CASE_STRIPS; s++) begin
      strips[s] = new_strip(vector, length, s == CASE_STRIPS - 1, dense ? 100 : 15);
      view      = strips[s];
      if (s == position) begin
        if (!dense) begin
          strips[s].fill_count(part, (kind == FAULT_EXTRA_TILE) ? 0 : 1);
        end
        if (kind == FAULT_MASK_COUNT) begin
          view = mask_fault_view(strips[s], part, !dense);
        end
      end
      void'(queue_index(view));
      queue_results(strips[s], (s >= position) ? 4'(1 << part) : 4'b0);
    end
    base_checked = strips_checked;
    base_strips  = weight_strips;

    // weights, the faulty strip after a clear read
    for (int s = 0; s < CASE_STRIPS; s++) begin
      if (s == position) begin
        limit = core_cycle + WAIT_LIMIT;
        while ((weight_queue[0].size() > 0 || weight_queue[1].size() > 0) && core_cycle < limit) begin
          @(posedge core_clk);
        end
        read_flags(flags, problem);
        if (flags != CHECK_ERROR && flags !== '0) begin
          note(problem, $sformatf("CHECK %s before any beat of the faulty strip", flags_text(flags)));
        end
        if (fabric_reset) begin
          // every commit taken first, so that the reset cuts none
          wait_loader();
          @(negedge fabric_clk);
          #(FABRIC_PERIOD / 2.0 - 0.1);
          fabric_rst_n = 1'b0;
          queue_faulty_weights(strips[s], 4'(1 << part), kind);
          limit = core_cycle + WAIT_LIMIT;
          while ((weight_strips[0] < base_strips[0] + CASE_STRIPS || weight_strips[1] < base_strips[1] + CASE_STRIPS)
                 && core_cycle < limit) begin
            @(posedge core_clk);
          end
          wait_core_cycles(8);
          @(posedge fabric_clk);
          #0.1;
          fabric_rst_n = 1'b1;
          if (weight_strips[0] < base_strips[0] + CASE_STRIPS || weight_strips[1] < base_strips[1] + CASE_STRIPS) begin
            note(problem, "the faulty strip's tlast not taken during the fabric reset");
          end
          wait_fabric_open();
          read_flags(flags, problem);
          if (fabric_first_access_edge != FABRIC_FIRST_EDGE) begin
            note(problem, $sformatf("CHECK read sampled at fabric edge %0d after the reset, expected %0d",
                                    fabric_first_access_edge, FABRIC_FIRST_EDGE));
          end
          if (flags != CHECK_ERROR && flags !== 32'(1 << part)) begin
            note(problem, $sformatf("CHECK %s as the first access after the fabric reset, expected %h",
                                    flags_text(flags), 32'(1 << part)));
          end
        end else begin
          queue_faulty_weights(strips[s], 4'(1 << part), kind);
        end
      end else begin
        queue_weights(strips[s]);
      end
    end

    // CHECK after each strip is decided
    decided    = 0;
    good       = 0;
    first_seen = -1;
    stalled    = 0;
    while (decided < CASE_STRIPS && !stalled) begin
      port_strips[0] = base_strips[0] + decided + 1;
      port_strips[1] = base_strips[1] + decided + 1;
      wait_decided(base_checked + decided + 1, port_strips, stalled);
      if (!stalled) begin
        decided++;
      end
      read_flags(flags, problem);
      if (flags != CHECK_ERROR && (flags & others) !== '0) begin
        note(problem, $sformatf("CHECK %s after %0d strips decided, a bit other than tile_count[%0d]",
                                flags_text(flags), decided, part));
      end
      if (flags[part] === 1'b1) begin
        if (first_seen < 0) begin
          first_seen = decided;
        end
      end else if (first_seen >= 0) begin
        note(problem, $sformatf("tile_count[%0d] fell without a core reset", part));
      end else begin
        good = decided;
        if (decided > position) begin
          note(problem, $sformatf("CHECK %s with the faulty strip decided, tile_count[%0d] unflagged", flags_text(flags), part));
        end else if (stalled) begin
          note(problem, $sformatf("CHECK %s with the results stopped, tile_count[%0d] unflagged", flags_text(flags), part));
        end
      end
    end

    // A partition short of a tile stops in the last strip that has a live
    // tile for it, at its first result beat
    stall_strip = position;
    for (int s = position + 1; s < CASE_STRIPS; s++) begin
      if (strips[s].live_tiles(part) > 0) begin
        stall_strip = s;
      end
    end
    ending = "every result beat";
    if (stalled && expected_queue.size() == 0) begin
      ending = "every result beat, and a port's tlast missing";
      note(problem, ending);
    end else if (stalled) begin
      head   = expected_queue[0];
      ending = $sformatf("results stopped at strip %0d beat %0d", head.strip, head.beat);
      if (!stalls_partition(kind, dense)) begin
        note(problem, $sformatf("%s, and nothing should stall", ending));
      end else if (head.strip != strips[stall_strip].id || head.beat != 32 * part) begin
        note(problem, $sformatf("%s, expected at strip %0d beat %0d", ending, strips[stall_strip].id, 32 * part));
      end
    end

    // recovery
    last_flags = flags;
    pulse_core_reset(14);
    next_buffer = 0;
    expect_flags_after_core_reset(problem);
    agent_run(AGENT_CORE_SIDE);
    from = (good < position) ? good : position;
    queue_vector_buffer(vector);
    for (int s = from; s < CASE_STRIPS; s++) begin
      strips[s].half = next_half;
      next_half ^= 1;
      queue_strip(strips[s]);
    end
    agent_run(AGENT_IDLE);
    read_flags(flags, problem);
    if (flags != CHECK_ERROR && flags !== '0) begin
      note(problem, $sformatf("CHECK %s after the strips were sent again", flags_text(flags)));
    end
    report_case("tile count", name,
                $sformatf("CHECK %s before the core reset, tile_count[%0d] %s, %s, sent again from strip %0d",
                          flags_text(last_flags), part,
                          (first_seen < 0) ? "never seen" : $sformatf("first seen after %0d strips decided", first_seen),
                          ending, from),
                problem);
  endtask

  // Port w0 sends two empty strips and a third before any commit. Its
  // tready must drop after the second while w1 goes on, and rise again
  // once the walkers run.
  task automatic run_port_ahead();
    gemv_vector  vector;
    gemv_strip   strips [3];
    logic [31:0] flags;
    int          base_strips [2];
    int          base_beats;
    int          held_beats;
    int          ready_cycles;
    longint      limit;
    longint      commit_cycle;
    string       problem;

    problem = "";
    vector  = new(CASE_LENGTH);
    foreach (strips[s]) begin
      strips[s] = new_strip(vector, CASE_LENGTH, s == 2, 50);
      if (s < 2) begin
        strips[s].fill(0, 0);
        strips[s].fill(1, 0);
      end
      queue_results(strips[s]);
    end
    base_strips = weight_strips;
    base_beats  = weight_beats[0];
    foreach (strips[s]) begin
      queue_port_of(strips[s], 0);
    end
    queue_port_of(strips[0], 1);

    limit = core_cycle + WAIT_LIMIT;
    while (weight_strips[0] < base_strips[0] + 2 && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (weight_strips[0] < base_strips[0] + 2) begin
      note(problem, $sformatf("w0 took %0d of its two empty strips", weight_strips[0] - base_strips[0]));
    end
    held_beats   = base_beats + 2;
    ready_cycles = 0;
    repeat (HOLD_CYCLES) begin
      @(posedge core_clk);
      if (w0_tready === 1'b1) begin
        ready_cycles++;
      end
    end
    if (weight_beats[0] != held_beats || ready_cycles > 0) begin
      note(problem, $sformatf("w0_tready 1 in %0d of %0d cycles and %0d beats of the third strip taken, two strips ahead of idle walkers",
                              ready_cycles, HOLD_CYCLES, weight_beats[0] - held_beats));
    end
    if (weight_strips[1] != base_strips[1] + 1) begin
      note(problem, "w1 did not take its strip while w0 was held");
    end

    // the walkers run and free the port
    commit_cycle = core_cycle;
    queue_vector_buffer(vector);
    foreach (strips[s]) begin
      void'(queue_index(strips[s]));
    end
    queue_port_of(strips[1], 1);
    queue_port_of(strips[2], 1);
    limit = core_cycle + WAIT_LIMIT;
    while (weight_beats[0] == held_beats && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (weight_beats[0] == held_beats) begin
      note(problem, "w0_tready never rose after the commits");
    end
    agent_run(AGENT_IDLE);
    read_flags(flags, problem);
    if (flags != CHECK_ERROR && flags !== '0) begin
      note(problem, $sformatf("CHECK %s after legal strips", flags_text(flags)));
    end
    report_case("wait rules", "w0 two empty strips ahead of its walkers",
                $sformatf("w0_tready 0 for %0d cycles with a beat offered, rose %0d cycles after the commits were queued, CHECK %s",
                          HOLD_CYCLES - ready_cycles, core_cycle - commit_cycle, flags_text(flags)),
                problem);
  endtask

  // Walkers 0 and 1 finish two strips without tiles before w0 sends any
  // beat. Their results may leave, and the third strip waits for w0.
  task automatic run_walker_ahead();
    gemv_vector  vector;
    gemv_strip   strips [3];
    logic [31:0] flags;
    int          base_checked;
    int          ended;
    string       problem;

    problem = "";
    vector  = new(CASE_LENGTH);
    queue_vector_buffer(vector);
    base_checked = strips_checked;
    foreach (strips[s]) begin
      strips[s] = new_strip(vector, CASE_LENGTH, s == 2, 50);
      if (s < 2) begin
        strips[s].fill(0, 0);
        strips[s].fill(1, 0);
      end else begin
        strips[s].fill_count(0, 2);
      end
      void'(queue_index(strips[s]));
      queue_results(strips[s]);
      queue_port_of(strips[s], 1);
    end
    wait_core_cycles(4 * HOLD_CYCLES);
    ended = strips_checked - base_checked;
    if (ended != 2) begin
      note(problem, $sformatf("%0d strips ended before w0 sent anything, expected the two without its tiles", ended));
    end
    foreach (strips[s]) begin
      queue_port_of(strips[s], 0);
    end
    agent_run(AGENT_IDLE);
    read_flags(flags, problem);
    if (flags != CHECK_ERROR && flags !== '0) begin
      note(problem, $sformatf("CHECK %s after legal strips", flags_text(flags)));
    end
    report_case("wait rules", "walkers 0 and 1 two strips ahead of w0",
                $sformatf("%0d strips ended before w0 sent its beats, CHECK %s at the end", ended, flags_text(flags)), problem);
  endtask

  // Finding D1. Partition 0 stops on a missing tile in the first strip,
  // and the result merge stops behind it. Partition 1 then stops at a strip
  // end with its results waiting, walker 1 stays inside a later strip, and
  // w0 would be held at two strips ahead of walker 1 with partition 0's
  // next tiles, in the last strip, behind the hold. Once tile_count[0] is
  // set, w0 must take every beat, and the results stop again in the last
  // strip, where partition 0 is short of a tile.
  task automatic run_release_case();
    localparam int STRIPS = 6;
    gemv_vector   vector;
    gemv_strip    strips [STRIPS];
    logic [31:0]  flags;
    logic [31:0]  last_flags;
    int           base_checked;
    int           port_strips [2];
    int           left [2];
    bit           stalled;
    string        name;
    string        problem;
    string        ending;
    result_beat_t head;

    name    = "finding D1, missing tile on lane 0 of w0 (partition 0) with w0 two strips ahead of walker 1";
    problem = "";
    vector  = new(CUT_LENGTH);
    queue_vector_buffer(vector);
    for (int s = 0; s < STRIPS; s++) begin
      strips[s] = new_strip(vector, CUT_LENGTH, s == STRIPS - 1, 10);
      if (s == 0 || s == STRIPS - 1) begin
        strips[s].fill_count(0, 6);
      end else begin
        strips[s].fill(0, 0);
      end

      // eight live columns, more than the descriptor credits cover
      if (s > 0) begin
        strips[s].fill(1, 0);
        for (int c = 0; c < 8; c++) begin
          strips[s].mask[1][c][$urandom_range(3)] = 1'b1;
        end
      end
      void'(queue_index(strips[s]));
      queue_results(strips[s], 4'b0001);
    end
    base_checked   = strips_checked;
    port_strips[0] = weight_strips[0] + STRIPS;
    port_strips[1] = weight_strips[1] + STRIPS;
    queue_faulty_weights(strips[0], 4'b0001, FAULT_MISSING_TILE);
    for (int s = 1; s < STRIPS; s++) begin
      queue_weights(strips[s]);
    end

    // CHECK once the results are overdue. The check pairs no strips after
    // the first flag, so the released lanes that run ahead of their walkers
    // raise no flag of their own.
    wait_decided(base_checked + STRIPS, port_strips, stalled, 0);
    read_flags(flags, problem);
    last_flags = flags;
    if (flags != CHECK_ERROR && flags !== 32'h0000_0001) begin
      note(problem, $sformatf("CHECK %s with the results stopped, expected tile_count[0] alone",
                              flags_text(flags)));
    end
    left[0] = weight_queue[0].size();
    left[1] = weight_queue[1].size();
    if (left[0] > 0 || left[1] > 0) begin
      note(problem, $sformatf("w0 and w1 stopped with %0d and %0d beats left after tile_count[0] was set",
                              left[0], left[1]));
    end
    ending = "every result beat";
    if (!stalled) begin
      note(problem, "the results did not stop in the last strip");
    end else if (expected_queue.size() == 0) begin
      ending = "every result beat, and a port's tlast missing";
      note(problem, ending);
    end else begin
      head   = expected_queue[0];
      ending = $sformatf("results stopped at strip %0d beat %0d", head.strip, head.beat);
      if (head.strip != strips[STRIPS - 1].id || head.beat != 0) begin
        note(problem, $sformatf("%s, expected at strip %0d beat 0", ending, strips[STRIPS - 1].id));
      end
    end

    // A stuck engine leaves the loader waiting for a half, which would
    // commit a stale strip after a core reset, so the run ends here.
    if (left[0] > 0 || left[1] > 0) begin
      report_case("tile count", name,
                  $sformatf("CHECK %s, %0d and %0d beats left on w0 and w1, %s",
                            flags_text(last_flags), left[0], left[1], ending),
                  problem);
      return;
    end

    // recovery
    pulse_core_reset(14);
    next_buffer = 0;
    expect_flags_after_core_reset(problem);
    agent_run(AGENT_CORE_SIDE);
    queue_vector_buffer(vector);
    for (int s = 0; s < STRIPS; s++) begin
      strips[s].half = next_half;
      next_half ^= 1;
      queue_strip(strips[s]);
    end
    agent_run(AGENT_IDLE);
    read_flags(flags, problem);
    if (flags != CHECK_ERROR && flags !== '0) begin
      note(problem, $sformatf("CHECK %s after the strips were sent again", flags_text(flags)));
    end
    report_case("tile count", name,
                $sformatf("CHECK %s before the core reset, %0d and %0d beats left on w0 and w1, %s",
                          flags_text(last_flags), left[0], left[1], ending),
                problem);
  endtask

  // Each fault kind on each lane and in each strip position of a vector,
  // with the density alternating so that every pair of kind, lane,
  // position and density meets. A partial tile runs once on each lane.
  // A lane cut in a long strip and a flag raised during a fabric reset
  // follow.
  typedef struct {
    lane_fault_t kind;
    int          part;
    int          position;
    bit          dense;
    int          length;
    bit          fabric_reset;
  } fault_case_t;

  task automatic run_tile_count();
    fault_case_t cases [$];

    result_ready_percent = 100;
    next_buffer          = 0;
    case_number          = 0;
    wrong_cases          = "";
    run_port_ahead();
    run_walker_ahead();
    for (int kind = FAULT_EXTRA_TILE; kind <= FAULT_MASK_COUNT; kind++) begin
      for (int part = 0; part < PARTS; part++) begin
        for (int position = 0; position < CASE_STRIPS; position++) begin
          cases.push_back('{lane_fault_t'(kind), part, position, 1'((kind + part + position) % 2), CASE_LENGTH, 0});
        end
      end
    end
    for (int part = 0; part < PARTS; part++) begin
      cases.push_back('{FAULT_PARTIAL_TILE, part, part % CASE_STRIPS, 1'(part % 2), CASE_LENGTH, 0});
    end

    // Findings D2 and D4. The cut lane leaves its partition short of 63
    // tiles with 15 live columns still to send, more than the descriptor
    // credits cover, so its walker cannot end the strip. The extra tile
    // comes in a strip without live tiles for its partition, so the flag
    // rises on the beat, while the fabric reset is asserted.
    cases.push_back('{FAULT_CUT_LANE, 0, CASE_STRIPS - 1, 1'b1, CUT_LENGTH, 0});
    cases.push_back('{FAULT_CUT_LANE, 3, CASE_STRIPS - 1, 1'b1, CUT_LENGTH, 0});
    cases.push_back('{FAULT_EXTRA_TILE, 3, CASE_STRIPS - 1, 1'b0, CASE_LENGTH, 1});

    // one call, so that the build expands the case once
    foreach (cases[c]) begin
      run_fault_case(cases[c].kind, cases[c].part, cases[c].position, cases[c].dense, cases[c].length,
                     cases[c].fabric_reset);
    end
    run_release_case();
    fail_wrong_cases();
  endtask

  // ==========================================================================
  // Vector length
  // ==========================================================================
  // One vector and its strips, each strip flagged when it needs more beats
  // than the vector has, counted up to 256. The rows of a flagged strip are
  // not compared. CHECK is read at the first result beat of each flagged
  // strip, which the flag must precede, and after the last strip, where
  // vector_short holds the buffer's bit on top of the flags still set.
  task automatic send_vector(int length, int beats, int lengths[$], int percent, output int buffer,
                             output bit flagged, output logic [31:0] first_beat_flags, inout string problem);
    gemv_vector  vector;
    gemv_strip   strip;
    int          base_results;
    int          count;
    logic [31:0] flags;
    bit          short_strip;

    vector           = new(length, beats);
    buffer           = next_buffer;
    count            = (vector.beats < VECTOR_BEATS) ? vector.beats : VECTOR_BEATS;
    first_beat_flags = '0;
    flagged          = 0;
    base_results     = results_received;
    queue_vector_buffer(vector);
    foreach (lengths[s]) begin
      strip       = new_strip(vector, lengths[s], s == lengths.size() - 1, percent);
      short_strip = strip.columns() > count;
      void'(queue_index(strip));
      queue_results(strip, short_strip ? 4'hF : 4'h0);
      queue_weights(strip);
      if (short_strip) begin
        flagged                    = 1;
        expected_flags[4 + buffer] = 1'b1;
        while (results_received <= base_results + RESULT_BEATS * s) begin
          @(posedge core_clk);
        end
        read_flags(flags, problem);
        first_beat_flags = flags;
        if (flags[4 + buffer] !== 1'b1) begin
          note(problem, $sformatf("CHECK %s at the first result beat of the strip of length %0d on %0d beats",
                                  flags_text(flags), lengths[s], count));
        end
      end
    end
    agent_run(AGENT_IDLE);
  endtask

  // A vector case from a clean CHECK: the strips, CHECK at their end, and
  // the clearing writes, each with the value expected after it
  task automatic run_vector_case(string name, int length, int beats, int lengths[$], int percent,
                                 logic [31:0] clears[$]);
    logic [31:0] flags;
    logic [31:0] first_beat_flags;
    int          buffer;
    bit          flagged;
    string       problem;
    string       outcome;

    problem = "";
    send_vector(length, beats, lengths, percent, buffer, flagged, first_beat_flags, problem);
    expect_flags(expected_flags, "at the end", problem, flags);
    outcome = $sformatf("buffer %0d, CHECK %s at the end", buffer, flags_text(flags));
    if (flagged) begin
      outcome = $sformatf("buffer %0d, CHECK %s at the first result beat of the short strip, %s at the end",
                          buffer, flags_text(first_beat_flags), flags_text(flags));
    end
    foreach (clears[k]) begin
      write_flags(clears[k], problem);
      expected_flags &= ~(clears[k] & 32'h30);
      expect_flags(expected_flags, $sformatf("after writing %h", clears[k]), problem, flags);
      outcome = {outcome, $sformatf(", %s after writing %h", flags_text(flags), clears[k])};
    end
    report_case("vector length", name, outcome, problem);
  endtask

  // A vector case with up to two strip lengths and four clearing writes,
  // where 0 marks an unused entry
  typedef struct {
    string       name;
    int          length;
    int          beats;
    int          lengths [2];
    int          percent;
    logic [31:0] clears [4];
  } vector_case_t;

  function automatic void add_vector_case(ref vector_case_t cases[$], input string name, input int length,
                                          input int beats, input int first_length, input int second_length,
                                          input int percent, input logic [31:0] clear0 = '0,
                                          input logic [31:0] clear1 = '0, input logic [31:0] clear2 = '0,
                                          input logic [31:0] clear3 = '0);
    vector_case_t entry;
    entry.name       = name;
    entry.length     = length;
    entry.beats      = beats;
    entry.lengths[0] = first_length;
    entry.lengths[1] = second_length;
    entry.percent    = percent;
    entry.clears[0]  = clear0;
    entry.clears[1]  = clear1;
    entry.clears[2]  = clear2;
    entry.clears[3]  = clear3;
    cases.push_back(entry);
  endfunction

  task automatic run_vector_cases();
    vector_case_t cases [$];
    int           lengths [$];
    logic [31:0]  clears [$];

    // one beat short, the columns past the vector without a live tile
    begin
      gemv_vector  vector;
      gemv_strip   strip;
      logic [31:0] flags;
      int          first_results;
      string       problem;
      problem = "";
      vector  = new(48, 2);
      queue_vector_buffer(vector);
      strip = new_strip(vector, 48, 1, 60);
      for (int p = 0; p < PARTS; p++) begin
        strip.mask[p][2] = '0;
      end
      first_results = results_received;
      void'(queue_index(strip));
      queue_results(strip, 4'hF);
      queue_weights(strip);
      expected_flags = 32'h10;
      while (results_received == first_results) begin
        @(posedge core_clk);
      end
      expect_flags(32'h10, "at the first result beat", problem, flags);
      agent_run(AGENT_IDLE);
      expect_flags(32'h10, "at the end", problem, flags);
      write_flags(32'h10, problem);
      expected_flags = '0;
      expect_flags(32'h0, "after writing 00000010", problem, flags);
      report_case("vector length", "one beat short (2 of 3 beats), no live column past the vector",
                  $sformatf("buffer 0, CHECK %s after clearing", flags_text(flags)), problem);
    end

    add_vector_case(cases, "one beat short (3 of 4 beats)", 64, 3, 64, 0, 60, 32'h10, 32'h0F, 32'hFFFF_FFCF, 32'h20);
    add_vector_case(cases, "many beats short (1 of 64 beats), after a legal strip of length 16", 1024, 1, 16, 1024, 5);
    add_vector_case(cases, "full vector on the other buffer, flag of buffer 0 kept", 64, 0, 64, 0, 60, 32'h10);
    add_vector_case(cases, "full vector on the flagged buffer", 48, 0, 48, 33, 60);
    add_vector_case(cases, "shortest legal vector (1 beat, length 1)", 1, 1, 1, 0, 100);
    add_vector_case(cases, "shortest legal vector (2 beats, lengths 17 and 32)", 32, 2, 17, 32, 60);
    add_vector_case(cases, "full 256-beat vector, length 4096", 4096, 256, 4096, 0, 1);
    add_vector_case(cases, "258 beats, length 4096, the count held at 256", 4096, 258, 4096, 0, 1);
    add_vector_case(cases, "short on buffer 1 (1 of 2 beats)", 32, 1, 32, 0, 60);
    add_vector_case(cases, "short on buffer 0 too (4 of 5 beats)", 80, 4, 80, 0, 60, 32'h30);

    // one call, so that the build expands the case once
    foreach (cases[c]) begin
      lengths = {};
      clears  = {};
      foreach (cases[c].lengths[k]) begin
        if (cases[c].lengths[k] > 0) begin
          lengths.push_back(cases[c].lengths[k]);
        end
      end
      foreach (cases[c].clears[k]) begin
        if (cases[c].clears[k] != '0) begin
          clears.push_back(cases[c].clears[k]);
        end
      end
      run_vector_case(cases[c].name, cases[c].length, cases[c].beats, lengths, cases[c].percent, clears);
    end
  endtask

  // Finding D3. A short vector flags its buffer, and the other buffer loads
  // and runs a strip. The next vector, bound for the flagged buffer, must
  // wait with vec_tready 0 while the bit is set, although every walker has
  // left that buffer, then load once the bit is cleared.
  task automatic run_short_hold();
    gemv_vector  vectors [3];
    gemv_strip   strip;
    logic [31:0] flags;
    logic [31:0] bit_flag;
    int          buffer;
    int          base_vectors;
    int          ready_cycles;
    int          waited;
    longint      limit;
    string       problem;

    problem    = "";
    buffer     = next_buffer;
    bit_flag   = 32'h10 << buffer;
    vectors[0] = new(64, 2);
    vectors[1] = new(48);
    vectors[2] = new(64);
    queue_vector_buffer(vectors[0]);
    strip = new_strip(vectors[0], 64, 1, 60);
    void'(queue_index(strip));
    queue_results(strip, 4'hF);
    queue_weights(strip);
    queue_vector_buffer(vectors[1]);
    strip = new_strip(vectors[1], 48, 1, 60);
    queue_strip(strip);
    agent_run(AGENT_IDLE);
    expect_flags(bit_flag, "after the short strip and a strip on the other buffer", problem, flags);

    // held while the bit is set
    base_vectors = vectors_accepted;
    queue_vector_buffer(vectors[2]);
    ready_cycles = 0;
    repeat (HOLD_CYCLES) begin
      @(posedge core_clk);
      if (vec_tready === 1'b1) begin
        ready_cycles++;
      end
    end
    if (ready_cycles > 0 || vector_queue.size() != vectors[2].beats) begin
      note(problem, $sformatf("vec_tready 1 in %0d of %0d cycles and %0d beats taken with vector_short[%0d] set",
                              ready_cycles, HOLD_CYCLES, vectors[2].beats - vector_queue.size(), buffer));
    end

    // loaded after the clear
    write_flags(bit_flag, problem);
    limit = core_cycle + WAIT_LIMIT;
    while (vectors_accepted == base_vectors && core_cycle < limit) begin
      @(posedge core_clk);
    end
    waited = (vectors_accepted == base_vectors) ? -1 : int'(core_cycle - (limit - WAIT_LIMIT));
    if (waited < 0) begin
      note(problem, $sformatf("the vector for buffer %0d not loaded within %0d cycles of the clear", buffer, WAIT_LIMIT));
    end else begin
      strip = new_strip(vectors[2], 64, 1, 60);
      queue_strip(strip);
      agent_run(AGENT_IDLE);
    end
    expect_flags(32'h0, "after the strip on the vector loaded after the clear", problem, flags);
    report_case("vector length", $sformatf("finding D3, vector for flagged buffer %0d held until the clear", buffer),
                $sformatf("vec_tready 0 for %0d cycles with a beat offered, vector loaded %0d cycles after the clear was sent, CHECK %s",
                          HOLD_CYCLES - ready_cycles, waited, flags_text(flags)),
                problem);
  endtask

  // ==========================================================================
  // Outcomes where the checks meet other events
  // ==========================================================================
  task automatic run_check_outcomes();
    gemv_vector    vectors [2];
    gemv_strip     strip;
    logic [255:0]  empty [2][$];
    logic [31:0]   flags;
    logic [31:0]   value;
    ahb_response_t response;
    int            buffer;
    int            base_beats;
    int            polls;
    longint        limit;
    string         problem;

    // Both checks in one strip, on both ports: extra tiles on partitions 1
    // and 2 in the last strip of a short vector, then one tile missing on
    // both in the first strip of the next vector, so that the rings end
    // empty. Rows 0 and 3 of the second strip show that the walkers moved
    // to the other buffer after the flagged strip.
    problem    = "";
    buffer     = next_buffer;
    vectors[0] = new(48, 2);
    vectors[1] = new(48);
    queue_vector_buffer(vectors[0]);
    queue_vector_buffer(vectors[1]);
    strip = new_strip(vectors[0], 48, 1, 60);
    void'(queue_index(strip));
    queue_results(strip, 4'hF);
    queue_faulty_weights(strip, 4'b0110, FAULT_EXTRA_TILE);
    strip = new_strip(vectors[1], 48, 1, 60);
    strip.fill_count(1, 3);
    strip.fill_count(2, 3);
    void'(queue_index(strip));
    queue_results(strip, 4'b0110);
    queue_faulty_weights(strip, 4'b0110, FAULT_MISSING_TILE);
    agent_run(AGENT_IDLE);
    expected_flags = 32'h06 | (32'h10 << buffer);
    expect_flags(expected_flags, "after both strips", problem, flags);
    report_case("outcome", "both checks in one strip, extra tiles on partitions 1 and 2, one missing on each in the next",
                $sformatf("short vector on buffer %0d, CHECK %s, engine idle", buffer, flags_text(flags)), problem);

    // fabric reset
    problem = "";
    pulse_fabric_reset(10);
    wait_fabric_open();
    bus_access(0, CHECK, '0, value, response);
    check_first_access("CHECK read after fabric reset");
    if (response != AHB_OKAY || value !== expected_flags) begin
      note(problem, $sformatf("CHECK %s %h, expected %h", response.name(), value, expected_flags));
    end
    report_case("outcome", "CHECK as the first access after a fabric reset",
                $sformatf("%s %h at fabric edge %0d", response.name(), value, fabric_first_access_edge), problem);

    // BIST keeps the flags and the counts. w0 ends an empty strip before the
    // run, which pairs with the first strip committed after it.
    problem    = "";
    base_beats = weight_beats[0];
    queue_port(0, empty);
    limit = core_cycle + WAIT_LIMIT;
    while (weight_beats[0] == base_beats && core_cycle < limit) begin
      @(posedge core_clk);
    end
    bus_access(1, BIST_CTRL, 32'h1, value, response);
    if (response != AHB_OKAY) begin
      note(problem, $sformatf("BIST start with flags set answered %s", response.name()));
    end
    polls = 0;
    do begin
      wait_fabric_cycles(100);
      bus_access(0, BIST_STATUS, '0, value, response);
      polls++;
    end while (!value[31] && polls < 100);
    if (value[31:30] !== 2'b10) begin
      note(problem, $sformatf("BIST_STATUS %h %s after the run", value, response.name()));
    end
    expect_flags(expected_flags, "after BIST", problem, flags);
    next_half   = 0;
    next_buffer = 0;
    vectors[0]  = new(CASE_LENGTH);
    queue_vector_buffer(vectors[0]);
    strip = new_strip(vectors[0], CASE_LENGTH, 0, 60);
    strip.fill(0, 0);
    strip.fill(1, 0);
    void'(queue_index(strip));
    queue_results(strip, 4'b0110);
    queue_port_of(strip, 1);
    strip = new_strip(vectors[0], CASE_LENGTH, 1, 60);
    strip.fill_count(0, 2);
    void'(queue_index(strip));
    queue_results(strip, 4'b0110);
    queue_weights(strip);
    agent_run(AGENT_IDLE);
    expect_flags(expected_flags, "after the strips around BIST", problem, flags);
    report_case("outcome", "flags across BIST, and a strip that w0 ended before it paired with the first after it",
                $sformatf("BIST_STATUS %h, CHECK %s", value, flags_text(flags)), problem);

    // writes of 1 clear vector_short alone
    problem = "";
    write_flags(32'h3F, problem);
    expected_flags &= 32'h0F;
    expect_flags(expected_flags, "after writing 0000003F", problem, flags);
    write_flags(32'h0, problem);
    expect_flags(expected_flags, "after writing 00000000", problem, flags);
    report_case("outcome", "CHECK writes with tile_count set", $sformatf("CHECK %s", flags_text(flags)), problem);

    // core reset
    problem = "";
    pulse_core_reset(14);
    next_buffer = 0;
    expect_flags_after_core_reset(problem);
    agent_run(AGENT_CORE_SIDE);
    expected_flags = '0;
    vectors[0] = new(CASE_LENGTH);
    queue_vector_buffer(vectors[0]);
    strip = new_strip(vectors[0], CASE_LENGTH, 1, 60);
    queue_strip(strip);
    agent_run(AGENT_IDLE);
    expect_flags(32'h0, "after a legal strip", problem, flags);
    report_case("outcome", "CHECK as the first access after a core reset, then a legal strip",
                $sformatf("CHECK %s", flags_text(flags)), problem);
  endtask

  // The stream check runs go in a process of their own, which the build
  // compiles apart from the main sequence, in a fraction of its time
  bit    stream_request;
  string stream_test;

  initial begin
    stream_request = 0;
    forever begin
      wait (stream_request);
      if (stream_test == "tile_count") begin
        run_tile_count();
      end else begin
        run_vector_length();
      end
      stream_request = 0;
    end
  end

  task automatic run_stream_test(string name);
    stream_test    = name;
    stream_request = 1;
    wait (!stream_request);
  endtask

  task automatic run_vector_length();
    result_ready_percent = 100;
    next_buffer          = 0;
    case_number          = 0;
    wrong_cases          = "";
    expected_flags       = '0;
    run_vector_cases();
    run_check_outcomes();
    run_short_hold();
    fail_wrong_cases();
  endtask

  // Chain definitions
  // Reads the chain lines of the top's definitions file into length and
  // invert. Returns 0 when the file cannot be opened. A line that cannot be
  // read, or a chain missing or given twice, fails the run.
  function automatic bit read_chains(string path, ref int length[SCAN_CHAINS], ref bit invert[SCAN_CHAINS]);
    int    handle;
    int    number;
    int    count;
    int    chain;
    int    chain_length;
    bit    defined[SCAN_CHAINS];
    string line;
    string kind;
    string in_pin;
    string out_pin;
    string chain_invert;

    foreach (defined[c]) begin
      defined[c] = 0;
    end
    if (path == "") begin
      return 0;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    number = 0;
    count  = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      if ($sscanf(line, "%s", kind) < 1 || kind.substr(0, 0) == "#") begin
        continue;
      end
      if (kind == "level" || kind == "segment" || kind == "lockup") begin
        continue;
      end
      if (kind != "chain"
          || $sscanf(line, "%s %d %s %s %d %s", kind, chain, in_pin, out_pin, chain_length, chain_invert) != 6
          || chain < 0 || chain >= SCAN_CHAINS || chain_length < 0 || (chain_invert != "0" && chain_invert != "1")
          || in_pin != $sformatf("scan_in[%0d]", chain) || out_pin != $sformatf("scan_out[%0d]", chain)
          || defined[chain]) begin
        fail($sformatf("%s line %0d cannot be read as a chain of this bench: %s", path, number, line));
        continue;
      end
      defined[chain] = 1;
      length[chain]  = chain_length;
      invert[chain]  = chain_invert == "1";
      count++;
    end
    $fclose(handle);
    if (count != SCAN_CHAINS) begin
      fail($sformatf("%s defines %0d of the %0d chains", path, count, SCAN_CHAINS));
    end
    return 1;
  endfunction

  function automatic string polarity(bit inverted);
    if (inverted) begin
      return "inverted";
    end
    return "true";
  endfunction

  // BIST is started in functional mode and runs on into shift, so the banks
  // are asked for accesses that test_mode must hold off.
  task automatic start_test_mode_accesses();
    longint unsigned count;
    ahb_response_t   response;

    start_engine();
    ahb_write(BIST_CTRL, 32'h1, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("BIST start before shift answered %s", response.name()));
    end
    count = sram_model_pkg::accesses;
    wait_core_cycles(8);
    if (sram_model_pkg::accesses == count) begin
      fail("no macro access while BIST runs before shift");
    end

    // the ports now move on test clock edges
    protocol_armed = 0;
    @(negedge core_clk);
  endtask

  // A clock edge in the same step as the rise of test_mode may still reach
  // the macros, so the count starts 1 ns later.
  longint unsigned accesses_at_test_mode;
  bit              test_mode_seen;

  task automatic note_test_mode_accesses();
    wait (test_mode === 1'b1);
    #1;
    accesses_at_test_mode = sram_model_pkg::accesses;
    test_mode_seen        = 1;
  endtask

  task automatic check_test_mode_accesses();
    if (!test_mode_seen) begin
      fail("test_mode never rose");
    end else if (sram_model_pkg::accesses != accesses_at_test_mode) begin
      fail($sformatf("%0d macro accesses while test_mode was 1",
                     sram_model_pkg::accesses - accesses_at_test_mode));
    end
  endtask

  // Shift mode with random chain data. Each chain must return its scan_in
  // stream on scan_out after a fixed number of shifts, true or inverted.
  // The delay and polarity are found from the stream and then held to the
  // chain definitions that +chains names. RTL and the synthesized netlist
  // have no stitched flops, so their chains are the lockup latches alone,
  // with true polarity, and need no definitions. The latches alone take one
  // shift (LATCH_SHIFTS), because a bit waits at the latch into partition 2,
  // which opens at 7.5 ns, after scan_out is sampled.
  // Any other delay or polarity needs the definitions and must match each
  // chain's length and inversion exactly.
  // With +pattern=alternate every chain is then filled with 0101, so that
  // each scan flop toggles on every shift, and the shift load is timed.
  task automatic run_scan();
    localparam int WINDOW       = 64;
    localparam int LIMIT        = 6000;
    localparam int LOAD_SHIFTS  = 200;
    localparam int LATCH_SHIFTS = 1;
    bit    sent     [SCAN_CHAINS][$];
    logic  seen     [SCAN_CHAINS][$];
    int    delay    [SCAN_CHAINS];
    bit    inverted [SCAN_CHAINS];
    int    verified [SCAN_CHAINS];
    int    length   [SCAN_CHAINS];
    bit    invert   [SCAN_CHAINS];
    string chains_file;
    bit    defined;
    bit    stitched;
    int    locked;
    int    shortest;
    int    longest;
    bit    alternate;
    int    pattern_start;
    int    load_start;
    int    stop;

    core_rst_n           = 1'b1;
    fabric_rst_n         = 1'b1;
    result_ready_percent = 0;
    ahb_idle();
    ahb_hwdata = '0;
    foreach (delay[c]) begin
      delay[c]    = -1;
      inverted[c] = 0;
      verified[c] = 0;
    end
    if (!$value$plusargs("chains=%s", chains_file)) begin
      chains_file = "";
    end
    defined       = read_chains(chains_file, length, invert);
    locked        = 0;
    alternate     = $test$plusargs("pattern=alternate");
    pattern_start = -1;
    load_start    = -1;
    stop          = LIMIT;

    // scan_in moves half a cycle after phase 0 captures, and scan_out is
    // sampled just before phase 3 launches
    scan_shift = 1'b1;
    -> test_clocks_start;
    for (int n = 0; n < stop; n++) begin
      if (n == load_start) begin
        $display("FIGURE shift_load_start_ns %0d", longint'($realtime));
      end
      #(TEST_PERIOD / 2.0);
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        sent[c].push_back(pattern_start < 0 ? 1'($urandom) : 1'((n - pattern_start) % 2));
        scan_data[c] = sent[c][n];
      end
      #(TEST_PERIOD * 0.24);
      locked = 0;
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        seen[c].push_back(scan_out[c]);
        if (delay[c] < 0 && n >= WINDOW - 1) begin
          int candidate;
          bit true_match;
          bit inverted_match;
          candidate      = n - WINDOW + 1;
          true_match     = 1;
          inverted_match = 1;
          for (int j = 0; j < WINDOW; j++) begin
            true_match     &= seen[c][candidate + j] === logic'(sent[c][j]);
            inverted_match &= seen[c][candidate + j] === logic'(!sent[c][j]);
          end
          if (true_match || inverted_match) begin
            delay[c]    = candidate;
            inverted[c] = inverted_match;
          end
        end else if (delay[c] >= 0) begin
          if (seen[c][n] !== logic'(sent[c][n - delay[c]] ^ inverted[c])) begin
            fail($sformatf("chain %0d: shift %0d gave %b, expected bit %0d of scan_in %s, %b",
                           c, n, seen[c][n], n - delay[c], polarity(inverted[c]),
                           sent[c][n - delay[c]] ^ inverted[c]));
          end
          verified[c]++;
        end
        if (delay[c] >= 0 && verified[c] >= WINDOW) begin
          locked++;
        end
      end
      #(TEST_PERIOD * 0.26);

      // Once every chain is locked, the pattern starts and must reach the
      // end of the longest chain before the load is counted.
      if (locked == SCAN_CHAINS && pattern_start < 0) begin
        stop = n + 1;
        if (alternate) begin
          longest = 0;
          foreach (delay[c]) begin
            longest = (delay[c] > longest) ? delay[c] : longest;
          end
          pattern_start = n + 1;
          load_start    = pattern_start + longest + 1;
          stop          = load_start + LOAD_SHIFTS;
        end
      end
    end
    if (alternate) begin
      if (load_start < 0) begin
        fail("scan: the chains never locked, so the alternating pattern was not shifted");
      end else begin
        $display("FIGURE shift_load_end_ns %0d", longint'($realtime));
      end
    end

    // Delay and polarity against the definitions
    shortest = LIMIT;
    longest  = 0;
    stitched = 0;
    foreach (delay[c]) begin
      if (delay[c] < 0) begin
        fail($sformatf("chain %0d: scan_in stream not seen on scan_out within %0d shifts, true or inverted", c, LIMIT));
        continue;
      end
      shortest = (delay[c] < shortest) ? delay[c] : shortest;
      longest  = (delay[c] > longest) ? delay[c] : longest;
      stitched |= delay[c] != LATCH_SHIFTS || inverted[c];
    end
    if (stitched && !defined) begin
      fail($sformatf("the chains hold stitched flops, but no chain definitions could be read from '%s' (+chains)",
                     chains_file));
    end
    foreach (delay[c]) begin
      if (delay[c] >= 0) begin
        $display("scan: chain %0d, %0d flops, %s", c, delay[c] - LATCH_SHIFTS, polarity(inverted[c]));
      end
      if (stitched && defined && delay[c] >= 0
          && (delay[c] - LATCH_SHIFTS != length[c] || inverted[c] != invert[c])) begin
        fail($sformatf("chain %0d: %0d flops %s, but %s defines %0d flops %s", c, delay[c] - LATCH_SHIFTS,
                       polarity(inverted[c]), chains_file, length[c], polarity(invert[c])));
      end
    end
    $display("scan: %0d chains, %0d to %0d shifts from scan_in to scan_out", SCAN_CHAINS, shortest, longest);
    if (!stitched) begin
      $display("scan: no stitched flops, so the chain definitions were not needed");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Defaults of the bench's own state, set again before each test of a list
  task automatic set_test_defaults();
    commits_done         = 0;
    strips_expected      = 0;
    strips_checked       = 0;
    results_received     = 0;
    tiles_sent           = 0;
    vectors_accepted     = 0;
    last_ready_cycle     = -1;
    first_weight_cycle   = -1;
    first_commit_cycle   = -1;
    last_result_cycle    = -1;
    last_vector_cycle    = -1;
    weight_valid_percent = '{100, 100};
    weight_beats         = '{0, 0};
    weight_strips        = '{0, 0};
    vector_valid_percent = 100;
    result_ready_percent = 100;
    result_stall_cycles  = 0;
    keep_noise           = 0;
    empty_beat_percent   = 0;
    strip_count          = 0;
    next_half            = 0;
    next_buffer          = 0;
    expected_flags       = '0;
    case_number          = 0;
    wrong_cases          = "";
  endtask

  function automatic longint watchdog_of(string name);
    case (name)
      "workload":     return 60_000;
      "prefetch":     return 40_000;
      "scan":         return 70_000;
      "tile_count":   return 120_000;
      "vector_length": return 40_000;
      "bist_back_to_back": return 80_000;
      default:        return 30_000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     run_workload();
      "sparse":       run_sparse();
      "lanes":        run_lanes();
      "short_vector": run_short_vector();
      "stalls":       run_stalls();
      "result_rate":  run_result_rate();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "index_busy":   run_index_busy();
      "bist":         run_bist();
      "bist_back_to_back": run_bist_back_to_back();
      "prefetch":     run_prefetch();
      "tile_count":   run_stream_test(name);
      "vector_length": run_stream_test(name);
      "scan": begin
        if (!$test$plusargs("pattern=alternate")) begin
          start_test_mode_accesses();
        end
        fork
          note_test_mode_accesses();
        join_none
        run_scan();
        check_test_mode_accesses();
      end
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one test or several separated by commas, each from a fresh
  // start of both resets
  string run_name;
  string tests [$];

  initial begin
    longint watchdog_ns;
    int     first;

    errors             = 0;
    posted_waits       = 0;
    protocol_armed     = 0;
    core_reset_edges   = 0;
    fabric_reset_edges = 0;
    core_reset_count   = 0;
    weight_noise       = '{0, 0};
    vector_noise       = 0;
    scan_shift         = 1'b0;
    scan_data          = '0;
    test_mode_seen     = 0;
    ahb_busy           = 0;
    loader_busy        = 0;
    set_test_defaults();
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    first = 0;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == ",") begin
        tests.push_back(run_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    test_name = tests[0];

    watchdog_ns = 0;
    foreach (tests[t]) begin
      watchdog_ns += watchdog_of(tests[t]);
    end
    if ($test$plusargs("pattern=alternate")) begin
      watchdog_ns = 130_000;
    end
    fork
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
        $finish;
      end
    join_none

    foreach (tests[t]) begin
      test_name = tests[t];
      if (t > 0) begin
        forget_core_state();
        core_reset_count++;
        set_test_defaults();
      end
      if (test_name != "scan") begin
        start_engine();
      end
      run_test(test_name);
      if (test_name != "scan") begin
        expect_no_flags();
      end
    end

    wait_core_cycles(20);
    $display("%s: %0d strips checked, %0d core cycles, %0d posted write waits", run_name, strips_checked,
             core_cycle, posted_waits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", run_name, errors);
    end
    $finish;
  end

endmodule
