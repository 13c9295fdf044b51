// ============================================================================
// tile_sequencer.sv : descriptor to ring tile order and strip end
// ============================================================================
module tile_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  // descriptor head
  input  logic       head_valid,
  input  logic [3:0] head_mask,
  input  logic       head_last,
  output logic       head_pop,
  output logic       desc_credit,

  // ring reader
  input  logic       read_ready,
  output logic       read_request,
  output logic [1:0] tile_row,
  output logic       first_tile,
  input  logic       read_grant,
  input  logic [2:0] read_beat,

  // strip end
  input  logic       pipeline_busy,
  input  logic       result_full,
  output logic       strip_copy
);

  logic [3:0] started;
  logic [3:0] pending;
  logic [3:0] current;
  logic       more_tiles;
  logic       tile_done;
  logic       empty_column;

  // next live tile row of the head, lowest first
  assign pending = head_valid ? (head_mask & ~started) : 4'd0;
  assign current = pending & (~pending + 4'd1);

  always_comb begin
    case (current)
      4'b0010: tile_row = 2'd1;
      4'b0100: tile_row = 2'd2;
      4'b1000: tile_row = 2'd3;
      default: tile_row = 2'd0;
    endcase
  end

  assign more_tiles   = ((pending & ~current) != 4'd0);
  assign first_tile   = (started == 4'd0);
  assign read_request = (pending != 4'd0) & read_ready;
  assign tile_done    = read_grant & (read_beat == 3'd7);

  // A column without live rows can only come from a malformed stream. It is
  // dropped so that the FIFO cannot stall on it.
  assign empty_column = head_valid & !head_last & (pending == 4'd0);

  // strip end after the last update retires
  assign strip_copy = head_valid & head_last & (pending == 4'd0) & !pipeline_busy & !result_full;

  assign head_pop = (tile_done & !more_tiles & !head_last) | empty_column | strip_copy;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      started <= 4'd0;
    end else if (head_pop) begin
      started <= 4'd0;
    end else if (tile_done) begin
      started <= started | current;
    end
  end

  // descriptor credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_credit <= 1'b0;
    end else begin
      desc_credit <= head_pop;
    end
  end

endmodule
