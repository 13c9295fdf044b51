// ============================================================================
// gemv_model.sv : reference model and stimulus of one strip
// ============================================================================
`timescale 1ns/1ps

package gemv_model_pkg;

  localparam int ROWS         = 256;
  localparam int COLUMNS      = 256;
  localparam int PARTS        = 4;
  localparam int MAX_LENGTH   = 4096;
  localparam int VECTOR_BEATS = 256;
  localparam int RESULT_BEATS = 128;
  localparam int INDEX_WORDS  = 128;
  localparam int ACC_BITS     = 28;

  typedef enum int {
    WEIGHTS_RANDOM,
    WEIGHTS_MOST_NEGATIVE,
    WEIGHTS_MOST_POSITIVE
  } weight_kind_t;

  // ==========================================================================
  // Utilities
  // ==========================================================================
  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic logic [31:0] result_row(int sum);
    logic [ACC_BITS-1:0] wrapped;
    wrapped = sum[ACC_BITS-1:0];
    return {{(32-ACC_BITS){wrapped[ACC_BITS-1]}}, wrapped};
  endfunction

  // ==========================================================================
  // Vector
  // ==========================================================================
  class gemv_vector;
    int  length;
    int  beats;
    byte element [MAX_LENGTH];

    // Elements past the length are filled with noise too, because the engine
    // must zero them itself.
    function new(int length, int beats = 0, bit most_negative = 0);
      this.length = length;
      this.beats  = (beats > 0) ? beats : (length + 15) / 16;
      foreach (element[e]) begin
        element[e] = most_negative ? -8'sd128 : byte'($urandom);
      end
    endfunction

    function logic [127:0] beat(int number);
      logic [127:0] data;
      data = '0;
      for (int e = 0; e < 16; e++) begin
        if (16 * number + e < MAX_LENGTH) begin
          data[8*e +: 8] = element[16 * number + e];
        end else begin
          data[8*e +: 8] = 8'($urandom);
        end
      end
      return data;
    endfunction
  endclass

  // ==========================================================================
  // Strip
  // ==========================================================================
  class gemv_strip;
    int           id;
    int           length;
    bit           last_of_vector;
    int           half;
    int unsigned  seed;
    weight_kind_t kind;
    gemv_vector   vector;
    bit [3:0]     mask [PARTS][COLUMNS];

    function new(int id, gemv_vector vector, int length, bit last_of_vector);
      this.id             = id;
      this.vector         = vector;
      this.length         = length;
      this.last_of_vector = last_of_vector;
      this.half           = 0;
      this.seed           = $urandom;
      this.kind           = WEIGHTS_RANDOM;
      foreach (mask[p, c]) begin
        mask[p][c] = '0;
      end
    endfunction

    function int columns();
      return (length + 15) / 16;
    endfunction

    // Masks past the last column are filled with noise, since the engine
    // must ignore them.
    function void fill(int part, int percent);
      for (int c = 0; c < COLUMNS; c++) begin
        for (int r = 0; r < 4; r++) begin
          if (c < columns()) begin
            mask[part][c][r] = ($urandom_range(99) < percent);
          end else begin
            mask[part][c][r] = 1'($urandom);
          end
        end
      end
    endfunction

    function void fill_all(int percent);
      for (int p = 0; p < PARTS; p++) begin
        fill(p, percent);
      end
    endfunction

    // Exactly a given number of live tiles in one partition
    function void fill_count(int part, int tiles);
      int placed;
      fill(part, 0);
      placed = 0;
      while (placed < tiles && placed < 4 * columns()) begin
        int c;
        int r;
        c = $urandom_range(columns() - 1);
        r = $urandom_range(3);
        if (!mask[part][c][r]) begin
          mask[part][c][r] = 1'b1;
          placed++;
        end
      end
    endfunction

    function int live_tiles(int part);
      int count;
      count = 0;
      for (int c = 0; c < columns(); c++) begin
        count += $countones(mask[part][c]);
      end
      return count;
    endfunction

    function int all_live_tiles();
      int count;
      count = 0;
      for (int p = 0; p < PARTS; p++) begin
        count += live_tiles(p);
      end
      return count;
    endfunction

    function byte weight(int row, int element_number);
      case (kind)
        WEIGHTS_MOST_NEGATIVE: return -8'sd128;
        WEIGHTS_MOST_POSITIVE: return 8'sd127;
        default:               return byte'(mix(seed ^ mix(row * 4096 + element_number)));
      endcase
    endfunction

    function logic [31:0] index_word(int word);
      int       part;
      int       group;
      logic [31:0] data;
      part  = word / 32;
      group = word % 32;
      for (int k = 0; k < 8; k++) begin
        data[4*k +: 4] = mask[part][8 * group + k];
      end
      return data;
    endfunction

    // Words that hold at least one column below the length
    function int index_words_used();
      return (columns() + 7) / 8;
    endfunction

    function logic [127:0] tile_row(int row, int column);
      logic [127:0] data;
      for (int e = 0; e < 16; e++) begin
        data[8*e +: 8] = weight(row, 16 * column + e);
      end
      return data;
    endfunction

    // Packed live tiles of one partition, column by column, tile row ascending
    function void lane_beats(int part, ref logic [255:0] beats[$]);
      beats = {};
      for (int c = 0; c < columns(); c++) begin
        for (int r = 0; r < 4; r++) begin
          if (mask[part][c][r]) begin
            int first_row;
            first_row = 16 * (4 * part + r);
            for (int j = 0; j < 8; j++) begin
              beats.push_back({tile_row(first_row + 2*j + 1, c), tile_row(first_row + 2*j, c)});
            end
          end
        end
      end
    endfunction

    // y = W x per row, live tiles only, elements past the length as zero
    function void result_beats(ref logic [63:0] beats[$]);
      int sum [ROWS];
      for (int row = 0; row < ROWS; row++) begin
        int tile_row_number;
        int part;
        tile_row_number = row / 16;
        part            = tile_row_number / 4;
        sum[row]        = 0;
        for (int c = 0; c < columns(); c++) begin
          if (mask[part][c][tile_row_number % 4]) begin
            for (int e = 0; e < 16; e++) begin
              int element_number;
              element_number = 16 * c + e;
              if (element_number < length) begin
                sum[row] += int'(weight(row, element_number)) * int'(vector.element[element_number]);
              end
            end
          end
        end
      end
      beats = {};
      for (int b = 0; b < RESULT_BEATS; b++) begin
        beats.push_back({result_row(sum[2*b + 1]), result_row(sum[2*b])});
      end
    endfunction
  endclass

endpackage
