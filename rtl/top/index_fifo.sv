// ============================================================================
// index_fifo.sv : index and commit FIFO, fabric to core clock
// ============================================================================
module index_fifo #(
  parameter int WIDTH = 41
) (
  // write side, fabric clock
  input  logic             write_clk,
  input  logic             write_flush,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_room,
  output logic             write_room_two,
  output logic             write_empty,

  // read side, core clock
  input  logic             read_clk,
  input  logic             read_flush,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_enable
);

  localparam int DEPTH = 8;

  logic             flush_delayed;
  logic [3:0]       write_binary;
  logic [3:0]       write_binary_next;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_synced;
  logic [3:0]       read_binary_synced;
  logic [3:0]       used;
  logic [WIDTH-1:0] memory [DEPTH];

  logic [3:0]       read_binary;
  logic [3:0]       read_binary_next;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_synced;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Clear the write pointer one cycle after the flush request. On a fabric
  // reset alone the read side stops taking entries at most 3.4 ns after the
  // raw reset edge, and the jump to zero, which is not a Gray step, reaches
  // it no earlier than 5.9 ns. With the minimum reset pulse of 8 fabric
  // cycles the cleared pointer has settled on the read side by 11.3 ns,
  // before the read flush can end at 13.9 ns.
  always_ff @(posedge write_clk) begin
    flush_delayed <= write_flush;
  end

  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (flush_delayed) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_binary[2:0]] <= write_data;
    end
  end

  // free entries
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_rd_gray (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_binary_synced[i] = ^(read_gray_synced >> i);
    end
  end

  // A read pointer that is caught mid-jump after a core reset gives a large
  // count here, which reads as full until it settles.
  assign used           = write_binary - read_binary_synced;
  assign write_room     = ~used[3];
  assign write_room_two = ~used[3] & (used[2:0] != 3'd7);
  assign write_empty    = used == 4'd0;

  // ==========================================================================
  // Read side
  // ==========================================================================

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_wr_gray (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign read_binary_next = read_binary + 4'd1;

  // The read pointer is cleared at most 4.5 ns after either raw reset edge
  // and has settled in u_sync_rd_gray by 9.3 ns, before the write flush can
  // end at 14.4 ns.
  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_valid & read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // head entry
  assign read_valid = ~read_flush & (read_gray != write_gray_synced);
  assign read_data  = memory[read_binary[2:0]];

endmodule
