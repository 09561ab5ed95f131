module sched_queue_lookup
  import sched_pkg::*;
(
  input  logic                            dequeue,
  input  logic [KEY_BITS-1:0]             expected_key,
  input  logic [QUEUES_PER_SERVICE-1:0]   enqueue_column,
  input  logic [KEY_BITS-1:0]             enqueue_key,
  input  logic [QUEUES_PER_SERVICE-1:0]   row_nonempty,
  input  logic [2*QUEUES_PER_SERVICE-1:0] row_bank,
  output logic                            expected_present,
  output logic [KEY_BITS-1:0]             key,
  output logic [QUEUES_PER_SERVICE-1:0]   column,
  output logic                            nonempty,
  output logic [1:0]                      bank,
  output logic [1:0]                      partner_bank
);

  localparam int KEYS = QUEUES_PER_SERVICE;

  logic [KEYS-1:0] expected_column;

  // a dequeue takes exactly the queue that the top expects, never a better
  // one, because a better one may be too young for the top to have counted
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      expected_column[k] = (KEY_BITS'(k) == expected_key);
    end
  end

  assign expected_present = |(expected_column & row_nonempty);
  assign column = dequeue ? expected_column : enqueue_column;
  assign key = dequeue ? expected_key : enqueue_key;

  // the partner queue shares the bucket-table address
  always_comb begin
    nonempty = |(column & row_nonempty);
    bank = '0;
    partner_bank = '0;
    for (int k = 0; k < KEYS; k++) begin
      bank |= column[k] ? row_bank[2*k +: 2] : 2'd0;
      partner_bank |= column[k ^ 1] ? row_bank[2*k +: 2] : 2'd0;
    end
  end

endmodule
