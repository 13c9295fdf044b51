// ============================================================================
// weight_input.sv : partition weight lane input and write buffer
// ============================================================================
module weight_input
  import gemv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  wt_valid,
  input  logic [LANE_WIDTH-1:0] wt_data,
  input  logic                  write_grant,
  output logic                  head_valid,
  output logic [LANE_WIDTH-1:0] head_data,
  output logic                  buffer_full
);

  // The input register and the four buffer entries share one five-entry
  // store, so every beat is written once and the bank write data always
  // comes from a store entry. A beat counts as buffered from its second
  // cycle on.
  localparam int ENTRIES = 5;

  logic [2:0]            write_index;
  logic [2:0]            read_index;
  logic [2:0]            count;
  logic                  arrived;
  logic [ENTRIES-1:0]    entry_load;
  logic [ENTRIES-1:0]    entry_clk;
  logic [LANE_WIDTH-1:0] entry [ENTRIES];
  logic [2:0]            count_next;

  // store entries
  // The entry is loaded whenever a beat arrives, even when it goes straight
  // to the banks, to keep the arbitration grant off the gate enables.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [LANE_WIDTH-1:0] stored;

    assign entry_load[e] = wt_valid & (write_index == 3'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= wt_data;
    end

    assign entry[e] = stored;
  end

  // occupancy
  always_comb begin
    count_next = count;
    if (wt_valid) begin
      count_next = count_next + 3'd1;
    end
    if (write_grant) begin
      count_next = count_next - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      arrived     <= 1'b0;
    end else begin
      if (wt_valid) begin
        write_index <= (write_index == 3'(ENTRIES - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (write_grant) begin
        read_index <= (read_index == 3'(ENTRIES - 1)) ? 3'd0 : read_index + 3'd1;
      end
      count   <= count_next;
      arrived <= wt_valid;
    end
  end

  // head of the store
  assign head_valid  = (count != 3'd0);
  assign buffer_full = (count == 3'd5) || ((count == 3'd4) && !arrived);

  always_comb begin
    head_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_index == 3'(e)) begin
        head_data = entry[e];
      end
    end
  end

endmodule
