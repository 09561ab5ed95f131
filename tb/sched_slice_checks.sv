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

// held enqueue, against the dequeue that the entry pipeline has just done
module sched_hold_checks
  import sched_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic                  enqueue_request,
  input logic [QUEUE_BITS-1:0] enqueue_queue,
  input logic                  hold
);

  bit   armed;
  logic emptied;

  initial begin
    armed = 1'b0;
    for (int cycles = 0; cycles < 4; cycles = rst ? cycles + 1 : 0) begin
      @(posedge clk);
    end
    armed = 1'b1;
  end

  // The operation of the last cycle is in the pipeline's first stage, so in an
  // enqueue cycle that stage shows whether the last dequeue left its queue
  // empty. These names are resolved upwards, in the slice around the hold.
  assign emptied = u_pipeline.waiting_valid & u_pipeline.waiting_dequeue & u_pipeline.dequeue_taken
                 & ~u_pipeline.dequeue_more & (u_pipeline.waiting_queue == enqueue_queue);

  always @(posedge clk) begin
    if (armed && !rst) begin
      assert (hold == (enqueue_request && emptied))
        else $error("enqueue hold %b, expected %b", hold, enqueue_request && emptied);
    end
  end

endmodule

// The slice netlist has no hold module, so the second bind finds no target
// there and leaves the netlist as it is.
bind sched_slice sched_slice_checks u_slice_checks (.clk(clk), .rst_n(rst_n), .deq_slot(deq_slot));
bind sched_enqueue_hold sched_hold_checks u_hold_checks (.*);
