module edt_lane
  import edt_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                            checks_enable,
  input  logic                                    test_enable,
  input  logic                                    lane_enable,
  output logic                                    lane_busy,
  output logic                                    lane_retire,

  input  logic                                    pop_valid,
  input  cell_t                                   pop_cell,
  output logic                                    pop_ready,

  output logic                                    push_valid,
  output cell_t                                   push_cell,
  output logic [BUCKET_BITS-1:0]                  push_bucket,
  input  logic                                    push_ready,

  output logic                                    lock_valid,
  output window_t                                 lock_window,
  output logic [SLOT_BITS-1:0]                    lock_slot,
  input  logic                                    lock_grant,
  output logic                                    release_valid,
  output logic [SLOT_BITS-1:0]                    release_slot,

  output logic [QUADRANTS-1:0]                    read_valid,
  output logic [QUADRANTS-1:0]                    read_high,
  output logic [QUADRANTS-1:0][ADDR_BITS-1:0]     read_addr,
  input  logic [QUADRANTS-1:0]                    read_grant,

  output logic [QUADRANTS-1:0]                    write_valid,
  output logic [QUADRANTS-1:0]                    write_high,
  output logic [QUADRANTS-1:0][ADDR_BITS-1:0]     write_addr,
  output logic [QUADRANTS-1:0][WORD_BITS-1:0]     write_data,
  output logic [QUADRANTS-1:0][3:0]               write_mask,
  input  logic [QUADRANTS-1:0]                    write_grant,

  input  logic [BANKS-1:0][WORD_BITS-1:0]         bank_read_data,
  input  clear_entry_t [CLEAR_ENTRIES-1:0]        clear_table
);

  localparam int RETRY_DEPTH = 4;
  localparam int RETURN_STAGES = 3;

  // lane clock
  logic lane_clk;
  logic gate_enable;

  assign gate_enable = lane_busy || pop_valid;

  edt_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .clk_out     (lane_clk)
  );

  // stage registers
  logic                        hold_valid;
  cell_t                       hold_cell;
  window_t                     hold_window;
  logic [RETRY_DEPTH-1:0]      retry_valid;
  cell_t [RETRY_DEPTH-1:0]     retry_cell;
  window_t [RETRY_DEPTH-1:0]   retry_window;
  logic                        retry_turn;
  logic                        lock_stage_valid;
  cell_t                       lock_stage_cell;
  window_t                     lock_stage_window;
  logic                        read_stage_valid;
  window_t                     read_stage_window;
  logic [QUADRANTS-1:0]        read_pending;
  logic                        read_buffer;
  logic [2:0]                  in_flight;
  logic [SLOT_BITS-1:0]        oldest_slot;

  logic [RETURN_STAGES-1:0][QUADRANTS-1:0] return_valid;
  logic [RETURN_STAGES-1:0][QUADRANTS-1:0] return_high;
  logic [RETURN_STAGES-1:0][QUADRANTS-1:0] return_buffer;

  logic [1:0]                                  buffer_valid;
  cell_t [1:0]                                 buffer_cell;
  logic [1:0][QUADRANTS-1:0]                   buffer_arrived;
  logic [1:0][QUADRANTS-1:0][WORD_BITS-1:0]    buffer_word;
  logic                                        alloc_buffer;
  logic                                        eval_buffer;

  logic                              select_valid;
  cell_t                             select_cell;
  logic [2:0][6:0]                   select_x;
  logic [2:0][6:0]                   select_y;
  record_t [2:0][2:0]                select_near;
  logic                              eval_valid;
  cell_t                             eval_cell;
  record_t                           eval_center;
  record_t [NEIGHBORS-1:0]           eval_neighbor;
  logic [NEIGHBORS-1:0]              eval_in_map;
  logic [2:0][13:0]                  eval_column_square;
  logic [2:0][13:0]                  eval_row_square;
  logic [NEIGHBORS-1:0][13:0]        eval_current_square_x;
  logic [NEIGHBORS-1:0][13:0]        eval_current_square_y;
  logic                              eval_center_cleared;
  logic [NEIGHBORS-1:0]              eval_neighbor_cleared;

  logic                                    write_stage_valid;
  window_t                                 write_stage_window;
  logic [QUADRANTS-1:0]                    write_pending;
  logic [QUADRANTS-1:0][WORD_BITS-1:0]     write_stage_data;
  logic [QUADRANTS-1:0][3:0]               write_stage_mask;
  logic                                    release_pending;

  logic [1:0]                                  push_set_valid;
  cell_t [1:0]                                 push_set_cell;
  logic [1:0][NEIGHBORS-1:0]                   push_set_flags;
  logic [1:0][NEIGHBORS-1:0][BUCKET_BITS-1:0]  push_set_bucket;

  // pop and retry
  logic    lock_leaving;
  logic    lock_held;
  logic    lock_taken;
  logic    read_start;
  logic    lock_open;
  logic    take_retry;
  logic    take_hold;
  logic    retry_push;
  logic    retry_pop;
  cell_t   lock_next_cell;
  window_t lock_next_window;

  // a lane disabled after the queue loaded its pop register still takes that entry and
  // finishes it, and the queue gives a disabled lane no new one
  assign pop_ready = (lane_enable || pop_valid) && !hold_valid;

  // a pop may take its window while the read stage is still busy, and then
  // waits in the lock stage, so lock refusals overlap with bank reads
  assign lock_valid = lock_stage_valid && !lock_held && in_flight < 3'd4;
  assign lock_taken = lock_valid && lock_grant;
  assign read_start = lock_stage_valid && (lock_held || lock_taken) && !read_stage_valid && !buffer_valid[alloc_buffer];
  assign lock_window = lock_stage_window;
  assign lock_slot = oldest_slot + SLOT_BITS'(in_flight);

  assign retry_push = lock_valid && !lock_grant && !retry_valid[RETRY_DEPTH-1];
  assign lock_leaving = read_start || retry_push;
  assign lock_open = !lock_stage_valid || lock_leaving;
  assign take_retry = lock_open && retry_valid[0] && (!hold_valid || retry_turn);
  assign take_hold = lock_open && hold_valid && !take_retry;
  assign retry_pop = take_retry;

  // retry buffer, entries valid from 0 up, shifting toward entry 0
  logic [RETRY_DEPTH-1:0] retry_kept;
  logic [RETRY_DEPTH-1:0] retry_tail;

  assign retry_kept = retry_pop ? (retry_valid >> 1) : retry_valid;
  assign retry_tail = ~retry_kept & {retry_kept[RETRY_DEPTH-2:0], 1'b1};
  assign lock_next_cell = take_retry ? retry_cell[0] : hold_cell;
  assign lock_next_window = take_retry ? retry_window[0] : hold_window;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      lock_stage_valid <= 1'b0;
      lock_held <= 1'b0;
      retry_valid <= '0;
      retry_turn <= 1'b0;
    end else begin
      if (pop_valid && pop_ready) begin
        hold_valid <= 1'b1;
      end else if (take_hold) begin
        hold_valid <= 1'b0;
      end

      if (read_start) begin
        lock_held <= 1'b0;
      end else if (lock_taken) begin
        lock_held <= 1'b1;
      end

      if (take_retry || take_hold) begin
        lock_stage_valid <= 1'b1;
        retry_turn <= !retry_turn;
      end else if (lock_leaving) begin
        lock_stage_valid <= 1'b0;
      end

      retry_valid <= retry_kept | (retry_push ? retry_tail : '0);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (pop_valid && pop_ready) begin
      hold_cell <= pop_cell;
      hold_window <= window_of_cell(pop_cell);
    end

    if (take_retry || take_hold) begin
      lock_stage_cell <= lock_next_cell;
      lock_stage_window <= lock_next_window;
    end

    for (int i = 0; i < RETRY_DEPTH; i++) begin
      if (retry_push && retry_tail[i]) begin
        retry_cell[i] <= lock_stage_cell;
        retry_window[i] <= lock_stage_window;
      end else if (retry_pop && i < RETRY_DEPTH - 1) begin
        retry_cell[i] <= retry_cell[i + 1];
        retry_window[i] <= retry_window[i + 1];
      end
    end
  end

  // read collection, one pop at a time
  tile_t [QUADRANTS-1:0] read_tile;

  always_comb begin
    for (int q = 0; q < QUADRANTS; q++) begin
      read_tile[q] = quadrant_tile(read_stage_window, 2'(q));
      read_valid[q] = read_stage_valid && read_pending[q];
      read_high[q] = read_tile[q].x[1] ^ read_tile[q].y[1];
      read_addr[q] = address_of(read_tile[q]);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_pending <= '0;
      return_valid <= '0;
      alloc_buffer <= 1'b0;
    end else begin
      if (read_start) begin
        read_stage_valid <= 1'b1;
        for (int q = 0; q < QUADRANTS; q++) begin
          read_pending[q] <= quadrant_needed(lock_stage_window, 2'(q));
        end
        alloc_buffer <= !alloc_buffer;
      end else if (read_stage_valid) begin
        read_pending <= read_pending & ~read_grant;
        if ((read_pending & ~read_grant) == '0) begin
          read_stage_valid <= 1'b0;
        end
      end
      return_valid <= {return_valid[RETURN_STAGES-2:0], read_valid & read_grant};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (read_start) begin
      read_stage_window <= lock_stage_window;
      read_buffer <= alloc_buffer;
    end
    return_high <= {return_high[RETURN_STAGES-2:0], read_high};
    return_buffer <= {return_buffer[RETURN_STAGES-2:0], {QUADRANTS{read_buffer}}};
  end

  // return registers, loaded three cycles after each grant
  logic                        select_load;
  logic [QUADRANTS-1:0]        returning;
  logic                        buffer_ready;

  assign returning = return_valid[RETURN_STAGES-1];
  assign buffer_ready = buffer_valid[eval_buffer] && buffer_arrived[eval_buffer] == '1;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_arrived <= '0;
      eval_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (read_start && alloc_buffer == 1'(b)) begin
          buffer_valid[b] <= 1'b1;
          for (int q = 0; q < QUADRANTS; q++) begin
            buffer_arrived[b][q] <= !quadrant_needed(lock_stage_window, 2'(q));
          end
        end else begin
          if (select_load && eval_buffer == 1'(b)) begin
            buffer_valid[b] <= 1'b0;
          end
          for (int q = 0; q < QUADRANTS; q++) begin
            if (returning[q] && return_buffer[RETURN_STAGES-1][q] == 1'(b)) begin
              buffer_arrived[b][q] <= 1'b1;
            end
          end
        end
      end
      if (select_load) begin
        eval_buffer <= !eval_buffer;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (read_start && alloc_buffer == 1'(b)) begin
        buffer_cell[b] <= lock_stage_cell;
      end
      for (int q = 0; q < QUADRANTS; q++) begin
        if (returning[q] && return_buffer[RETURN_STAGES-1][q] == 1'(b)) begin
          buffer_word[b][q] <= bank_read_data[{return_high[RETURN_STAGES-1][q], 2'(q)}];
        end
      end
    end
  end

  // neighborhood from the four tile words
  // cells are placed on a 4 x 4 grid by the low two bits of their
  // coordinates, on which the 3 x 3 neighborhood is a window that wraps
  cell_t                         center;
  logic [QUADRANTS-1:0][WORD_BITS-1:0] words;
  record_t [3:0][3:0]            grid;
  record_t [3:0][2:0]            grid_columns;
  record_t [2:0][2:0]            near;

  assign center = buffer_cell[eval_buffer];
  assign words = buffer_word[eval_buffer];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        grid[row][column] = word_record(words[{row[1], column[1]}], {row[0], column[0]});
      end
    end
    for (int row = 0; row < 4; row++) begin
      for (int c = 0; c < 3; c++) begin
        grid_columns[row][c] = grid[row][2'(center.x[1:0] + 2'(c + 3))];
      end
    end
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        near[r][c] = grid_columns[2'(center.y[1:0] + 2'(r + 3))][c];
      end
    end
  end

  // select stage
  logic select_advance;
  logic eval_load;

  assign select_load = buffer_ready && (!select_valid || select_advance);
  assign select_advance = eval_load;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (select_load) begin
      select_valid <= 1'b1;
    end else if (select_advance) begin
      select_valid <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (select_load) begin
      select_cell <= center;
      select_near <= near;
      for (int i = 0; i < 3; i++) begin
        select_x[i] <= center.x + 7'(i) - 7'd1;
        select_y[i] <= center.y + 7'(i) - 7'd1;
      end
    end
  end

  // evaluate: squared gaps and clear-table matches
  // squares are registered and summed in the next stage. A neighbor's gap to
  // the popped obstacle depends only on its row or its column, so three
  // squares per axis serve all eight candidates
  record_t                            center_record;
  cell_t                              obstacle;
  record_t [NEIGHBORS-1:0]            neighbor;
  logic [2:0][2:0]                    near_in_map;

  assign center_record = select_near[1][1];
  assign obstacle = center_record[13:0];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        near_in_map[r][c] = !(c == 0 && select_cell.x == 7'd0) && !(c == 2 && select_cell.x == 7'd127) && !(r == 0 && select_cell.y == 7'd0) && !(r == 2 && select_cell.y == 7'd127);
      end
    end
    for (int k = 0; k < NEIGHBORS; k++) begin
      neighbor[k] = select_near[neighbor_row(k)][neighbor_column(k)];
    end
  end

  logic eval_advance;
  logic write_free;

  assign write_free = !write_stage_valid && !push_set_valid[1];
  assign eval_advance = eval_valid && write_free;
  assign eval_load = select_valid && (!eval_valid || eval_advance);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
    end else if (eval_load) begin
      eval_valid <= 1'b1;
    end else if (eval_advance) begin
      eval_valid <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (eval_load) begin
      eval_cell <= select_cell;
      eval_center <= center_record;
      eval_center_cleared <= in_clear_table(clear_table, obstacle);
      for (int i = 0; i < 3; i++) begin
        eval_column_square[i] <= gap_square(select_x[i], obstacle.x);
        eval_row_square[i] <= gap_square(select_y[i], obstacle.y);
      end
      for (int k = 0; k < NEIGHBORS; k++) begin
        eval_neighbor[k] <= neighbor[k];
        eval_in_map[k] <= near_in_map[neighbor_row(k)][neighbor_column(k)];
        eval_current_square_x[k] <= gap_square(select_x[neighbor_column(k)], neighbor[k].x);
        eval_current_square_y[k] <= gap_square(select_y[neighbor_row(k)], neighbor[k].y);
        eval_neighbor_cleared[k] <= in_clear_table(clear_table, neighbor[k][13:0]);
      end
    end
  end

  // build writes and pushes
  logic                                raise_mode;
  logic                                lower_mode;
  cell_t                               eval_obstacle;
  record_t [2:0][2:0]                  new_record;
  logic [2:0][2:0]                     new_write;
  logic [NEIGHBORS-1:0]                new_push;
  logic [NEIGHBORS-1:0][BUCKET_BITS-1:0] new_bucket;

  assign eval_obstacle = eval_center[13:0];
  assign raise_mode = eval_center.state == STATE_RAISE || (eval_center.state == STATE_VALID && eval_center_cleared);
  assign lower_mode = eval_center.state == STATE_OBSTACLE || (eval_center.state == STATE_VALID && !eval_center_cleared);

  logic [NEIGHBORS-1:0][1:0]         neighbor_state;
  logic [NEIGHBORS-1:0]              neighbor_better;
  logic [NEIGHBORS-1:0][D2_BITS-1:0] d2_candidate;
  logic [NEIGHBORS-1:0][D2_BITS-1:0] d2_current;
  logic [NEIGHBORS-1:0][D2_BITS-1:0] d2_pushed;

  always_comb begin
    for (int k = 0; k < NEIGHBORS; k++) begin
      d2_candidate[k] = {1'b0, eval_column_square[neighbor_column(k)]} + {1'b0, eval_row_square[neighbor_row(k)]};
      d2_current[k] = {1'b0, eval_current_square_x[k]} + {1'b0, eval_current_square_y[k]};
      d2_pushed[k] = lower_mode ? d2_candidate[k] : d2_current[k];
    end
  end

  always_comb begin
    new_record = '0;
    new_write = '0;
    new_push = '0;
    new_bucket = '0;
    new_write[1][1] = raise_mode;
    for (int k = 0; k < NEIGHBORS; k++) begin
      neighbor_state[k] = eval_neighbor[k].state;
      neighbor_better[k] = neighbor_state[k] == STATE_NONE || candidate_less(d2_candidate[k], eval_obstacle, d2_current[k], eval_neighbor[k][13:0]);
      // a RAISE record can outlive the table entry of its obstacle, which may have been inserted
      // again since, so a neighbour is raised only while its obstacle is in the table
      if (eval_in_map[k] && raise_mode) begin
        if (neighbor_state[k] == STATE_VALID && eval_neighbor_cleared[k]) begin
          new_write[neighbor_row(k)][neighbor_column(k)] = 1'b1;
          new_record[neighbor_row(k)][neighbor_column(k)] = make_record(STATE_RAISE, eval_neighbor[k][13:0]);
          new_push[k] = 1'b1;
        end else if (neighbor_state[k] == STATE_VALID || neighbor_state[k] == STATE_OBSTACLE) begin
          new_push[k] = 1'b1;
          new_bucket[k] = bucket_of(d2_pushed[k]);
        end
      end
      // a neighbour that names a cleared obstacle is raised rather than overwritten, so that
      // every other neighbour offers it a candidate again when it pops
      if (eval_in_map[k] && lower_mode && neighbor_state[k] == STATE_VALID && eval_neighbor_cleared[k]) begin
        new_write[neighbor_row(k)][neighbor_column(k)] = 1'b1;
        new_record[neighbor_row(k)][neighbor_column(k)] = make_record(STATE_RAISE, eval_neighbor[k][13:0]);
        new_push[k] = 1'b1;
      end else if (eval_in_map[k] && lower_mode && (neighbor_state[k] == STATE_NONE || neighbor_state[k] == STATE_VALID) && neighbor_better[k]) begin
        new_write[neighbor_row(k)][neighbor_column(k)] = 1'b1;
        new_record[neighbor_row(k)][neighbor_column(k)] = make_record(STATE_VALID, eval_obstacle);
        new_push[k] = 1'b1;
        new_bucket[k] = bucket_of(d2_pushed[k]);
      end
    end
  end

  // back from the neighborhood to tile words, one record mask bit each
  record_t [3:0][2:0]                  row_record;
  logic [3:0][2:0]                     row_write;
  logic [QUADRANTS-1:0][WORD_BITS-1:0] build_data;
  logic [QUADRANTS-1:0][3:0]           build_mask;

  logic [3:0][1:0] source_row;
  logic [3:0][1:0] source_column;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      source_row[row] = 2'(row) - eval_cell.y[1:0] + 2'd1;
      for (int c = 0; c < 3; c++) begin
        row_record[row][c] = '0;
        row_write[row][c] = 1'b0;
        for (int r = 0; r < 3; r++) begin
          if (source_row[row] == 2'(r)) begin
            row_record[row][c] = new_record[r][c];
            row_write[row][c] = new_write[r][c];
          end
        end
      end
    end
    for (int column = 0; column < 4; column++) begin
      source_column[column] = 2'(column) - eval_cell.x[1:0] + 2'd1;
    end
    for (int q = 0; q < QUADRANTS; q++) begin
      for (int i = 0; i < 4; i++) begin
        build_data[q][16*i +: 16] = '0;
        build_mask[q][i] = 1'b0;
        for (int c = 0; c < 3; c++) begin
          if (source_column[{q[0], i[0]}] == 2'(c)) begin
            build_data[q][16*i +: 16] = row_record[{q[1], i[1]}][c];
            build_mask[q][i] = row_write[{q[1], i[1]}][c];
          end
        end
      end
    end
  end

  // write stage
  logic write_done;

  tile_t [QUADRANTS-1:0] write_tile;

  always_comb begin
    for (int q = 0; q < QUADRANTS; q++) begin
      write_tile[q] = quadrant_tile(write_stage_window, 2'(q));
      write_valid[q] = write_stage_valid && write_pending[q];
      write_high[q] = write_tile[q].x[1] ^ write_tile[q].y[1];
      write_addr[q] = address_of(write_tile[q]);
    end
  end

  assign write_data = write_stage_data;
  assign write_mask = write_stage_mask;
  assign write_done = write_stage_valid && (write_pending & ~write_grant) == '0;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage_valid <= 1'b0;
      write_pending <= '0;
      release_pending <= 1'b0;
    end else begin
      if (eval_advance) begin
        write_stage_valid <= 1'b1;
        for (int q = 0; q < QUADRANTS; q++) begin
          write_pending[q] <= build_mask[q] != '0;
        end
      end else if (write_done) begin
        write_stage_valid <= 1'b0;
        write_pending <= '0;
      end else begin
        write_pending <= write_pending & ~write_grant;
      end
      release_pending <= write_done;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (eval_advance) begin
      write_stage_window <= window_of_cell(eval_cell);
      write_stage_data <= build_data;
      write_stage_mask <= build_mask;
    end
  end

  // release, in lock order
  assign release_valid = release_pending;
  assign release_slot = oldest_slot;
  assign lane_retire = release_pending;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      oldest_slot <= '0;
    end else begin
      if (lock_taken && !release_pending) begin
        in_flight <= in_flight + 3'd1;
      end else if (release_pending && !lock_taken) begin
        in_flight <= in_flight - 3'd1;
      end
      if (release_pending) begin
        oldest_slot <= oldest_slot + 1'b1;
      end
    end
  end

  // pushes, one set per pop, sent one a cycle
  logic [2:0]       push_index;
  logic             push_set_done;
  logic             push_set_load;

  always_comb begin
    push_index = '0;
    for (int k = NEIGHBORS - 1; k >= 0; k--) begin
      if (push_set_flags[0][k]) begin
        push_index = 3'(k);
      end
    end
  end

  assign push_valid = push_set_valid[0];
  assign push_cell.x = push_set_cell[0].x + 7'(neighbor_column(int'(push_index))) - 7'd1;
  assign push_cell.y = push_set_cell[0].y + 7'(neighbor_row(int'(push_index))) - 7'd1;
  assign push_bucket = push_set_bucket[0][push_index];

  assign push_set_done = push_valid && push_ready && (push_set_flags[0] & ~(NEIGHBORS'(1) << push_index)) == '0;
  assign push_set_load = eval_advance && new_push != '0;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_set_valid <= '0;
      push_set_flags <= '0;
    end else begin
      if (push_valid && push_ready) begin
        push_set_flags[0][push_index] <= 1'b0;
      end
      if (push_set_done) begin
        push_set_valid[0] <= push_set_valid[1];
        push_set_flags[0] <= push_set_flags[1];
        push_set_valid[1] <= 1'b0;
      end
      if (push_set_load) begin
        if (!push_set_valid[0] || push_set_done) begin
          push_set_valid[0] <= 1'b1;
          push_set_flags[0] <= new_push;
        end else begin
          push_set_valid[1] <= 1'b1;
          push_set_flags[1] <= new_push;
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (push_set_done) begin
      push_set_cell[0] <= push_set_cell[1];
      push_set_bucket[0] <= push_set_bucket[1];
    end
    if (push_set_load) begin
      if (!push_set_valid[0] || push_set_done) begin
        push_set_cell[0] <= eval_cell;
        push_set_bucket[0] <= new_bucket;
      end else begin
        push_set_cell[1] <= eval_cell;
        push_set_bucket[1] <= new_bucket;
      end
    end
  end

  // activity
  assign lane_busy = hold_valid || lock_stage_valid || retry_valid != '0 || read_stage_valid || return_valid != '0 || buffer_valid != '0 || select_valid || eval_valid || write_stage_valid || release_pending || push_set_valid != '0 || in_flight != '0;

  // invariants
  assert property (@(posedge lane_clk) disable iff (!rst_n || !checks_enable)
    release_valid |-> $past(write_stage_valid && (write_pending & ~write_grant) == '0));
  assert property (@(posedge lane_clk) disable iff (!rst_n || !checks_enable)
    release_valid |-> write_pending == '0);
  assert property (@(posedge lane_clk) disable iff (!rst_n || !checks_enable)
    in_flight <= 3'd4);

  generate
    for (genvar q = 0; q < QUADRANTS; q++) begin : g_return_checks
      assert property (@(posedge lane_clk) disable iff (!rst_n || !checks_enable)
        returning[q] |-> buffer_valid[return_buffer[RETURN_STAGES-1][q]] && !buffer_arrived[return_buffer[RETURN_STAGES-1][q]][q]);
    end
  endgenerate

endmodule
