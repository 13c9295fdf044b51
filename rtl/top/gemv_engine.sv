// ============================================================================
// gemv_engine.sv : block-sparse INT8 GEMV engine top
// ============================================================================
module gemv_engine
  import gemv_pkg::*;
(
  // clocks and resets
  input  logic                    core_clk,
  input  logic                    fabric_clk,
  input  logic                    core_rst_n,
  input  logic                    fabric_rst_n,

  // weight ports
  input  logic [2*LANE_WIDTH-1:0] w0_tdata,
  input  logic [63:0]             w0_tkeep,
  input  logic                    w0_tvalid,
  input  logic                    w0_tlast,
  output logic                    w0_tready,
  input  logic [2*LANE_WIDTH-1:0] w1_tdata,
  input  logic [63:0]             w1_tkeep,
  input  logic                    w1_tvalid,
  input  logic                    w1_tlast,
  output logic                    w1_tready,

  // vector port
  input  logic [X_WIDTH-1:0]      vec_tdata,
  input  logic                    vec_tvalid,
  input  logic                    vec_tlast,
  output logic                    vec_tready,

  // result port
  output logic [63:0]             res_tdata,
  output logic                    res_tvalid,
  output logic                    res_tlast,
  input  logic                    res_tready,

  // AHB-Lite slave
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,

  // test
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    test_clk0,
  input  logic                    test_clk1,
  input  logic                    test_clk2,
  input  logic                    test_clk3
);

  // clocks and resets
  logic                   core_clock;
  logic                   fabric_clock;
  logic [PARTS-1:0]       part_clock;
  logic                   core_reset_n;
  logic                   core_port_reset_n;
  logic                   fabric_reset_n;
  logic                   fabric_port_reset_n;
  logic                   host_hreadyout;
  logic                   host_hresp;
  logic                   core_reset_fabric_n;
  logic                   fabric_reset_core_n;
  logic                   clear_n;

  // weights
  logic [1:0]             port_valid [2];
  logic [LANE_WIDTH-1:0]  port_data [2][2];
  logic [1:0]             port_credit [2];
  logic [1:0]             port_credits_full;
  logic [15:0]            port_strips [2];
  logic [PARTS-1:0]       wt_valid;
  logic [LANE_WIDTH-1:0]  wt_data [PARTS];
  logic [PARTS-1:0]       wt_credit;
  logic [1:0]             port_last_taken;
  logic [1:0]             port_lane_last;
  logic [1:0]             port_check_hold;

  // index
  logic                   index_valid;
  logic                   index_is_commit;
  logic [7:0]             index_addr;
  logic [31:0]            index_data;
  logic                   commit_half;
  logic [12:0]            commit_length;
  logic                   commit_last_vector;
  logic                   index_ready;
  logic [31:0]            index_read_data;
  logic [PARTS-1:0]       index_request;
  logic [7:0]             index_address [PARTS];
  logic [PARTS-1:0]       index_grant;
  logic [1:0]             half_ready;
  logic [1:0]             half_blocked;
  logic [1:0]             half_release;
  logic [7:0]             last_column [2];
  logic [3:0]             last_element [2];
  logic [1:0]             last_vector;
  logic                   next_half;
  logic [1:0]             commit_count;

  // vector
  logic [X_WIDTH-1:0]     vector_read_data [2];
  logic [PARTS-1:0]       vector_request;
  logic [PARTS-1:0]       vector_buffer;
  logic [7:0]             vector_address [PARTS];
  logic [PARTS-1:0]       vector_grant;
  logic [1:0]             buffer_ready;
  logic [1:0]             buffer_release;
  logic                   loader_filling;
  logic [7:0]             buffer_last_beat [2];
  logic [1:0]             walker_short [PARTS];
  logic [1:0]             short_set;
  logic [1:0]             short_clear;
  logic [1:0]             vector_short;

  // walkers and descriptors
  logic [1:0]             walker_half_left [PARTS];
  logic [1:0]             walker_vector_left [PARTS];
  logic [PARTS-1:0]       half_left [2];
  logic [PARTS-1:0]       vector_left [2];
  logic [PARTS-1:0]       walker_idle;
  logic [PARTS-1:0]       issue_valid;
  logic [3:0]             issue_mask [PARTS];
  logic [PARTS-1:0]       issue_last;
  logic [PARTS-1:0]       issue_buffer;
  logic [PARTS-1:0]       issue_trim;
  logic [3:0]             issue_last_element [PARTS];
  logic [PARTS-1:0]       desc_valid;
  logic [3:0]             desc_mask [PARTS];
  logic [X_WIDTH-1:0]     desc_x [PARTS];
  logic [PARTS-1:0]       desc_last;
  logic [PARTS-1:0]       desc_credit;
  logic [PARTS-1:0]       desc_return;

  // stream checks
  logic [PARTS-1:0]       tile_error;
  logic [PARTS-1:0]       lane_hold;
  logic [PARTS-1:0]       walker_hold;
  logic                   release_holds;

  // results
  logic [PARTS-1:0]       res_valid;
  logic [63:0]            res_data [PARTS];
  logic [PARTS-1:0]       res_credit;
  logic                   merge_empty;

  // test
  logic                   bist_start;
  logic                   bist_unit_start;
  logic                   bist_running;
  logic                   bist_hold;
  logic                   bist_finish;
  logic                   bist_done;
  logic                   index_bist_done;
  logic                   index_bist_fail;
  logic                   vector_bist_done;
  logic [1:0]             vector_bist_fail;
  logic [PARTS-1:0]       part_bist_done;
  logic [3:0]             part_bist_fail [PARTS];
  logic [SCAN_CHAINS-1:0] part_scan_in [PARTS];
  logic [SCAN_CHAINS-1:0] part_scan_out [PARTS];

  // status
  logic                   engine_idle;
  logic                   idle_now;
  logic                   port_accept;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  clock_mux u_clk_core (
    .clk_func    (core_clk),
    .clk_test    (test_clk0),
    .select_test (test_mode),
    .clk_out     (core_clock)
  );

  clock_mux u_clk_fabric (
    .clk_func    (fabric_clk),
    .clk_test    (test_clk0),
    .select_test (test_mode),
    .clk_out     (fabric_clock)
  );

  clock_mux u_clk_part0 (
    .clk_func    (core_clk),
    .clk_test    (test_clk0),
    .select_test (test_mode),
    .clk_out     (part_clock[0])
  );

  clock_mux u_clk_part1 (
    .clk_func    (core_clk),
    .clk_test    (test_clk1),
    .select_test (test_mode),
    .clk_out     (part_clock[1])
  );

  clock_mux u_clk_part2 (
    .clk_func    (core_clk),
    .clk_test    (test_clk2),
    .select_test (test_mode),
    .clk_out     (part_clock[2])
  );

  clock_mux u_clk_part3 (
    .clk_func    (core_clk),
    .clk_test    (test_clk3),
    .select_test (test_mode),
    .clk_out     (part_clock[3])
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_rst_core (
    .clk         (core_clock),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_port_reset_n),
    .rst_out_n   (core_reset_n)
  );

  reset_sync u_rst_fabric (
    .clk         (fabric_clock),
    .rst_in_n    (fabric_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (fabric_port_reset_n),
    .rst_out_n   (fabric_reset_n)
  );

  reset_sync u_rst_core_in_fabric (
    .clk         (fabric_clock),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_out_n   (core_reset_fabric_n)
  );

  reset_sync u_rst_fabric_in_core (
    .clk         (core_clock),
    .rst_in_n    (fabric_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_out_n   (fabric_reset_core_n)
  );

  // flags, pointers and credits restart after a memory test
  assign clear_n = core_reset_n & ~bist_finish;

  // ==========================================================================
  // Host interface
  // ==========================================================================

  // Both halves read as in use while BIST runs, so index writes and commits
  // get ERROR instead of landing in memory that BIST overwrites.
  always_ff @(posedge core_clock) begin
    half_blocked <= half_ready | {2{bist_hold}};
  end

  host_interface u_host (
    .fabric_clk         (fabric_clock),
    .fabric_rst_n       (fabric_reset_n),
    .core_rst_fabric_n  (core_reset_fabric_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (host_hreadyout),
    .ahb_hresp          (host_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n),
    .fabric_rst_core_n  (fabric_reset_core_n),
    .index_valid        (index_valid),
    .index_is_commit    (index_is_commit),
    .index_addr         (index_addr),
    .index_data         (index_data),
    .commit_half        (commit_half),
    .commit_length      (commit_length),
    .commit_last_vector (commit_last_vector),
    .index_ready        (index_ready),
    .bist_start         (bist_start),
    .engine_idle        (idle_now),
    .half_in_use        (half_blocked),
    .vector_ready       (buffer_ready),
    .loader_filling     (loader_filling),
    .next_half          (next_half),
    .commit_count       (commit_count),
    .bist_busy          (bist_running),
    .bist_done          (bist_done),
    .bist_fail          ({index_bist_fail, vector_bist_fail, part_bist_fail[3], part_bist_fail[2], part_bist_fail[1], part_bist_fail[0]}),
    .w0_strips          (port_strips[0]),
    .w1_strips          (port_strips[1]),
    .tile_count         (tile_error),
    .vector_short       (vector_short),
    .short_clear        (short_clear)
  );

  // The slave answers OKAY with no wait state from the first cycle of its
  // reset, one cycle before its registers are cleared.
  assign ahb_hreadyout = host_hreadyout | ~fabric_port_reset_n;
  assign ahb_hresp     = host_hresp & fabric_port_reset_n;

  // ==========================================================================
  // Weight ingress
  // ==========================================================================

  weight_ingress u_ingress_w0 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .port_rst_n   (core_port_reset_n),
    .clear_n      (clear_n),
    .scan_en      (scan_en),
    .bist_hold    (bist_hold),
    .check_hold   (port_check_hold[0]),
    .tdata        (w0_tdata),
    .tkeep        (w0_tkeep),
    .tvalid       (w0_tvalid),
    .tlast        (w0_tlast),
    .tready       (w0_tready),
    .lane_valid   (port_valid[0]),
    .lane_data    (port_data[0]),
    .lane_credit  (port_credit[0]),
    .last_taken   (port_last_taken[0]),
    .lane_last    (port_lane_last[0]),
    .strips       (port_strips[0]),
    .credits_full (port_credits_full[0])
  );

  weight_ingress u_ingress_w1 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .port_rst_n   (core_port_reset_n),
    .clear_n      (clear_n),
    .scan_en      (scan_en),
    .bist_hold    (bist_hold),
    .check_hold   (port_check_hold[1]),
    .tdata        (w1_tdata),
    .tkeep        (w1_tkeep),
    .tvalid       (w1_tvalid),
    .tlast        (w1_tlast),
    .tready       (w1_tready),
    .lane_valid   (port_valid[1]),
    .lane_data    (port_data[1]),
    .lane_credit  (port_credit[1]),
    .last_taken   (port_last_taken[1]),
    .lane_last    (port_lane_last[1]),
    .strips       (port_strips[1]),
    .credits_full (port_credits_full[1])
  );

  // partition p takes lane p mod 2 of port p div 2
  for (genvar part = 0; part < PARTS; part++) begin : g_lane
    assign port_credit[part / 2][part % 2] = wt_credit[part];

    weight_lane u_lane (
      .clk       (core_clock),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .in_valid  (port_valid[part / 2][part % 2]),
      .in_data   (port_data[part / 2][part % 2]),
      .out_valid (wt_valid[part]),
      .out_data  (wt_data[part])
    );
  end

  // ==========================================================================
  // Index and vector memories
  // ==========================================================================

  index_store u_index (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .clear_n            (clear_n),
    .index_valid        (index_valid),
    .index_is_commit    (index_is_commit),
    .index_addr         (index_addr),
    .index_data         (index_data),
    .commit_half        (commit_half),
    .commit_length      (commit_length),
    .commit_last_vector (commit_last_vector),
    .index_ready        (index_ready),
    .read_request       (index_request),
    .read_address       (index_address),
    .read_grant         (index_grant),
    .read_data          (index_read_data),
    .walker_left        (half_left),
    .half_ready         (half_ready),
    .half_release       (half_release),
    .last_column        (last_column),
    .last_element       (last_element),
    .last_vector        (last_vector),
    .next_half          (next_half),
    .commit_count       (commit_count),
    .bist_start         (bist_unit_start),
    .bist_hold          (bist_hold),
    .bist_done          (index_bist_done),
    .bist_fail          (index_bist_fail)
  );

  vector_store u_vector (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_port_reset_n),
    .clear_n        (clear_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .vec_tdata      (vec_tdata),
    .vec_tvalid     (vec_tvalid),
    .vec_tlast      (vec_tlast),
    .vec_tready     (vec_tready),
    .read_request   (vector_request),
    .read_buffer    (vector_buffer),
    .read_address   (vector_address),
    .read_grant     (vector_grant),
    .read_data      (vector_read_data),
    .walker_left    (vector_left),
    .buffer_ready   (buffer_ready),
    .buffer_release (buffer_release),
    .filling        (loader_filling),
    .last_beat      (buffer_last_beat),
    .short_set      (short_set),
    .short_clear    (short_clear),
    .vector_short   (vector_short),
    .bist_start     (bist_unit_start),
    .bist_hold      (bist_hold),
    .bist_done      (vector_bist_done),
    .bist_fail      (vector_bist_fail)
  );

  // ==========================================================================
  // Stream checks
  // ==========================================================================

  // Once any lane is flagged, no check holds a port or a walker, so that a
  // broken stream cannot stop a healthy lane behind it.
  assign release_holds = |tile_error;

  for (genvar part = 0; part < PARTS; part++) begin : g_check
    tile_check u_tile_check (
      .clk             (core_clock),
      .rst_n           (core_reset_n),
      .release_holds   (release_holds),
      .lane_beat       (port_valid[part / 2][part % 2]),
      .port_last       (port_lane_last[part / 2]),
      .port_last_taken (port_last_taken[part / 2]),
      .issue_valid     (issue_valid[part]),
      .issue_mask      (issue_mask[part]),
      .issue_last      (issue_last[part]),
      .port_hold       (lane_hold[part]),
      .walker_hold     (walker_hold[part]),
      .error           (tile_error[part])
    );
  end

  assign port_check_hold[0] = lane_hold[0] | lane_hold[1];
  assign port_check_hold[1] = lane_hold[2] | lane_hold[3];

  assign short_set = walker_short[0] | walker_short[1] | walker_short[2] | walker_short[3];

  // ==========================================================================
  // Walkers and descriptor stages
  // ==========================================================================

  for (genvar part = 0; part < PARTS; part++) begin : g_walk
    for (genvar side = 0; side < 2; side++) begin : g_left
      assign half_left[side][part]   = walker_half_left[part][side];
      assign vector_left[side][part] = walker_vector_left[part][side];
    end

    index_walker #(
      .PART (part)
    ) u_walker (
      .clk                (core_clock),
      .clear_n            (clear_n),
      .half_ready         (half_ready),
      .half_release       (half_release),
      .vector_ready       (buffer_ready),
      .vector_release     (buffer_release),
      .last_column        (last_column),
      .last_element       (last_element),
      .last_vector        (last_vector),
      .half_left          (walker_half_left[part]),
      .vector_left        (walker_vector_left[part]),
      .hold               (walker_hold[part]),
      .vector_last_beat   (buffer_last_beat),
      .vector_short       (walker_short[part]),
      .index_request      (index_request[part]),
      .index_address      (index_address[part]),
      .index_grant        (index_grant[part]),
      .index_data         (index_read_data),
      .vector_request     (vector_request[part]),
      .vector_buffer      (vector_buffer[part]),
      .vector_address     (vector_address[part]),
      .vector_grant       (vector_grant[part]),
      .issue_valid        (issue_valid[part]),
      .issue_mask         (issue_mask[part]),
      .issue_last         (issue_last[part]),
      .issue_buffer       (issue_buffer[part]),
      .issue_trim         (issue_trim[part]),
      .issue_last_element (issue_last_element[part]),
      .desc_credit        (desc_return[part]),
      .idle               (walker_idle[part])
    );

    descriptor_pipe u_descriptor (
      .clk                (core_clock),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .issue_valid        (issue_valid[part]),
      .issue_mask         (issue_mask[part]),
      .issue_last         (issue_last[part]),
      .issue_buffer       (issue_buffer[part]),
      .issue_trim         (issue_trim[part]),
      .issue_last_element (issue_last_element[part]),
      .read_data          (vector_read_data),
      .desc_valid         (desc_valid[part]),
      .desc_mask          (desc_mask[part]),
      .desc_x             (desc_x[part]),
      .desc_last          (desc_last[part])
    );
  end

  // descriptor credits, registered on their way back
  always_ff @(posedge core_clock) begin
    if (!clear_n) begin
      desc_return <= '0;
    end else begin
      desc_return <= desc_credit;
    end
  end

  // ==========================================================================
  // Result merge
  // ==========================================================================

  result_merge u_merge (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .port_rst_n   (core_port_reset_n),
    .scan_en      (scan_en),
    .part_valid   (res_valid),
    .part_data    (res_data),
    .part_credit  (res_credit),
    .strip_issued (issue_valid & issue_last),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tready   (res_tready),
    .empty        (merge_empty)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  bist_control u_bist (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .start      (bist_start),
    .unit_start (bist_unit_start),
    .unit_done  ({part_bist_done, vector_bist_done, index_bist_done}),
    .running    (bist_running),
    .hold       (bist_hold),
    .finish     (bist_finish),
    .done       (bist_done)
  );

  // ==========================================================================
  // Engine status
  // ==========================================================================

  // A beat accepted in the cycle of the idle check shows in no counter yet,
  // so acceptance at any stream port counts as busy in that cycle and the
  // next. BIST_CTRL then gets ERROR instead of a start that drops the beat.
  assign port_accept = (w0_tvalid & w0_tready) | (w1_tvalid & w1_tready) | (vec_tvalid & vec_tready);

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= ~(|half_ready)
                   & ~(|buffer_ready)
                   & ~loader_filling
                   & (&port_credits_full)
                   & (&walker_idle)
                   & merge_empty
                   & ~bist_hold
                   & ~port_accept;
    end
  end

  assign idle_now = engine_idle & ~port_accept;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // busy is not needed, completion comes from done
  /* verilator lint_off PINCONNECTEMPTY */

  gemv_part u_part0 (
    .clk         (part_clock[0]),
    .rst_n       (core_reset_n),
    .wt_valid    (wt_valid[0]),
    .wt_data     (wt_data[0]),
    .wt_credit   (wt_credit[0]),
    .desc_valid  (desc_valid[0]),
    .desc_mask   (desc_mask[0]),
    .desc_x      (desc_x[0]),
    .desc_last   (desc_last[0]),
    .desc_credit (desc_credit[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0]),
    .res_credit  (res_credit[0]),
    .bist_start  (bist_unit_start),
    .bist_busy   (),
    .bist_done   (part_bist_done[0]),
    .bist_fail   (part_bist_fail[0]),
    .scan_in     (part_scan_in[0]),
    .scan_out    (part_scan_out[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  gemv_part u_part1 (
    .clk         (part_clock[1]),
    .rst_n       (core_reset_n),
    .wt_valid    (wt_valid[1]),
    .wt_data     (wt_data[1]),
    .wt_credit   (wt_credit[1]),
    .desc_valid  (desc_valid[1]),
    .desc_mask   (desc_mask[1]),
    .desc_x      (desc_x[1]),
    .desc_last   (desc_last[1]),
    .desc_credit (desc_credit[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1]),
    .res_credit  (res_credit[1]),
    .bist_start  (bist_unit_start),
    .bist_busy   (),
    .bist_done   (part_bist_done[1]),
    .bist_fail   (part_bist_fail[1]),
    .scan_in     (part_scan_in[1]),
    .scan_out    (part_scan_out[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  gemv_part u_part2 (
    .clk         (part_clock[2]),
    .rst_n       (core_reset_n),
    .wt_valid    (wt_valid[2]),
    .wt_data     (wt_data[2]),
    .wt_credit   (wt_credit[2]),
    .desc_valid  (desc_valid[2]),
    .desc_mask   (desc_mask[2]),
    .desc_x      (desc_x[2]),
    .desc_last   (desc_last[2]),
    .desc_credit (desc_credit[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2]),
    .res_credit  (res_credit[2]),
    .bist_start  (bist_unit_start),
    .bist_busy   (),
    .bist_done   (part_bist_done[2]),
    .bist_fail   (part_bist_fail[2]),
    .scan_in     (part_scan_in[2]),
    .scan_out    (part_scan_out[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  gemv_part u_part3 (
    .clk         (part_clock[3]),
    .rst_n       (core_reset_n),
    .wt_valid    (wt_valid[3]),
    .wt_data     (wt_data[3]),
    .wt_credit   (wt_credit[3]),
    .desc_valid  (desc_valid[3]),
    .desc_mask   (desc_mask[3]),
    .desc_x      (desc_x[3]),
    .desc_last   (desc_last[3]),
    .desc_credit (desc_credit[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3]),
    .res_credit  (res_credit[3]),
    .bist_start  (bist_unit_start),
    .bist_busy   (),
    .bist_done   (part_bist_done[3]),
    .bist_fail   (part_bist_fail[3]),
    .scan_in     (part_scan_in[3]),
    .scan_out    (part_scan_out[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Scan chains
  // ==========================================================================

  // Each latch is clocked by the phase that launches into it. The top
  // segment of every chain is stitched by the flow, ahead of its latch.
  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_chain
    scan_lockup u_lockup_top (
      .clk (core_clock),
      .d   (scan_in[chain]),
      .q   (part_scan_in[0][chain])
    );

    for (genvar part = 0; part < PARTS - 1; part++) begin : g_hop
      scan_lockup u_lockup (
        .clk (part_clock[part]),
        .d   (part_scan_out[part][chain]),
        .q   (part_scan_in[part + 1][chain])
      );
    end
  end

  assign scan_out = part_scan_out[PARTS - 1];

endmodule
