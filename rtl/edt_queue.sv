module edt_queue #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic           checks_enable,
  output logic [LANES-1:0]       pop_valid,
  output logic [LANES-1:0][13:0] pop_cell,
  input  logic [LANES-1:0]       pop_ready,
  input  logic [LANES-1:0]       lane_enable,

  input  logic [LANES-1:0]       lane_push_valid,
  input  logic [LANES-1:0][13:0] lane_push_cell,
  input  logic [LANES-1:0][6:0]  lane_push_bucket,
  output logic [LANES-1:0]       lane_push_ready,

  input  logic                   upd_push_valid,
  input  logic [13:0]            upd_push_cell,
  output logic                   upd_push_ready,

  input  logic [11:0]            high_mark,
  input  logic [11:0]            low_mark,

  output logic [11:0]            occupancy,
  output logic                   above_high,
  output logic                   overflow_pending,
  output logic                   queue_empty,
  output logic                   overflow_event,
  output logic                   map_nonempty,
  output logic                   sweep_active
);

  localparam int BANKS = 4;
  localparam int QUEUE_ENTRIES = BANKS * 512;
  localparam int GROUP_CELLS = 16;
  localparam int REQUESTERS = LANES + 2;
  localparam int UPDATE = LANES;
  localparam int SWEEP = LANES + 1;
  localparam int PUSH_CREDITS = 4;
  localparam int PREFETCH_DEPTH = 4;
  localparam int REQUESTER_BITS = $clog2(REQUESTERS);

  // requesters: lanes, update unit, sweep
  logic [REQUESTERS-1:0]       request_valid;
  logic [REQUESTERS-1:0][13:0] request_cell;
  logic [REQUESTERS-1:0][6:0]  request_bucket;
  logic [REQUESTERS-1:0]       request_ready;
  logic                        sweep_push_valid;
  logic [13:0]                 sweep_push_cell;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      request_valid[r] = lane_push_valid[r];
      request_cell[r] = lane_push_cell[r];
      request_bucket[r] = lane_push_bucket[r];
    end
    request_valid[UPDATE] = upd_push_valid;
    request_cell[UPDATE] = upd_push_cell;
    request_bucket[UPDATE] = '0;
    request_valid[SWEEP] = sweep_push_valid;
    request_cell[SWEEP] = sweep_push_cell;
    request_bucket[SWEEP] = '0;
  end

  assign lane_push_ready = request_ready[LANES-1:0];
  assign upd_push_ready = request_ready[UPDATE];

  // bank bookkeeping
  logic [1:0]                  bank_rotation;
  logic [REQUESTER_BITS-1:0]   requester_rotation;
  logic [BANKS-1:0][2:0]       push_credit;
  logic [BANKS-1:0][9:0]       reserved;
  logic [BANKS-1:0]            bank_open;
  logic                        queue_full;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = push_credit[b] != 0 && !reserved[b][9];
    end
  end

  // push distribution: the k-th valid requester in rotation order takes the k-th open bank in rotation order
  logic [BANKS-1:0][2:0]      bank_rank;
  logic [2:0]                 open_count;
  logic [REQUESTERS-1:0][3:0] requester_rank;
  logic [REQUESTERS-1:0]      requester_first;
  logic [BANKS-1:0]           bank_grant;
  logic [BANKS-1:0][REQUESTER_BITS-1:0] bank_source;
  logic [2:0]                 grant_count;
  logic                       overflow_accept;
  logic [REQUESTER_BITS-1:0]  overflow_source;

  always_comb begin
    int position;
    int other_position;
    for (int b = 0; b < BANKS; b++) begin
      bank_rank[b] = '0;
      for (int c = 0; c < BANKS; c++) begin
        if (bank_open[c] && 2'(c - int'(bank_rotation)) < 2'(b - int'(bank_rotation))) begin
          bank_rank[b] = bank_rank[b] + 1'b1;
        end
      end
    end
    open_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      open_count = open_count + 3'(bank_open[b]);
    end

    for (int r = 0; r < REQUESTERS; r++) begin
      requester_rank[r] = '0;
      position = r - int'(requester_rotation);
      if (position < 0) begin
        position = position + REQUESTERS;
      end
      for (int s = 0; s < REQUESTERS; s++) begin
        other_position = s - int'(requester_rotation);
        if (other_position < 0) begin
          other_position = other_position + REQUESTERS;
        end
        if (request_valid[s] && other_position < position) begin
          requester_rank[r] = requester_rank[r] + 1'b1;
        end
      end
      requester_first[r] = requester_rank[r] == 0;
      request_ready[r] = 4'(open_count) > requester_rank[r] || (queue_full && requester_first[r]);
    end

    bank_grant = '0;
    bank_source = '0;
    grant_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        if (request_valid[r] && bank_open[b] && requester_rank[r] == 4'(bank_rank[b])) begin
          bank_grant[b] = 1'b1;
          bank_source[b] = REQUESTER_BITS'(r);
        end
      end
      grant_count = grant_count + 3'(bank_grant[b]);
    end

    overflow_accept = 1'b0;
    overflow_source = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (queue_full && request_valid[r] && requester_first[r]) begin
        overflow_accept = 1'b1;
        overflow_source = REQUESTER_BITS'(r);
      end
    end
  end

  // registered pushes toward the banks
  logic [BANKS-1:0]       bank_push_valid;
  logic [BANKS-1:0][13:0] bank_push_cell;
  logic [BANKS-1:0][6:0]  bank_push_bucket;
  logic [BANKS-1:0]       bank_push_taken;
  logic [BANKS-1:0]       bank_slot_freed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_push_valid <= '0;
      bank_rotation <= '0;
      requester_rotation <= '0;
      for (int b = 0; b < BANKS; b++) begin
        push_credit[b] <= 3'(PUSH_CREDITS);
        reserved[b] <= '0;
      end
      queue_full <= 1'b0;
    end else begin
      bank_push_valid <= bank_grant;
      bank_rotation <= bank_rotation + grant_count[1:0];
      if (requester_rotation == REQUESTER_BITS'(REQUESTERS - 1)) begin
        requester_rotation <= '0;
      end else begin
        requester_rotation <= requester_rotation + 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        push_credit[b] <= push_credit[b] - 3'(bank_grant[b]) + 3'(bank_push_taken[b]);
        reserved[b] <= reserved[b] + 10'(bank_grant[b]) - 10'(bank_slot_freed[b]);
      end
      queue_full <= (reserved[0] + 10'(bank_grant[0]) - 10'(bank_slot_freed[0])) == 10'd512
                 && (reserved[1] + 10'(bank_grant[1]) - 10'(bank_slot_freed[1])) == 10'd512
                 && (reserved[2] + 10'(bank_grant[2]) - 10'(bank_slot_freed[2])) == 10'd512
                 && (reserved[3] + 10'(bank_grant[3]) - 10'(bank_slot_freed[3])) == 10'd512;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_push_cell[b] <= request_cell[bank_source[b]];
      bank_push_bucket[b] <= request_bucket[bank_source[b]];
    end
  end

  // banks and prefetch buffers
  logic [BANKS-1:0]       bank_out_valid;
  logic [BANKS-1:0][13:0] bank_out_cell;
  logic [BANKS-1:0][6:0]  bank_out_bucket;
  logic [BANKS-1:0]       bank_out_credit;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    edt_queue_bank #(
      .INPUT_DEPTH    (PUSH_CREDITS),
      .PREFETCH_DEPTH (PREFETCH_DEPTH)
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .checks_enable (checks_enable),
      .push_valid  (bank_push_valid[b]),
      .push_cell   (bank_push_cell[b]),
      .push_bucket (bank_push_bucket[b]),
      .push_taken  (bank_push_taken[b]),
      .out_credit  (bank_out_credit[b]),
      .out_valid   (bank_out_valid[b]),
      .out_cell    (bank_out_cell[b]),
      .out_bucket  (bank_out_bucket[b]),
      .slot_freed  (bank_slot_freed[b])
    );
  end

  logic [BANKS-1:0][PREFETCH_DEPTH-1:0][20:0] prefetch_entry;
  logic [BANKS-1:0][1:0]  prefetch_write_pointer;
  logic [BANKS-1:0][1:0]  prefetch_read_pointer;
  logic [BANKS-1:0][2:0]  prefetch_count;
  logic [BANKS-1:0]       prefetch_valid;
  logic [BANKS-1:0][6:0]  prefetch_bucket;
  logic [BANKS-1:0][13:0] prefetch_cell;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      prefetch_valid[b] = prefetch_count[b] != 0;
      {prefetch_bucket[b], prefetch_cell[b]} = prefetch_entry[b][prefetch_read_pointer[b]];
    end
  end

  // central arbiter: the two lowest of the four prefetch heads go to the first two ready lanes in rotation
  logic [1:0]       first_bank;
  logic [1:0]       second_bank;
  logic             first_valid;
  logic             second_valid;
  logic [BANKS-1:0] second_candidates;
  logic [LANES-1:0] first_lane;
  logic [LANES-1:0] second_lane;
  logic [$clog2(LANES)-1:0] lane_rotation;
  logic [$clog2(LANES)-1:0] last_lane;
  logic             deliver_first;
  logic             deliver_second;
  logic [LANES-1:0] pop_open;

  assign pop_open = pop_ready & lane_enable;

  function automatic logic [1:0] lower_of(input logic [1:0] first, input logic [1:0] second,
                                          input logic [BANKS-1:0] valid, input logic [BANKS-1:0][6:0] bucket);
    if (!valid[second]) begin
      return first;
    end
    if (!valid[first]) begin
      return second;
    end
    return bucket[second] < bucket[first] ? second : first;
  endfunction

  function automatic logic [1:0] lowest_of(input logic [BANKS-1:0] valid, input logic [BANKS-1:0][6:0] bucket);
    return lower_of(lower_of(2'd0, 2'd1, valid, bucket), lower_of(2'd2, 2'd3, valid, bucket), valid, bucket);
  endfunction

  always_comb begin
    int position;
    int first_position;
    int second_position;

    first_bank = lowest_of(prefetch_valid, prefetch_bucket);
    first_valid = |prefetch_valid;
    second_candidates = prefetch_valid;
    second_candidates[first_bank] = 1'b0;
    second_bank = lowest_of(second_candidates, prefetch_bucket);
    second_valid = |second_candidates;

    first_lane = '0;
    second_lane = '0;
    first_position = LANES;
    second_position = LANES;
    last_lane = lane_rotation;
    for (int l = 0; l < LANES; l++) begin
      position = l - int'(lane_rotation);
      if (position < 0) begin
        position = position + LANES;
      end
      if (pop_open[l] && position < first_position) begin
        second_position = first_position;
        first_position = position;
      end else if (pop_open[l] && position < second_position) begin
        second_position = position;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      position = l - int'(lane_rotation);
      if (position < 0) begin
        position = position + LANES;
      end
      if (position == first_position) begin
        first_lane[l] = 1'b1;
      end
      if (position == second_position) begin
        second_lane[l] = 1'b1;
      end
    end
    deliver_first = first_valid && first_position < LANES;
    deliver_second = second_valid && second_position < LANES;
    if (deliver_second) begin
      last_lane = ($clog2(LANES))'((int'(lane_rotation) + second_position) % LANES);
    end else if (deliver_first) begin
      last_lane = ($clog2(LANES))'((int'(lane_rotation) + first_position) % LANES);
    end
  end

  logic [BANKS-1:0] prefetch_take;

  always_comb begin
    prefetch_take = '0;
    if (deliver_first) begin
      prefetch_take[first_bank] = 1'b1;
    end
    if (deliver_second) begin
      prefetch_take[second_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write_pointer <= '0;
      prefetch_read_pointer <= '0;
      prefetch_count <= '0;
      bank_out_credit <= '0;
      pop_valid <= '0;
      lane_rotation <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_out_valid[b]) begin
          prefetch_write_pointer[b] <= prefetch_write_pointer[b] + 1'b1;
        end
        if (prefetch_take[b]) begin
          prefetch_read_pointer[b] <= prefetch_read_pointer[b] + 1'b1;
        end
        prefetch_count[b] <= prefetch_count[b] + 3'(bank_out_valid[b]) - 3'(prefetch_take[b]);
      end
      bank_out_credit <= prefetch_take;
      for (int l = 0; l < LANES; l++) begin
        if ((deliver_first && first_lane[l]) || (deliver_second && second_lane[l])) begin
          pop_valid[l] <= 1'b1;
        end else if (pop_ready[l]) begin
          pop_valid[l] <= 1'b0;
        end
      end
      if (deliver_first) begin
        if (last_lane == ($clog2(LANES))'(LANES - 1)) begin
          lane_rotation <= '0;
        end else begin
          lane_rotation <= last_lane + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_out_valid[b]) begin
        prefetch_entry[b][prefetch_write_pointer[b]] <= {bank_out_bucket[b], bank_out_cell[b]};
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (deliver_first && first_lane[l]) begin
        pop_cell[l] <= prefetch_cell[first_bank];
      end else if (deliver_second && second_lane[l]) begin
        pop_cell[l] <= prefetch_cell[second_bank];
      end
    end
  end

  // occupancy and marks
  logic [2:0]  pop_count;
  logic [11:0] occupancy_next;
  logic        at_or_below_low;
  logic        sweep_room;

  always_comb begin
    pop_count = '0;
    for (int l = 0; l < LANES; l++) begin
      pop_count = pop_count + 3'(pop_valid[l] && pop_ready[l]);
    end
  end

  assign occupancy_next = occupancy + 12'(grant_count) - 12'(pop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      above_high <= 1'b0;
      queue_empty <= 1'b1;
      at_or_below_low <= 1'b1;
      sweep_room <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      above_high <= occupancy >= high_mark;
      queue_empty <= grant_count == 0 && occupancy == 12'(pop_count);
      at_or_below_low <= occupancy <= low_mark;
      // a group starts only with room for its cells, because under a low mark above what the
      // queue holds its pushes would be diverted and mark the group again
      sweep_room <= occupancy <= low_mark && occupancy <= 12'(QUEUE_ENTRIES - GROUP_CELLS);
    end
  end

  // overflow map, one 4 x 4 group per bit, index {y[6:2], x[6:2]}
  logic [63:0][15:0] overflow_map;
  logic              overflow_write;
  logic [9:0]        overflow_group;
  logic [63:0]       word_nonzero;
  logic              map_any;

  always_comb begin
    for (int w = 0; w < 64; w++) begin
      word_nonzero[w] = |overflow_map[w];
    end
  end

  assign map_any = |word_nonzero;

  // sweep
  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_SCAN,
    SWEEP_EMIT
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic [5:0]   sweep_word;
  logic [9:0]   sweep_group;
  logic [3:0]   sweep_count;
  logic         sweep_take;
  logic [3:0]   sweep_bit;

  always_comb begin
    sweep_bit = '0;
    for (int i = 15; i >= 0; i--) begin
      if (overflow_map[sweep_word][i]) begin
        sweep_bit = 4'(i);
      end
    end
  end

  assign sweep_take = sweep_state == SWEEP_SCAN && word_nonzero[sweep_word] && sweep_room;
  assign sweep_push_valid = sweep_state == SWEEP_EMIT;
  assign sweep_push_cell = {sweep_group[9:5], sweep_count[3:2], sweep_group[4:0], sweep_count[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_map <= '0;
      overflow_write <= 1'b0;
      overflow_group <= '0;
      sweep_state <= SWEEP_IDLE;
      sweep_word <= '0;
      sweep_group <= '0;
      sweep_count <= '0;
      overflow_pending <= 1'b0;
      map_nonempty <= 1'b0;
    end else begin
      overflow_write <= overflow_accept;
      overflow_group <= {request_cell[overflow_source][13:9], request_cell[overflow_source][6:2]};
      if (sweep_take) begin
        overflow_map[sweep_word][sweep_bit] <= 1'b0;
      end
      if (overflow_write) begin
        overflow_map[overflow_group[9:4]][overflow_group[3:0]] <= 1'b1;
      end
      map_nonempty <= map_any;

      case (sweep_state)
        SWEEP_IDLE: begin
          if (map_any) begin
            sweep_state <= SWEEP_SCAN;
          end
        end
        SWEEP_SCAN: begin
          if (sweep_take) begin
            sweep_group <= {sweep_word, sweep_bit};
            sweep_count <= '0;
            sweep_state <= SWEEP_EMIT;
          end else if (!map_any && !overflow_write) begin
            sweep_state <= SWEEP_IDLE;
          end else if (!word_nonzero[sweep_word]) begin
            sweep_word <= sweep_word + 1'b1;
          end
        end
        SWEEP_EMIT: begin
          if (request_ready[SWEEP]) begin
            sweep_count <= sweep_count + 1'b1;
            if (sweep_count == 4'd15) begin
              sweep_state <= SWEEP_SCAN;
            end
          end
        end
        default: begin
          sweep_state <= SWEEP_IDLE;
        end
      endcase

      // once a push has been diverted, the hold stays on until the map is swept and the queue has drained
      if (overflow_accept) begin
        overflow_pending <= 1'b1;
      end else if (!map_any && !overflow_write && sweep_state == SWEEP_IDLE && at_or_below_low) begin
        overflow_pending <= 1'b0;
      end
    end
  end

  assign overflow_event = overflow_write;
  assign sweep_active = sweep_state != SWEEP_IDLE;

  // checks
  function automatic int entries_in_flight();
    int total;
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      total = total + int'(pop_valid[l]);
    end
    for (int b = 0; b < BANKS; b++) begin
      total = total + int'(bank_push_valid[b]) + int'(bank_out_valid[b]) + int'(prefetch_count[b]);
    end
    total = total + int'(gen_bank[0].u_bank.input_count) + 512 - $countones(gen_bank[0].u_bank.free);
    total = total + int'(gen_bank[1].u_bank.input_count) + 512 - $countones(gen_bank[1].u_bank.free);
    total = total + int'(gen_bank[2].u_bank.input_count) + 512 - $countones(gen_bank[2].u_bank.free);
    total = total + int'(gen_bank[3].u_bank.input_count) + 512 - $countones(gen_bank[3].u_bank.free);
    return total;
  endfunction

  // checked between edges because the count reads state inside the banks
  always @(negedge clk) begin
    if (rst_n && checks_enable) begin
      assert (int'(occupancy) == entries_in_flight())
        else $error("queue: occupancy %0d differs from the entries held (%0d)", occupancy, entries_in_flight());
    end
  end
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !(|(bank_grant & ~bank_open)))
    else $error("queue: push granted to a closed bank");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) overflow_accept |-> queue_full && grant_count == 0)
    else $error("queue: push diverted while the queue had room");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) map_any |-> overflow_pending)
    else $error("queue: overflow map set without the hold");

endmodule
