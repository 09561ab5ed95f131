// Reset of the slices as the top drives them. Once the synchronized reset
// has been seen (from power-up with ARMED cleared), every low phase of a
// slice's rst_n lasts at least LOW_CYCLES cycles, and the four slices get
// the same value.
module slice_reset
  import sched_pkg::*;
#(
  parameter int LOW_CYCLES = 2,
  parameter bit ARMED = 1'b1
) (
  input logic clk,
  input logic rst_n
);

  logic                   core_rst;
  logic                   sweeping;
  logic [WORKER_BITS-1:0] sweep_address;
  logic [3:0]             slice_rst_n;

  sched_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(core_rst)
  );

  sched_sweep u_sweep (
    .clk(clk),
    .rst(core_rst),
    .sweeping(sweeping),
    .address(sweep_address),
    .slice_rst_n(slice_rst_n)
  );

  logic        seen;
  logic        core_rst_q;
  logic        slice_rst_n_q;
  logic [11:0] low_run;

  initial begin
    seen = !ARMED;
  end

  always_ff @(posedge clk) begin
    seen <= seen | core_rst;
    core_rst_q <= core_rst;
    slice_rst_n_q <= slice_rst_n[0];
    low_run <= slice_rst_n[0] ? 12'd0 : (&low_run) ? low_run : low_run + 12'd1;
  end

  always_comb begin
    if (seen) begin
      assert (slice_rst_n == {4{slice_rst_n[0]}});
      if (core_rst_q) assert (!slice_rst_n[0]);
      if (!slice_rst_n_q && slice_rst_n[0]) assert (low_run >= LOW_CYCLES);
    end
  end

endmodule
