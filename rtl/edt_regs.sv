module edt_regs #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ctrl_phase,
  input  logic                   ctrl_clk,
  input  logic                   ctrl_rst_n,

  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   irq,

  output logic [LANES-1:0]       lane_enable,
  output logic [11:0]            high_mark,
  output logic [11:0]            low_mark,
  output logic [14:0]            curve_b1,
  output logic [14:0]            curve_b2,
  output logic [14:0]            curve_b3,
  output logic [3:0][7:0]        curve_base,
  output logic [3:0][7:0]        curve_slope,

  output logic                   map_read_start,
  output logic [11:0]            map_read_tile,
  input  logic                   map_read_done,
  input  logic [63:0]            map_read_data,

  input  logic                   init_done,
  input  logic [11:0]            occupancy,
  input  logic                   above_high,
  input  logic                   overflow_pending,
  input  logic                   sweep_active,
  input  logic                   idle,
  input  logic                   overflow_event,
  input  logic [LANES-1:0]       lane_retire
);

  // word offsets
  localparam logic [9:0] ID             = 10'h000;
  localparam logic [9:0] CTRL           = 10'h001;
  localparam logic [9:0] STATUS         = 10'h002;
  localparam logic [9:0] COMMIT         = 10'h003;
  localparam logic [9:0] MARKS          = 10'h004;
  localparam logic [9:0] IRQ_STATUS     = 10'h005;
  localparam logic [9:0] IRQ_ENABLE     = 10'h006;
  localparam logic [9:0] CURVE_B1       = 10'h008;
  localparam logic [9:0] CURVE_B2       = 10'h009;
  localparam logic [9:0] CURVE_B3       = 10'h00A;
  localparam logic [9:0] CURVE_SEG0     = 10'h00C;
  localparam logic [9:0] CURVE_SEG3     = 10'h00F;
  localparam logic [9:0] MAP_ADDR       = 10'h010;
  localparam logic [9:0] MAP_DATA_LO    = 10'h011;
  localparam logic [9:0] MAP_DATA_HI    = 10'h012;
  localparam logic [9:0] OVERFLOW_COUNT = 10'h014;
  localparam logic [9:0] CYCLES_LO      = 10'h018;
  localparam logic [9:0] CYCLES_HI      = 10'h019;
  localparam logic [9:0] POPS_FIRST     = 10'h020;
  localparam logic [9:0] POPS_LAST      = 10'h027;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // reset values
  localparam logic [31:0] ID_VALUE      = {24'hED7B02, 8'(LANES)};
  localparam logic [4:0]  CTRL_RESET    = 5'h1F;
  localparam logic [11:0] HIGH_RESET    = 12'd1536;
  localparam logic [11:0] LOW_RESET     = 12'd1024;
  localparam logic [14:0] B1_RESET      = 15'd2;
  localparam logic [14:0] B2_RESET      = 15'd9;
  localparam logic [14:0] B3_RESET      = 15'd100;
  localparam logic [3:0][7:0] BASE_RESET  = {8'd60, 8'd160, 8'd200, 8'd253};
  localparam logic [3:0][7:0] SLOPE_RESET = {8'd1, 8'd16, 8'd64, 8'd0};

  function automatic logic [31:0] masked(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8 * i +: 8] = strobe[i] ? data[8 * i +: 8] : old_value[8 * i +: 8];
    end
    return result;
  endfunction

  function automatic logic needs_core(input logic [9:0] word, input logic write);
    if (write) begin
      return word == COMMIT || word == MAP_ADDR;
    end
    return word == MAP_ADDR || word == MAP_DATA_LO || word == MAP_DATA_HI || word == OVERFLOW_COUNT
        || word == CYCLES_LO || word == CYCLES_HI || (word >= POPS_FIRST && word <= POPS_LAST);
  endfunction

  function automatic logic read_only(input logic [9:0] word);
    return word == ID || word == STATUS || word == MAP_DATA_LO || word == MAP_DATA_HI || word == OVERFLOW_COUNT
        || word == CYCLES_LO || word == CYCLES_HI || (word >= POPS_FIRST && word <= POPS_LAST);
  endfunction

  function automatic logic mapped(input logic [9:0] word);
    return word <= IRQ_ENABLE || (word >= CURVE_B1 && word <= CURVE_B3) || (word >= CURVE_SEG0 && word <= CURVE_SEG3)
        || (word >= MAP_ADDR && word <= MAP_DATA_HI) || word == OVERFLOW_COUNT || word == CYCLES_LO || word == CYCLES_HI
        || (word >= POPS_FIRST && word <= POPS_LAST);
  endfunction

  // control domain: registers written over AXI
  logic                  ctrl_running;
  logic                  core_in_reset;
  logic [4:0]            control;
  logic [11:0]           shadow_high;
  logic [11:0]           shadow_low;
  logic [14:0]           shadow_b1;
  logic [14:0]           shadow_b2;
  logic [14:0]           shadow_b3;
  logic [3:0][7:0]       shadow_base;
  logic [3:0][7:0]       shadow_slope;
  logic [3:0]            irq_status;
  logic [3:0]            irq_enable;
  logic [11:0]           map_tile;
  logic                  commit_request;
  logic                  snapshot_request;
  logic                  map_request;

  // core domain
  logic                  ctrl_in_reset;
  logic [3:0]            event_pending;
  logic [63:0]           map_word;
  logic                  map_done;
  logic [63:0]           cycle_count;
  logic [31:0]           overflow_count;
  logic [LANES-1:0][31:0] pop_count;
  logic [63:0]           cycle_snapshot;
  logic [31:0]           overflow_snapshot;
  logic [LANES-1:0][31:0] pop_snapshot;
  logic                  above_high_before;
  logic                  idle_before;
  logic                  overflow_before;

  // write channel
  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        write_refused;
  logic        core_unavailable;
  logic        map_busy;

  assign s_axi_awready = ctrl_running && !write_address_held;
  assign s_axi_wready = ctrl_running && !write_data_held;
  assign write_now = write_address_held && write_data_held && !s_axi_bvalid;
  assign core_unavailable = core_in_reset || !init_done;
  assign write_refused = !mapped(write_word) || read_only(write_word) || (core_unavailable && needs_core(write_word, 1'b1))
      || (write_word == MAP_ADDR && map_busy);

  // the core's state is sampled at every control edge, also during a control
  // reset, so the first access after that reset sees it as it is
  always_ff @(posedge ctrl_clk) begin
    core_in_reset <= !rst_n;
  end

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      ctrl_running <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_strobe <= '0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      ctrl_running <= 1'b1;
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held <= 1'b1;
        write_word <= s_axi_awaddr[11:2];
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held <= 1'b1;
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
      if (write_now) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= !mapped(write_word) ? DECERR : write_refused ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // register file
  logic write_accepted;
  logic [4:0]  control_written;
  logic [11:0] high_written;
  logic [11:0] low_written;

  assign write_accepted = write_now && !write_refused;
  assign control_written = 5'(masked({27'd0, control}, write_data, write_strobe));
  assign high_written = 12'(masked({20'd0, shadow_high}, write_data, write_strobe));
  assign low_written = 12'(masked({20'd0, shadow_low}, write_data >> 16, write_strobe >> 2));

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      control <= CTRL_RESET;
      shadow_high <= HIGH_RESET;
      shadow_low <= LOW_RESET;
      shadow_b1 <= B1_RESET;
      shadow_b2 <= B2_RESET;
      shadow_b3 <= B3_RESET;
      shadow_base <= BASE_RESET;
      shadow_slope <= SLOPE_RESET;
      irq_status <= '0;
      irq_enable <= '0;
      map_tile <= '0;
      commit_request <= 1'b0;
      snapshot_request <= 1'b0;
      map_request <= 1'b0;
      map_busy <= 1'b0;
      irq <= 1'b0;
    end else begin
      commit_request <= 1'b0;
      snapshot_request <= 1'b0;
      map_request <= 1'b0;

      // raw read in progress from the accepted write until its word is held
      if (core_unavailable || (!map_request && map_done)) begin
        map_busy <= 1'b0;
      end

      // events arrive through the core domain hold bits, one control cycle each
      irq_status <= irq_status | event_pending;

      if (write_accepted) begin
        case (write_word)
          CTRL: begin
            control <= control_written;
          end
          COMMIT: begin
            commit_request <= write_strobe[0] && write_data[0];
            snapshot_request <= write_strobe[0] && write_data[1];
          end
          MARKS: begin
            shadow_high <= high_written;
            shadow_low <= low_written;
          end
          IRQ_STATUS: begin
            if (write_strobe[0]) begin
              irq_status <= (irq_status & ~write_data[3:0]) | event_pending;
            end
          end
          IRQ_ENABLE: begin
            if (write_strobe[0]) begin
              irq_enable <= write_data[3:0];
            end
          end
          CURVE_B1: begin
            shadow_b1 <= 15'(masked({17'd0, shadow_b1}, write_data, write_strobe));
          end
          CURVE_B2: begin
            shadow_b2 <= 15'(masked({17'd0, shadow_b2}, write_data, write_strobe));
          end
          CURVE_B3: begin
            shadow_b3 <= 15'(masked({17'd0, shadow_b3}, write_data, write_strobe));
          end
          MAP_ADDR: begin
            map_tile <= 12'(masked({20'd0, map_tile}, write_data, write_strobe));
            map_request <= 1'b1;
            map_busy <= 1'b1;
          end
          default: begin
            if (write_word >= CURVE_SEG0 && write_word <= CURVE_SEG3) begin
              if (write_strobe[0]) begin
                shadow_base[write_word[1:0]] <= write_data[7:0];
              end
              if (write_strobe[1]) begin
                shadow_slope[write_word[1:0]] <= write_data[15:8];
              end
            end
          end
        endcase
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  // read channel
  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign read_word = s_axi_araddr[11:2];
  assign s_axi_arready = ctrl_running && !s_axi_rvalid;

  always_comb begin
    read_value = '0;
    case (read_word)
      ID:             read_value = ID_VALUE;
      CTRL:           read_value = {27'd0, control};
      STATUS:         read_value = {4'd0, occupancy, 9'd0, map_done, idle_before, sweep_active, overflow_pending, above_high, init_done, core_in_reset};
      MARKS:          read_value = {4'd0, shadow_low, 4'd0, shadow_high};
      IRQ_STATUS:     read_value = {28'd0, irq_status};
      IRQ_ENABLE:     read_value = {28'd0, irq_enable};
      CURVE_B1:       read_value = {17'd0, shadow_b1};
      CURVE_B2:       read_value = {17'd0, shadow_b2};
      CURVE_B3:       read_value = {17'd0, shadow_b3};
      MAP_ADDR:       read_value = {20'd0, map_tile};
      MAP_DATA_LO:    read_value = map_word[31:0];
      MAP_DATA_HI:    read_value = map_word[63:32];
      OVERFLOW_COUNT: read_value = overflow_snapshot;
      CYCLES_LO:      read_value = cycle_snapshot[31:0];
      CYCLES_HI:      read_value = cycle_snapshot[63:32];
      default: begin
        if (read_word >= CURVE_SEG0 && read_word <= CURVE_SEG3) begin
          read_value = {16'd0, shadow_slope[read_word[1:0]], shadow_base[read_word[1:0]]};
        end
        for (int l = 0; l < LANES; l++) begin
          if (read_word == POPS_FIRST + 10'(l)) begin
            read_value = pop_snapshot[l];
          end
        end
      end
    endcase
  end

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_rvalid <= 1'b1;
        if (!mapped(read_word)) begin
          s_axi_rdata <= '0;
          s_axi_rresp <= DECERR;
        end else if ((core_unavailable && needs_core(read_word, 1'b0)) || read_word == COMMIT) begin
          s_axi_rdata <= '0;
          s_axi_rresp <= SLVERR;
        end else begin
          s_axi_rdata <= read_value;
          s_axi_rresp <= OKAY;
        end
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // core domain: a request register of the control domain is high for two clk cycles, and the
  // one with ctrl_phase high is taken, so each request acts at exactly one clk edge
  logic commit_load;
  logic snapshot_load;

  assign commit_load = commit_request && ctrl_phase;
  assign snapshot_load = snapshot_request && ctrl_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= CTRL_RESET[LANES-1:0];
      high_mark <= HIGH_RESET;
      low_mark <= LOW_RESET;
      curve_b1 <= B1_RESET;
      curve_b2 <= B2_RESET;
      curve_b3 <= B3_RESET;
      curve_base <= BASE_RESET;
      curve_slope <= SLOPE_RESET;
    end else if (commit_load) begin
      lane_enable <= control[LANES-1:0];
      high_mark <= shadow_high;
      low_mark <= shadow_low;
      curve_b1 <= shadow_b1;
      curve_b2 <= shadow_b2;
      curve_b3 <= shadow_b3;
      curve_base <= shadow_base;
      curve_slope <= shadow_slope;
    end
  end

  // raw map read
  logic map_waiting;

  // the port keeps its done flag high after a read and finishes a read in flight at a control
  // reset, so only a read started since the last control reset may set map_done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_read_start <= 1'b0;
      map_waiting <= 1'b0;
      map_done <= 1'b0;
      map_word <= '0;
    end else begin
      map_read_start <= map_request && ctrl_phase;
      if (map_request && ctrl_phase) begin
        map_waiting <= 1'b1;
        map_done <= 1'b0;
      end else if (ctrl_in_reset) begin
        map_waiting <= 1'b0;
        map_done <= 1'b0;
      end else if (map_waiting && map_read_done && !map_read_start) begin
        // the port still shows the previous read as done in the start cycle
        map_waiting <= 1'b0;
        map_done <= 1'b1;
        map_word <= map_read_data;
      end
    end
  end

  assign map_read_tile = map_tile;

  // counters and snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      overflow_count <= '0;
      pop_count <= '0;
      cycle_snapshot <= '0;
      overflow_snapshot <= '0;
      pop_snapshot <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      overflow_count <= overflow_count + 32'(overflow_event);
      for (int l = 0; l < LANES; l++) begin
        pop_count[l] <= pop_count[l] + 32'(lane_retire[l]);
      end
      if (snapshot_load) begin
        cycle_snapshot <= cycle_count;
        overflow_snapshot <= overflow_count;
        pop_snapshot <= pop_count;
      end
    end
  end

  // interrupt events, held until a clk cycle with ctrl_phase high while the control domain runs
  logic [3:0] event_now;

  assign event_now = {overflow_before && !overflow_pending, idle && !idle_before, above_high && !above_high_before, overflow_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_in_reset <= 1'b1;
      event_pending <= '0;
      above_high_before <= 1'b0;
      idle_before <= 1'b0;
      overflow_before <= 1'b0;
    end else begin
      ctrl_in_reset <= !ctrl_rst_n;
      above_high_before <= above_high;
      idle_before <= idle;
      overflow_before <= overflow_pending;
      if (ctrl_phase && !ctrl_in_reset) begin
        event_pending <= event_now;
      end else begin
        event_pending <= event_pending | event_now;
      end
    end
  end

endmodule
