module sched_enqueue_hold
  import sched_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  dequeue_last,
  input  logic [QUEUE_BITS-1:0] dequeue_queue,
  input  logic                  enqueue_request,
  input  logic [QUEUE_BITS-1:0] enqueue_queue,
  output logic                  hold
);

  logic                  emptied_valid;
  logic [QUEUE_BITS-1:0] emptied_queue;

  always_ff @(posedge clk) begin
    emptied_valid <= ~rst & dequeue_last;
    emptied_queue <= dequeue_queue;
  end

  // an enqueue to the queue whose last entry the previous dequeue took waits
  // one slot. without the hold it would start the queue afresh, because the
  // counts already show the queue empty.
  assign hold = enqueue_request & emptied_valid & (emptied_queue == enqueue_queue);

endmodule
