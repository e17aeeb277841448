module edt_bank_slice
  import edt_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [ADDR_BITS-1:0]  addr,
  input  logic [WORD_BITS-1:0]  data,
  input  logic [3:0]            mask,
  output logic [WORD_BITS-1:0]  read_data
);

  logic [WORD_BITS-1:0] bit_mask;
  logic [WORD_BITS-1:0] macro_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bit_mask[16*i +: 16] = {16{mask[i]}};
    end
  end

  edt_sram_sp512x64 u_sram (
    .clk   (clk),
    .en    (enable),
    .we    (write),
    .addr  (addr),
    .wdata (data),
    .wmask (bit_mask),
    .rdata (macro_data)
  );

  // DOUT holds between reads, so it is captured every cycle and reaches the
  // flop with no enable in front of it
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
