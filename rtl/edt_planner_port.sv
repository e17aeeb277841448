module edt_planner_port
  import edt_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                     checks_enable,
  input  logic                             init_done,

  input  logic                             pl_req_valid,
  output logic                             pl_req_ready,
  input  tile_t                            pl_req_tile,
  output logic                             pl_rsp_valid,
  output logic [31:0]                      pl_rsp_cost,

  input  logic [D2_BITS-1:0]               curve_b1,
  input  logic [D2_BITS-1:0]               curve_b2,
  input  logic [D2_BITS-1:0]               curve_b3,
  input  logic [3:0][7:0]                  curve_base,
  input  logic [3:0][7:0]                  curve_slope,

  input  logic                             map_read_start,
  input  tile_t                            map_read_tile,
  output logic                             map_read_done,
  output logic [WORD_BITS-1:0]             map_read_data,

  output logic                             planner_read_valid,
  output logic [BANK_BITS-1:0]             planner_read_bank,
  output logic [ADDR_BITS-1:0]             planner_read_addr,
  input  logic [BANKS-1:0][WORD_BITS-1:0]  bank_read_data
);

  // stage n is loaded by the edge n cycles after the accepting edge
  localparam int LAST_STAGE = 6;

  logic                               accept;
  logic [LAST_STAGE:0]                stage_valid;
  logic [LAST_STAGE:0]                stage_raw;
  tile_t [3:0]                        stage_tile;
  logic                               map_pending;
  tile_t                              map_tile;

  assign accept = pl_req_valid && pl_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_req_ready <= 1'b0;
    end else begin
      pl_req_ready <= init_done;
    end
  end

  // raw map reads take a cycle that has no planner request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_pending <= 1'b0;
      stage_valid <= '0;
      stage_raw <= '0;
    end else begin
      if (map_read_start) begin
        map_pending <= 1'b1;
      end else if (!accept && init_done) begin
        map_pending <= 1'b0;
      end
      stage_valid <= {stage_valid[LAST_STAGE-1:0], accept || (map_pending && init_done)};
      stage_raw <= {stage_raw[LAST_STAGE-1:0], !accept && map_pending && init_done};
    end
  end

  always_ff @(posedge clk) begin
    if (map_read_start) begin
      map_tile <= map_read_tile;
    end
    stage_tile <= {stage_tile[2:0], accept ? pl_req_tile : map_tile};
  end

  // bank request, granted in every cycle
  assign planner_read_valid = stage_valid[0];
  assign planner_read_bank = bank_of(stage_tile[0]);
  assign planner_read_addr = address_of(stage_tile[0]);

  // local copy of the curve
  // the copy in the register block sits far from this port, so the curve is
  // registered here first. Breakpoints, bases and slopes of one response are
  // all taken in the segment stage, so a curve change never mixes old and
  // new coefficients
  logic [3:0][D2_BITS-1:0] bound;
  logic [3:0][7:0]         base;
  logic [3:0][7:0]         slope;

  always_ff @(posedge clk) begin
    bound <= {curve_b3, curve_b2, curve_b1, {D2_BITS{1'b0}}};
    base <= curve_base;
    slope <= curve_slope;
  end

  // return register, as gaps from each record to its own cell
  logic [BANK_BITS-1:0]     return_bank;
  logic [WORD_BITS-1:0]     word;
  logic [3:0][7:0]          gap_x;
  logic [3:0][7:0]          gap_y;
  logic [3:0][1:0]          gap_state;

  assign word = bank_read_data[return_bank];

  always_ff @(posedge clk) begin
    return_bank <= bank_of(stage_tile[2]);
    if (stage_valid[3]) begin
      for (int i = 0; i < 4; i++) begin
        gap_x[i] <= {1'b0, stage_tile[3].x, i[0]} - {1'b0, word[16*i +: 7]};
        gap_y[i] <= {1'b0, stage_tile[3].y, i[1]} - {1'b0, word[16*i+7 +: 7]};
        gap_state[i] <= word[16*i+14 +: 2];
      end
    end
  end

  // raw read result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_read_done <= 1'b0;
    end else if (map_read_start) begin
      map_read_done <= 1'b0;
    end else if (stage_valid[3] && stage_raw[3] && !map_pending && stage_raw[2:0] == '0) begin
      map_read_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3] && stage_raw[3]) begin
      map_read_data <= word;
    end
  end

  // squared distance
  logic [3:0][D2_BITS-1:0] distance;
  logic [3:0][1:0]         distance_state;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      distance[i] <= {1'b0, signed_square(gap_x[i])} + {1'b0, signed_square(gap_y[i])};
      distance_state[i] <= gap_state[i];
    end
  end

  // curve segment
  // the offset saturates at 4095: from there on any slope of 1 or more
  // brings the cost to 0 (255 * 16 < 4095), so the product needs 12 bits
  logic [3:0][3:0][D2_BITS:0] offset;
  logic [3:0][3:0][11:0]      clamped;
  logic [3:0][1:0]            segment;
  logic [3:0][11:0]           segment_offset;
  logic [3:0][7:0]            segment_base;
  logic [3:0][7:0]            segment_slope;
  logic [3:0][1:0]            segment_state;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      segment[i] = 2'd0;
      for (int k = 0; k < 4; k++) begin
        offset[i][k] = {1'b0, distance[i]} - {1'b0, bound[k]};
        clamped[i][k] = (offset[i][k][D2_BITS-1:12] != '0) ? 12'hfff : offset[i][k][11:0];
        if (!offset[i][k][D2_BITS]) begin
          segment[i] = 2'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      segment_offset[i] <= clamped[i][segment[i]];
      segment_base[i] <= base[segment[i]];
      segment_slope[i] <= slope[segment[i]];
      segment_state[i] <= distance_state[i];
    end
  end

  // decay and response
  // base - floor(offset * slope / 16) is floor((16 * base + 15 - offset * slope) / 16),
  // which builds as one multiply-subtract
  logic [3:0][19:0] product;
  logic [3:0][20:0] remainder;
  logic [3:0][7:0]  cost;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = segment_offset[i] * segment_slope[i];
      remainder[i] = {9'd0, segment_base[i], 4'hf} - {1'b0, product[i]};
      case (segment_state[i])
        STATE_NONE: cost[i] = 8'd0;
        STATE_OBSTACLE: cost[i] = 8'd254;
        STATE_RAISE: cost[i] = 8'd255;
        default: cost[i] = remainder[i][20] ? 8'd0 : remainder[i][11:4];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_rsp_valid <= 1'b0;
    end else begin
      pl_rsp_valid <= stage_valid[LAST_STAGE] && !stage_raw[LAST_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    pl_rsp_cost <= cost;
  end

  // seven edges from the accepting edge to the one that raises pl_rsp_valid,
  // so the response is sampled eight edges after the request, unless a reset
  // fell in between
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
    pl_rsp_valid |-> $past(accept, 8));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
    $past(accept, 8) && $past(rst_n, 7) && $past(rst_n, 6) && $past(rst_n, 5) && $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1) |-> pl_rsp_valid);

endmodule
