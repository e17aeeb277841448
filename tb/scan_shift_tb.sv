`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_LENGTH = 4096;
  localparam int REPORTED_ERRORS = 5;

  logic        clk = 1'b0;
  logic        ctrl_phase;
  logic        rst_n;
  logic        ctrl_rst_n;
  logic        upd_valid;
  logic        upd_ready;
  logic [31:0] upd_data;
  logic        pl_req_valid;
  logic        pl_req_ready;
  logic [11:0] pl_req_tile;
  logic        pl_rsp_valid;
  logic [31:0] pl_rsp_cost;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  benitoite_edt u_dut (.*);

  // 20 MHz shift clock
  always #25 clk = ~clk;

  int unsigned chain_length [CHAINS];
  bit          pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int unsigned errors [CHAINS];
  int unsigned unknown [CHAINS];
  int unsigned longest;
  int unsigned flops;
  int unsigned seed;
  logic [31:0] state;
  int unsigned checked [CHAINS];
  int unsigned failed_chains;

  // lengths and pattern
  initial begin
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain])
          || chain_length[chain] == 0 || chain_length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: FAIL, no valid +chain_length%0d", chain);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      flops += chain_length[chain];
    end

    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 1;
    end
    // xorshift per chain, so every simulator shifts the same bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed * 32'h9e3779b9 + chain + 1;
      for (int bit_index = 0; bit_index < longest + EXTRA_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // shift mode
  // The reset ports are held high because scan_mode bypasses the synchronizers,
  // so a low reset would clear the chains while they shift.
  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    ctrl_phase = 1'b0;
    upd_valid = 1'b0;
    upd_data = '0;
    pl_req_valid = 1'b0;
    pl_req_tile = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_in = '0;
  end

  // shift and compare
  // Bit k enters at the k-th rising edge, so after chain_length edges it must
  // stand at scan_out, sampled on the falling edge before the next one.
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      unknown[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== pattern[chain][cycle - chain_length[chain]]) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED_ERRORS) begin
              $display("scan shift: chain %0d bit %0d expected %b, got %b at cycle %0d",
                       chain, cycle - chain_length[chain],
                       pattern[chain][cycle - chain_length[chain]], scan_out[chain], cycle);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed_chains++;
        $display("scan shift: chain %0d length %0d, %0d of %0d bits wrong, %0d unknown",
                 chain, chain_length[chain], errors[chain], checked[chain], unknown[chain]);
      end
    end

    if (failed_chains != 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains wrong (%0d flops, %0d shift cycles)",
             failed_chains, CHAINS, flops, longest + EXTRA_BITS);
    end
    $display("scan shift: PASS, %0d chains, %0d flops, at least %0d bits through each chain in %0d shift cycles",
             CHAINS, flops, EXTRA_BITS, longest + EXTRA_BITS);
    $finish;
  end

endmodule
