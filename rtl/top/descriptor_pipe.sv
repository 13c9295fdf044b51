// ============================================================================
// descriptor_pipe.sv : vector slice read and descriptor stages
// ============================================================================
module descriptor_pipe
  import gemv_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // issue from the walker
  input  logic               issue_valid,
  input  logic [3:0]         issue_mask,
  input  logic               issue_last,
  input  logic               issue_buffer,
  input  logic               issue_trim,
  input  logic [3:0]         issue_last_element,

  // vector memories
  input  logic [X_WIDTH-1:0] read_data [2],

  // partition
  output logic               desc_valid,
  output logic [3:0]         desc_mask,
  output logic [X_WIDTH-1:0] desc_x,
  output logic               desc_last
);

  localparam int ELEMENTS = X_WIDTH / 8;

  // issue fields follow the read through the pin register and the macro
  typedef struct packed {
    logic       valid;
    logic [3:0] mask;
    logic       last;
    logic       buffer;
    logic       trim;
    logic [3:0] last_element;
  } issue_t;

  issue_t               pin_stage;
  issue_t               read_stage;
  logic [X_WIDTH-1:0]   read_slice;
  logic [ELEMENTS-1:0]  element_keep;
  logic [X_WIDTH-1:0]   keep;

  logic                 slice_valid;
  logic [3:0]           slice_mask;
  logic                 slice_last;
  logic [X_WIDTH-1:0]   slice_x;
  logic                 slice_clk;
  logic                 edge_clk;

  // ==========================================================================
  // Read alignment
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_stage.valid  <= 1'b0;
      read_stage.valid <= 1'b0;
    end else begin
      pin_stage.valid  <= issue_valid;
      read_stage.valid <= pin_stage.valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_stage.mask          <= issue_mask;
    pin_stage.last          <= issue_last;
    pin_stage.buffer        <= issue_buffer;
    pin_stage.trim          <= issue_trim;
    pin_stage.last_element  <= issue_last_element;
    read_stage.mask         <= pin_stage.mask;
    read_stage.last         <= pin_stage.last;
    read_stage.buffer       <= pin_stage.buffer;
    read_stage.trim         <= pin_stage.trim;
    read_stage.last_element <= pin_stage.last_element;
  end

  // elements past the vector length are zeroed
  assign element_keep = read_stage.trim ? (16'hFFFF >> (4'd15 - read_stage.last_element)) : 16'hFFFF;

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_keep
    assign keep[8*element +: 8] = {8{element_keep[element]}};
  end

  assign read_slice = (read_stage.buffer ? read_data[1] : read_data[0]) & keep;

  // ==========================================================================
  // Slice stage
  // ==========================================================================

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (read_stage.valid),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_x    <= read_slice;
    slice_mask <= read_stage.mask;
    slice_last <= read_stage.last;
  end

  // ==========================================================================
  // Edge stage, at the partition
  // ==========================================================================

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    desc_x    <= slice_x;
    desc_mask <= slice_mask;
    desc_last <= slice_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      desc_valid  <= 1'b0;
    end else begin
      slice_valid <= read_stage.valid;
      desc_valid  <= slice_valid;
    end
  end

endmodule
