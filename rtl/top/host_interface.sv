// ============================================================================
// host_interface.sv : AHB-Lite registers and index path to the core
// ============================================================================
module host_interface (
  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_fabric_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_core_n,

  // index words and commits, in FIFO order
  output logic        index_valid,
  output logic        index_is_commit,
  output logic [7:0]  index_addr,
  output logic [31:0] index_data,
  output logic        commit_half,
  output logic [12:0] commit_length,
  output logic        commit_last_vector,
  input  logic        index_ready,

  // control and status
  output logic        bist_start,
  input  logic        engine_idle,
  input  logic [1:0]  half_in_use,
  input  logic [1:0]  vector_ready,
  input  logic        loader_filling,
  input  logic        next_half,
  input  logic [1:0]  commit_count,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [18:0] bist_fail,
  input  logic [15:0] w0_strips,
  input  logic [15:0] w1_strips,

  // stream checks
  input  logic [3:0]  tile_count,
  input  logic [1:0]  vector_short,
  output logic [1:0]  short_clear
);

  logic        fifo_push;
  logic [40:0] fifo_data;
  logic        fifo_room;
  logic        fifo_room_two;
  logic        fifo_empty;
  logic [40:0] head;

  logic        request;
  logic [3:0]  request_register;
  logic        request_start;
  logic [1:0]  request_clear;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic [31:0] response_data;
  logic        response_error;
  logic [1:0]  half_in_use_synced;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  sync_2ff u_sync_ack (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_sync_in_use (
    .clk (fabric_clk),
    .d   (half_in_use),
    .q   (half_in_use_synced)
  );

  ahb_slave u_ahb_slave (
    .clk               (fabric_clk),
    .rst_n             (fabric_rst_n),
    .core_running      (core_rst_fabric_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .fifo_push         (fifo_push),
    .fifo_data         (fifo_data),
    .fifo_room         (fifo_room),
    .fifo_room_two     (fifo_room_two),
    .fifo_empty        (fifo_empty),
    .half_in_use       (half_in_use_synced),
    .acknowledge       (acknowledge_synced),
    .request           (request),
    .request_register  (request_register),
    .request_start     (request_start),
    .request_clear     (request_clear),
    .response_data     (response_data),
    .response_error    (response_error)
  );

  // ==========================================================================
  // Index FIFO
  // ==========================================================================

  index_fifo #(
    .WIDTH (41)
  ) u_index_fifo (
    .write_clk      (fabric_clk),
    .write_flush    (~fabric_rst_n | ~core_rst_fabric_n),
    .write_enable   (fifo_push),
    .write_data     (fifo_data),
    .write_room     (fifo_room),
    .write_room_two (fifo_room_two),
    .write_empty    (fifo_empty),
    .read_clk       (core_clk),
    .read_flush     (~core_rst_n | ~fabric_rst_core_n),
    .read_valid     (index_valid),
    .read_data      (head),
    .read_enable    (index_ready)
  );

  // entry fields
  assign index_is_commit    = head[40];
  assign index_addr         = head[39:32];
  assign index_data         = head[31:0];
  assign commit_half        = head[24];
  assign commit_length      = head[12:0];
  assign commit_last_vector = head[16];

  // ==========================================================================
  // Core side
  // ==========================================================================

  core_handshake u_core_handshake (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .fabric_rst_n     (fabric_rst_core_n),
    .request          (request),
    .request_register (request_register),
    .request_start    (request_start),
    .request_clear    (request_clear),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .bist_start       (bist_start),
    .engine_idle      (engine_idle),
    .half_in_use      (half_in_use),
    .vector_ready     (vector_ready),
    .loader_filling   (loader_filling),
    .next_half        (next_half),
    .commit_count     (commit_count),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .w0_strips        (w0_strips),
    .w1_strips        (w1_strips),
    .tile_count       (tile_count),
    .vector_short     (vector_short),
    .short_clear      (short_clear)
  );

endmodule
