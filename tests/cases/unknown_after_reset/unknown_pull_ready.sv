// pull_ready turns unknown 50 cycles after both resets have ended
module unknown_pull_ready;
  initial begin
    wait (sched_tb.checks_on);
    repeat (50) @(posedge sched_tb.clk);
    force sched_tb.pull_ready = 1'bx;
  end
endmodule
