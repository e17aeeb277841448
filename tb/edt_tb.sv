module edt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import edt_tb_pkg::*;
  import edt_reference_pkg::*;

  localparam int PLANNER_LATENCY = 7;
  localparam int PLANNER_LATENCY_LIMIT = 8;
  localparam real THROUGHPUT_TARGET = 0.2;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CTRL_RESET_CYCLES = 4;
  localparam int CLEARING_CYCLES = 512;
  localparam int CLEARING_LIMIT = 520;

  // a command is taken as written this many cycles after the next command is accepted
  localparam int APPLY_MARGIN = 8;

  // a commit is taken as loaded this many cycles after its data handshake
  localparam int COMMIT_MARGIN = 32;

  localparam int SETTLE_TIMEOUT = 150000;
  // at about seven cycles per sweep step, a pass is then past tile 650 and far from its end
  localparam int HIDDEN_CLEAR_DELAY = 10000;
  localparam int AXI_TIMEOUT = 64;

  // The insert after a clear of the same cell waits for up to two sweep passes, about 57,000 cycles at
  // seven cycles a tile, and the waves then settle in some 15,000 more. The bound allows a sweep three
  // times as slow.
  localparam int REINSERT_LIMIT = 300000;

  // lane 0 alone has about 16,000 pops left after the commit, 80,000 cycles at 0.2 pops per cycle
  localparam int DISABLE_LIMIT = 150000;

  // a disabled lane finishes its four pops in flight and the entry already loaded for it
  localparam int DISABLED_POPS_LIMIT = 5;

  localparam int LOW_MARK_INSERTS = 2100;

  localparam int SWEEP_TURN_COMMANDS = 64;

  // with every lane disabled, the queue memories fill after 2,066 inserts of about ten cycles each
  localparam int FILL_LIMIT = 60000;

  // The drain and the settling of 2,100 obstacles take about 29,000 pops, 72,000 cycles at 0.2 pops per
  // lane per cycle with two lanes.
  localparam int LOW_MARK_LIMIT = 300000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CTRL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_COMMIT = 'h00C;
  localparam int ADDR_MARKS = 'h010;
  localparam int ADDR_IRQ_STATUS = 'h014;
  localparam int ADDR_IRQ_ENABLE = 'h018;
  localparam int ADDR_CURVE_B1 = 'h020;
  localparam int ADDR_CURVE_B2 = 'h024;
  localparam int ADDR_CURVE_B3 = 'h028;
  localparam int ADDR_CURVE_SEG0 = 'h030;
  localparam int ADDR_MAP_ADDR = 'h040;
  localparam int ADDR_MAP_DATA_LO = 'h044;
  localparam int ADDR_MAP_DATA_HI = 'h048;
  localparam int ADDR_OVERFLOW_COUNT = 'h050;
  localparam int ADDR_CYCLES_LO = 'h060;
  localparam int ADDR_CYCLES_HI = 'h064;
  localparam int ADDR_POPS = 'h080;

  localparam int STATUS_IN_RESET = 0;
  localparam int STATUS_INIT_DONE = 1;
  localparam int STATUS_HIGH_WATER = 2;
  localparam int STATUS_OVERFLOW = 3;
  localparam int STATUS_SWEEP = 4;
  localparam int STATUS_IDLE = 5;
  localparam int STATUS_MAP_DONE = 6;

  localparam int IRQ_OVERFLOW = 0;
  localparam int IRQ_DRAINED = 3;

  // the drain must be in IRQ_STATUS for a read whose address is taken this many cycles after the STATUS
  // read that first shows STATUS bit 3 clear
  localparam int DRAIN_EVENT_LIMIT = 16;

  // ports

  logic clk;
  logic ctrl_phase;
  logic rst_n;
  logic ctrl_rst_n;
  logic upd_valid;
  wire upd_ready;
  logic [31:0] upd_data;
  logic pl_req_valid;
  wire pl_req_ready;
  logic [11:0] pl_req_tile;
  wire pl_rsp_valid;
  wire [31:0] pl_rsp_cost;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  benitoite_edt dut (
    .clk(clk),
    .ctrl_phase(ctrl_phase),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .pl_req_valid(pl_req_valid),
    .pl_req_ready(pl_req_ready),
    .pl_req_tile(pl_req_tile),
    .pl_rsp_valid(pl_rsp_valid),
    .pl_rsp_cost(pl_rsp_cost),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  edt_reference model;
  string test_name;
  real period_ns;
  real drive_ns;
  longint cycle;
  longint watchdog_cycles;
  bit finished;
  logic [31:0] random_state;
  int lanes;

  // failure and pass

  function automatic void fail(string reason);
    if (finished) return;
    finished = 1'b1;
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // random numbers independent of the simulator's own generator

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // clock, control phase and cycle count

  initial begin
    period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 8.0;
    clk = 1'b0;
    ctrl_phase = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(drive_ns);
      ctrl_phase = ~ctrl_phase;
      #(period_ns / 2.0 - drive_ns);
      clk = 1'b0;
    end
  end

  // inputs change at the drive point, a fraction of a period after each rising edge
  task automatic clk_drive();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) clk_drive();
  endtask

  // ctrl_clk rises at the even clk edges
  task automatic ctrl_align();
    if (cycle % 2 != 0) clk_drive();
  endtask

  task automatic ctrl_sample();
    do @(negedge clk); while (cycle % 2 == 0);
  endtask

  task automatic ctrl_cycles(int count);
    ctrl_align();
    repeat (2 * count) clk_drive();
  endtask

  // watchdog

  initial begin
    watchdog_cycles = 3000000;
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) fail($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
    end
  end

  // reset state mirrors: a domain enters and leaves reset at the second edge that samples its port

  typedef enum int {DOMAIN_UNKNOWN, DOMAIN_RESET, DOMAIN_RUNNING} domain_state_t;

  domain_state_t core_state;
  domain_state_t ctrl_state;
  int core_low_run;
  int core_high_run;
  int ctrl_low_run;
  int ctrl_high_run;
  longint core_first_high_edge;
  longint core_ready_edge;
  int core_resets;

  initial begin
    core_state = DOMAIN_UNKNOWN;
    ctrl_state = DOMAIN_UNKNOWN;
    core_low_run = 0;
    core_high_run = 0;
    ctrl_low_run = 0;
    ctrl_high_run = 0;
    core_first_high_edge = -1;
    core_ready_edge = -1;
    core_resets = 0;
    forever begin
      @(posedge clk);
      if (rst_n === 1'b0) begin
        core_low_run++;
        core_high_run = 0;
      end else begin
        core_high_run++;
        core_low_run = 0;
      end
      if (core_low_run == 2) begin
        core_state = DOMAIN_RESET;
        core_resets++;
      end
      if (core_high_run == 1) core_first_high_edge = cycle;
      if (core_high_run == 2 && core_state == DOMAIN_RESET) begin
        core_state = DOMAIN_RUNNING;
        core_ready_edge = -1;
      end
      if (cycle % 2 == 0) begin
        if (ctrl_rst_n === 1'b0) begin
          ctrl_low_run++;
          ctrl_high_run = 0;
        end else begin
          ctrl_high_run++;
          ctrl_low_run = 0;
        end
        if (ctrl_low_run == 2) ctrl_state = DOMAIN_RESET;
        if (ctrl_high_run == 2 && ctrl_state == DOMAIN_RESET) ctrl_state = DOMAIN_RUNNING;
      end
    end
  end

  // register model

  logic [31:0] reg_file[int];
  cost_curve_t core_curve;
  cost_curve_t previous_core_curve;
  logic [31:0] core_marks;
  logic [31:0] core_ctrl;

  function automatic int word_offset(int address);
    return address & 'hFFC;
  endfunction

  function automatic bit reg_is_rw(int address);
    int offset;
    offset = word_offset(address);
    return offset inside {ADDR_CTRL, ADDR_MARKS, ADDR_IRQ_ENABLE, ADDR_CURVE_B1, ADDR_CURVE_B2, ADDR_CURVE_B3,
                          ADDR_CURVE_SEG0, ADDR_CURVE_SEG0 + 4, ADDR_CURVE_SEG0 + 8, ADDR_CURVE_SEG0 + 12,
                          ADDR_MAP_ADDR};
  endfunction

  function automatic logic [31:0] reg_mask(int address);
    case (word_offset(address))
      ADDR_CTRL: return 32'h0000001F;
      ADDR_MARKS: return 32'h0FFF0FFF;
      ADDR_IRQ_ENABLE: return 32'h0000000F;
      ADDR_CURVE_B1, ADDR_CURVE_B2, ADDR_CURVE_B3: return 32'h00007FFF;
      ADDR_MAP_ADDR: return 32'h00000FFF;
      default: return 32'h0000FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(int address);
    case (word_offset(address))
      ADDR_CTRL: return 32'h0000001F;
      ADDR_MARKS: return 32'h04000600;
      ADDR_CURVE_B1: return 32'h00000002;
      ADDR_CURVE_B2: return 32'h00000009;
      ADDR_CURVE_B3: return 32'h00000064;
      ADDR_CURVE_SEG0: return 32'h000000FD;
      ADDR_CURVE_SEG0 + 4: return 32'h000040C8;
      ADDR_CURVE_SEG0 + 8: return 32'h000010A0;
      ADDR_CURVE_SEG0 + 12: return 32'h0000013C;
      default: return 32'h00000000;
    endcase
  endfunction

  function automatic void reg_model_reset();
    int offsets[$];
    offsets = '{ADDR_CTRL, ADDR_MARKS, ADDR_IRQ_ENABLE, ADDR_CURVE_B1, ADDR_CURVE_B2, ADDR_CURVE_B3, ADDR_CURVE_SEG0,
                ADDR_CURVE_SEG0 + 4, ADDR_CURVE_SEG0 + 8, ADDR_CURVE_SEG0 + 12, ADDR_MAP_ADDR};
    foreach (offsets[k]) reg_file[offsets[k]] = reg_reset_value(offsets[k]);
  endfunction

  function automatic void core_copy_reset();
    core_curve = reset_curve();
    previous_core_curve = core_curve;
    core_marks = reg_reset_value(ADDR_MARKS);
    core_ctrl = reg_reset_value(ADDR_CTRL);
  endfunction

  function automatic cost_curve_t curve_from_registers();
    cost_curve_t curve;
    curve.break_point[0] = 15'd0;
    curve.break_point[1] = reg_file[ADDR_CURVE_B1][14:0];
    curve.break_point[2] = reg_file[ADDR_CURVE_B2][14:0];
    curve.break_point[3] = reg_file[ADDR_CURVE_B3][14:0];
    for (int k = 0; k < 4; k++) begin
      curve.base[k] = reg_file[ADDR_CURVE_SEG0 + 4 * k][7:0];
      curve.slope[k] = reg_file[ADDR_CURVE_SEG0 + 4 * k][15:8];
    end
    return curve;
  endfunction

  function automatic void reg_model_write(int address, logic [31:0] data, logic [3:0] strobe);
    int offset;
    logic [31:0] bytes;
    offset = word_offset(address);
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (reg_is_rw(offset))
      reg_file[offset] = ((reg_file[offset] & ~bytes) | (data & bytes)) & reg_mask(offset);
    if (offset == ADDR_COMMIT && data[0] && strobe[0]) begin
      previous_core_curve = core_curve;
      core_curve = curve_from_registers();
      core_marks = reg_file[ADDR_MARKS];
      core_ctrl = reg_file[ADDR_CTRL];
    end
  endfunction

  // old and new tile costs for the curve switch check
  logic [31:0] switch_old[MAP_TILES];
  logic [31:0] switch_new[MAP_TILES];
  bit switch_seen_new;
  longint switch_commit_edge;
  int switch_old_count;
  int switch_new_count;

  // AXI4-Lite master

  bit axi_abort;
  int axi_response_delay;
  int axi_write_skew;
  longint last_write_edge;
  longint last_read_edge;

  initial begin
    axi_abort = 1'b0;
    axi_response_delay = 0;
    axi_write_skew = 0;
    last_write_edge = 0;
    last_read_edge = 0;
  end

  task automatic bus_write(input int address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    bit address_done;
    bit data_done;
    bit address_hs;
    bit data_hs;
    bit response_hs;
    int waited;
    int hold;
    ctrl_align();
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    response = 2'bxx;
    waited = 0;
    hold = axi_response_delay;
    s_axi_awaddr = 12'(address);
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (axi_write_skew <= 0);
    s_axi_wvalid = (axi_write_skew >= 0);
    s_axi_bready = (hold == 0);
    while (!done && !axi_abort) begin
      ctrl_sample();
      if (axi_abort) break;
      address_hs = s_axi_awvalid && s_axi_awready === 1'b1;
      data_hs = s_axi_wvalid && s_axi_wready === 1'b1;
      response_hs = s_axi_bvalid === 1'b1 && s_axi_bready;
      if (s_axi_bvalid === 1'b1 && !(address_done && data_done))
        fail($sformatf("write to %h: bvalid before both address and data were accepted", address));
      if (response_hs) begin
        response = s_axi_bresp;
        done = 1'b1;
      end
      if (data_hs) begin
        last_write_edge = cycle + 1;
        if (word_offset(address) == ADDR_COMMIT) switch_commit_edge = cycle + 1;
      end
      @(posedge clk);
      #(drive_ns);
      if (address_hs) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_hs) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (!address_done && !s_axi_awvalid) s_axi_awvalid = 1'b1;
      if (!data_done && !s_axi_wvalid) s_axi_wvalid = 1'b1;
      if (address_done && data_done && !done) begin
        if (hold > 0) hold--;
        s_axi_bready = (hold == 0);
      end
      if (done) s_axi_bready = 1'b0;
      if (++waited > AXI_TIMEOUT + axi_response_delay) fail($sformatf("write to %h: no response", address));
    end
    if (!done) begin
      if (cycle % 2 != 0) begin
        @(posedge clk);
        #(drive_ns);
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
    end
  endtask

  task automatic bus_read(input int address, output logic [31:0] data, output logic [1:0] response, output bit done);
    bit address_done;
    bit address_hs;
    bit data_hs;
    int waited;
    int hold;
    ctrl_align();
    address_done = 1'b0;
    done = 1'b0;
    response = 2'bxx;
    data = 'x;
    waited = 0;
    hold = axi_response_delay;
    s_axi_araddr = 12'(address);
    s_axi_arvalid = 1'b1;
    s_axi_rready = (hold == 0);
    while (!done && !axi_abort) begin
      ctrl_sample();
      if (axi_abort) break;
      address_hs = s_axi_arvalid && s_axi_arready === 1'b1;
      data_hs = s_axi_rvalid === 1'b1 && s_axi_rready;
      if (s_axi_rvalid === 1'b1 && !address_done)
        fail($sformatf("read of %h: rvalid before the address was accepted", address));
      if (address_hs) last_read_edge = cycle + 1;
      if (data_hs) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        done = 1'b1;
      end
      @(posedge clk);
      #(drive_ns);
      if (address_hs) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (address_done && !done) begin
        if (hold > 0) hold--;
        s_axi_rready = (hold == 0);
      end
      if (done) s_axi_rready = 1'b0;
      if (++waited > AXI_TIMEOUT + axi_response_delay) fail($sformatf("read of %h: no response", address));
    end
    if (!done) begin
      if (cycle % 2 != 0) begin
        @(posedge clk);
        #(drive_ns);
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
    end
  endtask

  // one word written again and again, with a new handshake at every second ctrl_clk edge at most
  task automatic bus_write_repeat(input int address, input logic [31:0] data, input int count);
    int addresses;
    int words;
    int responses;
    int waited;
    ctrl_align();
    addresses = 0;
    words = 0;
    responses = 0;
    waited = 0;
    s_axi_awaddr = 12'(address);
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (responses < count && !axi_abort) begin
      ctrl_sample();
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== RESP_OKAY) fail($sformatf("repeated write to %h: response %b", address, s_axi_bresp));
        responses++;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) addresses++;
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        words++;
        last_write_edge = cycle + 1;
      end
      @(posedge clk);
      #(drive_ns);
      s_axi_awvalid = (addresses < count);
      s_axi_wvalid = (words < count);
      if (++waited > 2 * (4 * count + AXI_TIMEOUT)) fail($sformatf("repeated write to %h: no response", address));
    end
    if (cycle % 2 != 0) begin
      @(posedge clk);
      #(drive_ns);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  // one process owns the bus, so that the access tasks are expanded once
  bit axi_request;
  int axi_request_count;
  bit axi_request_write;
  int axi_request_address;
  logic [31:0] axi_request_data;
  logic [3:0] axi_request_strobe;
  logic [31:0] axi_result_data;
  logic [1:0] axi_result_response;
  bit axi_result_done;

  initial begin
    axi_request = 1'b0;
    axi_request_count = 0;
    forever begin
      wait (axi_request);
      if (axi_request_count > 0) begin
        bus_write_repeat(axi_request_address, axi_request_data, axi_request_count);
        axi_result_done = 1'b1;
        axi_request_count = 0;
      end else if (axi_request_write)
        bus_write(axi_request_address, axi_request_data, axi_request_strobe, axi_result_response, axi_result_done);
      else bus_read(axi_request_address, axi_result_data, axi_result_response, axi_result_done);
      axi_request = 1'b0;
    end
  end

  task automatic axi_access(bit write, int address, logic [31:0] data, logic [3:0] strobe);
    axi_request_write = write;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request = 1'b1;
    wait (!axi_request);
  endtask

  task automatic axi_write_repeat(int address, logic [31:0] data, int count);
    axi_request_count = count;
    axi_access(1'b1, address, data, 4'hF);
  endtask

  task automatic axi_write(input int address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    axi_access(1'b1, address, data, strobe);
    response = axi_result_response;
    done = axi_result_done;
  endtask

  task automatic axi_read(input int address, output logic [31:0] data, output logic [1:0] response, output bit done);
    axi_access(1'b0, address, 32'h0, 4'h0);
    data = axi_result_data;
    response = axi_result_response;
    done = axi_result_done;
  endtask

  task automatic reg_write_now(int address, logic [31:0] data, logic [3:0] strobe = 4'hF, logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, response, done);
    if (!done) fail($sformatf("write to %h did not complete", address));
    if (response !== expected)
      fail($sformatf("write %h to %h strobe %b: response %b, expected %b", data, address, strobe, response, expected));
    if (response == RESP_OKAY) reg_model_write(address, data, strobe);
  endtask

  task automatic reg_read_now(int address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (!done) fail($sformatf("read of %h did not complete", address));
    if (response !== expected) fail($sformatf("read of %h: response %b, expected %b", address, response, expected));
    if (response != RESP_OKAY && data !== 32'h0) fail($sformatf("read of %h: error response with data %h", address, data));
    if ($isunknown(data)) fail($sformatf("read of %h: data %h has unknown bits", address, data));
  endtask

  // read an RW or ID register and compare with the model
  task automatic reg_check_now(int address);
    logic [31:0] data;
    logic [31:0] expected;
    reg_read_now(address, data);
    if (word_offset(address) == ADDR_ID) expected = 32'hED7B0200 + 32'(lanes);
    else expected = reg_file[word_offset(address)];
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic commit(logic [31:0] bits = 32'h1);
    reg_write(ADDR_COMMIT, bits);
    clk_cycles(COMMIT_MARGIN);
  endtask

  task automatic read_status_now(output logic [31:0] status);
    reg_read_now(ADDR_STATUS, status);
  endtask

  // update stream

  longint cell_settle_edge[MAP_CELLS];
  int last_command_cell;
  longint first_insert_edge;
  longint stream_accepts;
  bit stream_taken;

  function automatic void stream_model_reset();
    model.clear_all();
    foreach (cell_settle_edge[c]) cell_settle_edge[c] = 0;
    last_command_cell = -1;
    first_insert_edge = 64'h7FFFFFFFFFFFFFFF;
  endfunction

  task automatic stream_send(logic [31:0] word);
    bit taken;
    upd_data = word;
    upd_valid = 1'b1;
    do begin
      @(negedge clk);
      taken = (upd_ready === 1'b1);
      @(posedge clk);
      #(drive_ns);
    end while (!taken);
    upd_valid = 1'b0;
  endtask

  task automatic insert(int x, int y);
    stream_send(make_command(OP_INSERT, x, y));
  endtask

  task automatic clear(int x, int y);
    stream_send(make_command(OP_CLEAR, x, y));
  endtask

  // planner port

  typedef struct {
    int tile;
    longint accept_edge;
  } planner_request_t;

  typedef enum int {CHECK_LIVE, CHECK_TABLE, CHECK_SWITCH} planner_check_t;

  planner_request_t planner_pending[$];
  logic [11:0] planner_todo[$];
  planner_check_t planner_check;
  int planner_gap;
  bit planner_random;
  int planner_bank;
  bit planner_taken;
  int planner_max_latency;
  longint planner_responses;
  int expect_low[MAP_CELLS];
  int expect_high[MAP_CELLS];
  int swept_cost[MAP_CELLS];

  function automatic int tile_bank(int tile);
    int tx;
    int ty;
    tx = tile % 64;
    ty = tile / 64;
    return (((tx >> 1) ^ (ty >> 1)) & 1) * 4 + (ty & 1) * 2 + (tx & 1);
  endfunction

  function automatic int random_tile();
    int tile;
    tile = random_below(MAP_TILES);
    if (planner_bank >= 0)
      while (tile_bank(tile) != planner_bank) tile = random_below(MAP_TILES);
    return tile;
  endfunction

  initial begin
    int gap_left;
    pl_req_valid = 1'b0;
    pl_req_tile = 12'h000;
    planner_gap = 0;
    planner_random = 1'b0;
    planner_bank = -1;
    planner_check = CHECK_LIVE;
    gap_left = 0;
    forever begin
      clk_drive();
      if (pl_req_valid && planner_taken) begin
        pl_req_valid = 1'b0;
        gap_left = planner_gap;
      end
      if (!pl_req_valid) begin
        if (gap_left > 0) gap_left--;
        else begin
          if (planner_todo.size() == 0 && planner_random) planner_todo.push_back(12'(random_tile()));
          if (planner_todo.size() > 0) begin
            pl_req_tile = planner_todo.pop_front();
            pl_req_valid = 1'b1;
          end
        end
      end
    end
  end

  task automatic planner_drain_now();
    int waited;
    waited = 0;
    while (planner_todo.size() != 0 || pl_req_valid || planner_pending.size() != 0) begin
      clk_drive();
      if (++waited > 20000) fail("planner requests not answered");
    end
  endtask

  function automatic void check_response(int tile, logic [31:0] cost, longint accepted);
    int index;
    int value;
    bit is_old;
    bit is_new;
    int peak;
    for (int i = 0; i < 4; i++) begin
      index = tile_cell(tile, i);
      value = int'(cost[8*i +: 8]);
      swept_cost[index] = value;
      case (planner_check)
        CHECK_TABLE:
          if (value < expect_low[index] || value > expect_high[index])
            fail($sformatf("planner tile %0d cell (%0d,%0d): cost %0d, expected %0d to %0d", tile, index % MAP_SIZE,
                           index / MAP_SIZE, value, expect_low[index], expect_high[index]));
        CHECK_LIVE: begin
          peak = curve_peak(core_curve);
          if (curve_peak(previous_core_curve) > peak) peak = curve_peak(previous_core_curve);
          if (accepted + APPLY_MARGIN < first_insert_edge) begin
            if (value != 0)
              fail($sformatf("planner cell (%0d,%0d): cost %0d on a cleared map", index % MAP_SIZE, index / MAP_SIZE, value));
          end else if (cell_settle_edge[index] <= accepted) begin
            if (model.obstacle[index] && value != int'(COST_OBSTACLE))
              fail($sformatf("planner cell (%0d,%0d): obstacle reads cost %0d", index % MAP_SIZE, index / MAP_SIZE, value));
            if (!model.obstacle[index] && peak < 254 && value == int'(COST_OBSTACLE))
              fail($sformatf("planner cell (%0d,%0d): non-obstacle reads the obstacle cost", index % MAP_SIZE,
                             index / MAP_SIZE));
          end
        end
        default: ;
      endcase
    end
    if (planner_check == CHECK_SWITCH) begin
      is_old = (cost == switch_old[tile]);
      is_new = (cost == switch_new[tile]);
      if (!is_old && !is_new)
        fail($sformatf("planner tile %0d: cost %h is neither the old curve's %h nor the new curve's %h", tile, cost,
                       switch_old[tile], switch_new[tile]));
      if (is_new && !is_old) begin
        if (accepted + PLANNER_LATENCY < switch_commit_edge)
          fail($sformatf("planner tile %0d answered before the commit uses the new curve", tile));
        switch_seen_new = 1'b1;
        switch_new_count++;
      end
      if (is_old && !is_new) begin
        if (switch_seen_new) fail($sformatf("planner tile %0d uses the old curve after a response used the new one", tile));
        if (switch_commit_edge != 64'h7FFFFFFFFFFFFFFF && accepted > switch_commit_edge + COMMIT_MARGIN)
          fail($sformatf("planner tile %0d still uses the old curve %0d cycles after the commit", tile,
                         accepted - switch_commit_edge));
        switch_old_count++;
      end
    end
  endfunction

  // monitors, sampled at the falling edge

  logic saw_rvalid;
  logic saw_bvalid;
  logic [33:0] held_read;
  logic [1:0] held_write;

  initial begin
    planner_taken = 1'b0;
    stream_taken = 1'b0;
    planner_max_latency = 0;
    planner_responses = 0;
    stream_accepts = 0;
    saw_rvalid = 1'b0;
    saw_bvalid = 1'b0;
    forever begin
      @(negedge clk);
      if (finished) continue;
      planner_taken = pl_req_valid && pl_req_ready === 1'b1;
      stream_taken = upd_valid && upd_ready === 1'b1;

      // core reset and clearing
      if (core_state == DOMAIN_RESET) begin
        if (upd_ready !== 1'b0 || pl_req_ready !== 1'b0 || pl_rsp_valid !== 1'b0)
          fail($sformatf("core in reset: upd_ready %b pl_req_ready %b pl_rsp_valid %b", upd_ready, pl_req_ready,
                         pl_rsp_valid));
        if (planner_pending.size() != 0 || model.obstacle_count != 0 || first_insert_edge != 64'h7FFFFFFFFFFFFFFF) begin
          planner_pending.delete();
          stream_model_reset();
        end
        core_ready_edge = -1;
      end
      if (core_state == DOMAIN_RUNNING) begin
        if ($isunknown({upd_ready, pl_req_ready, pl_rsp_valid}))
          fail("core outputs unknown after reset");
        if (cycle < core_first_high_edge + CLEARING_CYCLES && (upd_ready !== 1'b0 || pl_req_ready !== 1'b0))
          fail($sformatf("ready %0d cycles after reset, before the map is cleared", cycle - core_first_high_edge));
        if (core_ready_edge < 0 && pl_req_ready === 1'b1) core_ready_edge = cycle;
        if (core_ready_edge < 0 && cycle >= core_first_high_edge + CLEARING_LIMIT)
          fail("pl_req_ready still low 520 cycles after reset");
        if (core_ready_edge >= 0 && pl_req_ready !== 1'b1) fail("pl_req_ready fell outside reset");
      end

      // planner responses in order at a fixed latency
      if (core_state == DOMAIN_RUNNING && pl_rsp_valid === 1'b1) begin
        planner_request_t request;
        if (planner_pending.size() == 0) fail("pl_rsp_valid without a request");
        else begin
          request = planner_pending.pop_front();
          if (cycle - request.accept_edge != PLANNER_LATENCY)
            fail($sformatf("planner latency %0d for tile %0d, specified %0d", cycle - request.accept_edge, request.tile,
                           PLANNER_LATENCY));
          if (cycle - request.accept_edge > planner_max_latency) planner_max_latency = int'(cycle - request.accept_edge);
          if ($isunknown(pl_rsp_cost)) fail("pl_rsp_cost unknown with pl_rsp_valid");
          planner_responses++;
          check_response(request.tile, pl_rsp_cost, request.accept_edge);
        end
      end
      if (planner_pending.size() != 0 && cycle - planner_pending[0].accept_edge >= PLANNER_LATENCY)
        fail($sformatf("no response %0d cycles after planner tile %0d was accepted", cycle - planner_pending[0].accept_edge,
                       planner_pending[0].tile));
      if (planner_taken) begin
        planner_request_t request;
        request.tile = int'(pl_req_tile);
        request.accept_edge = cycle + 1;
        planner_pending.push_back(request);
      end

      // stream acceptance drives the obstacle model
      if (stream_taken) begin
        int index;
        index = cell_index(int'(upd_data[6:0]), int'(upd_data[13:7]));
        void'(model.apply(upd_data));
        if (last_command_cell >= 0) cell_settle_edge[last_command_cell] = cycle + 1 + APPLY_MARGIN;
        if (upd_data[15:14] == OP_INSERT || upd_data[15:14] == OP_CLEAR) begin
          cell_settle_edge[index] = 64'h7FFFFFFFFFFFFFFF;
          last_command_cell = index;
        end else last_command_cell = -1;
        if (upd_data[15:14] == OP_INSERT && first_insert_edge > cycle + 1) first_insert_edge = cycle + 1;
        stream_accepts++;
      end

      // control domain, judged just before each ctrl_clk edge
      if (cycle % 2 == 1) begin
        if (ctrl_state == DOMAIN_RESET) begin
          if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq} !== 6'b0)
            fail($sformatf("control in reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b", s_axi_awready,
                           s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
          saw_rvalid = 1'b0;
          saw_bvalid = 1'b0;
        end
        if (ctrl_state == DOMAIN_RUNNING) begin
          if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
            fail("control outputs unknown after reset");
          if (saw_rvalid && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== held_read))
            fail("read response changed before it was taken");
          if (saw_bvalid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_write))
            fail("write response changed before it was taken");
          saw_rvalid = s_axi_rvalid && !s_axi_rready;
          saw_bvalid = s_axi_bvalid && !s_axi_bready;
          held_read = {s_axi_rresp, s_axi_rdata};
          held_write = s_axi_bresp;
        end
      end
    end
  end

  // resets

  task automatic core_reset_pulse(int length = CORE_RESET_CYCLES);
    rst_n = 1'b0;
    clk_cycles(length);
    rst_n = 1'b1;
    core_copy_reset();
  endtask

  task automatic ctrl_reset_pulse(int length = CTRL_RESET_CYCLES);
    ctrl_align();
    axi_abort = 1'b1;
    ctrl_rst_n = 1'b0;
    clk_cycles(2 * length);
    ctrl_rst_n = 1'b1;
    axi_abort = 1'b0;
    reg_model_reset();
  endtask

  task automatic wait_core_ready_now();
    int waited;
    waited = 0;
    while (!(core_state == DOMAIN_RUNNING && pl_req_ready === 1'b1)) begin
      clk_drive();
      if (++waited > CLEARING_LIMIT + 64) fail("core not ready after reset");
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    clk_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    clk_cycles(2 * CTRL_RESET_CYCLES - CORE_RESET_CYCLES);
    ctrl_rst_n = 1'b1;
    core_copy_reset();
    reg_model_reset();
    wait_core_ready();
    read_lanes();
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    if (id[31:8] !== 24'hED7B02) fail($sformatf("ID reads %h", id));
    lanes = int'(id[7:0]);
    if (lanes < 2 || lanes > 5) fail($sformatf("ID gives %0d lanes", lanes));
  endtask

  // settled map

  logic [15:0] raw_records[MAP_CELLS];
  bit raw_present[MAP_CELLS];

  task automatic wait_idle_now(string tag, int timeout = SETTLE_TIMEOUT);
    logic [31:0] status;
    longint start;
    start = cycle;
    clk_cycles(16);
    forever begin
      read_status_now(status);
      if (status[STATUS_IDLE]) break;
      if (cycle - start > timeout) fail($sformatf("%s: not idle after %0d cycles (STATUS %h)", tag, timeout, status));
    end
    if (status[STATUS_IN_RESET] || !status[STATUS_INIT_DONE] || status[STATUS_HIGH_WATER] || status[STATUS_OVERFLOW] ||
        status[STATUS_SWEEP] || status[27:16] != 0)
      fail($sformatf("%s: STATUS %h when idle", tag, status));
    note($sformatf("%s: idle after %0d cycles", tag, cycle - start));
  endtask

  task automatic raw_read_now(int tile, output logic [63:0] word);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int polls;
    reg_write_now(ADDR_MAP_ADDR, 32'(tile));
    polls = 0;
    forever begin
      read_status_now(status);
      if (status[STATUS_MAP_DONE]) break;
      if (++polls > 200) fail($sformatf("raw read of tile %0d never done", tile));
    end
    reg_read_now(ADDR_MAP_DATA_LO, low);
    reg_read_now(ADDR_MAP_DATA_HI, high);
    word = {high, low};
  endtask

  task automatic raw_read_tiles_now(int tiles[$]);
    logic [63:0] word;
    foreach (tiles[k]) begin
      raw_read_now(tiles[k], word);
      for (int i = 0; i < 4; i++) begin
        raw_records[tile_cell(tiles[k], i)] = word[16*i +: 16];
        raw_present[tile_cell(tiles[k], i)] = 1'b1;
      end
    end
  endtask

  task automatic planner_sweep_now();
    int order[MAP_TILES];
    int pick;
    int swap;
    planner_random = 1'b0;
    planner_drain_now();
    foreach (order[t]) order[t] = t;
    for (int t = MAP_TILES - 1; t > 0; t--) begin
      pick = random_below(t + 1);
      swap = order[t];
      order[t] = order[pick];
      order[pick] = swap;
    end
    planner_check = CHECK_TABLE;
    planner_gap = 0;
    foreach (order[t]) planner_todo.push_back(12'(order[t]));
    planner_drain_now();
    planner_check = CHECK_LIVE;
  endtask

  task automatic write_curve_now(cost_curve_t curve);
    reg_write_now(ADDR_CURVE_B1, 32'(curve.break_point[1]));
    reg_write_now(ADDR_CURVE_B2, 32'(curve.break_point[2]));
    reg_write_now(ADDR_CURVE_B3, 32'(curve.break_point[3]));
    for (int k = 0; k < 4; k++) reg_write_now(ADDR_CURVE_SEG0 + 4 * k, {16'h0, curve.slope[k], curve.base[k]});
  endtask

  // a flat curve shows the state of every record (NONE 0, VALID 9, OBSTACLE 254, RAISE 255); the core's
  // copy and the registers are put back afterwards
  task automatic state_sweep_now();
    logic [31:0] saved[int];
    cost_curve_t kept;
    cost_curve_t flat;
    saved = reg_file;
    kept = core_curve;
    flat = reset_curve();
    for (int k = 0; k < 4; k++) begin
      flat.base[k] = 8'd9;
      flat.slope[k] = 8'd0;
    end
    write_curve_now(flat);
    reg_write_now(ADDR_MARKS, core_marks);
    reg_write_now(ADDR_CTRL, core_ctrl);
    reg_write_now(ADDR_COMMIT, 32'h1);
    repeat (COMMIT_MARGIN) clk_drive();
    foreach (expect_low[c]) begin
      expect_low[c] = model.obstacle[c] ? int'(COST_OBSTACLE) : (model.obstacle_count == 0 ? 0 : 9);
      expect_high[c] = expect_low[c];
    end
    planner_sweep_now();
    write_curve_now(kept);
    reg_write_now(ADDR_COMMIT, 32'h1);
    repeat (COMMIT_MARGIN) clk_drive();
    foreach (expect_low[c]) model.cost_bounds(core_curve, c, expect_low[c], expect_high[c]);
    foreach (saved[offset])
      if (offset != ADDR_MAP_ADDR && reg_file[offset] != saved[offset]) reg_write_now(offset, saved[offset]);
  endtask

  // raw tiles: 0 none, negative every tile, else a block of tiles and that many scattered ones
  task automatic check_map_now(string tag, int raw_tiles);
    int tiles[$];
    int failures;
    string message;
    int corner;
    wait_idle_now(tag);
    model.compute_exact();

    // an empty map costs 0 under any curve, so the state sweep below covers it alone
    if (model.obstacle_count != 0) begin
      foreach (expect_low[c]) model.cost_bounds(core_curve, c, expect_low[c], expect_high[c]);
      planner_sweep_now();
    end
    foreach (raw_present[c]) raw_present[c] = 1'b0;
    if (raw_tiles < 0) begin
      for (int t = 0; t < MAP_TILES; t++) tiles.push_back(t);
    end else if (raw_tiles > 0) begin
      corner = random_below(57) * 64 + random_below(57);
      for (int ty = 0; ty < 8; ty++)
        for (int tx = 0; tx < 8; tx++) tiles.push_back(corner + ty * 64 + tx);
      for (int k = 0; k < raw_tiles; k++) tiles.push_back(random_below(MAP_TILES));
    end
    raw_read_tiles_now(tiles);
    foreach (raw_present[c])
      if (raw_present[c] && model.obstacle_count != 0 && swept_cost[c] != record_cost(core_curve, c, raw_records[c]))
        fail($sformatf("%s: cell (%0d,%0d) record %h costs %0d, planner read %0d", tag, c % MAP_SIZE, c / MAP_SIZE,
                       raw_records[c], record_cost(core_curve, c, raw_records[c]), swept_cost[c]));
    failures = model.check_settled(raw_records, raw_present, message);
    if (failures != 0) fail($sformatf("%s: settled map wrong in %0d cells, first: %s", tag, failures, message));
    state_sweep_now();
    note($sformatf("%s: map checked, %0d obstacles, %0d tiles read raw", tag, model.obstacle_count, tiles.size()));
  endtask

  // planner watch over a burst of commands

  bit watching;
  int watch_order[$];

  // a cell is held to one cost when it names its exact nearest obstacle, the burst does not clear that
  // obstacle or insert the cell, and no cell that the burst inserts is nearer
  task automatic watch_prepare(int tiles[$], logic [31:0] burst[$]);
    edt_reference later;
    bit cleared[int];
    int index;
    int held;
    later = new();
    later.obstacle = model.obstacle;
    later.obstacle_count = model.obstacle_count;
    foreach (burst[k]) begin
      index = cell_index(int'(burst[k][6:0]), int'(burst[k][13:7]));
      if (burst[k][15:14] == OP_INSERT) later.obstacle[index] = 1'b1;
      if (burst[k][15:14] == OP_CLEAR) cleared[index] = 1'b1;
    end
    model.compute_exact();
    later.compute_exact();
    raw_read_tiles(tiles);
    foreach (expect_low[c]) begin
      expect_low[c] = 0;
      expect_high[c] = 255;
    end
    held = 0;
    foreach (tiles[k])
      for (int i = 0; i < 4; i++) begin
        index = tile_cell(tiles[k], i);
        if (cleared.exists(index)) continue;
        if (model.obstacle[index]) begin
          if (raw_records[index] != make_record(STATE_OBSTACLE, index % MAP_SIZE, index / MAP_SIZE)) continue;
          expect_low[index] = int'(COST_OBSTACLE);
        end else begin
          if (later.obstacle[index] || model.exact_d2[index] < 0) continue;
          if (cleared.exists(cell_index(model.exact_x[index], model.exact_y[index]))) continue;
          if (later.exact_x[index] != model.exact_x[index] || later.exact_y[index] != model.exact_y[index]) continue;
          if (raw_records[index] != make_record(STATE_VALID, model.exact_x[index], model.exact_y[index])) continue;
          expect_low[index] = curve_cost(core_curve, model.exact_d2[index]);
        end
        expect_high[index] = expect_low[index];
        held++;
      end
    if (held < 3 * tiles.size())
      fail($sformatf("planner watch holds only %0d of the %0d cells in its tiles", held, 4 * tiles.size()));
    note($sformatf("planner watch: %0d of %0d cells held to one cost", held, 4 * tiles.size()));
  endtask

  task automatic watch_start(int order[$]);
    planner_drain();
    watch_order = order;
    planner_check = CHECK_TABLE;
    planner_gap = 0;
    watching = 1'b1;
    fork
      while (watching) begin
        if (planner_todo.size() < 2) foreach (watch_order[k]) planner_todo.push_back(12'(watch_order[k]));
        clk_drive();
      end
    join_none
  endtask

  task automatic watch_stop();
    watching = 1'b0;
    clk_drive();
    planner_drain();
    planner_check = CHECK_LIVE;
  endtask

  // counters

  typedef struct {
    longint cycles;
    longint write_edge;
    longint pops[8];
    longint overflow;
  } snapshot_t;

  task automatic take_snapshot_now(output snapshot_t snapshot);
    logic [31:0] low;
    logic [31:0] high;
    reg_write_now(ADDR_COMMIT, 32'h2);
    snapshot.write_edge = last_write_edge;
    clk_cycles(16);
    reg_read_now(ADDR_CYCLES_LO, low);
    reg_read_now(ADDR_CYCLES_HI, high);
    snapshot.cycles = {high, low};
    for (int i = 0; i < 8; i++) begin
      reg_read_now(ADDR_POPS + 4 * i, low);
      snapshot.pops[i] = low;
      if (i >= lanes && low != 0) fail($sformatf("POPS_%0d reads %0d with %0d lanes", i, low, lanes));
    end
    reg_read_now(ADDR_OVERFLOW_COUNT, low);
    snapshot.overflow = low;
  endtask

  // operations that the run tasks call often are executed by one server process, so that the
  // simulator expands each of them once rather than at every call
  typedef enum int {
    DO_REG_WRITE, DO_REG_READ, DO_REG_CHECK, DO_DRAIN, DO_CORE_READY, DO_WAIT_IDLE, DO_RAW_READ, DO_RAW_TILES,
    DO_SWEEP, DO_CHECK_MAP, DO_SNAPSHOT, DO_CHECK_REGISTERS
  } operation_t;

  operation_t operation;
  bit operation_busy;
  int operation_address;
  logic [31:0] operation_data;
  logic [3:0] operation_strobe;
  logic [1:0] operation_expected;
  int operation_count;
  string operation_tag;
  int operation_tiles[$];
  logic [31:0] operation_result;
  logic [63:0] operation_word;
  snapshot_t operation_snapshot;

  initial begin
    operation_busy = 1'b0;
    forever begin
      wait (operation_busy);
      case (operation)
        DO_REG_WRITE: reg_write_now(operation_address, operation_data, operation_strobe, operation_expected);
        DO_REG_READ: reg_read_now(operation_address, operation_result, operation_expected);
        DO_REG_CHECK: reg_check_now(operation_address);
        DO_DRAIN: planner_drain_now();
        DO_CORE_READY: wait_core_ready_now();
        DO_WAIT_IDLE: wait_idle_now(operation_tag, operation_count);
        DO_RAW_READ: raw_read_now(operation_address, operation_word);
        DO_RAW_TILES: raw_read_tiles_now(operation_tiles);
        DO_SWEEP: planner_sweep_now();
        DO_CHECK_MAP: check_map_now(operation_tag, operation_count);
        DO_SNAPSHOT: take_snapshot_now(operation_snapshot);
        default: check_all_registers_now();
      endcase
      operation_busy = 1'b0;
    end
  end

  task automatic operate(operation_t code);
    if (operation_busy) fail("two bench operations at once");
    operation = code;
    operation_busy = 1'b1;
    wait (!operation_busy);
  endtask

  task automatic reg_write(int address, logic [31:0] data, logic [3:0] strobe = 4'hF, logic [1:0] expected = RESP_OKAY);
    operation_address = address;
    operation_data = data;
    operation_strobe = strobe;
    operation_expected = expected;
    operate(DO_REG_WRITE);
  endtask

  task automatic reg_read(int address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    operation_address = address;
    operation_expected = expected;
    operate(DO_REG_READ);
    data = operation_result;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic reg_check(int address);
    operation_address = address;
    operate(DO_REG_CHECK);
  endtask

  task automatic planner_drain();
    operate(DO_DRAIN);
  endtask

  task automatic wait_core_ready();
    operate(DO_CORE_READY);
  endtask

  task automatic wait_idle(string tag, int timeout = SETTLE_TIMEOUT);
    operation_tag = tag;
    operation_count = timeout;
    operate(DO_WAIT_IDLE);
  endtask

  task automatic raw_read(int tile, output logic [63:0] word);
    operation_address = tile;
    operate(DO_RAW_READ);
    word = operation_word;
  endtask

  task automatic raw_read_tiles(int tiles[$]);
    operation_tiles = tiles;
    operate(DO_RAW_TILES);
  endtask

  task automatic planner_sweep();
    operate(DO_SWEEP);
  endtask

  task automatic check_map(string tag, int raw_tiles);
    operation_tag = tag;
    operation_count = raw_tiles;
    operate(DO_CHECK_MAP);
  endtask

  task automatic take_snapshot(output snapshot_t snapshot);
    operate(DO_SNAPSHOT);
    snapshot = operation_snapshot;
  endtask

  task automatic check_all_registers();
    operate(DO_CHECK_REGISTERS);
  endtask

  // scenes

  task automatic insert_random(int count, int margin = 0);
    int x;
    int y;
    repeat (count) begin
      do begin
        x = margin + random_below(MAP_SIZE - 2 * margin);
        y = margin + random_below(MAP_SIZE - 2 * margin);
      end while (model.obstacle[cell_index(x, y)]);
      insert(x, y);
    end
  endtask

  function automatic int random_obstacle();
    int index;
    if (model.obstacle_count == 0) return -1;
    do index = random_below(MAP_CELLS); while (!model.obstacle[index]);
    return index;
  endfunction

  // runs

  bit churn_on;
  bit churn_done;
  bit feeding;
  bit pulse_started;
  bit pulse_done;
  bit reset_done;
  bit core_done;

  task automatic churn(int clear_share, int low_count, int high_count);
    int index;
    churn_done = 1'b0;
    while (churn_on) begin
      if (model.obstacle_count > low_count && (model.obstacle_count >= high_count || random_below(100) < clear_share)) begin
        index = random_obstacle();
        clear(index % MAP_SIZE, index / MAP_SIZE);
      end else insert_random(1);
    end
    churn_done = 1'b1;
  endtask

  task automatic run_workload();
    snapshot_t first;
    snapshot_t second;
    longint window;
    real throughput;
    real lowest;
    int window_cycles;
    window_cycles = 12000;
    if ($value$plusargs("window=%d", window_cycles)) ;
    start_up();
    insert_random(48);
    planner_random = 1'b1;
    planner_gap = 3;
    churn_on = 1'b1;
    fork
      churn(8, 32, 400);
    join_none
    clk_cycles(2000);
    take_snapshot(first);
    clk_cycles(window_cycles);
    take_snapshot(second);
    window = second.cycles - first.cycles;
    if (window != second.write_edge - first.write_edge)
      fail($sformatf("CYCLES advanced %0d between snapshots, the bench counted %0d clk cycles", window,
                     second.write_edge - first.write_edge));
    lowest = 1.0;
    for (int i = 0; i < lanes; i++) begin
      throughput = real'(second.pops[i] - first.pops[i]) / real'(window);
      note($sformatf("lane %0d: %0d pops in %0d cycles, %0.4f per cycle", i, second.pops[i] - first.pops[i], window,
                     throughput));
      if (throughput < lowest) lowest = throughput;
    end
    churn_on = 1'b0;
    wait (churn_done);
    planner_random = 1'b0;
    planner_drain();
    $display("FIGURE lane_throughput %0.4f", lowest);
    if (lowest < THROUGHPUT_TARGET) fail($sformatf("lane throughput %0.4f below %0.1f", lowest, THROUGHPUT_TARGET));
    check_drain_record("workload");
    if (planner_max_latency > PLANNER_LATENCY_LIMIT)
      fail($sformatf("planner latency %0d above %0d", planner_max_latency, PLANNER_LATENCY_LIMIT));
    check_map("workload", 48);
  endtask

  task automatic run_planner_b2b();
    logic [31:0] status;
    int polls;
    start_up();

    // an empty map reads zero everywhere
    check_map("empty", 0);

    insert(0, 0);
    insert(127, 127);
    insert(0, 127);
    insert_random(9, 4);
    check_map("scene", 32);

    // the same tile back to back, and neighbouring tiles in one bank
    planner_check = CHECK_TABLE;
    planner_gap = 0;
    for (int k = 0; k < 64; k++) planner_todo.push_back(12'(k % 3 == 0 ? 0 : k * 65));
    planner_drain();

    // a raw read waits while the planner requests at every edge
    for (int k = 0; k < 600; k++) planner_todo.push_back(12'(random_below(MAP_TILES)));
    clk_cycles(8);
    reg_write(ADDR_MAP_ADDR, 32'd130);
    for (int k = 0; k < 6; k++) begin
      read_status(status);
      if (status[STATUS_MAP_DONE]) fail("raw read done while the planner requests at every edge");
    end
    planner_drain();
    polls = 0;
    do begin
      read_status(status);
      if (++polls > 50) fail("raw read not done after the planner stopped");
    end while (!status[STATUS_MAP_DONE]);
    planner_check = CHECK_LIVE;
  endtask

  task automatic insert_grid();
    for (int y = 10; y <= 118; y += 18)
      for (int x = 10; x <= 118; x += 18) insert(x, y);
  endtask

  task automatic run_o3_scene();
    snapshot_t counters;
    longint held_start;
    bit held_done;
    logic [31:0] flags;
    logic [31:0] status;
    int rises;
    start_up();

    // a core reset in the middle of an overflow records no drain
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    insert_grid();
    wait_overflow_pending("o3_scene, core reset");
    rises = irq_rises;
    core_reset_pulse();
    wait_core_ready();
    clk_cycles(16);
    read_status(status);
    reg_read(ADDR_IRQ_STATUS, flags);
    if (status[STATUS_OVERFLOW] || flags[IRQ_DRAINED] || irq_rises != rises)
      fail($sformatf("core reset during an overflow: STATUS %h, IRQ_STATUS %h, %0d irq rises", status, flags,
                     irq_rises - rises));

    // the overflow scene, with every drain checked
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    feeding = 1'b1;
    fork
      begin
        insert_grid();
        feeding = 1'b0;
      end
    join_none
    drain_watch("o3_scene", 0, 1'b1);
    model.match_exact = 1'b1;
    check_map("o3_scene", 64);
    model.match_exact = 1'b0;
    take_snapshot(counters);
    reg_read(ADDR_IRQ_STATUS, flags);
    note($sformatf("o3_scene: %0d overflow events, IRQ_STATUS %h", counters.overflow, flags));
    if ((counters.overflow != 0) != flags[IRQ_OVERFLOW] || flags[IRQ_DRAINED])
      fail($sformatf("%0d overflow events but IRQ_STATUS %h", counters.overflow, flags));

    // clears made during a pass keep their entries through the whole next pass of 4096 tiles, so once the
    // table is full, the clear after the one that waited for the first pass must be held. Only 1024 cycles
    // are watched, to save run time
    clear(10, 10);
    clk_cycles(200);
    for (int k = 1; k < 10; k++) clear(10 + 18 * (k % 7), 10 + 18 * (k / 7));
    held_start = cycle;
    held_done = 1'b0;
    fork
      begin
        clear(10 + 18 * 3, 28);
        held_done = 1'b1;
      end
    join_none
    while (!held_done && cycle < held_start + 1024) clk_drive();
    if (held_done)
      fail($sformatf("clear table: a clear taken %0d cycles after the first pass ended, so entries made during that pass retired with it",
                     cycle - held_start));
    note($sformatf("clear table: stream held from %0d to %0d with the table full", held_start, cycle));

    // the core reset ends the remaining passes
    core_reset_pulse();
    wait_core_ready();
    wait (held_done);
  endtask

  task automatic run_bank_hog();
    logic [31:0] status;
    int polls;
    start_up();
    insert(41, 40);
    insert_random(10);
    planner_bank = 0;
    planner_gap = 0;
    planner_random = 1'b1;
    clk_cycles(200);

    // stream commands on tiles of the held bank wait for it
    feeding = 1'b1;
    fork
      begin
        insert(9, 8);
        clear(41, 40);
        insert(81, 80);
        insert(80, 81);
        feeding = 1'b0;
      end
    join_none
    reg_write(ADDR_MAP_ADDR, 32'd1);
    clk_cycles(3000);
    read_status(status);
    if (status[STATUS_MAP_DONE]) fail("raw read done while the planner held its bank");
    if (!feeding) fail("stream commands on the planner's bank all applied while the planner held it");
    planner_random = 1'b0;
    planner_bank = -1;
    planner_drain();
    wait (!feeding);
    polls = 0;
    do begin
      read_status(status);
      if (++polls > 50) fail("raw read not done after the planner stopped");
    end while (!status[STATUS_MAP_DONE]);

    // every other bank in turn, with an insert on one of its tiles and a second command queued behind it
    for (int bank = 1; bank < 8; bank++) begin
      int tile;
      int index;
      planner_bank = bank;
      planner_gap = 0;
      planner_random = 1'b1;
      do begin
        tile = random_tile();
        index = tile_cell(tile, random_below(4));
      end while (model.obstacle[index]);
      clk_cycles(4);
      feeding = 1'b1;
      fork
        begin
          insert(index % MAP_SIZE, index / MAP_SIZE);
          insert_random(1);
          feeding = 1'b0;
        end
      join_none
      clk_cycles(100);
      if (!feeding) fail($sformatf("insert on bank %0d applied while the planner read that bank at every edge", bank));
      planner_random = 1'b0;
      planner_bank = -1;
      planner_drain();
      wait (!feeding);
    end
    check_map("bank_hog", 32);
  endtask

  task automatic run_random();
    int action;
    logic [31:0] data;
    int address;
    start_up();
    planner_random = 1'b1;
    for (int step = 0; step < 160; step++) begin
      action = random_below(100);
      if (action < 50) begin
        if (random_below(12) == 0 && model.obstacle_count > 0) begin
          action = random_obstacle();
          clear(action % MAP_SIZE, action / MAP_SIZE);
        end else if (random_below(8) == 0) stream_send({16'(random_word()), (random_below(2) == 0) ? 2'b00 : 2'b11, 14'(random_word())});
        else insert_random(1);
      end else if (action < 70) begin
        address = 4 * random_below(12) + ADDR_CURVE_B1 + random_below(4);
        if (reg_is_rw(address) && word_offset(address) != ADDR_MAP_ADDR) begin
          axi_write_skew = random_below(3) - 1;
          axi_response_delay = random_below(3);
          if (word_offset(address) inside {ADDR_CURVE_B1, ADDR_CURVE_B2, ADDR_CURVE_B3})
            reg_write(address, 32'(random_below(400)), 4'(random_word()));
          else reg_write(address, random_word(), 4'(random_word()));
          reg_check(address);
          if (random_below(3) == 0) begin
            reg_write(ADDR_CTRL, random_word() | 32'h1, 4'h1);
            reg_write(ADDR_MARKS, {4'h0, 12'(random_below(1024)), 4'h0, 12'(1024 + random_below(1024))});
          end
          axi_write_skew = 0;
          axi_response_delay = 0;
        end
      end else if (action < 80) begin
        planner_gap = random_below(4);
        clk_cycles(random_below(64));
      end else if (action < 85) begin
        reg_read(ADDR_STATUS, data);
      end else if (action < 88) begin
        address = 'h100 + 4 * random_below(900);
        reg_write(address, random_word(), 4'hF, RESP_DECERR);
        reg_read(address, data, RESP_DECERR);
      end else if (action < 90) begin
        planner_random = 1'b0;
        planner_drain();
        commit();
        planner_random = 1'b1;
      end else clk_cycles(random_below(100));
    end
    planner_random = 1'b0;
    planner_drain();
    check_map("random", 48);
    check_drain_record("random");
  endtask

  // interrupt and stream watch for the overflow hold

  longint irq_rise_edge;
  longint ready_after_irq;
  logic irq_seen;

  initial begin
    irq_rise_edge = -1;
    ready_after_irq = -1;
    irq_seen = 1'b0;
    forever begin
      @(negedge clk);
      if (cycle % 2 == 1 && ctrl_state == DOMAIN_RUNNING) begin
        if (irq === 1'b1 && !irq_seen && irq_rise_edge < 0) irq_rise_edge = cycle;
        irq_seen = (irq === 1'b1);
      end
      if (irq_rise_edge >= 0 && ready_after_irq < 0 && upd_ready === 1'b1) ready_after_irq = cycle;
    end
  end

  // irq level in the ctrl_clk cycle that ends at each edge, and its rising and falling edges
  logic irq_level[256];
  int irq_rises;
  longint irq_last_rise;
  longint irq_last_fall;

  initial begin
    logic previous;
    irq_rises = 0;
    irq_last_rise = -1;
    irq_last_fall = -1;
    previous = 1'b0;
    foreach (irq_level[k]) irq_level[k] = 1'b0;
    forever begin
      @(negedge clk);
      if (cycle % 2 == 1) begin
        irq_level[((cycle + 1) / 2) % 256] = (irq === 1'b1);
        if (irq === 1'b1 && !previous) begin
          irq_rises++;
          irq_last_rise = cycle + 1;
        end
        if (irq !== 1'b1 && previous) irq_last_fall = cycle + 1;
        previous = (irq === 1'b1);
      end
    end
  end

  function automatic logic irq_in_cycle_to(longint edge_at);
    return irq_level[(edge_at / 2) % 256];
  endfunction

  // irq is a register of IRQ_STATUS and IRQ_ENABLE, so a write that changes it leaves irq as it was in
  // the ctrl_clk cycle after the handshake and has it changed two cycles after it
  task automatic check_irq_follows(logic level_before, logic level_after, string tag);
    longint write_edge;
    write_edge = last_write_edge;
    ctrl_cycles(4);
    if (irq_in_cycle_to(write_edge + 2) !== level_before || irq_in_cycle_to(write_edge + 6) !== level_after ||
        irq_in_cycle_to(write_edge + 8) !== level_after)
      fail($sformatf("%s: irq %b, %b, %b in the ctrl_clk cycles 1, 3 and 4 after the write at %0d, expected %b then %b",
                     tag, irq_in_cycle_to(write_edge + 2), irq_in_cycle_to(write_edge + 6), irq_in_cycle_to(write_edge + 8),
                     write_edge, level_before, level_after));
  endtask

  // STATUS and IRQ_STATUS read in turn: bit 3 is set only after STATUS bit 3 was seen set, is never seen
  // before a STATUS read that still shows the overflow pending, and is seen within DRAIN_EVENT_LIMIT of
  // the read that shows the fall; it is then cleared, the first time by the writes of drain_first_checks
  task automatic drain_watch(string tag, int stop_after_falls, bit first_checks);
    logic [31:0] status;
    logic [31:0] flags;
    bit armed;
    bit fallen;
    int falls;
    int polls;
    longint fall_read;
    longint start;
    armed = 1'b0;
    fallen = 1'b0;
    falls = 0;
    start = cycle;
    forever begin
      read_status(status);
      if (status[STATUS_OVERFLOW]) begin
        if (fallen) fail($sformatf("%s: IRQ_STATUS bit 3 was set before STATUS bit 3 fell", tag));
        armed = 1'b1;
      end else if (armed) begin
        fall_read = last_read_edge;
        polls = 0;
        do begin
          reg_read(ADDR_IRQ_STATUS, flags);
          polls++;
          if (!flags[IRQ_DRAINED] && last_read_edge > fall_read + DRAIN_EVENT_LIMIT)
            fail($sformatf("%s: IRQ_STATUS %h %0d cycles after STATUS showed the overflow drained", tag, flags,
                           last_read_edge - fall_read));
        end while (!flags[IRQ_DRAINED]);
        falls++;
        note($sformatf("%s: drain %0d seen at %0d, in IRQ_STATUS at the %0d. read after it", tag, falls, fall_read, polls));
        if (first_checks && falls == 1) drain_first_checks(tag, flags);
        else reg_write(ADDR_IRQ_STATUS, 32'h8);
        armed = 1'b0;
        fallen = 1'b0;
        if (falls == stop_after_falls) break;
      end
      if (!feeding && status[STATUS_IDLE]) break;
      reg_read(ADDR_IRQ_STATUS, flags);
      if (flags[IRQ_DRAINED]) begin
        if (!armed) fail($sformatf("%s: IRQ_STATUS %h with no overflow pending since bit 3 was last cleared", tag, flags));
        fallen = 1'b1;
      end
      if (cycle - start > SETTLE_TIMEOUT) fail($sformatf("%s: no end of the drain watch in %0d cycles", tag, SETTLE_TIMEOUT));
    end
    if (falls == 0) fail($sformatf("%s: STATUS never showed an overflow drain", tag));
  endtask

  // bit 3 with bits 0 and 1 set and bit 2 clear: masking, irq timing and the write-1-to-clear rules
  task automatic drain_first_checks(string tag, logic [31:0] flags);
    logic [31:0] data;
    if (flags !== 32'hB) fail($sformatf("%s: IRQ_STATUS %h after an overflow drained, expected 0000000b", tag, flags));
    check_irq(1'b0, "drain, no enable");
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    check_irq(1'b0, "drain, enable 3 clear");
    reg_write(ADDR_IRQ_ENABLE, 32'hC);
    check_irq_follows(1'b0, 1'b1, "drain enabled");
    reg_check(ADDR_IRQ_ENABLE);

    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_write(ADDR_IRQ_STATUS, 32'h8, 4'hE);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFFFFF4, 4'hF);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data !== 32'hB) fail($sformatf("%s: IRQ_STATUS %h after writes that clear no set bit", tag, data));
    check_irq(1'b1, "drain kept");
    reg_write(ADDR_IRQ_STATUS, 32'h8);
    check_irq_follows(1'b1, 1'b0, "drain cleared");
    reg_read(ADDR_IRQ_STATUS, data);
    if (data !== 32'h3) fail($sformatf("%s: IRQ_STATUS %h after clearing bit 3 alone", tag, data));
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // on a settled map without resets since start-up, bits 0 and 3 are set exactly when a push overflowed;
  // a drain already seen through irq under clearing writes may have had bit 3 cleared again
  task automatic check_drain_record(string tag, bit drain_seen = 1'b0);
    snapshot_t counters;
    logic [31:0] flags;
    wait_idle(tag);
    take_snapshot(counters);
    reg_read(ADDR_IRQ_STATUS, flags);
    note($sformatf("%s: %0d overflow events, IRQ_STATUS %h", tag, counters.overflow, flags));
    if (flags[IRQ_OVERFLOW] != (counters.overflow != 0) || (drain_seen && counters.overflow == 0) ||
        (!drain_seen && flags[IRQ_DRAINED] != (counters.overflow != 0)))
      fail($sformatf("%s: %0d overflow events but IRQ_STATUS %h", tag, counters.overflow, flags));
  endtask

  // IRQ_STATUS bit 3 is cleared at every second ctrl_clk edge between STATUS reads until STATUS shows
  // the overflow drained, so that the drain can meet a clearing write; irq, enabled for bit 3 alone,
  // must then have risen exactly once. Every other batch of writes is moved by one ctrl_clk cycle,
  // because the slave takes a write at every second edge at most and the drain can come at either.
  task automatic drain_under_clears(string tag, int limit);
    logic [31:0] status;
    logic [31:0] flags;
    longint start;
    int rises;
    int batches;
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    rises = irq_rises;
    batches = 0;
    start = cycle;
    forever begin
      read_status(status);
      if (!status[STATUS_OVERFLOW]) break;
      if (batches % 2 == 1) ctrl_cycles(1);
      axi_write_repeat(ADDR_IRQ_STATUS, 32'h8, 16);
      batches++;
      if (cycle - start > limit) fail($sformatf("%s: overflow still pending %0d cycles after the clearing writes began", tag, limit));
    end
    if (batches == 0) fail($sformatf("%s: STATUS %h, no overflow pending when the clearing writes began", tag, status));
    clk_cycles(DRAIN_EVENT_LIMIT);
    reg_read(ADDR_IRQ_STATUS, flags);
    if (irq_rises != rises + 1)
      fail($sformatf("%s: irq rose %0d times for one drain under clearing writes, IRQ_STATUS %h", tag, irq_rises - rises, flags));
    note($sformatf("%s: drain seen %0d cycles after the clearing writes began, irq high from %0d", tag, cycle - start,
                   irq_last_rise));
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  task automatic wait_overflow_pending(string tag);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > SETTLE_TIMEOUT) fail($sformatf("%s: no overflow in %0d cycles", tag, SETTLE_TIMEOUT));
    end while (!status[STATUS_OVERFLOW]);
  endtask

  task automatic check_irq(logic expected, string tag);
    ctrl_cycles(3);
    ctrl_sample();
    if (irq !== expected) fail($sformatf("%s: irq %b, expected %b", tag, irq, expected));
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic check_all_registers_now();
    int offsets[$];
    offsets = '{ADDR_ID, ADDR_CTRL, ADDR_MARKS, ADDR_IRQ_ENABLE, ADDR_CURVE_B1, ADDR_CURVE_B2, ADDR_CURVE_B3,
                ADDR_CURVE_SEG0, ADDR_CURVE_SEG0 + 4, ADDR_CURVE_SEG0 + 8, ADDR_CURVE_SEG0 + 12};
    foreach (offsets[k]) reg_check_now(offsets[k]);
  endtask

  task automatic write_curve(cost_curve_t curve);
    reg_write(ADDR_CURVE_B1, 32'(curve.break_point[1]));
    reg_write(ADDR_CURVE_B2, 32'(curve.break_point[2]));
    reg_write(ADDR_CURVE_B3, 32'(curve.break_point[3]));
    for (int k = 0; k < 4; k++) reg_write(ADDR_CURVE_SEG0 + 4 * k, {16'h0, curve.slope[k], curve.base[k]});
  endtask

  function automatic cost_curve_t make_curve(int b1, int b2, int b3, int c0, int c1, int c2, int c3, int s0, int s1,
                                             int s2, int s3);
    cost_curve_t curve;
    curve.break_point[0] = 15'd0;
    curve.break_point[1] = 15'(b1);
    curve.break_point[2] = 15'(b2);
    curve.break_point[3] = 15'(b3);
    curve.base[0] = 8'(c0);
    curve.base[1] = 8'(c1);
    curve.base[2] = 8'(c2);
    curve.base[3] = 8'(c3);
    curve.slope[0] = 8'(s0);
    curve.slope[1] = 8'(s1);
    curve.slope[2] = 8'(s2);
    curve.slope[3] = 8'(s3);
    return curve;
  endfunction

  function automatic logic [31:0] tile_cost(cost_curve_t curve, int tile, logic [63:0] word);
    logic [31:0] cost;
    for (int i = 0; i < 4; i++) cost[8*i +: 8] = 8'(record_cost(curve, tile_cell(tile, i), word[16*i +: 16]));
    return cost;
  endfunction

  // the core's curve, told apart by the costs of tiles whose raw words are known
  int probe_tiles[$];
  logic [63:0] probe_words[$];

  task automatic probe_curve(output cost_curve_t seen, input cost_curve_t candidates[$], input string tag);
    logic [31:0] costs[$];
    int fits;
    planner_drain();
    planner_check = CHECK_LIVE;
    foreach (probe_tiles[k]) planner_todo.push_back(12'(probe_tiles[k]));
    planner_drain();
    foreach (probe_tiles[k]) begin
      logic [31:0] cost;
      for (int i = 0; i < 4; i++) cost[8*i +: 8] = 8'(swept_cost[tile_cell(probe_tiles[k], i)]);
      costs.push_back(cost);
    end
    fits = 0;
    foreach (candidates[c]) begin
      bit same;
      same = 1'b1;
      foreach (probe_tiles[k]) if (costs[k] != tile_cost(candidates[c], probe_tiles[k], probe_words[k])) same = 1'b0;
      if (same) begin
        seen = candidates[c];
        fits++;
      end
    end
    if (fits == 0) fail($sformatf("%s: planner costs fit none of the expected curves", tag));
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] status;
    snapshot_t counters;
    int unmapped[$];
    int read_only[$];
    int writable[$];
    longint leave_edge;

    // accesses during the clearing after power-up
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    clk_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    clk_cycles(2 * CTRL_RESET_CYCLES - CORE_RESET_CYCLES);
    ctrl_rst_n = 1'b1;
    core_copy_reset();
    reg_model_reset();
    read_lanes();
    read_status(status);
    if (status[STATUS_IN_RESET] || status[STATUS_INIT_DONE])
      fail($sformatf("STATUS %h while the core clears its memories", status));
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[1:0] !== 2'b00 || data[31:3] !== 0) fail($sformatf("IRQ_STATUS %h after reset", data));
    reg_read(ADDR_MAP_DATA_LO, data, RESP_SLVERR);
    reg_read(ADDR_CYCLES_LO, data, RESP_SLVERR);
    reg_write(ADDR_COMMIT, 32'h1, 4'hF, RESP_SLVERR);
    reg_write(ADDR_MAP_ADDR, 32'h123, 4'hF, RESP_SLVERR);
    wait_core_ready();

    // reset values
    check_all_registers();
    read_status(status);
    if (status !== 32'h00000022) fail($sformatf("STATUS %h on an idle empty map", status));
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data !== 32'h0) fail($sformatf("IRQ_STATUS %h after clearing every bit", data));
    read_only = '{ADDR_MAP_DATA_LO, ADDR_MAP_DATA_HI, ADDR_OVERFLOW_COUNT, ADDR_CYCLES_LO, ADDR_CYCLES_HI, ADDR_POPS,
                  ADDR_POPS + 4, ADDR_POPS + 12, ADDR_POPS + 28};
    foreach (read_only[k]) begin
      reg_read(read_only[k], data);
      if (data !== 32'h0) fail($sformatf("register %h reads %h after reset", read_only[k], data));
    end

    // errors
    reg_read(ADDR_COMMIT, data, RESP_SLVERR);
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_MAP_DATA_LO, ADDR_MAP_DATA_HI, ADDR_OVERFLOW_COUNT, ADDR_CYCLES_LO,
                  ADDR_CYCLES_HI, ADDR_POPS, ADDR_POPS + 20};
    foreach (read_only[k]) reg_write(read_only[k], 32'hFFFFFFFF, 4'hF, RESP_SLVERR);
    unmapped = '{'h01C, 'h02C, 'h04C, 'h054, 'h058, 'h05C, 'h068, 'h07C, 'h0A0, 'h0FC, 'h100, 'h400, 'h800, 'hFFC};
    foreach (unmapped[k]) begin
      reg_read(unmapped[k], data, RESP_DECERR);
      reg_write(unmapped[k], 32'hFFFFFFFF, 4'hF, RESP_DECERR);
    end
    check_all_registers();

    // read and write with every strobe pattern and write order
    writable = '{ADDR_CTRL, ADDR_MARKS, ADDR_IRQ_ENABLE, ADDR_CURVE_B1, ADDR_CURVE_B2, ADDR_CURVE_B3, ADDR_CURVE_SEG0,
                 ADDR_CURVE_SEG0 + 4, ADDR_CURVE_SEG0 + 8, ADDR_CURVE_SEG0 + 12};
    foreach (writable[k]) begin
      reg_write(writable[k], 32'hFFFFFFFF);
      reg_check(writable[k]);
      reg_write(writable[k], 32'h0);
      reg_check(writable[k]);
      for (int strobe = 0; strobe < 16; strobe++) begin
        axi_write_skew = strobe % 3 - 1;
        axi_response_delay = strobe % 4;
        reg_write(writable[k] + (strobe % 4), random_word(), 4'(strobe));
        reg_check(writable[k]);
      end
      axi_write_skew = 0;
      axi_response_delay = 0;
    end
    reg_write(ADDR_MAP_ADDR, 32'hFFFFF0C3);
    reg_check(ADDR_MAP_ADDR);
    reg_model_reset();
    foreach (writable[k]) reg_write(writable[k], reg_reset_value(writable[k]));
    reg_write(ADDR_MAP_ADDR, 32'h0);
    check_all_registers();

    // writes that follow MARKS with their data ahead of the address
    reg_write(ADDR_MARKS, 32'h02A00555);
    axi_write_skew = 1;
    reg_write(ADDR_ID, 32'h0FFF0FFF, 4'hF, RESP_SLVERR);
    reg_check(ADDR_MARKS);
    reg_write(ADDR_MARKS, 32'h03C00480);
    reg_write('h05C, 32'h0ABC0DEF, 4'hF, RESP_DECERR);
    reg_check(ADDR_MARKS);
    reg_write(ADDR_MARKS, 32'h01230456, 4'h4);
    reg_check(ADDR_MARKS);
    reg_write(ADDR_IRQ_ENABLE, 32'h0F5F0000);
    reg_check(ADDR_MARKS);
    reg_check(ADDR_IRQ_ENABLE);
    axi_write_skew = 0;
    reg_write(ADDR_MARKS, reg_reset_value(ADDR_MARKS));
    reg_check(ADDR_MARKS);

    // a raw read that the planner holds off refuses a second MAP_ADDR write
    planner_bank = 3;
    planner_gap = 0;
    planner_random = 1'b1;
    clk_cycles(4);
    reg_write(ADDR_MAP_ADDR, 32'h0A5);
    reg_write(ADDR_MAP_ADDR, 32'h05A, 4'hF, RESP_SLVERR);
    reg_check(ADDR_MAP_ADDR);
    planner_random = 1'b0;
    planner_bank = -1;
    planner_drain();

    // interrupt status and enables
    reg_write(ADDR_MARKS, 32'h00010003);
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    commit();
    check_irq(1'b0, "no event yet");
    insert(5, 5);
    insert(60, 70);
    insert(120, 9);
    insert(33, 100);
    insert(90, 40);
    wait_idle("irq scene");
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[3:0] !== 4'b0110) fail($sformatf("IRQ_STATUS %h after the queue passed the high-water mark and settled", data));
    check_irq(1'b1, "high-water enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_write(ADDR_IRQ_STATUS, 32'h6, 4'hE);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[2:0] !== 3'b110) fail($sformatf("IRQ_STATUS %h changed by a write of zero bits", data));
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[2:0] !== 3'b100) fail($sformatf("IRQ_STATUS %h after clearing bit 1", data));
    check_irq(1'b0, "high-water cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    check_irq(1'b1, "idle enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    check_irq(1'b0, "idle cleared");

    // a commit bit with its strobe clear is taken as zero
    take_snapshot(counters);
    reg_write(ADDR_COMMIT, 32'h2, 4'hE);
    clk_cycles(16);
    reg_read(ADDR_CYCLES_LO, data);
    if (data !== 32'(counters.cycles)) fail("snapshot taken by a COMMIT write whose strobe was clear");

    // core in reset: core registers answer SLVERR and nothing else changes
    reg_write(ADDR_MAP_ADDR, 32'h07E);
    rst_n = 1'b0;
    clk_cycles(4);
    read_status(status);
    if (status !== 32'h00000001) fail($sformatf("STATUS %h while the core is in reset", status));
    foreach (read_only[k]) if (k >= 2) reg_read(read_only[k], data, RESP_SLVERR);
    reg_read(ADDR_MAP_ADDR, data, RESP_SLVERR);
    reg_write(ADDR_MAP_ADDR, 32'h001, 4'hF, RESP_SLVERR);
    reg_write(ADDR_COMMIT, 32'h3, 4'hF, RESP_SLVERR);
    reg_write(ADDR_CURVE_B1, 32'h11);
    reg_check(ADDR_CURVE_B1);
    rst_n = 1'b1;
    core_copy_reset();
    wait_core_ready();
    leave_edge = core_first_high_edge + 1;
    reg_check(ADDR_MAP_ADDR);
    take_snapshot(counters);
    if (counters.cycles + 2 < counters.write_edge - leave_edge || counters.cycles > counters.write_edge - leave_edge + 16)
      fail($sformatf("CYCLES %0d taken %0d cycles after the core left reset", counters.cycles,
                     counters.write_edge - leave_edge));
    for (int i = 0; i < lanes; i++)
      if (counters.pops[i] != 0) fail($sformatf("POPS_%0d reads %0d after a core reset with no work", i, counters.pops[i]));
    check_all_registers();
    read_status(status);
    if (status[STATUS_MAP_DONE]) fail("map read done still set after a core reset");
  endtask

  task automatic run_reset_core();
    cost_curve_t steep;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    start_up();
    steep = make_curve(4, 16, 64, 252, 220, 180, 90, 2, 16, 24, 3);
    write_curve(steep);
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    reg_write(ADDR_MARKS, 32'h03000500);
    commit();
    insert_random(24);
    planner_random = 1'b1;
    planner_gap = 1;
    churn_on = 1'b1;
    fork
      churn(0, 16, 1000);
    join_none
    clk_cycles(1500 + random_below(500));

    // control registers stay readable through a core reset
    pulse_done = 1'b0;
    fork
      begin
        clk_cycles(5 + random_below(20));
        core_reset_pulse();
        pulse_done = 1'b1;
      end
    join_none
    while (!pulse_done) begin
      axi_read(ADDR_CURVE_B2, data, response, done);
      if (!done || response !== RESP_OKAY || data !== reg_file[ADDR_CURVE_B2])
        fail($sformatf("CURVE_B2 read during a core reset: done %0d response %b data %h", done, response, data));
      axi_read(ADDR_CYCLES_LO, data, response, done);
      if (!done || !(response inside {RESP_OKAY, RESP_SLVERR}))
        fail($sformatf("CYCLES_LO read during a core reset: done %0d response %b", done, response));
    end
    wait_core_ready();
    clk_cycles(400);

    // accesses in the first cycle after a second reset ends
    core_reset_pulse();
    reg_read(ADDR_POPS, data, RESP_SLVERR);
    read_status(data);
    if (data[STATUS_INIT_DONE]) fail("STATUS shows init done right after a core reset");
    reg_check(ADDR_CURVE_B3);
    wait_core_ready();
    clk_cycles(300);
    churn_on = 1'b0;
    wait (churn_done);
    planner_random = 1'b0;
    planner_drain();
    check_all_registers();

    // the core runs on the reset curve until the next commit, and the idle map stays as checked
    check_map("after core reset", 32);
    commit();
    foreach (expect_low[c]) model.cost_bounds(core_curve, c, expect_low[c], expect_high[c]);
    planner_sweep();
  endtask

  task automatic run_reset_ctrl();
    cost_curve_t steep;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    bit done;
    int rises;
    start_up();
    steep = make_curve(3, 25, 81, 251, 210, 170, 100, 4, 20, 28, 2);
    write_curve(steep);
    reg_write(ADDR_MARKS, 32'h02000400);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    reg_write(ADDR_CTRL, 32'h1B);
    commit();
    insert_random(24);
    planner_random = 1'b1;
    planner_gap = 2;
    churn_on = 1'b1;
    fork
      churn(0, 16, 1000);
    join_none
    clk_cycles(1500 + random_below(500));

    // the reset comes in the middle of an overflow
    wait_overflow_pending("before control reset");
    clk_cycles(100);
    read_status(status);
    if (!status[STATUS_OVERFLOW]) fail($sformatf("STATUS %h: no overflow pending before the control reset", status));
    pulse_started = 1'b0;
    pulse_done = 1'b0;
    fork
      begin
        clk_cycles(3 + random_below(12));
        pulse_started = 1'b1;
        ctrl_reset_pulse();
        pulse_done = 1'b1;
      end
    join_none
    while (!pulse_started) begin
      axi_read(ADDR_MARKS, data, response, done);
      if (done && (response !== RESP_OKAY || data !== reg_file[ADDR_MARKS]))
        fail($sformatf("MARKS read before a control reset: response %b data %h", response, data));
    end
    wait (pulse_done);

    // first access after the reset ends
    reg_check(ADDR_CURVE_B1);
    check_all_registers();
    check_irq(1'b0, "after control reset");

    // the overflow runs on, and its drain after the reset window is recorded
    reg_read(ADDR_IRQ_STATUS, data);
    read_status(status);
    if (!status[STATUS_OVERFLOW]) fail($sformatf("STATUS %h: overflow drained during the control reset", status));
    if (data[IRQ_DRAINED]) fail($sformatf("IRQ_STATUS %h after a control reset during an overflow", data));
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    rises = irq_rises;
    churn_on = 1'b0;
    feeding = 1'b1;
    drain_watch("after control reset", 1, 1'b0);
    feeding = 1'b0;
    if (irq_rises != rises + 1) fail($sformatf("irq rose %0d times for one drain with enable 3 set", irq_rises - rises));
    wait (churn_done);
    planner_random = 1'b0;
    planner_drain();

    // the core keeps its copy of the curve
    check_map("after control reset", 32);
  endtask

  task automatic check_empty_map(string tag);
    check_map(tag, 48);
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    start_up();
    check_all_registers();
    check_empty_map("power-up");

    // core alone, mid-traffic
    insert_random(12);
    planner_random = 1'b1;
    planner_gap = 1;
    clk_cycles(700);
    core_reset_pulse();
    wait_core_ready();
    planner_random = 1'b0;
    check_empty_map("core reset alone");

    // control alone
    reg_write(ADDR_CURVE_SEG0 + 8, 32'h1234);
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    insert_random(6);
    clk_cycles(300);
    ctrl_reset_pulse();
    reg_check(ADDR_CURVE_SEG0 + 8);
    check_all_registers();

    // together, at the same edge and staggered
    for (int stagger = 0; stagger < 3; stagger++) begin
      reg_write(ADDR_CTRL, 32'h3);
      reg_write(ADDR_MAP_ADDR, 32'h0F0);
      insert_random(8);
      planner_random = 1'b1;
      clk_cycles(400 + random_below(100));
      ctrl_align();
      core_done = 1'b0;
      fork
        begin
          clk_cycles(stagger);
          core_reset_pulse();
          core_done = 1'b1;
        end
      join_none
      ctrl_reset_pulse();
      wait (core_done);
      check_all_registers();
      wait_core_ready();
      planner_random = 1'b0;
      check_empty_map($sformatf("both resets, stagger %0d", stagger));
      reg_read(ADDR_IRQ_STATUS, data);
      reg_write(ADDR_IRQ_STATUS, 32'h7);
    end
  endtask

  task automatic run_reset_in_transfer();
    cost_curve_t curves[$];
    cost_curve_t seen;
    cost_curve_t target;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    logic [63:0] word;
    int kinds[$];
    start_up();

    // a settled scene whose costs tell the curves apart
    insert(64, 64);
    insert(20, 100);
    wait_idle("scene");
    probe_tiles = '{32 * 64 + 33, 31 * 64 + 36, 34 * 64 + 30, 30 * 64 + 40, 44 * 64 + 44, 50 * 64 + 12, 20 * 64 + 52};
    foreach (probe_tiles[k]) begin
      raw_read(probe_tiles[k], word);
      probe_words.push_back(word);
    end
    curves = '{reset_curve(), make_curve(6, 30, 90, 250, 230, 140, 70, 3, 10, 30, 4),
               make_curve(3, 14, 120, 249, 215, 150, 75, 1, 24, 14, 2)};
    write_curve(curves[1]);
    commit();
    foreach (probe_tiles[k])
      for (int i = 0; i < 4; i++) begin
        expect_low[tile_cell(probe_tiles[k], i)] = record_cost(core_curve, tile_cell(probe_tiles[k], i), probe_words[k][16*i +: 16]);
        expect_high[tile_cell(probe_tiles[k], i)] = expect_low[tile_cell(probe_tiles[k], i)];
      end

    // control reset in each cycle of a planner read
    for (int offset = 0; offset <= PLANNER_LATENCY + 1; offset++) begin
      planner_check = CHECK_TABLE;
      planner_todo.push_back(12'(probe_tiles[offset % probe_tiles.size()]));
      while (!planner_taken) clk_drive();
      clk_cycles(offset);
      ctrl_reset_pulse();
      planner_drain();
      planner_check = CHECK_LIVE;
      probe_curve(seen, curves, "control reset during a planner read");
      if (seen != core_curve) fail("a control reset changed the core's curve");
    end

    // control reset in each cycle of an AXI access; an interrupted commit loads all or nothing
    kinds = '{0, 1, 2, 3};
    foreach (kinds[k]) begin
      for (int offset = 0; offset < 12; offset++) begin
        target = (core_curve == curves[1]) ? curves[2] : curves[1];
        write_curve(target);
        reset_done = 1'b0;
        ctrl_align();
        fork
          begin
            clk_cycles(offset);
            ctrl_reset_pulse();
            reset_done = 1'b1;
          end
        join_none
        case (kinds[k])
          0: axi_read(ADDR_CURVE_B1, data, response, done);
          1: axi_write(ADDR_CURVE_B2, 32'h77, 4'hF, response, done);
          2: axi_write(ADDR_COMMIT, 32'h1, 4'hF, response, done);
          default: axi_read(ADDR_MAP_DATA_LO, data, response, done);
        endcase
        if (done && response !== RESP_OKAY)
          fail($sformatf("access kind %0d completed with %b around a control reset", kinds[k], response));
        wait (reset_done);
        check_all_registers();
        probe_curve(seen, curves, "control reset during an access");
        if (seen == curves[0]) fail("a control reset loaded the reset curve into the core");
        if (kinds[k] != 2 && seen != core_curve) fail("a control reset changed the core's curve");
        previous_core_curve = seen;
        core_curve = seen;
      end
    end

    // core reset in each cycle of a planner read
    for (int offset = 0; offset <= PLANNER_LATENCY + 1; offset++) begin
      wait_core_ready();
      planner_check = CHECK_LIVE;
      planner_todo.push_back(12'(random_below(MAP_TILES)));
      while (!planner_taken) clk_drive();
      clk_cycles(offset);
      core_reset_pulse();
      wait_core_ready();
      planner_drain();
    end

    // core reset in each cycle of an AXI access
    foreach (kinds[k]) begin
      for (int offset = 0; offset < 12; offset++) begin
        reset_done = 1'b0;
        ctrl_align();
        fork
          begin
            clk_cycles(offset);
            core_reset_pulse();
            reset_done = 1'b1;
          end
        join_none
        case (kinds[k])
          0: begin
            axi_read(ADDR_CURVE_B1, data, response, done);
            if (!done || response !== RESP_OKAY || data !== reg_file[ADDR_CURVE_B1])
              fail($sformatf("CURVE_B1 read around a core reset: response %b data %h", response, data));
          end
          1: begin
            axi_write(ADDR_CURVE_B2, 32'(offset), 4'hF, response, done);
            if (!done || response !== RESP_OKAY) fail($sformatf("CURVE_B2 write around a core reset: response %b", response));
            reg_model_write(ADDR_CURVE_B2, 32'(offset), 4'hF);
          end
          2: begin
            axi_write(ADDR_COMMIT, 32'h3, 4'hF, response, done);
            if (!done || !(response inside {RESP_OKAY, RESP_SLVERR}))
              fail($sformatf("COMMIT around a core reset: response %b", response));
          end
          default: begin
            axi_read(ADDR_MAP_DATA_HI, data, response, done);
            if (!done || !(response inside {RESP_OKAY, RESP_SLVERR}))
              fail($sformatf("MAP_DATA_HI read around a core reset: response %b", response));
          end
        endcase
        wait (reset_done);
        wait_core_ready();
        check_all_registers();
      end
    end

    // the core comes back clean
    check_map("after resets in transfers", 16);
  endtask

  task automatic run_curve_commit();
    cost_curve_t curves[4];
    int tiles[$];
    logic [63:0] words[MAP_TILES];
    int changes;
    start_up();
    insert(12, 40);
    insert(70, 20);
    insert(100, 90);
    insert(40, 110);
    insert(64, 64);
    insert(127, 0);
    wait_idle("scene");
    for (int k = 0; k < 192; k++) tiles.push_back(random_below(MAP_TILES));
    foreach (tiles[k]) raw_read(tiles[k], words[tiles[k]]);

    curves[0] = reset_curve();
    curves[1] = make_curve(5, 20, 200, 250, 190, 150, 80, 8, 40, 12, 2);
    curves[2] = make_curve(1, 12, 60, 240, 180, 120, 40, 0, 30, 25, 3);
    curves[3] = make_curve(2, 9, 100, 253, 200, 160, 61, 0, 64, 16, 1);

    feeding = 1'b1;
    planner_gap = 0;
    fork
      while (feeding) begin
        while (planner_todo.size() < 8) planner_todo.push_back(12'(tiles[random_below(tiles.size())]));
        clk_drive();
      end
    join_none

    changes = 0;
    for (int step = 1; step <= 6; step++) begin
      cost_curve_t next;
      cost_curve_t earlier;
      next = curves[step % 4];
      earlier = core_curve;
      foreach (tiles[k]) begin
        switch_old[tiles[k]] = tile_cost(core_curve, tiles[k], words[tiles[k]]);
        switch_new[tiles[k]] = tile_cost(next, tiles[k], words[tiles[k]]);
      end
      switch_seen_new = 1'b0;
      switch_old_count = 0;
      switch_new_count = 0;
      switch_commit_edge = 64'h7FFFFFFFFFFFFFFF;
      planner_check = CHECK_SWITCH;

      // register writes alone change nothing
      write_curve(next);
      if (step % 2 == 0) reg_write(ADDR_MARKS, 32'h03800580);
      clk_cycles(random_below(20));
      if (switch_seen_new) fail("curve registers used before the commit");

      reg_write(ADDR_COMMIT, 32'h1);
      clk_cycles(COMMIT_MARGIN + PLANNER_LATENCY + 20);
      if (next != earlier && !switch_seen_new) fail("commit never reached the planner");
      note($sformatf("commit %0d: %0d old and %0d new responses around it", step, switch_old_count, switch_new_count));
      if (next != earlier) changes++;
      planner_check = CHECK_LIVE;
      previous_core_curve = next;
      core_curve = next;
    end
    feeding = 1'b0;
    planner_drain();
    if (changes < 4) fail("curve sequence changed the costs too rarely to test the commit");
  endtask

  task automatic run_review_cases();
    logic [63:0] word;
    logic [31:0] status;
    longint pending_reads[$];
    longint start;
    logic [31:0] flags;
    int twin_x[$];
    int twin_y[$];
    int watched[$];
    int order[$];
    logic [31:0] burst[$];
    int rises;
    int plus_x[$];
    int plus_y[$];
    start_up();

    // (100,20) is surrounded by four obstacles, so that its clear starts a pass and raises no other cell
    plus_x = '{100, 99, 101, 100, 100};
    plus_y = '{20, 20, 20, 19, 21};

    // a cleared obstacle hidden behind two others, with cell (20,20) naming C and its neighbours A or B
    insert(32, 25);
    foreach (plus_x[k]) insert(plus_x[k], plus_y[k]);
    wait_idle("hidden clear, C");
    insert(33, 21);
    insert(31, 27);
    wait_idle("hidden clear, A and B");
    foreach (raw_present[c]) raw_present[c] = 1'b0;
    raw_read_tiles('{9 * 64 + 9, 9 * 64 + 10, 10 * 64 + 9, 10 * 64 + 10});
    for (int y = 19; y <= 21; y++)
      for (int x = 19; x <= 21; x++) begin
        logic [15:0] record;
        bit hidden;
        record = raw_records[cell_index(x, y)];
        if (x == 20 && y == 20) hidden = record == make_record(STATE_VALID, 32, 25);
        else hidden = record == make_record(STATE_VALID, 33, 21) || record == make_record(STATE_VALID, 31, 27);
        if (!hidden) fail($sformatf("hidden clear: cell (%0d,%0d) holds %h before C is cleared", x, y, record));
      end

    // C is cleared in the middle of a pass, after the pass has visited the tile of (20,20)
    clear(100, 20);
    clk_cycles(HIDDEN_CLEAR_DELAY);
    clear(32, 25);

    // the clear table keeps an entry for at least one pass of 4096 tiles
    clk_cycles(3000);
    read_status(status);
    if (!status[STATUS_SWEEP]) fail("STATUS shows no clear sweep 3000 cycles after a clear, before a pass can visit 4096 tiles");
    check_map("hidden clear, C cleared", 24);
    raw_read(10 * 64 + 10, word);
    if (word[15:0] == make_record(STATE_VALID, 32, 25)) fail("hidden clear: cell (20,20) still names the cleared obstacle");

    clear(33, 21);
    clear(31, 27);
    check_map("hidden clear, all cleared", 64);

    // gaps in a wall, one with a redundant clear below it, one with an insert and a clear, and far from the wall
    // a lower wave that can overtake the raise wave of a cleared obstacle
    for (int x = 0; x < MAP_SIZE; x++) insert(x, 50);
    insert(10, 7);
    insert(13, 0);
    insert(18, 0);
    insert(18, 1);
    insert(23, 5);
    insert(27, 6);
    insert(32, 11);

    // above the wall, corners with live obstacles that differ from them in x bit 0, x bit 3 and y bit 3
    twin_x = '{80, 112, 80, 112};
    twin_y = '{72, 72, 104, 104};
    foreach (twin_x[k]) begin
      insert(twin_x[k], twin_y[k]);
      insert(twin_x[k] + 1, twin_y[k]);
      insert(twin_x[k] + 8, twin_y[k]);
      insert(twin_x[k], twin_y[k] - 8);
    end
    wait_idle("wall");

    // the gaps and the corners are cleared in one burst that fills the clear table, and the cells beside
    // each twin keep their records throughout
    burst = '{make_command(OP_CLEAR, 64, 50), make_command(OP_CLEAR, 64, 51), make_command(OP_CLEAR, 32, 50),
              make_command(OP_INSERT, 32, 51), make_command(OP_CLEAR, 32, 51), make_command(OP_CLEAR, 18, 0)};
    foreach (twin_x[k]) begin
      burst.push_back(make_command(OP_CLEAR, twin_x[k], twin_y[k]));
      watched.push_back((twin_y[k] / 2) * 64 + (twin_x[k] + 2) / 2);
      watched.push_back(((twin_y[k] - 10) / 2) * 64 + twin_x[k] / 2);
      watched.push_back((twin_y[k] / 2) * 64 + (twin_x[k] + 10) / 2);
    end
    watch_prepare(watched, burst);

    // the tiles beside the x bit 3 twins are read twice as often, because a record that a sweep step
    // raises there by mistake is refilled within a few tens of cycles
    for (int k = 0; k < watched.size(); k += 3) order = '{order, watched[k + 2], watched[k]};
    for (int k = 0; k < watched.size(); k += 3) order = '{order, watched[k + 2], watched[k + 1]};
    watch_start(order);
    foreach (burst[k]) stream_send(burst[k]);
    wait_idle("wall gaps, watched");
    watch_stop();
    check_map("wall gaps", 24);
    raw_read_column(64, 50);
    raw_read_column(32, 50);
    raw_read(11, word);
    if (word[31:16] !== make_record(STATE_VALID, 23, 5))
      fail($sformatf("cell (23,0) holds %h after (18,0) was cleared, expected VALID (23,5)", word[31:16]));

    // overflow while the stream keeps offering commands
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    commit();
    irq_rise_edge = -1;
    ready_after_irq = -1;
    feeding = 1'b1;
    fork
      begin
        for (int y = 2; y < MAP_SIZE && feeding; y += 5)
          for (int x = 2; x < MAP_SIZE && feeding; x += 5) insert(x, y);
        while (feeding) insert_random(1);
      end
    join_none
    start = cycle;
    while (irq_rise_edge < 0) begin
      clk_drive();
      if (cycle > start + 100000) begin
        read_status(status);
        reg_read(ADDR_IRQ_STATUS, flags);
        fail($sformatf("overflow hold: irq not raised in 100000 cycles (STATUS %h, IRQ_STATUS %h, irq %b)", status, flags, irq));
      end
    end
    if (upd_ready === 1'b1) fail("overflow hold: upd_ready high when the overflow was signalled");
    reg_write(ADDR_CTRL, 32'h1F);
    commit();

    // bit 3 is cleared at every second ctrl_clk edge between STATUS reads, so that the drain can meet a
    // clearing write, and irq must then rise exactly once
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    rises = irq_rises;
    forever begin
      read_status(status);
      if (!status[STATUS_OVERFLOW]) break;
      pending_reads.push_back(last_read_edge);
      axi_write_repeat(ADDR_IRQ_STATUS, 32'h8, 16);
    end
    clk_cycles(DRAIN_EVENT_LIMIT);
    reg_read(ADDR_IRQ_STATUS, flags);
    if (irq_rises != rises + 1)
      fail($sformatf("overflow hold: irq rose %0d times for one drain, IRQ_STATUS %h", irq_rises - rises, flags));
    note($sformatf("overflow hold: irq high for %0d ctrl_clk cycles from %0d for the drain", (irq_last_fall - irq_last_rise) / 2,
                   irq_last_rise));
    feeding = 1'b0;
    foreach (pending_reads[k])
      if (ready_after_irq >= 0 && ready_after_irq < pending_reads[k] - 8)
        fail($sformatf("overflow hold: upd_ready rose at cycle %0d while STATUS showed the overflow pending at %0d",
                       ready_after_irq, pending_reads[k]));
    note($sformatf("overflow hold: overflow signalled at %0d, stream released at %0d, %0d status reads pending", irq_rise_edge,
                   ready_after_irq, pending_reads.size()));
    while (upd_valid) clk_drive();
    check_map("overflow hold", 48);
  endtask

  // a command that must be taken within limit cycles
  task automatic stream_send_within(logic [31:0] word, longint limit, string tag);
    bit taken;
    longint start;
    logic [31:0] status;
    start = cycle;
    upd_data = word;
    upd_valid = 1'b1;
    do begin
      @(negedge clk);
      taken = (upd_ready === 1'b1);
      @(posedge clk);
      #(drive_ns);
      if (!taken && cycle - start > limit) begin
        read_status(status);
        fail($sformatf("%s: command %h not taken in %0d cycles (STATUS %h)", tag, word, limit, status));
      end
    end while (!taken);
    upd_valid = 1'b0;
  endtask

  // clear and immediate insert of the last obstacle of a settled scene
  task automatic reinsert_scene(int xs[$], int ys[$]);
    logic [31:0] status;
    logic [63:0] word;
    longint start;
    int x;
    int y;
    int tile;
    int held;
    string tag;
    start_up();
    foreach (xs[k]) insert(xs[k], ys[k]);
    wait_idle("reinsert, scene");
    x = xs[xs.size() - 1];
    y = ys[ys.size() - 1];
    tag = $sformatf("reinsert (%0d,%0d)", x, y);

    start = cycle;
    clear(x, y);
    insert(x, y);
    read_status(status);
    if (!status[STATUS_SWEEP] || status[STATUS_IDLE])
      fail($sformatf("%s: STATUS %h after the clear, expected the clear sweep active", tag, status));

    // the next command waits until the insert is applied, and the map must then settle
    stream_send_within(make_command(2'b00, x, y), REINSERT_LIMIT, {tag, ", stream after the insert"});
    held = int'(cycle - start);
    wait_idle(tag, REINSERT_LIMIT - held);
    note($sformatf("%s: stream resumed %0d cycles after the clear, idle after %0d", tag, held, cycle - start));

    // a no-operation command leaves the settled block idle
    stream_send_within(make_command(2'b11, x, y), 64, {tag, ", no-operation when idle"});
    clk_cycles(16);
    read_status(status);
    if (status[5:0] !== 6'b100010 || status[27:16] != 0)
      fail($sformatf("%s: STATUS %h after a no-operation command on the settled map", tag, status));

    tile = (y / 2) * 64 + x / 2;
    raw_read(tile, word);
    if (word[16 * ((y % 2) * 2 + x % 2) +: 16] !== make_record(STATE_OBSTACLE, x, y))
      fail($sformatf("%s: tile %0d reads %h, the cell is not an obstacle", tag, tile, word));
    check_map(tag, 16);
  endtask

  task automatic run_reinsert();
    reinsert_scene('{119, 40, 101, 110, 87}, '{30, 117, 118, 26, 41});
    reinsert_scene('{72, 104, 10, 117, 55}, '{11, 54, 93, 34, 76});
  endtask

  task automatic run_lane_disable();
    snapshot_t after_commit;
    snapshot_t settled;
    logic [31:0] status;
    longint start;
    start_up();
    insert_random(20);
    clk_cycles(1000 + random_below(2001));
    read_status(status);
    if (status[STATUS_IDLE] || status[27:16] == 0)
      fail($sformatf("lane_disable: STATUS %h at the commit, the lanes had no work", status));

    // lane 0 alone settles the map, and the others take no new pops
    start = cycle;
    reg_write(ADDR_CTRL, 32'h1);
    commit();
    take_snapshot(after_commit);
    wait_idle("lane_disable", DISABLE_LIMIT - int'(cycle - start));
    take_snapshot(settled);
    note($sformatf("lane_disable: idle %0d cycles after the commit, lane 0 popped %0d, lane 1 %0d", cycle - start,
                   settled.pops[0] - after_commit.pops[0], settled.pops[1] - after_commit.pops[1]));
    if (settled.pops[0] == after_commit.pops[0]) fail("lane_disable: lane 0 took no pop after the commit");
    for (int i = 1; i < lanes; i++)
      if (settled.pops[i] - after_commit.pops[i] > DISABLED_POPS_LIMIT)
        fail($sformatf("lane_disable: disabled lane %0d finished %0d pops after the commit", i,
                       settled.pops[i] - after_commit.pops[i]));
    check_map("lane_disable", 16);
  endtask

  // fill the queue past its memories with every lane off, then drain with a low mark above the capacity
  task automatic low_mark_drain(logic [31:0] fill_marks, logic [31:0] drain_marks);
    snapshot_t at_commit;
    snapshot_t settled;
    logic [31:0] status;
    longint start;
    longint accepted;
    longint pops;
    string tag;
    tag = $sformatf("low_mark %0d", drain_marks[27:16]);
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_write(ADDR_MARKS, fill_marks);
    reg_write(ADDR_CTRL, 32'h0);
    commit();
    accepted = stream_accepts;
    feeding = 1'b1;
    fork
      begin
        insert_random(LOW_MARK_INSERTS);
        feeding = 1'b0;
      end
    join_none

    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > FILL_LIMIT)
        fail($sformatf("%s: no overflow in %0d cycles with every lane disabled (STATUS %h)", tag, FILL_LIMIT, status));
    end while (!status[STATUS_OVERFLOW]);
    clk_cycles(64);
    if (!feeding) fail($sformatf("%s: all %0d inserts taken with every lane disabled", tag, LOW_MARK_INSERTS));
    note($sformatf("%s: stream held after %0d inserts, occupancy %0d", tag, stream_accepts - accepted, status[27:16]));

    start = cycle;
    reg_write(ADDR_MARKS, drain_marks);
    reg_write(ADDR_CTRL, 32'h1F);
    commit();
    take_snapshot(at_commit);
    drain_under_clears(tag, LOW_MARK_LIMIT);
    while (feeding) begin
      clk_drive();
      if (cycle - start > LOW_MARK_LIMIT) begin
        read_status(status);
        fail($sformatf("%s: stream still held %0d cycles after the commit (STATUS %h)", tag, LOW_MARK_LIMIT, status));
      end
    end
    wait_idle(tag, LOW_MARK_LIMIT - int'(cycle - start));
    take_snapshot(settled);
    pops = 0;
    for (int i = 0; i < lanes; i++) pops += settled.pops[i] - at_commit.pops[i];
    note($sformatf("%s: idle %0d cycles after the commit, %0d pops", tag, cycle - start, pops));
    check_drain_record(tag, 1'b1);
    check_map(tag, 16);
  endtask

  task automatic run_low_mark();
    start_up();
    low_mark_drain(32'h08340FFF, 32'h08340600);
    core_reset_pulse();
    wait_core_ready();
    low_mark_drain(32'h0FFF0FFF, 32'h0FFF0600);
  endtask

  // STATUS bit 6 after a control reset stays clear until the next read completes, which holds its own tile
  task automatic map_done_after_reset(string tag, int tile);
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] word;
    read_status(status);
    if (status[STATUS_MAP_DONE]) fail($sformatf("%s: STATUS %h in the first access after the control reset", tag, status));
    reg_check(ADDR_MAP_ADDR);
    planner_random = 1'b0;
    planner_drain();
    for (int k = 0; k < 5; k++) begin
      clk_cycles(16 * k);
      read_status(status);
      if (status[STATUS_MAP_DONE]) fail($sformatf("%s: STATUS %h after the control reset", tag, status));
    end

    raw_read(tile, word);
    if (word !== single_obstacle_word(tile))
      fail($sformatf("%s: tile %0d reads %h, expected %h", tag, tile, word, single_obstacle_word(tile)));
    read_status(status);
    reg_read(ADDR_MAP_ADDR, data);
    if (!status[STATUS_MAP_DONE] || data !== 32'(tile))
      fail($sformatf("%s: STATUS %h and MAP_ADDR %h after the read of tile %0d", tag, status, data, tile));
  endtask

  int single_x;
  int single_y;

  // a settled map with one obstacle, which every other cell names
  function automatic logic [63:0] single_obstacle_word(int tile);
    logic [63:0] word;
    int index;
    for (int i = 0; i < 4; i++) begin
      index = tile_cell(tile, i);
      word[16*i +: 16] = (index == cell_index(single_x, single_y)) ? make_record(STATE_OBSTACLE, single_x, single_y)
                                                                 : make_record(STATE_VALID, single_x, single_y);
    end
    return word;
  endfunction

  task automatic run_map_read_reset();
    logic [31:0] status;
    logic [63:0] word;
    logic [1:0] response;
    bit done;
    int obstacle_tile;
    int plain_tiles[$];
    start_up();
    single_x = 40;
    single_y = 30;
    insert(single_x, single_y);
    wait_idle("map_read_reset, scene");
    obstacle_tile = (single_y / 2) * 64 + single_x / 2;
    plain_tiles = '{7 * 64 + 3, 40 * 64 + 60, 63 * 64 + 63};

    // the last read done before the reset
    raw_read(obstacle_tile, word);
    if (word !== single_obstacle_word(obstacle_tile))
      fail($sformatf("map_read_reset: tile %0d reads %h, expected %h", obstacle_tile, word, single_obstacle_word(obstacle_tile)));
    ctrl_reset_pulse();
    map_done_after_reset("map_read_reset, read done", plain_tiles[0]);

    // a read that the planner holds off at every edge
    planner_gap = 0;
    planner_random = 1'b1;
    clk_cycles(8);
    reg_write(ADDR_MAP_ADDR, 32'(plain_tiles[1]));
    read_status(status);
    if (status[STATUS_MAP_DONE]) fail("map_read_reset: raw read done while the planner requests at every edge");
    ctrl_reset_pulse();
    map_done_after_reset("map_read_reset, read in flight", obstacle_tile);

    // a reset in each cycle of a MAP_ADDR write and its read
    for (int offset = 0; offset < 24; offset++) begin
      reset_done = 1'b0;
      ctrl_align();
      fork
        begin
          clk_cycles(offset);
          ctrl_reset_pulse();
          reset_done = 1'b1;
        end
      join_none
      axi_write(ADDR_MAP_ADDR, 32'(offset % 2 == 0 ? obstacle_tile : plain_tiles[2]), 4'hF, response, done);
      if (done && response !== RESP_OKAY)
        fail($sformatf("map_read_reset: MAP_ADDR write around a control reset: response %b", response));
      wait (reset_done);
      map_done_after_reset($sformatf("map_read_reset, reset %0d cycles into the write", offset),
                           offset % 2 == 0 ? plain_tiles[0] : obstacle_tile);
    end
    note("map_read_reset: STATUS bit 6 clear after 26 control resets until the next read");
  endtask

  // A lower wave passes cells that name a live obstacle whose y differs from a cleared one in bit 3 only.
  // Lane 1 alone is enabled for the burst, so that every pop of the scene goes through its compare.
  task automatic run_clear_twin();
    logic [31:0] burst[$];
    logic [31:0] status;
    logic [63:0] word;
    int watched[$];
    int quiet;
    longint start;
    start_up();

    // twin (6,6) of (6,14), which is boxed in by four obstacles, and a strip on the top edge whose
    // inner cells of row 0 fill entries 0 to 4 of the clear table
    insert(6, 6);
    insert(6, 14);
    insert(6, 13);
    insert(5, 14);
    insert(7, 14);
    insert(6, 15);
    for (int x = 10; x <= 16; x++) begin
      insert(x, 0);
      insert(x, 1);
    end
    wait_idle("clear_twin, scene");
    reg_write(ADDR_CTRL, 32'h2);
    commit();

    // (6,14) takes entry 5, and the wave of (2,2) then pops cells beside cells that keep naming (6,6)
    for (int x = 11; x <= 15; x++) burst.push_back(make_command(OP_CLEAR, x, 0));
    burst.push_back(make_command(OP_CLEAR, 6, 14));
    burst.push_back(make_command(OP_INSERT, 2, 2));
    watched = '{1 * 64 + 3, 2 * 64 + 2, 3 * 64 + 1, 3 * 64 + 3};
    watch_prepare(watched, burst);
    watch_start(watched);
    start = cycle;
    foreach (burst[k]) stream_send(burst[k]);

    // the waves are over once the queue stays empty, long before the table entries retire
    quiet = 0;
    while (quiet < 3) begin
      clk_cycles(32);
      read_status(status);
      if (status[27:16] == 0) quiet++;
      else quiet = 0;
      if (cycle - start > SETTLE_TIMEOUT) fail($sformatf("clear_twin: queue not empty after %0d cycles", SETTLE_TIMEOUT));
    end
    watch_stop();
    note($sformatf("clear_twin: queue empty %0d cycles after the burst began", cycle - start));

    raw_read(2 * 64 + 2, word);
    if (word[15:0] !== make_record(STATE_VALID, 2, 2))
      fail($sformatf("clear_twin: cell (4,4) holds %h, expected VALID (2,2)", word[15:0]));
  endtask

  // With every lane disabled the queue only gains entries, and each sweep step pushes the three or four
  // records of its tile, which all name the cleared obstacle. Stream commands and sweep steps go in
  // turn, so a stream that is offered a command at every edge still leaves the sweep one step per
  // command.
  task automatic run_sweep_turn();
    logic [31:0] status;
    int occupancy;
    start_up();
    insert(64, 64);
    wait_idle("sweep_turn, scene");
    reg_write(ADDR_CTRL, 32'h0);
    commit();

    // commands that change no record: clears of a cell that is not an obstacle
    clear(64, 64);
    for (int k = 0; k < SWEEP_TURN_COMMANDS; k++) clear(k, 0);
    read_status(status);
    occupancy = int'(status[27:16]);
    note($sformatf("sweep_turn: occupancy %0d after %0d commands", occupancy, SWEEP_TURN_COMMANDS));
    if (occupancy < 3 * (SWEEP_TURN_COMMANDS - 2))
      fail($sformatf("sweep_turn: occupancy %0d after %0d commands streamed back to back, so the sweep did not take its turns",
                     occupancy, SWEEP_TURN_COMMANDS));
  endtask

  // both cell columns of one tile column, every row
  task automatic raw_read_column(int x, int cleared_y);
    int tiles[$];
    int failures;
    string message;
    for (int ty = 0; ty < 64; ty++) tiles.push_back(ty * 64 + x / 2);
    raw_read_tiles(tiles);
    foreach (raw_present[c])
      if (raw_present[c] && raw_records[c][15:14] == STATE_VALID && raw_records[c][13:0] == {7'(cleared_y), 7'(x)})
        fail($sformatf("cell (%0d,%0d) still names the cleared obstacle (%0d,%0d)", c % MAP_SIZE, c / MAP_SIZE, x,
                       cleared_y));
    failures = model.check_settled(raw_records, raw_present, message);
    if (failures != 0) fail($sformatf("column %0d wrong in %0d cells, first: %s", x, failures, message));
  endtask

  // main

  initial begin
    int seed;
    string test_list;
    string test_names[$];
    int first;
    finished = 1'b0;
    model = new();
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    upd_valid = 1'b0;
    upd_data = 32'h0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    lanes = 0;
    churn_on = 1'b0;
    churn_done = 1'b1;
    watching = 1'b0;
    switch_seen_new = 1'b0;
    switch_commit_edge = 0;
    switch_old_count = 0;
    switch_new_count = 0;
    foreach (swept_cost[c]) swept_cost[c] = 0;
    stream_model_reset();
    reg_model_reset();
    core_copy_reset();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";

    // a comma-separated list runs its tests one after another, each from its own start-up and seed
    first = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list.getc(i) == ",") begin
        test_names.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    foreach (test_names[k]) begin
      // bench settings back to their start values
      if (k > 0) begin
        planner_random = 1'b0;
        planner_drain();
        planner_gap = 0;
        planner_bank = -1;
        planner_check = CHECK_LIVE;
        axi_write_skew = 0;
        axi_response_delay = 0;
        feeding = 1'b0;
        model.match_exact = 1'b0;
      end
      random_state = 32'h9E3779B9 ^ 32'(seed);
      test_name = test_names[k];
      case (test_name)
        "workload": run_workload();
        "planner_b2b": run_planner_b2b();
        "o3_scene": run_o3_scene();
        "bank_hog": run_bank_hog();
        "random": run_random();
        "regs": run_regs();
        "reset_core": run_reset_core();
        "reset_ctrl": run_reset_ctrl();
        "reset_both": run_reset_both();
        "reset_in_transfer": run_reset_in_transfer();
        "curve_commit": run_curve_commit();
        "review_cases": run_review_cases();
        "reinsert": run_reinsert();
        "lane_disable": run_lane_disable();
        "low_mark": run_low_mark();
        "map_read_reset": run_map_read_reset();
        "clear_twin": run_clear_twin();
        "sweep_turn": run_sweep_turn();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    planner_random = 1'b0;
    planner_drain();
    if (planner_responses != 0) $display("FIGURE planner_latency %0d", planner_max_latency);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
