module sched_sweep
  import sched_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  output logic                   sweeping,
  output logic [WORKER_BITS-1:0] address,
  output logic [3:0]             slice_rst_n
);

  // one worker entry a cycle, the grant counters in the first 256 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      address <= '0;
    end else if (sweeping) begin
      address <= address + 1'b1;
      if (&address) begin
        sweeping <= 1'b0;
      end
    end
  end

  // one register per slice, placed near its slice
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{~(rst | sweeping)}};
  end

endmodule
