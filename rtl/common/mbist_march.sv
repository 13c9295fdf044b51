// ============================================================================
// mbist_march.sv : March C- memory test engine
// ============================================================================
module mbist_march #(
  parameter int WIDTH        = 128,
  parameter int MEMS         = 4,
  parameter int READ_LATENCY = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  output logic                       busy,
  output logic                       done,
  output logic [MEMS-1:0]            fail,
  output logic                       mem_ce,
  output logic                       mem_we,
  output logic [7:0]                 mem_addr,
  output logic [WIDTH-1:0]           mem_wdata,
  input  logic [MEMS-1:0][WIDTH-1:0] mem_rdata
);

  // March C- up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                    issuing;
  logic [2:0]              element;
  logic [7:0]              address;
  logic                    write_phase;
  logic                    read_value;
  logic                    write_value;
  logic                    descending;
  logic                    reads_first;
  logic                    writes;
  logic                    op_write;
  logic                    element_end;
  logic                    address_end;
  logic [READ_LATENCY-1:0] check_valid;
  logic [READ_LATENCY-1:0] check_value;
  logic                    busy_next;
  logic                    checks_early;

  // element decode
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign reads_first = (element != 3'd0);
  assign writes      = (element != LAST_ELEMENT);

  // current operation
  assign op_write    = !reads_first || write_phase;
  assign element_end = !writes || write_phase || !reads_first;
  assign address_end = descending ? (address == 8'd0) : (address == 8'd255);

  assign mem_ce    = issuing;
  assign mem_we    = issuing & op_write;
  assign mem_addr  = address;
  assign mem_wdata = {WIDTH{write_value}};

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      element     <= 3'd0;
      address     <= 8'd0;
      write_phase <= 1'b0;
    end else if (start && !busy) begin
      issuing     <= 1'b1;
      element     <= 3'd0;
      address     <= 8'd0;
      write_phase <= 1'b0;
    end else if (issuing) begin
      if (!element_end) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (!address_end) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == LAST_ELEMENT) begin
          issuing <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // read checks, aligned with the returning data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= (check_valid << 1) | READ_LATENCY'(issuing & !op_write);
    end
  end

  always_ff @(posedge clk) begin
    check_value <= (check_value << 1) | READ_LATENCY'(read_value);
  end

  // status
  // busy ends with the last check, so done and fail change together
  assign checks_early = (READ_LATENCY'(check_valid << 1) != '0);
  assign busy_next    = (start && !busy) || issuing || checks_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      busy <= busy_next;
      if (start && !busy) begin
        done <= 1'b0;
        fail <= '0;
      end else if (busy && !busy_next) begin
        done <= 1'b1;
      end
      for (int m = 0; m < MEMS; m++) begin
        if (check_valid[READ_LATENCY-1] && (mem_rdata[m] != {WIDTH{check_value[READ_LATENCY-1]}})) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

endmodule
