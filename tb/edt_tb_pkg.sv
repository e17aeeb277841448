package edt_tb_pkg;

  localparam int MAP_SIZE = 128;
  localparam int MAP_CELLS = MAP_SIZE * MAP_SIZE;
  localparam int MAP_TILES = 4096;

  localparam logic [1:0] STATE_NONE = 2'b00;
  localparam logic [1:0] STATE_VALID = 2'b01;
  localparam logic [1:0] STATE_OBSTACLE = 2'b10;
  localparam logic [1:0] STATE_RAISE = 2'b11;

  localparam logic [1:0] OP_INSERT = 2'b01;
  localparam logic [1:0] OP_CLEAR = 2'b10;

  localparam logic [7:0] COST_OBSTACLE = 8'd254;
  localparam logic [7:0] COST_RAISE = 8'd255;

  // breakpoints B1..B3 at index 1..3, index 0 unused
  typedef struct packed {
    logic [3:0][14:0] break_point;
    logic [3:0][7:0] base;
    logic [3:0][7:0] slope;
  } cost_curve_t;

  function automatic cost_curve_t reset_curve();
    cost_curve_t curve;
    curve.break_point[0] = 15'd0;
    curve.break_point[1] = 15'd2;
    curve.break_point[2] = 15'd9;
    curve.break_point[3] = 15'd100;
    curve.base[0] = 8'd253;
    curve.base[1] = 8'd200;
    curve.base[2] = 8'd160;
    curve.base[3] = 8'd60;
    curve.slope[0] = 8'd0;
    curve.slope[1] = 8'd64;
    curve.slope[2] = 8'd16;
    curve.slope[3] = 8'd1;
    return curve;
  endfunction

  function automatic int curve_cost(cost_curve_t curve, int d2);
    int segment;
    int value;
    segment = 0;
    if (d2 >= int'(curve.break_point[1])) segment = 1;
    if (d2 >= int'(curve.break_point[2])) segment = 2;
    if (d2 >= int'(curve.break_point[3])) segment = 3;
    value = int'(curve.base[segment]);
    if (segment != 0) value = value - (((d2 - int'(curve.break_point[segment])) * int'(curve.slope[segment])) >>> 4);
    else value = value - ((d2 * int'(curve.slope[0])) >>> 4);
    return (value < 0) ? 0 : value;
  endfunction

  function automatic int curve_peak(cost_curve_t curve);
    int peak;
    peak = 0;
    for (int k = 0; k < 4; k++)
      if (int'(curve.base[k]) > peak) peak = int'(curve.base[k]);
    return peak;
  endfunction

  // lowest and highest cost over d2 in [first, last]; the cost never rises inside a segment
  function automatic void curve_range(cost_curve_t curve, int first, int last, output int low, output int high);
    int points[$];
    int value;
    points = '{first, last};
    for (int k = 1; k < 4; k++) begin
      if (int'(curve.break_point[k]) > first && int'(curve.break_point[k]) <= last) begin
        points.push_back(int'(curve.break_point[k]));
        points.push_back(int'(curve.break_point[k]) - 1);
      end
    end
    low = 255;
    high = 0;
    foreach (points[k]) begin
      value = curve_cost(curve, points[k]);
      if (value < low) low = value;
      if (value > high) high = value;
    end
  endfunction

  function automatic int cell_index(int x, int y);
    return y * MAP_SIZE + x;
  endfunction

  function automatic int tile_cell(int tile, int i);
    int tx;
    int ty;
    tx = tile % 64;
    ty = tile / 64;
    return cell_index(2 * tx + (i % 2), 2 * ty + (i / 2));
  endfunction

  function automatic int squared_distance(int index, int ox, int oy);
    int dx;
    int dy;
    dx = index % MAP_SIZE - ox;
    dy = index / MAP_SIZE - oy;
    return dx * dx + dy * dy;
  endfunction

  // candidate key (d2, oy, ox) packed so that a smaller number is a better candidate
  function automatic longint candidate_key(int index, int ox, int oy);
    return (longint'(squared_distance(index, ox, oy)) << 14) | longint'(oy * MAP_SIZE + ox);
  endfunction

  function automatic logic [15:0] make_record(logic [1:0] state, int x, int y);
    return {state, 7'(y), 7'(x)};
  endfunction

  function automatic int record_cost(cost_curve_t curve, int index, logic [15:0] record);
    case (record[15:14])
      STATE_NONE: return 0;
      STATE_OBSTACLE: return int'(COST_OBSTACLE);
      STATE_RAISE: return int'(COST_RAISE);
      default: return curve_cost(curve, squared_distance(index, int'(record[6:0]), int'(record[13:7])));
    endcase
  endfunction

  function automatic logic [31:0] make_command(logic [1:0] op, int x, int y);
    return {16'h0000, op, 7'(y), 7'(x)};
  endfunction

endpackage
