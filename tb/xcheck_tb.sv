`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int CTRL_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 800;
  localparam int CLEARED_AFTER_EDGES = 3;
  localparam int REPORTED_ERRORS = 10;

  logic        clk = 1'b0;
  logic        ctrl_phase = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        upd_valid = 1'b0;
  logic        upd_ready;
  logic [31:0] upd_data = '0;
  logic        pl_req_valid = 1'b0;
  logic        pl_req_ready;
  logic [11:0] pl_req_tile = '0;
  logic        pl_rsp_valid;
  logic [31:0] pl_rsp_cost;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  benitoite_edt u_dut (.*);

  always #4 clk = ~clk;

  // control clock phase, high in every second cycle
  always @(posedge clk) begin
    ctrl_phase <= ~ctrl_phase;
  end

  // edges of each domain
  int unsigned core_edges = 0;
  int unsigned ctrl_edges = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (ctrl_phase) begin
      ctrl_edges <= ctrl_edges + 1;
    end
  end

  // resets at their minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (CTRL_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    ctrl_rst_n = 1'b1;
  end

  // unknown outputs
  // Each group is checked from the third edge of its own clock on, the first
  // edge at which the synchronized reset clears its registers.
  int unsigned core_checks = 0;
  int unsigned ctrl_checks = 0;
  int unsigned errors = 0;
  int          ready_cycle = -1;

  task automatic check_output(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= REPORTED_ERRORS) begin
        $display("xcheck: %s is %0b at clk edge %0d", name, value, core_edges);
      end
    end
  endtask

  initial begin
    while (core_edges < CTRL_RESET_CYCLES + CHECK_CYCLES) begin
      @(negedge clk);
      if (core_edges >= CLEARED_AFTER_EDGES) begin
        core_checks++;
        check_output("upd_ready", upd_ready);
        check_output("pl_req_ready", pl_req_ready);
        check_output("pl_rsp_valid", pl_rsp_valid);
        check_output("scan_out", scan_out);
        if (ready_cycle < 0 && upd_ready === 1'b1 && pl_req_ready === 1'b1) begin
          ready_cycle = core_edges;
        end
      end
      if (ctrl_edges >= CLEARED_AFTER_EDGES) begin
        ctrl_checks++;
        check_output("s_axi_awready", s_axi_awready);
        check_output("s_axi_wready", s_axi_wready);
        check_output("s_axi_bvalid", s_axi_bvalid);
        check_output("s_axi_arready", s_axi_arready);
        check_output("s_axi_rvalid", s_axi_rvalid);
        check_output("irq", irq);
      end
    end

    // The window must cover the clearing after reset, or the later outputs
    // were never seen.
    if (ready_cycle < 0) begin
      $fatal(1, "xcheck: FAIL, upd_ready and pl_req_ready never rose in %0d clk cycles (%0d unknown)",
             core_edges, errors);
    end
    if (errors != 0) begin
      $fatal(1, "xcheck: FAIL, %0d unknown control outputs, core checked in %0d cycles and control in %0d",
             errors, core_checks, ctrl_checks);
    end
    $display("xcheck: PASS, no unknown control output, core checked in %0d cycles and control in %0d, ready at clk edge %0d",
             core_checks, ctrl_checks, ready_cycle);
    $finish;
  end

endmodule
