module benitoite_edt
  import edt_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        ctrl_phase,
  input  logic        rst_n,
  input  logic        ctrl_rst_n,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [31:0] upd_data,

  input  logic        pl_req_valid,
  output logic        pl_req_ready,
  input  logic [11:0] pl_req_tile,
  output logic        pl_rsp_valid,
  output logic [31:0] pl_rsp_cost,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic test_enable;
  logic ctrl_clk;
  logic core_rst_n;
  logic checks_enable;
  logic control_rst_n;

  assign test_enable = scan_en || scan_mode;

  edt_clock_gate u_ctrl_clock_gate (
    .clk_in      (clk),
    .enable      (ctrl_phase),
    .test_enable (test_enable),
    .clk_out     (ctrl_clk)
  );

  edt_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // assertions wait for the reset port, because a random power-up state can
  // leave the synchronized reset high for its first two edges
  assign checks_enable = rst_n && core_rst_n;

  edt_reset_sync u_ctrl_reset_sync (
    .clk       (ctrl_clk),
    .rst_in_n  (ctrl_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (control_rst_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // core copies of the control registers
  logic [LANES-1:0] lane_enable;
  logic [11:0]      high_mark;
  logic [11:0]      low_mark;
  logic [D2_BITS-1:0] curve_b1;
  logic [D2_BITS-1:0] curve_b2;
  logic [D2_BITS-1:0] curve_b3;
  logic [3:0][7:0]  curve_base;
  logic [3:0][7:0]  curve_slope;
  logic             map_read_start;
  logic [11:0]      map_read_tile;
  logic             map_read_done;
  logic [WORD_BITS-1:0] map_read_data;

  // queue
  logic [LANES-1:0]                 pop_valid;
  logic [LANES-1:0][CELL_BITS-1:0]  pop_cell;
  logic [LANES-1:0]                 pop_ready;
  logic [LANES-1:0]                 lane_push_valid;
  logic [LANES-1:0][CELL_BITS-1:0]  lane_push_cell;
  logic [LANES-1:0][BUCKET_BITS-1:0] lane_push_bucket;
  logic [LANES-1:0]                 lane_push_ready;
  logic                             upd_push_valid;
  cell_t                            upd_push_cell;
  logic                             upd_push_ready;
  logic [11:0]                      occupancy;
  logic                             above_high;
  logic                             overflow_pending;
  logic                             queue_empty;
  logic                             overflow_event;

  edt_queue #(
    .LANES (LANES)
  ) u_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .checks_enable    (checks_enable),
    .pop_valid        (pop_valid),
    .pop_cell         (pop_cell),
    .pop_ready        (pop_ready),
    .lane_enable      (lane_enable),
    .lane_push_valid  (lane_push_valid),
    .lane_push_cell   (lane_push_cell),
    .lane_push_bucket (lane_push_bucket),
    .lane_push_ready  (lane_push_ready),
    .upd_push_valid   (upd_push_valid),
    .upd_push_cell    (upd_push_cell),
    .upd_push_ready   (upd_push_ready),
    .high_mark        (high_mark),
    .low_mark         (low_mark),
    .occupancy        (occupancy),
    .above_high       (above_high),
    .overflow_pending (overflow_pending),
    .queue_empty      (queue_empty),
    .overflow_event   (overflow_event),
    .map_nonempty     (),
    .sweep_active     ()
  );

  // cell store
  logic                              init_done;
  logic [BANKS-1:0]                  bank_enable;
  logic [BANKS-1:0]                  bank_write;
  logic [BANKS-1:0][ADDR_BITS-1:0]   bank_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]   bank_data;
  logic [BANKS-1:0][3:0]             bank_mask;
  logic [BANKS-1:0][WORD_BITS-1:0]   bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    edt_bank_slice u_slice (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .addr      (bank_addr[b]),
      .data      (bank_data[b]),
      .mask      (bank_mask[b]),
      .read_data (bank_read_data[b])
    );
  end

  logic                                          planner_read_valid;
  logic [BANK_BITS-1:0]                          planner_read_bank;
  logic [ADDR_BITS-1:0]                          planner_read_addr;
  logic                                          update_access_valid;
  logic                                          update_access_write;
  logic [BANK_BITS-1:0]                          update_access_bank;
  logic [ADDR_BITS-1:0]                          update_access_addr;
  logic [WORD_BITS-1:0]                          update_access_data;
  logic [QUADRANTS-1:0]                          update_access_mask;
  logic                                          update_access_grant;
  logic [LANES-1:0][QUADRANTS-1:0]               lane_read_valid;
  logic [LANES-1:0][QUADRANTS-1:0]               lane_read_high;
  logic [LANES-1:0][QUADRANTS-1:0][ADDR_BITS-1:0] lane_read_addr;
  logic [LANES-1:0][QUADRANTS-1:0]               lane_read_grant;
  logic [LANES-1:0][QUADRANTS-1:0]               lane_write_valid;
  logic [LANES-1:0][QUADRANTS-1:0]               lane_write_high;
  logic [LANES-1:0][QUADRANTS-1:0][ADDR_BITS-1:0] lane_write_addr;
  logic [LANES-1:0][QUADRANTS-1:0][WORD_BITS-1:0] lane_write_data;
  logic [LANES-1:0][QUADRANTS-1:0][3:0]          lane_write_mask;
  logic [LANES-1:0][QUADRANTS-1:0]               lane_write_grant;

  edt_bank_xbar #(
    .LANES (LANES)
  ) u_bank_xbar (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .checks_enable       (checks_enable),
    .init_done           (init_done),
    .planner_read_valid  (planner_read_valid),
    .planner_read_bank   (planner_read_bank),
    .planner_read_addr   (planner_read_addr),
    .update_access_valid (update_access_valid),
    .update_access_write (update_access_write),
    .update_access_bank  (update_access_bank),
    .update_access_addr  (update_access_addr),
    .update_access_data  (update_access_data),
    .update_access_mask  (update_access_mask),
    .update_access_grant (update_access_grant),
    .lane_read_valid     (lane_read_valid),
    .lane_read_high      (lane_read_high),
    .lane_read_addr      (lane_read_addr),
    .lane_read_grant     (lane_read_grant),
    .lane_write_valid    (lane_write_valid),
    .lane_write_high     (lane_write_high),
    .lane_write_addr     (lane_write_addr),
    .lane_write_data     (lane_write_data),
    .lane_write_mask     (lane_write_mask),
    .lane_write_grant    (lane_write_grant),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_addr           (bank_addr),
    .bank_data           (bank_data),
    .bank_mask           (bank_mask)
  );

  // tile locks
  logic    [LANES-1:0]                lane_lock_valid;
  window_t [LANES-1:0]                lane_lock_window;
  logic    [LANES-1:0][SLOT_BITS-1:0] lane_lock_slot;
  logic    [LANES-1:0]                lane_lock_grant;
  logic    [LANES-1:0]                lane_release_valid;
  logic    [LANES-1:0][SLOT_BITS-1:0] lane_release_slot;
  logic                               update_lock_valid;
  window_t                            update_lock_window;
  logic                               update_lock_grant;
  logic                               update_release;

  edt_tile_lock #(
    .LANES (LANES)
  ) u_tile_lock (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .checks_enable      (checks_enable),
    .lane_lock_valid    (lane_lock_valid),
    .lane_lock_window   (lane_lock_window),
    .lane_lock_slot     (lane_lock_slot),
    .lane_lock_grant    (lane_lock_grant),
    .lane_release_valid (lane_release_valid),
    .lane_release_slot  (lane_release_slot),
    .update_lock_valid  (update_lock_valid),
    .update_lock_window (update_lock_window),
    .update_lock_grant  (update_lock_grant),
    .update_release     (update_release)
  );

  // update stream
  clear_entry_t [CLEAR_ENTRIES-1:0] clear_table;
  logic                             update_idle;
  logic                             clear_table_empty;

  edt_update_in u_update_in (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .checks_enable       (checks_enable),
    .init_done           (init_done),
    .upd_valid           (upd_valid),
    .upd_ready           (upd_ready),
    .upd_data            (upd_data[15:0]),
    .update_hold         (above_high || overflow_pending),
    .upd_push_valid      (upd_push_valid),
    .upd_push_cell       (upd_push_cell),
    .upd_push_ready      (upd_push_ready),
    .update_lock_valid   (update_lock_valid),
    .update_lock_window  (update_lock_window),
    .update_lock_grant   (update_lock_grant),
    .update_release      (update_release),
    .update_access_valid (update_access_valid),
    .update_access_write (update_access_write),
    .update_access_bank  (update_access_bank),
    .update_access_addr  (update_access_addr),
    .update_access_data  (update_access_data),
    .update_access_mask  (update_access_mask),
    .update_access_grant (update_access_grant),
    .bank_read_data      (bank_read_data),
    .clear_table         (clear_table),
    .update_idle         (update_idle),
    .clear_table_empty   (clear_table_empty)
  );

  // propagation lanes
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_retire;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    edt_lane u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .checks_enable  (checks_enable),
      .test_enable    (test_enable),
      .lane_enable    (lane_enable[l]),
      .lane_busy      (lane_busy[l]),
      .lane_retire    (lane_retire[l]),
      .pop_valid      (pop_valid[l]),
      .pop_cell       (pop_cell[l]),
      .pop_ready      (pop_ready[l]),
      .push_valid     (lane_push_valid[l]),
      .push_cell      (lane_push_cell[l]),
      .push_bucket    (lane_push_bucket[l]),
      .push_ready     (lane_push_ready[l]),
      .lock_valid     (lane_lock_valid[l]),
      .lock_window    (lane_lock_window[l]),
      .lock_slot      (lane_lock_slot[l]),
      .lock_grant     (lane_lock_grant[l]),
      .release_valid  (lane_release_valid[l]),
      .release_slot   (lane_release_slot[l]),
      .read_valid     (lane_read_valid[l]),
      .read_high      (lane_read_high[l]),
      .read_addr      (lane_read_addr[l]),
      .read_grant     (lane_read_grant[l]),
      .write_valid    (lane_write_valid[l]),
      .write_high     (lane_write_high[l]),
      .write_addr     (lane_write_addr[l]),
      .write_data     (lane_write_data[l]),
      .write_mask     (lane_write_mask[l]),
      .write_grant    (lane_write_grant[l]),
      .bank_read_data (bank_read_data),
      .clear_table    (clear_table)
    );
  end

  // planner port
  edt_planner_port u_planner_port (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .checks_enable      (checks_enable),
    .init_done          (init_done),
    .pl_req_valid       (pl_req_valid),
    .pl_req_ready       (pl_req_ready),
    .pl_req_tile        (pl_req_tile),
    .pl_rsp_valid       (pl_rsp_valid),
    .pl_rsp_cost        (pl_rsp_cost),
    .curve_b1           (curve_b1),
    .curve_b2           (curve_b2),
    .curve_b3           (curve_b3),
    .curve_base         (curve_base),
    .curve_slope        (curve_slope),
    .map_read_start     (map_read_start),
    .map_read_tile      (map_read_tile),
    .map_read_done      (map_read_done),
    .map_read_data      (map_read_data),
    .planner_read_valid (planner_read_valid),
    .planner_read_bank  (planner_read_bank),
    .planner_read_addr  (planner_read_addr),
    .bank_read_data     (bank_read_data)
  );

  // registers
  logic idle;

  assign idle = queue_empty && !overflow_pending && !(|lane_busy) && update_idle && clear_table_empty;

  edt_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ctrl_phase     (ctrl_phase),
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (control_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .lane_enable    (lane_enable),
    .high_mark      (high_mark),
    .low_mark       (low_mark),
    .curve_b1       (curve_b1),
    .curve_b2       (curve_b2),
    .curve_b3       (curve_b3),
    .curve_base     (curve_base),
    .curve_slope    (curve_slope),
    .map_read_start (map_read_start),
    .map_read_tile  (map_read_tile),
    .map_read_done  (map_read_done),
    .map_read_data  (map_read_data),
    .init_done      (init_done),
    .occupancy      (occupancy),
    .above_high     (above_high),
    .overflow_pending (overflow_pending),
    .sweep_active   (!clear_table_empty),
    .idle           (idle),
    .overflow_event (overflow_event),
    .lane_retire    (lane_retire)
  );

endmodule
