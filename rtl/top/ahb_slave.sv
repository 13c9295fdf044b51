// ============================================================================
// ahb_slave.sv : AHB-Lite register slave on the fabric clock
// ============================================================================
module ahb_slave
  import gemv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_running,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_htrans_active,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // index FIFO write side
  output logic        fifo_push,
  output logic [40:0] fifo_data,
  input  logic        fifo_room,
  input  logic        fifo_room_two,
  input  logic        fifo_empty,

  // core side state, synchronized
  input  logic [1:0]  half_in_use,
  input  logic        acknowledge,

  // request to the core side
  output logic        request,
  output logic [3:0]  request_register,
  output logic        request_start,
  output logic [1:0]  request_clear,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // register offsets, bits [5:2]
  localparam logic [3:0] REG_CONFIG      = 4'd0;
  localparam logic [3:0] REG_HALF_STATE  = 4'd2;
  localparam logic [3:0] REG_COMMIT      = 4'd3;
  localparam logic [3:0] REG_BIST_CTRL   = 4'd4;
  localparam logic [3:0] REG_CHECK       = 4'd8;

  localparam logic [12:0] MAX_LENGTH = 13'd4096;

  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(PARTS), 4'(DOT_ROWS)};

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_POST,
    STATE_COMMIT,
    STATE_REQUEST,
    STATE_ERROR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready;
  logic        ready_next;
  logic        error;
  logic        error_next;
  logic [31:0] read_data;
  logic [31:0] read_data_next;
  logic        push;
  logic        push_next;
  logic        entry_commit;
  logic        entry_commit_next;
  logic [7:0]  entry_address;
  logic [7:0]  entry_address_next;
  logic [3:0]  access_register;
  logic [3:0]  access_register_next;
  logic        access_write;
  logic        access_write_next;
  logic        request_next;
  logic [3:0]  request_register_next;
  logic        request_start_next;
  logic [1:0]  request_clear_next;
  logic [1:0]  pending;
  logic [1:0]  pending_set;
  logic [1:0]  pending_next;
  logic        bist_started;
  logic [1:0]  writable;
  logic        fifo_busy;

  logic        address_phase;
  logic        word_access;
  logic        index_window;
  logic        register_window;
  logic [3:0]  register_select;
  logic        index_half;
  logic        room_now;
  logic        commit_half;
  logic        commit_length_bad;

  // ==========================================================================
  // Address and data decode
  // ==========================================================================

  assign address_phase   = ahb_hsel & ahb_htrans_active & ahb_hready;
  assign word_access     = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign index_window    = ahb_haddr[11:10] == 2'b01;
  assign register_window = ahb_haddr[11:6] == 6'd0;
  assign register_select = ahb_haddr[5:2];
  assign index_half      = ahb_haddr[9];

  assign commit_half       = ahb_hwdata[24];
  assign commit_length_bad = (ahb_hwdata[12:0] == 13'd0) | (ahb_hwdata[12:0] > MAX_LENGTH);

  // A handshake waits for every posted write to leave the FIFO and for every
  // commit to be seen in use, so that a read reflects the writes before it.
  assign fifo_busy = ~fifo_empty | push | (|pending);

  // A push completing at this edge takes one entry from the room seen now.
  assign room_now = push ? fifo_room_two : fifo_room;

  // ==========================================================================
  // Half state
  // ==========================================================================

  // A commit marks its half pending until the core reports the half in use,
  // which the core holds for at least 4 core cycles. A BIST start marks both
  // halves pending from its OKAY, since the in-use flags cross in a
  // synchronizer of their own and can arrive after the acknowledge. Nothing
  // else is kept here, so a fabric reset leaves the writable state to the
  // core level. A commit taken by the core just before a fabric reset shows
  // as in use before the reset ends, provided half_in_use rises within 4
  // core cycles of the commit leaving the FIFO.
  assign bist_started = (state == STATE_REQUEST) & request & acknowledge & ~response_error & request_start;
  assign pending_set  = ((push & entry_commit) ? (2'b01 << entry_address[7]) : 2'b00)
                      | {2{bist_started}};
  assign pending_next = (pending & ~half_in_use) | pending_set;
  assign writable     = ~(pending | pending_set) & ~half_in_use;

  always_ff @(posedge clk) begin
    if (~rst_n | ~core_running) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  always_comb begin
    state_next            = state;
    error_next            = error;
    read_data_next        = read_data;
    push_next             = 1'b0;
    entry_commit_next     = entry_commit;
    entry_address_next    = entry_address;
    access_register_next  = access_register;
    access_write_next     = access_write;
    request_next          = request;
    request_register_next = request_register;
    request_start_next    = request_start;
    request_clear_next    = request_clear;

    case (state)

      // bus idle or last data cycle, next address phase sampled
      STATE_IDLE: begin
        error_next     = 1'b0;
        read_data_next = '0;
        if (address_phase) begin
          if (~word_access) begin
            state_next = STATE_ERROR;
          end else if (index_window) begin
            entry_commit_next  = 1'b0;
            entry_address_next = {index_half, ahb_haddr[8:2]};
            if (~ahb_hwrite | ~core_running | ~writable[index_half]) begin
              state_next = STATE_ERROR;
            end else if (room_now) begin
              push_next = 1'b1;
            end else begin
              state_next = STATE_POST;
            end
          end else if (register_window) begin
            access_register_next = register_select;
            access_write_next    = ahb_hwrite;
            case (register_select)
              REG_CONFIG: begin
                if (ahb_hwrite) begin
                  state_next = STATE_ERROR;
                end else begin
                  read_data_next = CONFIG_VALUE;
                end
              end
              REG_HALF_STATE: begin
                if (ahb_hwrite) begin
                  state_next = STATE_ERROR;
                end else begin
                  read_data_next = {30'd0, writable & {2{core_running}}};
                end
              end
              REG_COMMIT: begin
                entry_commit_next = 1'b1;
                if (~ahb_hwrite | ~core_running) begin
                  state_next = STATE_ERROR;
                end else begin
                  state_next = STATE_COMMIT;
                end
              end
              REG_BIST_CTRL: begin
                if (~ahb_hwrite | ~core_running) begin
                  state_next = STATE_ERROR;
                end else begin
                  state_next = STATE_REQUEST;
                end
              end
              REG_CHECK: begin
                if (~core_running) begin
                  state_next = STATE_ERROR;
                end else begin
                  state_next = STATE_REQUEST;
                end
              end
              default: begin
                if (ahb_hwrite | ~core_running) begin
                  state_next = STATE_ERROR;
                end else begin
                  state_next = STATE_REQUEST;
                end
              end
            endcase
          end else begin
            state_next = STATE_ERROR;
          end
        end
      end

      // posted write waits for room
      STATE_POST: begin
        if (~core_running) begin
          state_next = STATE_ERROR;
        end else if (fifo_room) begin
          state_next = STATE_IDLE;
          push_next  = 1'b1;
        end
      end

      // commit data check, one wait state
      STATE_COMMIT: begin
        entry_address_next = {commit_half, 7'd0};
        if (~core_running | commit_length_bad | ~writable[commit_half]) begin
          state_next = STATE_ERROR;
        end else if (fifo_room) begin
          state_next = STATE_IDLE;
          push_next  = 1'b1;
        end else begin
          state_next = STATE_POST;
        end
      end

      // four-phase request, started only with the acknowledge low
      // The core side drops its acknowledge at either reset, and with the
      // minimum reset pulse of 8 fabric cycles that low level is synchronized
      // here before the reset ends, so no old acknowledge can close a new
      // request.
      STATE_REQUEST: begin
        if (~core_running) begin
          request_next = 1'b0;
          state_next   = STATE_ERROR;
        end else if (~request) begin
          // A BIST start would overwrite index words still queued or a
          // commit not yet taken by the core, so it waits for neither.
          if ((access_register == REG_BIST_CTRL) & ahb_hwdata[0] & fifo_busy) begin
            state_next = STATE_ERROR;
          end else if (~acknowledge & ~fifo_busy) begin
            request_next          = 1'b1;
            request_register_next = access_register;
            request_start_next    = (access_register == REG_BIST_CTRL) & ahb_hwdata[0];
            request_clear_next    = ((access_register == REG_CHECK) & access_write) ? ahb_hwdata[5:4] : 2'b00;
          end
        end else if (acknowledge) begin
          request_next = 1'b0;
          if (response_error) begin
            state_next = STATE_ERROR;
          end else begin
            state_next     = STATE_IDLE;
            read_data_next = response_data;
          end
        end
      end

      // second ERROR cycle is STATE_IDLE with the response still high
      STATE_ERROR: begin
        state_next = STATE_IDLE;
        error_next = 1'b1;
      end

      default: begin
        state_next = STATE_IDLE;
      end

    endcase

    // response of the next cycle
    ready_next = state_next == STATE_IDLE;
    if (state_next == STATE_ERROR) begin
      error_next     = 1'b1;
      read_data_next = '0;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      state         <= STATE_IDLE;
      ready         <= 1'b1;
      error         <= 1'b0;
      read_data     <= '0;
      push          <= 1'b0;
      entry_commit  <= 1'b0;
      entry_address <= '0;
      request       <= 1'b0;
    end else begin
      state         <= state_next;
      ready         <= ready_next;
      error         <= error_next;
      read_data     <= read_data_next;
      push          <= push_next;
      entry_commit  <= entry_commit_next;
      entry_address <= entry_address_next;
      request       <= request_next;
    end
  end

  // request fields change only when the request rises
  always_ff @(posedge clk) begin
    access_register  <= access_register_next;
    access_write     <= access_write_next;
    request_register <= request_register_next;
    request_start    <= request_start_next;
    request_clear    <= request_clear_next;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign ahb_hreadyout = ready;
  assign ahb_hresp     = error;
  assign ahb_hrdata    = read_data;

  assign fifo_push = push;
  assign fifo_data = {entry_commit, entry_address, ahb_hwdata};

endmodule
