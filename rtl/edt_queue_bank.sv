module edt_queue_bank #(
  parameter int INPUT_DEPTH = 4,
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic checks_enable,
  input  logic        push_valid,
  input  logic [13:0] push_cell,
  input  logic [6:0]  push_bucket,
  output logic        push_taken,

  input  logic        out_credit,
  output logic        out_valid,
  output logic [13:0] out_cell,
  output logic [6:0]  out_bucket,
  output logic        slot_freed
);

  localparam int BUCKETS = 128;
  localparam int SLOTS = 512;
  localparam int INPUT_POINTER = $clog2(INPUT_DEPTH);

  // input fifo, shifting so that its head is a register
  logic [INPUT_DEPTH-1:0][20:0] input_entry;
  logic [INPUT_POINTER:0]       input_count;
  logic                         input_valid;
  logic [13:0]                  input_cell;
  logic [6:0]                   input_bucket;

  assign input_valid = input_count != 0;
  assign {input_bucket, input_cell} = input_entry[0];

  // bucket lists and free slots
  logic [BUCKETS-1:0][8:0] head;
  logic [BUCKETS-1:0]      nonempty;
  logic [SLOTS-1:0]        free;
  logic [8:0]              free_slot;
  logic                    free_any;

  // registered candidate
  logic       candidate_valid;
  logic [6:0] candidate_bucket;
  logic [$clog2(PREFETCH_DEPTH):0] credit;

  // pop pipeline
  logic        read_valid;
  logic [6:0]  read_bucket;
  logic [8:0]  read_slot;
  logic [31:0] read_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] captured;
  // verilator lint_on UNUSEDSIGNAL
  logic        captured_valid;
  logic [6:0]  captured_bucket;
  logic [8:0]  captured_slot;

  logic       input_busy;
  logic       push_accept;
  logic       launch;
  logic       update;
  logic [8:0] update_link;
  logic       update_last;

  // a list is busy from the launch of its pop until the popped link is written back, and the head
  // registers have one write port, so a push also waits for any pop that is written back
  assign input_busy = (read_valid && read_bucket == input_bucket) || (captured_valid && captured_bucket == input_bucket);
  assign push_accept = input_valid && !input_busy && !update && free_any;
  assign launch = candidate_valid && credit != 0 && !(push_accept && input_bucket == candidate_bucket);

  assign update = captured_valid;
  assign update_link = captured[22:14];
  assign update_last = captured[23];

  // macro, port a pushes and port b pops
  edt_sram_tp512x32 u_sram (
    .clk     (clk),
    .wr_en   (push_accept),
    .wr_addr (free_slot),
    .wr_data ({8'd0, !nonempty[input_bucket], head[input_bucket], input_cell}),
    .rd_en   (launch),
    .rd_addr (head[candidate_bucket]),
    .rd_data (read_data)
  );

  // next state of lists, slots and candidate
  logic [BUCKETS-1:0] nonempty_next;
  logic [BUCKETS-1:0] busy_next;
  logic [SLOTS-1:0]   free_next;
  logic               free_search_found;
  logic [8:0]         free_search;
  logic               candidate_search_found;
  logic [6:0]         candidate_search;

  always_comb begin
    nonempty_next = nonempty;
    busy_next = '0;
    free_next = free;
    if (update) begin
      nonempty_next[captured_bucket] = !update_last;
      free_next[captured_slot] = 1'b1;
    end
    if (push_accept) begin
      nonempty_next[input_bucket] = 1'b1;
      free_next[free_slot] = 1'b0;
    end
    if (launch) begin
      busy_next[candidate_bucket] = 1'b1;
    end
    if (read_valid) begin
      busy_next[read_bucket] = 1'b1;
    end
  end

  edt_lowest_set #(
    .WIDTH (SLOTS)
  ) u_free_search (
    .bits  (free_next),
    .found (free_search_found),
    .index (free_search)
  );

  edt_lowest_set #(
    .WIDTH (BUCKETS)
  ) u_candidate_search (
    .bits  (nonempty_next & ~busy_next),
    .found (candidate_search_found),
    .index (candidate_search)
  );

  // list state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonempty <= '0;
      free <= '1;
      free_slot <= '0;
      free_any <= 1'b1;
      candidate_valid <= 1'b0;
      candidate_bucket <= '0;
    end else begin
      nonempty <= nonempty_next;
      free <= free_next;
      free_slot <= free_search;
      free_any <= free_search_found;
      candidate_valid <= candidate_search_found;
      candidate_bucket <= candidate_search;
    end
  end

  always_ff @(posedge clk) begin
    if (update && !update_last) begin
      head[captured_bucket] <= update_link;
    end else if (push_accept) begin
      head[input_bucket] <= free_slot;
    end
  end

  // input fifo
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
      push_taken <= 1'b0;
    end else begin
      input_count <= input_count + (INPUT_POINTER + 1)'(push_valid) - (INPUT_POINTER + 1)'(push_accept);
      push_taken <= push_accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      if (push_valid && (INPUT_POINTER + 1)'(i) == input_count - (INPUT_POINTER + 1)'(push_accept)) begin
        input_entry[i] <= {push_bucket, push_cell};
      end else if (push_accept && i < INPUT_DEPTH - 1) begin
        input_entry[i] <= input_entry[i + 1];
      end
    end
  end

  // pop pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= ($clog2(PREFETCH_DEPTH) + 1)'(PREFETCH_DEPTH);
      read_valid <= 1'b0;
      captured_valid <= 1'b0;
      out_valid <= 1'b0;
      slot_freed <= 1'b0;
    end else begin
      credit <= credit - ($clog2(PREFETCH_DEPTH) + 1)'(launch) + ($clog2(PREFETCH_DEPTH) + 1)'(out_credit);
      read_valid <= launch;
      captured_valid <= read_valid;
      out_valid <= update;
      slot_freed <= update;
    end
  end

  always_ff @(posedge clk) begin
    read_bucket <= candidate_bucket;
    read_slot <= head[candidate_bucket];
    captured_bucket <= read_bucket;
    captured_slot <= read_slot;
    out_cell <= captured[13:0];
    out_bucket <= captured_bucket;
  end

  // the macro output goes straight into this register because its clock to output delay leaves no time for logic
  always_ff @(posedge clk) begin
    captured <= read_data;
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) push_accept |-> free[free_slot])
    else $error("queue bank: push into a slot that is not free");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) launch |-> !free[head[candidate_bucket]] && nonempty[candidate_bucket]
                                                       && !(read_valid && read_bucket == candidate_bucket) && !(captured_valid && captured_bucket == candidate_bucket))
    else $error("queue bank: pop of a free slot or of an empty or busy list");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) update |-> !free[captured_slot])
    else $error("queue bank: popped slot already free");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) update && !update_last |-> !free[update_link])
    else $error("queue bank: list links to a free slot");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) push_valid |-> input_count < (INPUT_POINTER + 1)'(INPUT_DEPTH))
    else $error("queue bank: push without credit");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) out_credit |-> credit < ($clog2(PREFETCH_DEPTH) + 1)'(PREFETCH_DEPTH))
    else $error("queue bank: credit returned twice");

endmodule
