// ============================================================================
// vector_store.sv : vector loader, buffer flags and vector memories
// ============================================================================
module vector_store
  import gemv_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                clear_n,
  input  logic                scan_en,
  input  logic                test_mode,

  // port
  input  logic [X_WIDTH-1:0]  vec_tdata,
  input  logic                vec_tvalid,
  input  logic                vec_tlast,
  output logic                vec_tready,

  // walker reads
  input  logic [PARTS-1:0]    read_request,
  input  logic [PARTS-1:0]    read_buffer,
  input  logic [7:0]          read_address [PARTS],
  output logic [PARTS-1:0]    read_grant,
  output logic [X_WIDTH-1:0]  read_data [2],

  // buffer flags
  input  logic [PARTS-1:0]    walker_left [2],
  output logic [1:0]          buffer_ready,
  output logic [1:0]          buffer_release,
  output logic                filling,

  // vector length check
  output logic [7:0]          last_beat [2],
  input  logic [1:0]          short_set,
  input  logic [1:0]          short_clear,
  output logic [1:0]          vector_short,

  // test
  input  logic                bist_start,
  input  logic                bist_hold,
  output logic                bist_done,
  output logic [1:0]          bist_fail
);

  logic                   ready_q;
  logic                   accept;
  logic                   accept_last;
  logic                   write_now;
  logic [1:0]             ready_next;
  logic                   fill_pointer;
  logic                   fill_next;
  logic [8:0]             beat_count;

  logic [PARTS-1:0]       request_split [2];
  logic [PARTS-1:0]       grant_split [2];
  logic [7:0]             grant_address [2];

  logic [1:0]             pin_ce;
  logic [1:0]             pin_we;
  logic [7:0]             pin_address [2];
  logic [X_WIDTH-1:0]     pin_wdata;
  logic                   wdata_load;
  logic                   wdata_clk;

  logic                   bist_busy;
  logic                   bist_ce;
  logic                   bist_we;
  logic [7:0]             bist_address;
  logic [X_WIDTH-1:0]     bist_wdata;
  logic [1:0][X_WIDTH-1:0] bist_rdata;

  // ==========================================================================
  // Loader
  // ==========================================================================

  assign vec_tready  = ready_q & port_rst_n & ~bist_hold;
  assign accept      = vec_tvalid & vec_tready;
  assign accept_last = accept & vec_tlast;

  // beats past the buffer depth are taken and dropped
  assign write_now = accept & ~beat_count[8];

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      beat_count <= '0;
    end else if (accept_last) begin
      beat_count <= '0;
    end else if (write_now) begin
      beat_count <= beat_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      filling <= 1'b0;
    end else if (accept) begin
      filling <= ~vec_tlast;
    end
  end

  // ==========================================================================
  // Vector length check
  // ==========================================================================

  // index of each buffer's last beat, 255 for a full buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_last
    always_ff @(posedge clk) begin
      if (accept_last & (fill_pointer == 1'(buffer))) begin
        last_beat[buffer] <= beat_count[8] ? 8'hFF : beat_count[7:0];
      end
    end
  end

  // A flagged buffer is not filled again until the flag is cleared, so every
  // strip that set the flag used the same vector.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_short <= '0;
    end else begin
      vector_short <= (vector_short & ~short_clear) | short_set;
    end
  end

  // ==========================================================================
  // Buffer flags
  // ==========================================================================

  // A buffer is marked ready at the edge that takes its last beat, one edge
  // before the macro writes it. A walker reads the index before its first
  // vector read, which therefore reaches the macro several edges later.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_flag
    assign buffer_release[buffer] = buffer_ready[buffer] & (&walker_left[buffer]);
    assign ready_next[buffer]     = (buffer_ready[buffer] & ~buffer_release[buffer])
                                  | (accept_last & (fill_pointer == 1'(buffer)));
  end

  assign fill_next = fill_pointer ^ accept_last;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      buffer_ready <= '0;
      fill_pointer <= 1'b0;
    end else begin
      buffer_ready <= ready_next;
      fill_pointer <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~ready_next[fill_next] & ~vector_short[fill_next] & ~bist_hold;
    end
  end

  // ==========================================================================
  // Read arbitration
  // ==========================================================================

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_arbiter
    assign request_split[buffer] = read_request & (buffer == 0 ? ~read_buffer : read_buffer);

    round_robin #(
      .N (PARTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (clear_n),
      .request (request_split[buffer]),
      .grant   (grant_split[buffer])
    );

    always_comb begin
      grant_address[buffer] = '0;
      for (int part = 0; part < PARTS; part++) begin
        grant_address[buffer] |= grant_split[buffer][part] ? read_address[part] : 8'd0;
      end
    end
  end

  assign read_grant = grant_split[0] | grant_split[1];

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // The loader writes only a buffer that is not ready and walkers read only
  // ready ones, so a write and a granted read never meet on one buffer.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_pin
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_ce[buffer] <= 1'b0;
        pin_we[buffer] <= 1'b0;
      end else if (bist_busy) begin
        pin_ce[buffer] <= bist_ce;
        pin_we[buffer] <= bist_we;
      end else begin
        pin_ce[buffer] <= (write_now & (fill_pointer == 1'(buffer))) | (|grant_split[buffer]);
        pin_we[buffer] <= write_now & (fill_pointer == 1'(buffer));
      end
    end

    always_ff @(posedge clk) begin
      if (bist_busy) begin
        pin_address[buffer] <= bist_address;
      end else if (write_now & (fill_pointer == 1'(buffer))) begin
        pin_address[buffer] <= beat_count[7:0];
      end else begin
        pin_address[buffer] <= grant_address[buffer];
      end
    end
  end

  // write data, shared by both buffers
  assign wdata_load = bist_busy ? (bist_ce & bist_we) : write_now;

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    pin_wdata <= bist_busy ? bist_wdata : vec_tdata;
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (pin_ce[buffer] & ~test_mode),
      .we    (pin_we[buffer]),
      .addr  (pin_address[buffer]),
      .wdata (pin_wdata),
      .rdata (read_data[buffer])
    );
  end

  // ==========================================================================
  // Memory test
  // ==========================================================================

  assign bist_rdata[0] = read_data[0];
  assign bist_rdata[1] = read_data[1];

  mbist_march #(
    .WIDTH        (X_WIDTH),
    .MEMS         (2),
    .READ_LATENCY (2)
  ) u_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_address),
    .mem_wdata (bist_wdata),
    .mem_rdata (bist_rdata)
  );

endmodule
