// ============================================================================
// bank_arbiter.sv : ring pointers, bank pair arbitration and pin registers
// ============================================================================
module bank_arbiter
  import gemv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic                        clear,

  // writer
  input  logic                        write_valid,
  input  logic [LANE_WIDTH-1:0]       write_data,
  input  logic                        write_full,
  output logic                        write_grant,

  // reader
  input  logic                        read_request,
  output logic                        read_grant,
  output logic [2:0]                  read_beat,
  output logic                        wt_credit,

  // memory test
  input  logic                        bist_active,
  input  logic                        bist_ce,
  input  logic                        bist_we,
  input  logic [7:0]                  bist_addr,
  input  logic [X_WIDTH-1:0]          bist_wdata,

  // bank pins
  output logic [3:0]                  bank_ce,
  output logic [3:0]                  bank_we,
  output logic [3:0][7:0]             bank_addr,
  output logic [3:0][X_WIDTH-1:0]     bank_wdata
);

  localparam int BEAT_BITS = $clog2(BEAT_CREDITS);

  logic [BEAT_BITS:0]      write_pointer;
  logic [BEAT_BITS:0]      read_pointer;
  logic                    write_pair;
  logic                    read_pair;
  logic                    tile_ready;
  logic                    read_wanted;
  logic                    same_pair;
  logic [1:0]              read_here;
  logic [1:0]              write_here;
  logic [1:0]              pair_ce_next;
  logic [1:0]              pair_we_next;
  logic [1:0][7:0]         pair_addr_next;
  logic [1:0]              pair_ce;
  logic [1:0]              pair_we;
  logic [1:0][7:0]         pair_addr;
  logic                    word_load;
  logic                    word_clk;
  logic [LANE_WIDTH-1:0]   write_word;

  // ring position
  // Beat j of slot k sits in pair (j mod 2) at word 4k + (j div 2), so the
  // pair is the pointer's low bit and the word is the next eight bits. The
  // extra top bit tells a full ring from an empty one.
  assign write_pair = write_pointer[0];
  assign read_pair  = read_pointer[0];
  assign read_beat  = read_pointer[2:0];
  assign tile_ready = (write_pointer[BEAT_BITS:3] != read_pointer[BEAT_BITS:3]);

  // pair arbitration
  // The reader has priority on a shared pair. When four beats already wait,
  // the write goes and the read retries next cycle, when the writer has moved
  // to the other pair.
  assign read_wanted = read_request & tile_ready & !bist_active;
  assign same_pair   = (write_pair == read_pair);
  assign read_grant  = read_wanted & !(write_full & same_pair);
  assign write_grant = write_valid & !bist_active & !(read_grant & same_pair);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write_grant) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_grant) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // tile slot freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_credit <= 1'b0;
    end else begin
      wt_credit <= read_grant & (read_beat == 3'd7);
    end
  end

  // pin register inputs
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign read_here[p]  = read_grant & (read_pair == 1'(p));
    assign write_here[p] = write_grant & (write_pair == 1'(p));

    always_comb begin
      if (bist_active) begin
        pair_ce_next[p]   = bist_ce;
        pair_we_next[p]   = bist_we;
        pair_addr_next[p] = bist_addr;
      end else begin
        pair_ce_next[p]   = read_here[p] | write_here[p];
        pair_we_next[p]   = write_here[p];
        pair_addr_next[p] = read_here[p] ? read_pointer[BEAT_BITS-1:1] : write_pointer[BEAT_BITS-1:1];
      end
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_ce <= '0;
      pair_we <= '0;
    end else begin
      pair_ce <= pair_ce_next;
      pair_we <= pair_we_next;
    end
  end

  always_ff @(posedge clk) begin
    pair_addr <= pair_addr_next;
  end

  // Both pairs share one write word, because at most one pair is written in
  // a cycle. It loads while any beat waits, not only on a grant, to keep the
  // grant off the gate enable.
  assign word_load = write_valid | bist_active;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (bist_active) begin
      write_word <= {bist_wdata, bist_wdata};
    end else begin
      write_word <= write_data;
    end
  end

  // bank pins
  // Chip enables are held low in test modes so the macros idle while scan
  // data passes through the pin registers.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_ce[b]    = pair_ce[b / 2] & !test_mode;
    assign bank_we[b]    = pair_we[b / 2];
    assign bank_addr[b]  = pair_addr[b / 2];
    assign bank_wdata[b] = write_word[(b % 2) * X_WIDTH +: X_WIDTH];
  end

endmodule
