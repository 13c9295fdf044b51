// ============================================================================
// tile_check.sv : lane tiles against the walker's live bits
// ============================================================================
module tile_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       release_holds,

  // port side, from the port register
  input  logic       lane_beat,
  input  logic       port_last,
  input  logic       port_last_taken,

  // walker side
  input  logic       issue_valid,
  input  logic [3:0] issue_mask,
  input  logic       issue_last,

  output logic       port_hold,
  output logic       walker_hold,
  output logic       error
);

  localparam int BEAT_WIDTH = 14;
  localparam int TILE_WIDTH = 11;

  logic [BEAT_WIDTH-1:0] port_beats;
  logic                  port_parked;
  logic [TILE_WIDTH-1:0] walker_tiles;
  logic                  walker_parked;
  logic [TILE_WIDTH-1:0] record;
  logic                  record_valid;
  logic                  record_port;
  logic                  hold;
  logic                  lost;
  logic                  overrun;

  logic [BEAT_WIDTH-1:0] port_now;
  logic [TILE_WIDTH-1:0] port_tiles;
  logic                  port_partial;
  logic                  port_end;
  logic [2:0]            live;
  logic                  issue_end;
  logic [TILE_WIDTH-1:0] walker_now;
  logic                  walker_end;

  logic [BEAT_WIDTH-1:0] port_beats_next;
  logic                  port_parked_next;
  logic [TILE_WIDTH-1:0] walker_tiles_next;
  logic                  walker_parked_next;
  logic [TILE_WIDTH-1:0] record_next;
  logic                  record_valid_next;
  logic                  record_port_next;
  logic                  mismatch;

  // ==========================================================================
  // Counts of this cycle
  // ==========================================================================

  assign port_now     = (&port_beats) ? port_beats : port_beats + BEAT_WIDTH'(lane_beat);
  assign port_tiles   = port_now[BEAT_WIDTH-1:3];
  assign port_partial = |port_now[2:0];
  assign port_end     = port_last;

  // The walker's descriptor is taken one edge late, off the vector
  // arbiter's grant path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live      <= 3'd0;
      issue_end <= 1'b0;
    end else begin
      live      <= issue_valid ? 3'(issue_mask[0]) + 3'(issue_mask[1]) + 3'(issue_mask[2]) + 3'(issue_mask[3]) : 3'd0;
      issue_end <= issue_valid & issue_last;
    end
  end

  // at most 4 live bits in each of 256 columns, so no overflow
  assign walker_now = walker_tiles + TILE_WIDTH'(live);
  assign walker_end = issue_end;

  // ==========================================================================
  // Pairing
  // ==========================================================================

  // The record holds the older finished strip of the side that is ahead. A
  // second finished strip of that side stays parked in its own counter,
  // and the port or the walker waits until the record is paired.
  always_comb begin
    port_beats_next    = port_now;
    port_parked_next   = port_parked;
    walker_tiles_next  = walker_now;
    walker_parked_next = walker_parked;
    record_next        = record;
    record_valid_next  = record_valid;
    record_port_next   = record_port;
    mismatch           = 1'b0;

    if (!record_valid) begin
      if (port_end & walker_end) begin
        mismatch          = port_partial | (port_tiles != walker_now);
        port_beats_next   = '0;
        walker_tiles_next = '0;
      end else if (port_end) begin
        mismatch          = port_partial;
        port_beats_next   = '0;
        record_next       = port_tiles;
        record_valid_next = 1'b1;
        record_port_next  = 1'b1;
      end else if (walker_end) begin
        walker_tiles_next = '0;
        record_next       = walker_now;
        record_valid_next = 1'b1;
        record_port_next  = 1'b0;
      end
    end else if (record_port) begin
      mismatch = walker_tiles > record;
      if (walker_end) begin
        mismatch          = walker_now != record;
        walker_tiles_next = '0;
        if (port_parked) begin
          port_beats_next  = '0;
          port_parked_next = 1'b0;
          record_next      = port_beats[BEAT_WIDTH-1:3];
        end else if (port_end) begin
          mismatch        = (walker_now != record) | port_partial;
          port_beats_next = '0;
          record_next     = port_tiles;
        end else begin
          record_valid_next = 1'b0;
        end
      end else if (port_end) begin
        mismatch         = (walker_tiles > record) | port_partial;
        port_parked_next = 1'b1;
      end
    end else begin
      mismatch = port_beats > {record, 3'b000};
      if (port_end) begin
        mismatch        = port_partial | (port_tiles != record);
        port_beats_next = '0;
        if (walker_parked) begin
          walker_tiles_next  = '0;
          walker_parked_next = 1'b0;
          record_next        = walker_tiles;
        end else if (walker_end) begin
          walker_tiles_next = '0;
          record_next       = walker_now;
        end else begin
          record_valid_next = 1'b0;
        end
      end else if (walker_end) begin
        walker_parked_next = 1'b1;
      end
    end
  end

  // Once any lane is flagged, ports and walkers are no longer held and can
  // run further ahead than the record covers. A lane whose parked side
  // moves on stops pairing without a flag until core reset.
  assign overrun = release_holds & ((port_parked & (lane_beat | port_end)) | (walker_parked & ((live != 3'd0) | walker_end)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beats    <= '0;
      port_parked   <= 1'b0;
      walker_tiles  <= '0;
      walker_parked <= 1'b0;
      record        <= '0;
      record_valid  <= 1'b0;
      record_port   <= 1'b0;
      error         <= 1'b0;
      lost          <= 1'b0;
    end else if (overrun) begin
      lost <= 1'b1;
    end else if (!error & !lost) begin
      port_beats    <= port_beats_next;
      port_parked   <= port_parked_next;
      walker_tiles  <= walker_tiles_next;
      walker_parked <= walker_parked_next;
      record        <= record_next;
      record_valid  <= record_valid_next;
      record_port   <= record_port_next;
      error         <= mismatch;
    end
  end

  // ==========================================================================
  // Holds
  // ==========================================================================

  // A tlast beat taken now ends its strip at the next edge, from the port
  // register. If a port strip is still recorded after this edge, that strip
  // would park, so the port is closed from the next cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= ~release_holds & (port_parked_next | (port_last_taken & record_valid_next & record_port_next));
    end
  end

  assign port_hold   = hold;
  // The end of a strip waits one edge in issue_end, so the walker is held
  // in that cycle too, until the check knows whether the strip parks.
  assign walker_hold = (walker_parked | issue_end) & ~release_holds;

endmodule
