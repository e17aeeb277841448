package edt_reference_pkg;

  import edt_tb_pkg::*;

  class edt_reference;

    bit obstacle[MAP_CELLS];
    int obstacle_count;

    int exact_d2[MAP_CELLS];
    int exact_x[MAP_CELLS];
    int exact_y[MAP_CELLS];

    // largest excess of a settled record's d2 over the exact d2; -1 leaves it unchecked
    int d2_excess_limit;
    bit match_exact;

    function new();
      clear_all();
      d2_excess_limit = -1;
      match_exact = 1'b0;
    endfunction

    function void clear_all();
      foreach (obstacle[c]) obstacle[c] = 1'b0;
      obstacle_count = 0;
    endfunction

    // returns 1 when the command changes the obstacle set
    function bit apply(logic [31:0] word);
      int index;
      index = cell_index(int'(word[6:0]), int'(word[13:7]));
      if (word[15:14] == OP_INSERT && !obstacle[index]) begin
        obstacle[index] = 1'b1;
        obstacle_count++;
        return 1'b1;
      end
      if (word[15:14] == OP_CLEAR && obstacle[index]) begin
        obstacle[index] = 1'b0;
        obstacle_count--;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // brute force over every obstacle; ties go to the lower (y, x) by scan order
    function void compute_exact();
      int ox[$];
      int oy[$];
      int best;
      int best_index;
      int dx;
      int dy;
      int d2;
      for (int c = 0; c < MAP_CELLS; c++)
        if (obstacle[c]) begin
          ox.push_back(c % MAP_SIZE);
          oy.push_back(c / MAP_SIZE);
        end
      for (int c = 0; c < MAP_CELLS; c++) begin
        best = 1 << 30;
        best_index = -1;
        for (int k = 0; k < ox.size(); k++) begin
          dx = c % MAP_SIZE - ox[k];
          dy = c / MAP_SIZE - oy[k];
          d2 = dx * dx + dy * dy;
          if (d2 < best) begin
            best = d2;
            best_index = k;
          end
        end
        exact_d2[c] = (best_index < 0) ? -1 : best;
        exact_x[c] = (best_index < 0) ? 0 : ox[best_index];
        exact_y[c] = (best_index < 0) ? 0 : oy[best_index];
      end
    endfunction

    // cost range that a settled cell may show on the planner port
    function void cost_bounds(cost_curve_t curve, int index, output int low, output int high);
      int last;
      if (obstacle_count == 0) begin
        low = 0;
        high = 0;
      end else if (obstacle[index]) begin
        low = int'(COST_OBSTACLE);
        high = int'(COST_OBSTACLE);
      end else begin
        if (match_exact) last = exact_d2[index];
        else if (d2_excess_limit >= 0) last = exact_d2[index] + d2_excess_limit;
        else last = 32258;
        curve_range(curve, exact_d2[index], last, low, high);
      end
    endfunction

    // settled-map properties over the cells marked in present
    function int check_settled(logic [15:0] records[MAP_CELLS], bit present[MAP_CELLS], output string message);
      int failures;
      int cx;
      int cy;
      int ox;
      int oy;
      int neighbour;
      int nx;
      int ny;
      longint own_key;
      logic [15:0] record;
      logic [15:0] other;
      failures = 0;
      message = "";
      for (int c = 0; c < MAP_CELLS; c++) begin
        if (!present[c]) continue;
        record = records[c];
        cx = c % MAP_SIZE;
        cy = c / MAP_SIZE;
        ox = int'(record[6:0]);
        oy = int'(record[13:7]);

        if (obstacle[c] != (record[15:14] == STATE_OBSTACLE)) begin
          if (failures == 0) $sformat(message, "cell (%0d,%0d) record %h but obstacle set says %0d", cx, cy, record, obstacle[c]);
          failures++;
          continue;
        end
        if (record[15:14] == STATE_OBSTACLE && (ox != cx || oy != cy)) begin
          if (failures == 0) $sformat(message, "obstacle (%0d,%0d) holds coordinates (%0d,%0d)", cx, cy, ox, oy);
          failures++;
          continue;
        end
        if (record[15:14] == STATE_RAISE) begin
          if (failures == 0) $sformat(message, "cell (%0d,%0d) left RAISE of (%0d,%0d)", cx, cy, ox, oy);
          failures++;
          continue;
        end
        if (record[15:14] == STATE_NONE && record != 16'h0000) begin
          if (failures == 0) $sformat(message, "cell (%0d,%0d) NONE record %h is not zero", cx, cy, record);
          failures++;
          continue;
        end
        if (record[15:14] == STATE_NONE && obstacle_count != 0) begin
          if (failures == 0) $sformat(message, "cell (%0d,%0d) NONE with %0d obstacles in the map", cx, cy, obstacle_count);
          failures++;
          continue;
        end
        if (record[15:14] != STATE_VALID) continue;

        if (!obstacle[cell_index(ox, oy)]) begin
          if (failures == 0) $sformat(message, "cell (%0d,%0d) names (%0d,%0d), which is not an obstacle", cx, cy, ox, oy);
          failures++;
          continue;
        end
        if (match_exact && (ox != exact_x[c] || oy != exact_y[c])) begin
          if (failures == 0)
            $sformat(message, "cell (%0d,%0d) names (%0d,%0d) d2 %0d, exact nearest (%0d,%0d) d2 %0d", cx, cy, ox, oy,
                     squared_distance(c, ox, oy), exact_x[c], exact_y[c], exact_d2[c]);
          failures++;
          continue;
        end
        if (d2_excess_limit >= 0 && squared_distance(c, ox, oy) - exact_d2[c] > d2_excess_limit) begin
          if (failures == 0)
            $sformat(message, "cell (%0d,%0d) names (%0d,%0d) d2 %0d, exact d2 %0d is more than %0d better", cx, cy, ox, oy,
                     squared_distance(c, ox, oy), exact_d2[c], d2_excess_limit);
          failures++;
          continue;
        end

        // no neighbour offers a better candidate
        own_key = candidate_key(c, ox, oy);
        for (int dy = -1; dy <= 1; dy++)
          for (int dx = -1; dx <= 1; dx++) begin
            nx = cx + dx;
            ny = cy + dy;
            if ((dx == 0 && dy == 0) || nx < 0 || ny < 0 || nx >= MAP_SIZE || ny >= MAP_SIZE) continue;
            neighbour = cell_index(nx, ny);
            if (!present[neighbour]) continue;
            other = records[neighbour];
            if (other[15:14] != STATE_VALID && other[15:14] != STATE_OBSTACLE) continue;
            if (candidate_key(c, int'(other[6:0]), int'(other[13:7])) < own_key) begin
              if (failures == 0)
                $sformat(message, "cell (%0d,%0d) names (%0d,%0d) but neighbour (%0d,%0d) offers (%0d,%0d)", cx, cy, ox, oy,
                         nx, ny, other[6:0], other[13:7]);
              failures++;
            end
          end
      end
      return failures;
    endfunction

  endclass

endpackage
