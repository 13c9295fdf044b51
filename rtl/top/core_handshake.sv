// ============================================================================
// core_handshake.sv : core side of the register request handshake
// ============================================================================
module core_handshake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,

  // request from the fabric side
  input  logic        request,
  input  logic [3:0]  request_register,
  input  logic        request_start,
  input  logic [1:0]  request_clear,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // control and status
  output logic        bist_start,
  input  logic        engine_idle,
  input  logic [1:0]  half_in_use,
  input  logic [1:0]  vector_ready,
  input  logic        loader_filling,
  input  logic        next_half,
  input  logic [1:0]  commit_count,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [18:0] bist_fail,
  input  logic [15:0] w0_strips,
  input  logic [15:0] w1_strips,

  // stream checks
  input  logic [3:0]  tile_count,
  input  logic [1:0]  vector_short,
  output logic [1:0]  short_clear
);

  // register offsets, bits [5:2]
  localparam logic [3:0] REG_STATUS      = 4'd1;
  localparam logic [3:0] REG_BIST_CTRL   = 4'd4;
  localparam logic [3:0] REG_BIST_STATUS = 4'd5;
  localparam logic [3:0] REG_W0_STRIPS   = 4'd6;
  localparam logic [3:0] REG_W1_STRIPS   = 4'd7;
  localparam logic [3:0] REG_CHECK       = 4'd8;

  logic        request_synced;
  logic        take;
  logic        start_allowed;
  logic [31:0] value;
  logic        value_error;

  sync_2ff u_sync_req (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // The request fields are held by the fabric side from the rising request
  // until the acknowledge has been seen low, so they are read here unsynchronized.
  assign take          = request_synced & ~acknowledge;
  assign start_allowed = request_start & engine_idle;

  // response select
  always_comb begin
    value       = '0;
    value_error = 1'b0;
    case (request_register)
      REG_STATUS: begin
        value = {22'd0, commit_count, next_half, loader_filling, vector_ready, half_in_use, bist_busy, engine_idle};
      end
      REG_BIST_CTRL: begin
        value_error = request_start & ~engine_idle;
      end
      REG_BIST_STATUS: begin
        value = {bist_done, bist_busy, 11'd0, bist_fail};
      end
      REG_W0_STRIPS: begin
        value = {16'd0, w0_strips};
      end
      REG_W1_STRIPS: begin
        value = {16'd0, w1_strips};
      end
      REG_CHECK: begin
        value = {26'd0, vector_short, tile_count};
      end
      default: begin
        value_error = 1'b1;
      end
    endcase
  end

  // A stale request cannot be taken after either reset ends, because the
  // fabric side has dropped it and the drop has passed u_sync_req well
  // within the minimum reset pulse of 8 fabric cycles.
  always_ff @(posedge clk) begin
    if (~rst_n | ~fabric_rst_n) begin
      acknowledge <= 1'b0;
      bist_start  <= 1'b0;
      short_clear <= '0;
    end else begin
      bist_start  <= take & (request_register == REG_BIST_CTRL) & start_allowed;
      short_clear <= (take & (request_register == REG_CHECK)) ? request_clear : 2'b00;
      if (take) begin
        acknowledge <= 1'b1;
      end else if (~request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // response held with the acknowledge
  always_ff @(posedge clk) begin
    if (take) begin
      response_data  <= value;
      response_error <= value_error;
    end
  end

endmodule
