// The raw reset is sampled like any asynchronous input, because the scan
// flops have no asynchronous reset. The output is a synchronous reset,
// active high, held for two cycles after the raw reset rises.
module sched_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    rst <= first_stage;
  end

endmodule
