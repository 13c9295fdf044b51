// ============================================================================
// operand_stage.sv : bank read pipeline and dot-product operand registers
// ============================================================================
module operand_stage
  import gemv_pkg::*;
#(
  parameter int ROW_BITS = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // read grant and its tile
  output logic                             read_ready,
  input  logic                             read_grant,
  input  logic [2:0]                       read_beat,
  input  logic [1:0]                       tile_row,
  input  logic                             first_tile,
  input  logic [X_WIDTH-1:0]               head_x,

  // bank read data
  input  logic [3:0][X_WIDTH-1:0]          bank_rdata,

  // operands
  output logic                             operand_valid,
  output logic [ROW_BITS-1:0]              operand_row,
  output logic [DOT_ROWS-1:0][X_WIDTH-1:0] operand_weights,
  output logic [X_WIDTH-1:0]               operand_x,
  output logic                             busy
);

  logic               pin_valid;
  logic [2:0]         pin_beat;
  logic [1:0]         pin_row;
  logic               pin_first;
  logic               macro_valid;
  logic [2:0]         macro_beat;
  logic [1:0]         macro_row;
  logic               macro_first;
  logic               x_load;
  logic               x_clk;

  // pin and macro stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid   <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      pin_valid   <= read_grant;
      macro_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_beat    <= read_beat;
    pin_row     <= tile_row;
    pin_first   <= first_tile & (read_beat == 3'd0);
    macro_beat  <= pin_beat;
    macro_row   <= pin_row;
    macro_first <= pin_first;
  end

  // x slice
  // The slice is taken from the FIFO head when the first beat of a column
  // reaches the operand register. The head cannot have moved on by then,
  // because it is popped no earlier than the grant of that tile's last beat.
  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (x_load),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    operand_x <= head_x;
  end

  if (DOT_ROWS == 2) begin : g_two_rows
    logic               weight_clk;
    logic               beat_valid;
    logic [X_WIDTH-1:0] even_rdata;
    logic [X_WIDTH-1:0] odd_rdata;

    // read pair select
    assign even_rdata = macro_beat[0] ? bank_rdata[2] : bank_rdata[0];
    assign odd_rdata  = macro_beat[0] ? bank_rdata[3] : bank_rdata[1];

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (macro_valid),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      operand_weights[0] <= even_rdata;
      operand_weights[1] <= odd_rdata;
      operand_row        <= ROW_BITS'({macro_row, macro_beat});
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= macro_valid;
      end
    end

    assign operand_valid = beat_valid;
    assign read_ready    = 1'b1;
    assign x_load        = macro_valid & macro_first;
    assign busy          = pin_valid | macro_valid | beat_valid;

  end else begin : g_one_row
    logic [1:0]         queue_valid;
    logic [1:0][5:0]    queue_tag;
    logic [1:0]         queue_valid_next;
    logic [1:0][5:0]    queue_tag_next;
    logic               half;
    logic [1:0]         unstarted;
    logic               take;
    logic               take_low;
    logic               take_high;
    logic [1:0]         source;
    logic               operand_clk;
    logic [4:0]         take_row;

    // One row uses the two tile rows of a beat in turn, reading each half
    // straight from the macro outputs, which hold until the pair's next read.
    // A read is allowed once the beat two reads back, on the same pair, has
    // started, so a read can slip by up to two cycles without a gap.
    assign take      = queue_valid[0];
    assign take_low  = take & !half;
    assign take_high = take & half;
    assign source    = {queue_tag[0][1], half};
    assign take_row  = queue_tag[0][5:1];

    assign read_ready = (unstarted == 2'd0) || (unstarted == 2'd1) || take_low;

    // landed beats, head first
    always_comb begin
      queue_valid_next = queue_valid;
      queue_tag_next   = queue_tag;
      if (take_high) begin
        queue_valid_next = {1'b0, queue_valid[1]};
        queue_tag_next   = {queue_tag[1], queue_tag[1]};
      end
      if (macro_valid) begin
        if (queue_valid_next[0]) begin
          queue_valid_next[1] = 1'b1;
          queue_tag_next[1]   = {macro_row, macro_beat, macro_first};
        end else begin
          queue_valid_next[0] = 1'b1;
          queue_tag_next[0]   = {macro_row, macro_beat, macro_first};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid   <= '0;
        half          <= 1'b0;
        unstarted     <= '0;
        operand_valid <= 1'b0;
      end else begin
        queue_valid   <= queue_valid_next;
        half          <= take_low;
        unstarted     <= unstarted + 2'(read_grant) - 2'(take_low);
        operand_valid <= take;
      end
    end

    always_ff @(posedge clk) begin
      queue_tag <= queue_tag_next;
    end

    // operand register
    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_weights[0] <= bank_rdata[source];
      operand_row        <= ROW_BITS'({take_row, half});
    end

    assign x_load = take_low & queue_tag[0][0];
    assign busy   = pin_valid | macro_valid | (|queue_valid) | operand_valid;
  end

endmodule
