package edt_pkg;

  // map and store sizes
  localparam int CELL_BITS = 14;
  localparam int WORD_BITS = 64;
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int ADDR_BITS = 9;
  localparam int WORDS = 512;
  localparam int QUADRANTS = 4;
  localparam int D2_BITS = 15;
  localparam int BUCKET_BITS = 7;
  localparam int CLEAR_ENTRIES = 8;
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = 2;
  localparam int NEIGHBORS = 8;

  // record states
  localparam logic [1:0] STATE_NONE = 2'b00;
  localparam logic [1:0] STATE_VALID = 2'b01;
  localparam logic [1:0] STATE_OBSTACLE = 2'b10;
  localparam logic [1:0] STATE_RAISE = 2'b11;

  typedef struct packed {
    logic [6:0] y;
    logic [6:0] x;
  } cell_t;

  typedef struct packed {
    logic [1:0] state;
    logic [6:0] y;
    logic [6:0] x;
  } record_t;

  typedef struct packed {
    logic [5:0] y;
    logic [5:0] x;
  } tile_t;

  // tile rectangle held by a lock, bounds inclusive
  typedef struct packed {
    logic [5:0] y_low;
    logic [5:0] y_high;
    logic [5:0] x_low;
    logic [5:0] x_high;
  } window_t;

  typedef struct packed {
    logic [6:0] y;
    logic [6:0] x;
    logic valid;
  } clear_entry_t;

  // bank and address mapping
  function automatic logic [BANK_BITS-1:0] bank_of(input tile_t tile);
    return {tile.x[1] ^ tile.y[1], tile.y[0], tile.x[0]};
  endfunction

  function automatic logic [ADDR_BITS-1:0] address_of(input tile_t tile);
    return {tile.y[5:1], tile.x[5:2]};
  endfunction

  function automatic tile_t tile_of(input cell_t position);
    tile_t tile;
    tile.x = position.x[6:1];
    tile.y = position.y[6:1];
    return tile;
  endfunction

  function automatic logic [1:0] record_index(input cell_t position);
    return {position.y[0], position.x[0]};
  endfunction

  // windows
  function automatic window_t window_of_cell(input cell_t position);
    window_t window;
    logic left_edge;
    logic right_edge;
    logic bottom_edge;
    logic top_edge;
    left_edge = position.x[6:1] == 6'd0;
    right_edge = position.x[6:1] == 6'd63;
    bottom_edge = position.y[6:1] == 6'd0;
    top_edge = position.y[6:1] == 6'd63;
    window.x_low = (position.x[0] || left_edge) ? position.x[6:1] : position.x[6:1] - 6'd1;
    window.x_high = (!position.x[0] || right_edge) ? position.x[6:1] : position.x[6:1] + 6'd1;
    window.y_low = (position.y[0] || bottom_edge) ? position.y[6:1] : position.y[6:1] - 6'd1;
    window.y_high = (!position.y[0] || top_edge) ? position.y[6:1] : position.y[6:1] + 6'd1;
    return window;
  endfunction

  function automatic window_t window_of_tile(input tile_t tile);
    window_t window;
    window.x_low = tile.x;
    window.x_high = tile.x;
    window.y_low = tile.y;
    window.y_high = tile.y;
    return window;
  endfunction

  function automatic logic windows_overlap(input window_t a, input window_t b);
    return (a.x_low <= b.x_high) && (b.x_low <= a.x_high) && (a.y_low <= b.y_high) && (b.y_low <= a.y_high);
  endfunction

  // a window spans one or two tile columns and rows, so each quadrant
  // {ty[0], tx[0]} holds at most one of its tiles
  function automatic logic quadrant_needed(input window_t window, input logic [1:0] quadrant);
    logic column;
    logic row;
    column = (window.x_low[0] == quadrant[0]) || (window.x_high[0] == quadrant[0]);
    row = (window.y_low[0] == quadrant[1]) || (window.y_high[0] == quadrant[1]);
    return column && row;
  endfunction

  function automatic tile_t quadrant_tile(input window_t window, input logic [1:0] quadrant);
    tile_t tile;
    tile.x = (window.x_low[0] == quadrant[0]) ? window.x_low : window.x_high;
    tile.y = (window.y_low[0] == quadrant[1]) ? window.y_low : window.y_high;
    return tile;
  endfunction

  // neighbor k of a 3 x 3 neighborhood, center left out, row-major from (x-1, y-1)
  function automatic logic [1:0] neighbor_column(input int k);
    case (k)
      0, 3, 5: return 2'd0;
      1, 6: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] neighbor_row(input int k);
    case (k)
      0, 1, 2: return 2'd0;
      3, 4: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  // squared distance, at most 2 * 127^2
  function automatic logic [13:0] signed_square(input logic [7:0] gap);
    logic signed [13:0] wide;
    wide = {{6{gap[7]}}, gap};
    return wide * wide;
  endfunction

  function automatic logic [13:0] gap_square(input logic [6:0] a, input logic [6:0] b);
    return signed_square({1'b0, a} - {1'b0, b});
  endfunction

  function automatic logic [D2_BITS-1:0] squared_distance(input cell_t a, input cell_t b);
    return {1'b0, gap_square(a.x, b.x)} + {1'b0, gap_square(a.y, b.y)};
  endfunction

  // queue key: exact below 32, then eight steps per octave
  function automatic logic [BUCKET_BITS-1:0] bucket_of(input logic [D2_BITS-1:0] d2);
    logic [BUCKET_BITS-1:0] bucket;
    bucket = {2'b00, d2[4:0]};
    for (int p = 5; p < D2_BITS; p++) begin
      if (d2[p]) begin
        bucket = 7'd32 + 7'(8 * (p - 5)) + {4'd0, d2[p-1 -: 3]};
      end
    end
    return bucket;
  endfunction

  // candidate order (d2, y, x), smaller is better
  function automatic logic candidate_less(
    input logic [D2_BITS-1:0] d2_a,
    input cell_t obstacle_a,
    input logic [D2_BITS-1:0] d2_b,
    input cell_t obstacle_b
  );
    return {d2_a, obstacle_a.y, obstacle_a.x} < {d2_b, obstacle_b.y, obstacle_b.x};
  endfunction

  function automatic record_t make_record(input logic [1:0] state, input cell_t position);
    record_t record;
    record.state = state;
    record.y = position.y;
    record.x = position.x;
    return record;
  endfunction

  function automatic logic in_clear_table(input clear_entry_t [CLEAR_ENTRIES-1:0] table_entries, input cell_t position);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < CLEAR_ENTRIES; i++) begin
      if (table_entries[i].valid && table_entries[i].x == position.x && table_entries[i].y == position.y) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // record i of a tile word is cell (2tx + i[0], 2ty + i[1])
  function automatic record_t word_record(input logic [WORD_BITS-1:0] word, input logic [1:0] index);
    return word[16*index +: 16];
  endfunction

endpackage
