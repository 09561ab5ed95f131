module sched_queue_lookup
  import sched_pkg::*;
(
  input  logic                            dequeue,
  input  logic [KEY_BITS-1:0]             expected_key,
  input  logic [QUEUES_PER_SERVICE-1:0]   enqueue_column,
  input  logic [KEY_BITS-1:0]             enqueue_key,
  input  logic [QUEUES_PER_SERVICE-1:0]   row_nonempty,
  input  logic [2*QUEUES_PER_SERVICE-1:0] row_count,
  input  logic [2*QUEUES_PER_SERVICE-1:0] row_bank,
  output logic                            best_within,
  output logic [KEY_BITS-1:0]             key,
  output logic [QUEUES_PER_SERVICE-1:0]   column,
  output logic                            nonempty,
  output logic [1:0]                      count,
  output logic [1:0]                      bank,
  output logic [1:0]                      partner_bank
);

  localparam int KEYS = QUEUES_PER_SERVICE;

  logic [KEYS-1:0]     best;
  logic [KEYS-1:0]     allowed;
  logic [KEY_BITS-1:0] best_key;

  sched_find_first #(
    .WIDTH(KEYS)
  ) u_best (
    .request(row_nonempty),
    .first(best)
  );

  always_comb begin
    best_key = '0;
    for (int k = 0; k < KEYS; k++) begin
      allowed[k] = (KEY_BITS'(k) <= expected_key);
      best_key |= best[k] ? KEY_BITS'(k) : '0;
    end
  end

  assign best_within = |(best & allowed);
  assign column = dequeue ? best : enqueue_column;
  assign key = dequeue ? best_key : enqueue_key;

  // the partner queue shares the bucket-table address
  always_comb begin
    nonempty = |(column & row_nonempty);
    count = '0;
    bank = '0;
    partner_bank = '0;
    for (int k = 0; k < KEYS; k++) begin
      count |= column[k] ? row_count[2*k +: 2] : 2'd0;
      bank |= column[k] ? row_bank[2*k +: 2] : 2'd0;
      partner_bank |= column[k ^ 1] ? row_bank[2*k +: 2] : 2'd0;
    end
  end

endmodule
