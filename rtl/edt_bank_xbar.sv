module edt_bank_xbar
  import edt_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                  checks_enable,
  output logic                                          init_done,

  input  logic                                          planner_read_valid,
  input  logic [BANK_BITS-1:0]                          planner_read_bank,
  input  logic [ADDR_BITS-1:0]                          planner_read_addr,

  input  logic                                          update_access_valid,
  input  logic                                          update_access_write,
  input  logic [BANK_BITS-1:0]                          update_access_bank,
  input  logic [ADDR_BITS-1:0]                          update_access_addr,
  input  logic [WORD_BITS-1:0]                          update_access_data,
  input  logic [QUADRANTS-1:0]                          update_access_mask,
  output logic                                          update_access_grant,

  input  logic [LANES-1:0][QUADRANTS-1:0]                 lane_read_valid,
  input  logic [LANES-1:0][QUADRANTS-1:0]                 lane_read_high,
  input  logic [LANES-1:0][QUADRANTS-1:0][ADDR_BITS-1:0]  lane_read_addr,
  output logic [LANES-1:0][QUADRANTS-1:0]                 lane_read_grant,

  input  logic [LANES-1:0][QUADRANTS-1:0]                 lane_write_valid,
  input  logic [LANES-1:0][QUADRANTS-1:0]                 lane_write_high,
  input  logic [LANES-1:0][QUADRANTS-1:0][ADDR_BITS-1:0]  lane_write_addr,
  input  logic [LANES-1:0][QUADRANTS-1:0][WORD_BITS-1:0]  lane_write_data,
  input  logic [LANES-1:0][QUADRANTS-1:0][3:0]            lane_write_mask,
  output logic [LANES-1:0][QUADRANTS-1:0]                 lane_write_grant,

  output logic [BANKS-1:0]                              bank_enable,
  output logic [BANKS-1:0]                              bank_write,
  output logic [BANKS-1:0][ADDR_BITS-1:0]               bank_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]               bank_data,
  output logic [BANKS-1:0][3:0]                         bank_mask
);

  localparam int POINTER_BITS = $clog2(LANES);

  // clearing sweep after reset
  logic                 init_active;
  logic [ADDR_BITS-1:0] init_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_addr <= init_addr + 1'b1;
      if (init_addr == ADDR_BITS'(WORDS - 1)) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // per bank arbitration
  logic [BANKS-1:0]                    planner_hit;
  logic [BANKS-1:0]                    update_hit;
  logic [BANKS-1:0][LANES-1:0]         write_request;
  logic [BANKS-1:0][LANES-1:0]         read_request;
  logic [BANKS-1:0][LANES-1:0]         write_won;
  logic [BANKS-1:0][LANES-1:0]         read_won;
  logic [BANKS-1:0]                    update_won;

  logic [BANKS-1:0][LANES-1:0]         write_waiting;
  logic [BANKS-1:0][LANES-1:0][LANES-1:0] write_older;
  logic [BANKS-1:0][LANES-1:0][LANES-1:0] write_older_now;
  logic [BANKS-1:0][POINTER_BITS-1:0]  read_first;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      planner_hit[b] = planner_read_valid && planner_read_bank == BANK_BITS'(b);
      update_hit[b] = update_access_valid && update_access_bank == BANK_BITS'(b);
      for (int l = 0; l < LANES; l++) begin
        write_request[b][l] = lane_write_valid[l][b % 4] && lane_write_high[l][b % 4] == (b >= 4);
        read_request[b][l] = lane_read_valid[l][b % 4] && lane_read_high[l][b % 4] == (b >= 4);
      end
    end
  end

  // writes go oldest first. A request that appears this cycle is younger than
  // every waiting one, and requests appearing together rank by lane number
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          if (i == j) begin
            write_older_now[b][i][j] = 1'b0;
          end else if (!write_waiting[b][i] && !write_waiting[b][j]) begin
            write_older_now[b][i][j] = i < j;
          end else if (!write_waiting[b][i]) begin
            write_older_now[b][i][j] = 1'b0;
          end else if (!write_waiting[b][j]) begin
            write_older_now[b][i][j] = 1'b1;
          end else begin
            write_older_now[b][i][j] = write_older[b][i][j];
          end
        end
      end
    end
  end

  logic [BANKS-1:0] lane_free;
  logic [BANKS-1:0] read_found;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lane_free[b] = !init_active && !planner_hit[b] && !update_hit[b];
      update_won[b] = !init_active && !planner_hit[b] && update_hit[b];
      for (int i = 0; i < LANES; i++) begin
        write_won[b][i] = lane_free[b] && write_request[b][i];
        for (int j = 0; j < LANES; j++) begin
          if (j != i && write_request[b][j] && !write_older_now[b][i][j]) begin
            write_won[b][i] = 1'b0;
          end
        end
      end
      read_won[b] = '0;
      read_found[b] = !lane_free[b] || (write_request[b] != '0);
      for (int k = 0; k < LANES; k++) begin
        for (int l = 0; l < LANES; l++) begin
          if ((l == int'(read_first[b]) + k || l == int'(read_first[b]) + k - LANES) && !read_found[b] && read_request[b][l]) begin
            read_won[b][l] = 1'b1;
            read_found[b] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= '0;
      write_older <= '0;
      read_first <= '0;
    end else begin
      write_waiting <= write_request & ~write_won;
      write_older <= write_older_now;
      for (int b = 0; b < BANKS; b++) begin
        for (int l = 0; l < LANES; l++) begin
          if (read_won[b][l]) begin
            read_first[b] <= (l == LANES - 1) ? '0 : POINTER_BITS'(l + 1);
          end
        end
      end
    end
  end

  // grants back to the requesters
  always_comb begin
    update_access_grant = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (update_won[b]) begin
        update_access_grant = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int q = 0; q < QUADRANTS; q++) begin
        lane_write_grant[l][q] = write_won[q][l] || write_won[q + 4][l];
        lane_read_grant[l][q] = read_won[q][l] || read_won[q + 4][l];
      end
    end
  end

  // bank request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= init_active || planner_hit[b] || update_hit[b] || (write_request[b] != '0) || (read_request[b] != '0);
        bank_write[b] <= init_active || (!planner_hit[b] && update_hit[b] && update_access_write) || (!planner_hit[b] && !update_hit[b] && (write_request[b] != '0));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (init_active) begin
        bank_addr[b] <= init_addr;
        bank_data[b] <= '0;
        bank_mask[b] <= '1;
      end else if (planner_hit[b]) begin
        bank_addr[b] <= planner_read_addr;
      end else if (update_hit[b]) begin
        bank_addr[b] <= update_access_addr;
        bank_data[b] <= update_access_data;
        bank_mask[b] <= update_access_mask;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          if (write_won[b][l]) begin
            bank_addr[b] <= lane_write_addr[l][b % 4];
            bank_data[b] <= lane_write_data[l][b % 4];
            bank_mask[b] <= lane_write_mask[l][b % 4];
          end
          if (read_won[b][l]) begin
            bank_addr[b] <= lane_read_addr[l][b % 4];
          end
        end
      end
    end
  end

  // invariants
  generate
    for (genvar b = 0; b < BANKS; b++) begin : g_bank_checks
      assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
        $onehot0({planner_hit[b] && !init_active, update_won[b], write_won[b], read_won[b]}));
      assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
        (write_request[b] != '0) && !init_active && !planner_hit[b] && !update_hit[b] |-> write_won[b] != '0);
      assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
        (read_request[b] != '0) && (write_request[b] == '0) && !init_active && !planner_hit[b] && !update_hit[b] |-> read_won[b] != '0);
    end
  endgenerate

  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable)
    init_active |-> !planner_read_valid && !update_access_valid && lane_read_valid == '0 && lane_write_valid == '0);

endmodule
