// dequeue slots at the slice's ports, in the RTL and in the netlist
module sched_slice_checks (
  input logic clk,
  input logic rst_n,
  input logic deq_slot
);

  // armed by four cycles of reset in a process, because a random start state
  // can set any register or initial value
  bit   armed;
  logic last_slot;

  initial begin
    armed = 1'b0;
    for (int cycles = 0; cycles < 4; cycles = rst_n ? 0 : cycles + 1) begin
      @(posedge clk);
    end
    armed = 1'b1;
  end

  always @(posedge clk) begin
    last_slot <= deq_slot;
    if (armed && rst_n) begin
      assert (deq_slot == ~last_slot)
        else $error("deq_slot did not alternate");
    end
  end

endmodule

bind sched_slice sched_slice_checks u_slice_checks (.clk(clk), .rst_n(rst_n), .deq_slot(deq_slot));
