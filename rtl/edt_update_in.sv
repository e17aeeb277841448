module edt_update_in
  import edt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                          checks_enable,
  input  logic                                  init_done,

  input  logic                                  upd_valid,
  output logic                                  upd_ready,
  input  logic [15:0]                           upd_data,
  input  logic                                  update_hold,

  output logic                                  upd_push_valid,
  output cell_t                                 upd_push_cell,
  input  logic                                  upd_push_ready,

  output logic                                  update_lock_valid,
  output window_t                               update_lock_window,
  input  logic                                  update_lock_grant,
  output logic                                  update_release,

  output logic                                  update_access_valid,
  output logic                                  update_access_write,
  output logic [BANK_BITS-1:0]                  update_access_bank,
  output logic [ADDR_BITS-1:0]                  update_access_addr,
  output logic [WORD_BITS-1:0]                  update_access_data,
  output logic [QUADRANTS-1:0]                  update_access_mask,
  input  logic                                  update_access_grant,
  input  logic [BANKS-1:0][WORD_BITS-1:0]       bank_read_data,

  output clear_entry_t [CLEAR_ENTRIES-1:0]      clear_table,
  output logic                                  update_idle,
  output logic                                  clear_table_empty
);

  localparam logic [1:0] OP_INSERT = 2'b01;
  localparam logic [1:0] OP_CLEAR = 2'b10;
  localparam int RETURN_WAIT = 2;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_LOCK,
    STEP_READ,
    STEP_WAIT,
    STEP_DECIDE,
    STEP_WRITE,
    STEP_RELEASE,
    STEP_PUSH
  } step_t;

  // command register
  logic       accept;
  logic       command_valid;
  logic       command_clear;
  cell_t      command_cell;
  logic       command_blocked;
  logic       command_done;
  logic       command_runnable;
  logic       command_taken;
  logic       table_full;
  logic [CLEAR_ENTRIES-1:0] table_valid;
  cell_t [CLEAR_ENTRIES-1:0] table_cell;
  logic [$clog2(CLEAR_ENTRIES)-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int i = CLEAR_ENTRIES - 1; i >= 0; i--) begin
      clear_table[i].valid = table_valid[i];
      clear_table[i].x = table_cell[i].x;
      clear_table[i].y = table_cell[i].y;
      if (!table_valid[i]) begin
        free_index = $clog2(CLEAR_ENTRIES)'(i);
      end
    end
  end

  assign table_full = table_valid == '1;
  assign accept = upd_valid && upd_ready;
  assign command_taken = accept && (upd_data[15:14] == OP_INSERT || upd_data[15:14] == OP_CLEAR);
  assign command_runnable = command_valid && (!command_blocked || (command_clear ? !table_full : !in_clear_table(clear_table, command_cell)));

  // upd_ready is a register, so it drops one cycle after update_hold rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      upd_ready <= 1'b0;
    end else begin
      if (command_taken) begin
        command_valid <= 1'b1;
      end else if (command_done) begin
        command_valid <= 1'b0;
      end
      upd_ready <= init_done && !update_hold && !(command_valid && !command_done) && !command_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      command_clear <= upd_data[15:14] == OP_CLEAR;
      command_cell <= upd_data[13:0];
    end
  end

  // one tile operation at a time, a command or a sweep step
  step_t                   step;
  logic                    step_sweep;
  logic                    sweep_turn;
  tile_t                   step_tile;
  logic [1:0]              wait_count;
  logic [WORD_BITS-1:0]    step_word;
  logic [WORD_BITS-1:0]    new_word;
  logic [QUADRANTS-1:0]    new_mask;
  logic [QUADRANTS-1:0]    push_flags;
  logic                    sweep_wanted;
  logic                    start_command;
  logic                    start_sweep;
  tile_t                   sweep_tile;
  logic [CLEAR_ENTRIES-1:0] sweep_seen;

  assign sweep_wanted = !clear_table_empty;
  assign start_command = step == STEP_IDLE && command_runnable && (!sweep_wanted || !sweep_turn);
  assign start_sweep = step == STEP_IDLE && sweep_wanted && !start_command;

  assign update_lock_valid = step == STEP_LOCK;
  assign update_lock_window = window_of_tile(step_tile);
  assign update_release = step == STEP_RELEASE;

  assign update_access_valid = step == STEP_READ || step == STEP_WRITE;
  assign update_access_write = step == STEP_WRITE;
  assign update_access_bank = bank_of(step_tile);
  assign update_access_addr = address_of(step_tile);
  assign update_access_data = new_word;
  assign update_access_mask = new_mask;

  // decision on the tile word
  logic [1:0]              command_index;
  logic [1:0]              command_state;
  record_t [3:0]           step_record;
  logic                    decide_block;
  logic                    decide_enter;
  logic [WORD_BITS-1:0]    decide_word;
  logic [QUADRANTS-1:0]    decide_mask;

  assign command_index = record_index(command_cell);
  assign command_state = step_record[command_index].state;

  assign step_record = step_word;

  always_comb begin
    decide_block = 1'b0;
    decide_enter = 1'b0;
    decide_word = '0;
    decide_mask = '0;
    if (step_sweep) begin
      for (int i = 0; i < 4; i++) begin
        if (step_record[i].state == STATE_VALID && in_clear_table(clear_table, step_record[i][13:0])) begin
          decide_word[16*i +: 16] = make_record(STATE_RAISE, step_record[i][13:0]);
          decide_mask[i] = 1'b1;
        end
      end
    end else if (!command_clear && command_state != STATE_OBSTACLE) begin
      if (in_clear_table(clear_table, command_cell)) begin
        decide_block = 1'b1;
      end else begin
        decide_word = {4{make_record(STATE_OBSTACLE, command_cell)}};
        decide_mask[command_index] = 1'b1;
      end
    end else if (command_clear && command_state == STATE_OBSTACLE) begin
      if (table_full) begin
        decide_block = 1'b1;
      end else begin
        decide_word = {4{make_record(STATE_RAISE, command_cell)}};
        decide_mask[command_index] = 1'b1;
        decide_enter = 1'b1;
      end
    end
  end

  assign command_done = step == STEP_DECIDE && !step_sweep && !decide_block;

  // pushes at bucket 0, one a cycle
  logic [1:0] push_index;

  always_comb begin
    push_index = '0;
    for (int i = 3; i >= 0; i--) begin
      if (push_flags[i]) begin
        push_index = 2'(i);
      end
    end
  end

  assign upd_push_valid = step == STEP_PUSH;
  assign upd_push_cell = {step_tile.y, push_index[1], step_tile.x, push_index[0]};

  // step sequence
  logic step_finish;

  assign step_finish = (step == STEP_RELEASE && push_flags == '0) || (step == STEP_PUSH && upd_push_ready && (push_flags & ~(4'b0001 << push_index)) == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      step_sweep <= 1'b0;
      sweep_turn <= 1'b0;
      command_blocked <= 1'b0;
      push_flags <= '0;
      wait_count <= '0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (start_command || start_sweep) begin
            step <= STEP_LOCK;
            step_sweep <= start_sweep;
            sweep_turn <= start_command;
          end
        end
        STEP_LOCK: begin
          if (update_lock_grant) begin
            step <= STEP_READ;
          end
        end
        STEP_READ: begin
          if (update_access_grant) begin
            step <= STEP_WAIT;
            wait_count <= '0;
          end
        end
        STEP_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 2'(RETURN_WAIT)) begin
            step <= STEP_DECIDE;
          end
        end
        STEP_DECIDE: begin
          push_flags <= decide_mask;
          if (!step_sweep) begin
            command_blocked <= decide_block;
          end
          if (decide_mask != '0) begin
            step <= STEP_WRITE;
          end else begin
            step <= STEP_RELEASE;
          end
        end
        STEP_WRITE: begin
          if (update_access_grant) begin
            step <= STEP_RELEASE;
          end
        end
        STEP_RELEASE: begin
          if (push_flags == '0) begin
            step <= STEP_IDLE;
          end else begin
            step <= STEP_PUSH;
          end
        end
        default: begin
          if (upd_push_ready) begin
            push_flags[push_index] <= 1'b0;
            if (step_finish) begin
              step <= STEP_IDLE;
            end
          end
        end
      endcase
    end
  end

  // tile and data of the step
  logic [BANK_BITS-1:0] return_bank;

  always_ff @(posedge clk) begin
    if (start_command) begin
      step_tile <= tile_of(command_cell);
    end else if (start_sweep) begin
      step_tile <= sweep_tile;
    end
    if (step == STEP_READ) begin
      return_bank <= update_access_bank;
    end
    if (step == STEP_WAIT && wait_count == 2'(RETURN_WAIT)) begin
      step_word <= bank_read_data[return_bank];
    end
    if (step == STEP_DECIDE) begin
      new_word <= decide_word;
      new_mask <= decide_mask;
    end
  end

  // clear table and sweep
  // an entry retires at the end of the first pass that began after it was
  // entered: a pass begins when the step for tile 0 starts, and marks every
  // entry valid at that moment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
      sweep_seen <= '0;
      sweep_tile <= '0;
    end else begin
      if (start_sweep && sweep_tile == '0) begin
        sweep_seen <= table_valid;
      end
      if (step_finish && step_sweep) begin
        sweep_tile <= sweep_tile + 1'b1;
        if (sweep_tile == '1) begin
          for (int i = 0; i < CLEAR_ENTRIES; i++) begin
            if (sweep_seen[i]) begin
              table_valid[i] <= 1'b0;
            end
          end
          sweep_seen <= '0;
        end
      end
      if (step == STEP_DECIDE && decide_enter) begin
        table_valid[free_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_DECIDE && decide_enter) begin
      table_cell[free_index] <= command_cell;
    end
  end

  assign clear_table_empty = table_valid == '0;
  assign update_idle = step == STEP_IDLE && !command_valid;

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
    update_release |-> $past(step == STEP_DECIDE && decide_mask == '0) || $past(step == STEP_WRITE && update_access_grant));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
    step == STEP_DECIDE && decide_enter |-> !table_full);

endmodule
