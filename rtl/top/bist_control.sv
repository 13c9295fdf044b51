// ============================================================================
// bist_control.sv : memory test start, completion and status
// ============================================================================
module bist_control
  import gemv_pkg::*;
#(
  localparam int UNITS = PARTS + 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,

  // units: index, vector buffers, partitions 0 to 3
  output logic             unit_start,
  input  logic [UNITS-1:0] unit_done,

  // status
  output logic             running,
  output logic             hold,
  output logic             finish,
  output logic             done
);

  logic [UNITS-1:0] done_previous;
  logic [UNITS-1:0] seen;

  assign hold = start | running;

  // A unit may still show the done of its last run for a cycle or two after
  // the start, so completion is taken from a rising edge of its done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_previous <= '0;
    end else begin
      done_previous <= unit_done;
    end
  end

  assign finish = running & (&seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_start <= 1'b0;
      running    <= 1'b0;
      seen       <= '0;
      done       <= 1'b0;
    end else begin
      unit_start <= start;
      if (start) begin
        running <= 1'b1;
        seen    <= '0;
        done    <= 1'b0;
      end else if (finish) begin
        running <= 1'b0;
        done    <= 1'b1;
      end else begin
        seen <= seen | (unit_done & ~done_previous);
      end
    end
  end

endmodule
