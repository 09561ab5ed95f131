// Starts the register port's core side in its idle state with its
// acknowledge high, a start state that the power-up acknowledge run needs
// and that no input can reach. It reads the RTL by instance name, so it
// stays out of sign-off's bench, and only make powerup-ack and make
// powerup-ack-fails compile it with the bench.
module sched_powerup_ack_state;

  initial begin
    force sched_tb.dut.u_reg_port.core_state = sched_tb.dut.u_reg_port.CORE_IDLE;
    force sched_tb.dut.u_reg_port.core_ack = 1'b1;
    // released before the first edge of clk, which comes half a period in
    #0.1;
    release sched_tb.dut.u_reg_port.core_state;
    release sched_tb.dut.u_reg_port.core_ack;
    $display("powerup_ack start state: core side idle, core_ack %b", sched_tb.dut.u_reg_port.core_ack);
  end

endmodule
