// Bound into the model of the grant-counter memory, which every netlist
// keeps as it is, so that no instance name of the design is needed. It loads
// some counters near the ends of their words once the sweep has ended, and
// gives the scoreboard the same values.
module sched_counter_backdoor (
  input logic clk
);

  bit loaded = 1'b0;

  function automatic void load(int n, longint unsigned value);
    fakeram_256x64.mem[n] = value;
    sched_tb.sb.counters[n] = value;
  endfunction

  always @(posedge clk) begin
    if (!loaded && sched_tb.test_name == "counters" && sched_tb.checks_on && !sched_tb.in_core_reset) begin
      load(1 * 32 + 3, 64'h0000_0000_FFFF_FFFD);
      load(2 * 32 + 4, 64'hFFFF_FFFF_FFFF_FFFD);
      load(128 + 5, 64'h0000_0001_FFFF_FFFE);
      load(128 + 3 * 32 + 6, 64'h0000_0000_FFFF_8000);
      load(17, 64'h1234_5678_9ABC_DEF0);
      load(238, 64'h8000_0000_0000_0000);
      loaded = 1'b1;
    end
  end

endmodule

bind fakeram_256x64 sched_counter_backdoor u_counter_backdoor (.clk(clk));
