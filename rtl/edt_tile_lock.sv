module edt_tile_lock
  import edt_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                    checks_enable,
  input  logic    [LANES-1:0]                 lane_lock_valid,
  input  window_t [LANES-1:0]                 lane_lock_window,
  input  logic    [LANES-1:0][SLOT_BITS-1:0]  lane_lock_slot,
  output logic    [LANES-1:0]                 lane_lock_grant,
  input  logic    [LANES-1:0]                 lane_release_valid,
  input  logic    [LANES-1:0][SLOT_BITS-1:0]  lane_release_slot,

  input  logic                            update_lock_valid,
  input  window_t                         update_lock_window,
  output logic                            update_lock_grant,
  input  logic                            update_release
);

  localparam int POINTER_BITS = $clog2(LANES);

  logic    [LANES-1:0][SLOTS-1:0] held_valid;
  window_t [LANES-1:0][SLOTS-1:0] held_window;
  logic                           update_held_valid;
  window_t                        update_held_window;
  logic    [POINTER_BITS-1:0]     first_lane;

  logic [LANES-1:0] lane_held_conflict;
  logic [LANES-1:0] lane_update_conflict;
  logic [LANES-1:0] lane_request_conflict;
  logic             update_held_conflict;
  logic [LANES-1:0][POINTER_BITS-1:0] rank;

  // rank of each lane in this cycle's rotation, 0 is first
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (i >= int'(first_lane)) begin
        rank[i] = POINTER_BITS'(i - int'(first_lane));
      end else begin
        rank[i] = POINTER_BITS'(i + LANES - int'(first_lane));
      end
    end
  end

  // check against held windows
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_held_conflict[i] = update_held_valid && windows_overlap(lane_lock_window[i], update_held_window);
      for (int j = 0; j < LANES; j++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (held_valid[j][s] && windows_overlap(lane_lock_window[i], held_window[j][s])) begin
            lane_held_conflict[i] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    update_held_conflict = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (held_valid[j][s] && windows_overlap(update_lock_window, held_window[j][s])) begin
          update_held_conflict = 1'b1;
        end
      end
    end
  end

  // check against requests of the same cycle
  // a request loses to every overlapping request ranked before it, granted
  // or not, which keeps the check one level deep
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_update_conflict[i] = update_lock_valid && windows_overlap(lane_lock_window[i], update_lock_window);
      lane_request_conflict[i] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (j != i && lane_lock_valid[j] && rank[j] < rank[i] && windows_overlap(lane_lock_window[i], lane_lock_window[j])) begin
          lane_request_conflict[i] = 1'b1;
        end
      end
    end
  end

  assign update_lock_grant = update_lock_valid && !update_held_conflict;
  assign lane_lock_grant = lane_lock_valid & ~lane_held_conflict & ~lane_update_conflict & ~lane_request_conflict;

  // held windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
      update_held_valid <= 1'b0;
      first_lane <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (lane_lock_grant[i] && lane_lock_slot[i] == SLOT_BITS'(s)) begin
            held_valid[i][s] <= 1'b1;
          end else if (lane_release_valid[i] && lane_release_slot[i] == SLOT_BITS'(s)) begin
            held_valid[i][s] <= 1'b0;
          end
        end
      end
      if (update_lock_grant) begin
        update_held_valid <= 1'b1;
      end else if (update_release) begin
        update_held_valid <= 1'b0;
      end
      if (first_lane == POINTER_BITS'(LANES - 1)) begin
        first_lane <= '0;
      end else begin
        first_lane <= first_lane + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (lane_lock_grant[i] && lane_lock_slot[i] == SLOT_BITS'(s)) begin
          held_window[i][s] <= lane_lock_window[i];
        end
      end
    end
    if (update_lock_grant) begin
      update_held_window <= update_lock_window;
    end
  end

  // invariants
  generate
    for (genvar i = 0; i < LANES; i++) begin : g_lane_checks
      for (genvar j = 0; j < LANES; j++) begin : g_pair
        for (genvar s = 0; s < SLOTS; s++) begin : g_slot
          assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
            lane_lock_grant[i] && held_valid[j][s] |-> !windows_overlap(lane_lock_window[i], held_window[j][s]));
        end
        if (j > i) begin : g_same_cycle
          assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
            lane_lock_grant[i] && lane_lock_grant[j] |-> !windows_overlap(lane_lock_window[i], lane_lock_window[j]));
        end
      end
      assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
        lane_lock_grant[i] && update_lock_grant |-> !windows_overlap(lane_lock_window[i], update_lock_window));
      assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
        lane_lock_grant[i] && update_held_valid |-> !windows_overlap(lane_lock_window[i], update_held_window));
      assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
        lane_lock_grant[i] |-> !held_valid[i][lane_lock_slot[i]]);
      assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
        lane_release_valid[i] |-> held_valid[i][lane_release_slot[i]]);
    end
  endgenerate

  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
    update_lock_valid |-> !update_held_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
    update_release |-> update_held_valid);

endmodule
