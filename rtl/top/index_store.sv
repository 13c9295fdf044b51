// ============================================================================
// index_store.sv : index memory, write path and half flags
// ============================================================================
module index_store
  import gemv_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_n,

  // index and commit FIFO head
  input  logic             index_valid,
  input  logic             index_is_commit,
  input  logic [7:0]       index_addr,
  input  logic [31:0]      index_data,
  input  logic             commit_half,
  input  logic [12:0]      commit_length,
  input  logic             commit_last_vector,
  output logic             index_ready,

  // walker reads
  input  logic [PARTS-1:0] read_request,
  input  logic [7:0]       read_address [PARTS],
  output logic [PARTS-1:0] read_grant,
  output logic [31:0]      read_data,

  // half flags and strip parameters
  input  logic [PARTS-1:0] walker_left [2],
  output logic [1:0]       half_ready,
  output logic [1:0]       half_release,
  output logic [7:0]       last_column [2],
  output logic [3:0]       last_element [2],
  output logic [1:0]       last_vector,
  output logic             next_half,
  output logic [1:0]       commit_count,

  // test
  input  logic             test_mode,
  input  logic             bist_start,
  input  logic             bist_hold,
  output logic             bist_done,
  output logic             bist_fail
);

  logic                 half_early;
  logic                 write_valid;
  logic [7:0]           write_address;
  logic [31:0]          write_data;
  logic                 commit_valid;
  logic                 commit_target;
  logic [12:0]          commit_elements;
  logic                 commit_vector_end;
  logic [11:0]          commit_final;

  logic [1:0]           hold_count [2];
  logic [1:0]           hold_done;

  logic [PARTS-1:0]     request_open;
  logic [PARTS-1:0]     grant;
  logic [7:0]           grant_address;

  logic                 pin_ce;
  logic                 pin_we;
  logic [7:0]           pin_address;
  logic [31:0]          pin_wdata;

  logic                 bist_busy;
  logic                 bist_ce;
  logic                 bist_we;
  logic [7:0]           bist_address;
  logic [31:0]          bist_wdata;
  logic [0:0][31:0]     bist_rdata;

  // ==========================================================================
  // FIFO head
  // ==========================================================================

  // Every head is taken at once, so no ready travels back to the north strip
  // in the same cycle. The head is registered beside the macro.
  assign index_ready = rst_n & ~bist_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      write_valid  <= index_valid & index_ready & ~index_is_commit;
      commit_valid <= index_valid & index_ready & index_is_commit;
    end
  end

  always_ff @(posedge clk) begin
    write_address     <= index_addr;
    write_data        <= index_data;
    commit_target     <= commit_half;
    commit_elements   <= commit_length;
    commit_vector_end <= commit_last_vector;
  end

  // ==========================================================================
  // Half flags
  // ==========================================================================

  // A half stays in use for at least four cycles, so that the fabric side
  // sees every use through its synchronizer.
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign hold_done[half]    = hold_count[half] == 2'd3;
    assign half_release[half] = half_ready[half] & hold_done[half] & (&walker_left[half]);

    always_ff @(posedge clk) begin
      if (!clear_n) begin
        half_ready[half] <= 1'b0;
        hold_count[half] <= '0;
      end else if (commit_valid & (commit_target == 1'(half))) begin
        half_ready[half] <= 1'b1;
        hold_count[half] <= '0;
      end else if (half_release[half]) begin
        half_ready[half] <= 1'b0;
      end else if (half_ready[half] & ~hold_done[half]) begin
        hold_count[half] <= hold_count[half] + 2'd1;
      end
    end
  end

  // next_half is the half of the next strip in walker order. A commit to
  // the other half is early: it is run after the next one, so that commit
  // leaves next_half where it is.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      next_half  <= 1'b0;
      half_early <= 1'b0;
    end else if (commit_valid & (commit_target != next_half)) begin
      half_early <= 1'b1;
    end else if (commit_valid & half_early) begin
      half_early <= 1'b0;
    end else if (commit_valid) begin
      next_half <= ~next_half;
    end
  end

  // Commits taken since core reset, modulo 4. A fabric reset and BIST leave
  // the count, so that the driver can tell which commits a fabric reset lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_count <= '0;
    end else begin
      commit_count <= commit_count + {1'b0, commit_valid};
    end
  end

  // strip parameters, copied with the commit
  assign commit_final = 12'(commit_elements - 13'd1);

  for (genvar half = 0; half < 2; half++) begin : g_strip
    always_ff @(posedge clk) begin
      if (commit_valid & (commit_target == 1'(half))) begin
        last_column[half]  <= commit_final[11:4];
        last_element[half] <= commit_final[3:0];
        last_vector[half]  <= commit_vector_end;
      end
    end
  end

  // ==========================================================================
  // Read arbitration
  // ==========================================================================

  // FIFO writes go first, because the FIFO is never held
  assign request_open = read_request & {PARTS{~write_valid}};

  round_robin #(
    .N (PARTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (clear_n),
    .request (request_open),
    .grant   (grant)
  );

  assign read_grant = grant;

  always_comb begin
    grant_address = '0;
    for (int part = 0; part < PARTS; part++) begin
      grant_address |= grant[part] ? read_address[part] : 8'd0;
    end
  end

  // ==========================================================================
  // Pin register and memory
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ce <= 1'b0;
      pin_we <= 1'b0;
    end else if (bist_busy) begin
      pin_ce <= bist_ce;
      pin_we <= bist_we;
    end else begin
      pin_ce <= write_valid | (|grant);
      pin_we <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_busy) begin
      pin_address <= bist_address;
      pin_wdata   <= bist_wdata;
    end else if (write_valid) begin
      pin_address <= write_address;
      pin_wdata   <= write_data;
    end else begin
      pin_address <= grant_address;
    end
  end

  sram_256x32 u_sram (
    .clk   (clk),
    .ce    (pin_ce & ~test_mode),
    .we    (pin_we),
    .addr  (pin_address),
    .wdata (pin_wdata),
    .rdata (read_data)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  assign bist_rdata[0] = read_data;

  mbist_march #(
    .WIDTH        (32),
    .MEMS         (1),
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
