// ============================================================================
// round_robin.sv : round-robin arbiter with registered priority
// ============================================================================
module round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] last_grant;
  logic [N-1:0] above_last;
  logic [N-1:0] masked;

  // requesters above the last winner go first
  assign above_last = ~((last_grant << 1) - N'(1));
  assign masked     = request & above_last;

  always_comb begin
    if (masked != '0) begin
      grant = masked & (~masked + N'(1));
    end else begin
      grant = request & (~request + N'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= N'(1) << (N - 1);
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

endmodule
