// ============================================================================
// index_walker.sv : strip walker issuing one partition's descriptors
// ============================================================================
module index_walker
  import gemv_pkg::*;
#(
  parameter int PART = 0
) (
  input  logic        clk,
  input  logic        clear_n,

  // strip availability
  input  logic [1:0]  half_ready,
  input  logic [1:0]  half_release,
  input  logic [1:0]  vector_ready,
  input  logic [1:0]  vector_release,
  input  logic [7:0]  last_column [2],
  input  logic [3:0]  last_element [2],
  input  logic [1:0]  last_vector,
  output logic [1:0]  half_left,
  output logic [1:0]  vector_left,

  // stream checks
  input  logic        hold,
  input  logic [7:0]  vector_last_beat [2],
  output logic [1:0]  vector_short,

  // index reads
  output logic        index_request,
  output logic [7:0]  index_address,
  input  logic        index_grant,
  input  logic [31:0] index_data,

  // vector reads
  output logic        vector_request,
  output logic        vector_buffer,
  output logic [7:0]  vector_address,
  input  logic        vector_grant,

  // descriptor issue
  output logic        issue_valid,
  output logic [3:0]  issue_mask,
  output logic        issue_last,
  output logic        issue_buffer,
  output logic        issue_trim,
  output logic [3:0]  issue_last_element,
  input  logic        desc_credit,

  output logic        idle
);

  localparam int CREDIT_WIDTH = $clog2(DESC_DEPTH + 1);

  logic                    running;
  logic                    half_pointer;
  logic                    vector_pointer;
  logic                    start;
  logic                    finish;

  logic [7:0]              strip_last_column;
  logic [4:0]              last_word;
  logic                    on_last_word;
  logic [7:0]              slot_limit;
  logic [7:0]              nibble_open;
  logic [31:0]             word_open;

  logic [4:0]              word_number;
  logic                    fetch_request;
  logic [1:0]              fetch_wait;
  logic [31:0]             word;
  logic                    word_valid;
  logic [7:0]              nibble_live;
  logic                    any_live;
  logic [2:0]              first;

  logic                    request_valid;
  logic [7:0]              request_column;
  logic [3:0]              request_mask;
  logic                    request_end;
  logic                    request_trim;
  logic                    request_taken;
  logic                    request_free;

  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_open;
  logic                    word_spent;
  logic                    load_column;
  logic                    load_end;
  logic                    next_word;

  // ==========================================================================
  // Strip start and end
  // ==========================================================================

  assign start = ~running & ~hold
               & half_ready[half_pointer] & ~half_left[half_pointer]
               & vector_ready[vector_pointer] & ~vector_left[vector_pointer];

  assign finish = request_taken & request_end;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (finish) begin
      running <= 1'b0;
    end
  end

  // The walker leaves its half after every strip and its vector buffer
  // after the last strip of a vector. Both marks drop at the release.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      half_pointer   <= 1'b0;
      vector_pointer <= 1'b0;
      half_left      <= '0;
      vector_left    <= '0;
    end else begin
      half_left   <= half_left & ~half_release;
      vector_left <= vector_left & ~vector_release;
      if (finish) begin
        half_pointer               <= ~half_pointer;
        half_left[half_pointer]    <= 1'b1;
        if (last_vector[half_pointer]) begin
          vector_pointer              <= ~vector_pointer;
          vector_left[vector_pointer] <= 1'b1;
        end
      end
    end
  end

  assign strip_last_column = last_column[half_pointer];

  // the strip needs more beats than its buffer received
  assign vector_short = (start & (strip_last_column > vector_last_beat[vector_pointer])) ? (2'b01 << vector_pointer) : 2'b00;
  assign last_word         = strip_last_column[7:3];
  assign on_last_word      = word_number == last_word;

  // ==========================================================================
  // Index words
  // ==========================================================================

  assign index_request = fetch_request;
  assign index_address = {half_pointer, 2'(PART), word_number};

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      fetch_request <= 1'b0;
      fetch_wait    <= '0;
      word_number   <= '0;
    end else begin
      fetch_wait <= {fetch_wait[0], fetch_request & index_grant};
      if (start) begin
        fetch_request <= 1'b1;
        word_number   <= '0;
      end else if (next_word) begin
        fetch_request <= 1'b1;
        word_number   <= word_number + 5'd1;
      end else if (index_grant) begin
        fetch_request <= 1'b0;
      end
    end
  end

  // masks of columns past the strip's last are dropped on arrival
  assign slot_limit  = 8'hFF >> (3'd7 - strip_last_column[2:0]);
  assign nibble_open = on_last_word ? slot_limit : 8'hFF;

  for (genvar slot = 0; slot < 8; slot++) begin : g_open
    assign word_open[4*slot +: 4] = {4{nibble_open[slot]}};
    assign nibble_live[slot]      = |word[4*slot +: 4];
  end

  assign any_live = |nibble_live;

  always_comb begin
    first = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (nibble_live[slot]) begin
        first = 3'(slot);
      end
    end
  end

  assign word_spent  = word_valid & ~any_live;
  assign credit_open = credits != '0;
  assign load_column = word_valid & any_live & request_free & credit_open;
  assign load_end    = word_spent & on_last_word & request_free & credit_open;
  assign next_word   = word_spent & ~on_last_word;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      word_valid <= 1'b0;
    end else if (fetch_wait[1]) begin
      word_valid <= 1'b1;
    end else if (next_word | load_end) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_wait[1]) begin
      word <= index_data & word_open;
    end else if (load_column) begin
      word[4*first +: 4] <= 4'd0;
    end
  end

  // ==========================================================================
  // Descriptor requests
  // ==========================================================================

  assign request_taken = request_valid & (request_end | vector_grant);
  assign request_free  = ~request_valid | request_taken;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      request_valid <= 1'b0;
    end else if (load_column | load_end) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_column) begin
      request_column <= {word_number, first};
      request_mask   <= word[4*first +: 4];
      request_end    <= 1'b0;
      request_trim   <= on_last_word & (first == strip_last_column[2:0]);
    end else if (load_end) begin
      request_mask   <= 4'd0;
      request_end    <= 1'b1;
      request_trim   <= 1'b0;
    end
  end

  assign vector_request = request_valid & ~request_end;
  assign vector_buffer  = vector_pointer;
  assign vector_address = request_column;

  assign issue_valid        = request_taken;
  assign issue_mask         = request_mask;
  assign issue_last         = request_end;
  assign issue_buffer       = vector_pointer;
  assign issue_trim         = request_trim;
  assign issue_last_element = last_element[half_pointer];

  // one credit per descriptor, reserved when the request is loaded
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      credits <= CREDIT_WIDTH'(DESC_DEPTH);
    end else begin
      credits <= credits + CREDIT_WIDTH'(desc_credit) - CREDIT_WIDTH'(load_column | load_end);
    end
  end

  assign idle = ~running & (credits == CREDIT_WIDTH'(DESC_DEPTH));

endmodule
