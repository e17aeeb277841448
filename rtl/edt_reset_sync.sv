module edt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // the raw reset is sampled, never used as an asynchronous clear, so the
  // domain enters and leaves reset only at its own clock edges
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // scan bypass
  assign rst_out_n = scan_mode ? rst_in_n : second_stage;

endmodule
