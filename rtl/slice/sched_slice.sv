module sched_slice
  import sched_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              req_valid,
  input  logic [DESC_BITS-1:0]              req_data,
  output logic                              req_ready,

  input  logic                              deq_slot,
  input  logic                              deq_valid,
  input  logic [SERVICE_BITS-1:0]           deq_service,
  input  logic [KEY_BITS-1:0]               deq_key,

  output logic                              resp_valid,
  output logic                              resp_hit,
  output logic [1:0]                        resp_priority,
  output logic [TAG_BITS-1:0]               resp_tag,

  output logic                              sum_valid,
  output logic                              sum_retire,
  output logic [SERVICE_BITS-1:0]           sum_service,
  output logic [SUMMARY_DEPTH-1:0]          sum_best_valid,
  output logic [SUMMARY_DEPTH*KEY_BITS-1:0] sum_best_key,

  output logic [9:0]                        stat_occupancy,
  output logic                              stat_corrected,
  output logic                              stat_uncorrectable,
  output logic                              stat_parity,
  input  logic [1:0]                        stat_inject,
  input  logic [12:0]                       stat_inject_bits,

  input  logic                              scan_en,
  input  logic [SLICE_CHAINS-1:0]           scan_in,
  output logic [SLICE_CHAINS-1:0]           scan_out
);

  localparam int KEYS = QUEUES_PER_SERVICE;

  logic                    rst;
  logic                    deq_slot_q;
  logic                    deq_valid_q;
  logic [SERVICE_BITS-1:0] deq_service_q;
  logic [KEY_BITS-1:0]     deq_key_q;
  logic [1:0]              inject_q;
  logic [12:0]             inject_bits_q;

  logic                    head_valid;
  logic                    head_slot;
  logic [DESC_BITS-1:0]    slot_data [2];
  logic [DESC_BITS-1:0]    head_data;
  logic [KEY_BITS-1:0]     slot_key [2];
  logic [SERVICES-1:0]     slot_row [2];
  logic [KEYS-1:0]         slot_column [2];
  logic [SERVICE_BITS-1:0] enqueue_service;
  logic [KEY_BITS-1:0]     enqueue_key;
  logic [SERVICES-1:0]     enqueue_row;
  logic [KEYS-1:0]         enqueue_column;
  logic                    enqueue_request;
  logic                    enqueue;

  logic                    dequeue_cycle;
  logic                    dequeue_command;
  logic                    dequeue_hit;

  logic [SERVICE_BITS-1:0] row_service;
  logic [SERVICES-1:0]     row_select;
  logic [KEYS-1:0]         row_nonempty;
  logic [2*KEYS-1:0]       row_bank;
  logic [2*KEYS-1:0]       row_after;

  logic                    expected_present;
  logic [KEY_BITS-1:0]     lookup_key;
  logic [KEYS-1:0]         lookup_column;
  logic                    lookup_nonempty;
  logic [1:0]              lookup_bank;
  logic [1:0]              lookup_partner_bank;

  logic                    operation;
  logic [QUEUE_BITS-1:0]   op_queue;
  logic                    table_read;

  logic                    alloc_valid;
  logic [ENTRY_BITS-1:0]   alloc_entry;
  logic                    spare_one;
  logic                    spare_two;

  logic                    fix_valid;
  logic [QUEUE_BITS-1:0]   fix_queue;
  logic                    fix_nonempty;
  logic [1:0]              fix_count;
  logic                    clear_valid;
  logic [QUEUE_BITS-1:0]   clear_queue;

  logic [26:0]             table_data;
  logic                    table_corrected;
  logic                    table_uncorrectable;
  logic                    table_write;
  logic [QUEUE_BITS-1:0]   table_write_queue;
  logic [26:0]             table_write_data;
  logic [1:0]              table_partner_bank;
  logic [1:0]              table_write_bank;

  logic                    link_read_valid;
  logic [ENTRY_BITS-1:0]   link_read_entry;
  logic                    link_write_valid;
  logic [ENTRY_BITS-1:0]   link_write_entry;
  logic [ENTRY_BITS-1:0]   link_write_next;
  logic [ENTRY_BITS-1:0]   link_next;
  logic                    link_error;

  logic                    taken_valid;
  logic [ENTRY_BITS-1:0]   taken_entry;
  logic                    response_valid;
  logic                    response_hit;
  logic [1:0]              response_level;
  logic                    reply_valid;
  logic                    reply_hit;
  logic [1:0]              reply_level;
  logic [TAG_BITS-1:0]     payload_tag;
  logic                    tag_clock;

  logic                    corrected;
  logic                    uncorrectable;
  logic [33:0]             inject_mask;

  // port registers
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
    deq_slot_q <= deq_slot;
    deq_valid_q <= deq_valid;
    deq_service_q <= deq_service;
    deq_key_q <= deq_key;
    inject_q <= stat_inject;
    inject_bits_q <= stat_inject_bits;
  end

  assign dequeue_cycle = deq_slot_q;
  assign dequeue_command = deq_slot_q & deq_valid_q & ~rst;

  // input buffer and enqueue request
  sched_input_buffer u_input (
    .clk(clk),
    .rst(rst),
    .rst_next(~rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .pop(enqueue),
    .spare_one(spare_one),
    .spare_two(spare_two),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .slot_data(slot_data)
  );

  // each slot's queue is decoded before the head is chosen, because the
  // enqueue's row select starts the longest path of its cycle.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [15:0] size_hint;
    logic [1:0]  bucket;

    assign size_hint = slot_data[slot][DESC_SIZE_LSB +: 16];

    always_comb begin
      bucket = '0;
      for (int b = 1; b < SIZE_BUCKETS; b++) begin
        if (size_hint >= 16'(1 << (2 * b + SIZE_SHIFT))) begin
          bucket = 2'(b);
        end
      end
    end

    assign slot_key[slot] = {slot_data[slot][DESC_PRIORITY_LSB +: 2], bucket};
    assign slot_row[slot] = SERVICES'(1) << slot_data[slot][DESC_SERVICE_LSB +: SERVICE_BITS];
    assign slot_column[slot] = KEYS'(1) << slot_key[slot];
  end

  assign head_data = slot_data[head_slot];
  assign enqueue_service = head_data[DESC_SERVICE_LSB +: SERVICE_BITS];
  assign enqueue_key = slot_key[head_slot];
  assign enqueue_row = slot_row[head_slot];
  assign enqueue_column = slot_column[head_slot];
  assign enqueue_request = ~dequeue_cycle & head_valid & ~rst;

  // an enqueue behind the dequeue that took its queue's last entry goes ahead
  // at once, and starts the queue afresh because the counts already show it empty
  assign enqueue = enqueue_request & alloc_valid;

  // service row of this cycle's operation
  assign row_service = dequeue_cycle ? deq_service_q : enqueue_service;
  assign row_select = dequeue_cycle ? SERVICES'(1) << deq_service_q : enqueue_row;

  sched_count_array u_counts (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_row(row_select),
    .row_nonempty(row_nonempty),
    .row_count(),
    .op_valid(operation),
    .op_increment(~dequeue_cycle),
    .op_column(lookup_column),
    .fix_valid(fix_valid),
    .fix_queue(fix_queue),
    .fix_nonempty(fix_nonempty),
    .fix_count(fix_count),
    .clear_valid(clear_valid),
    .clear_queue(clear_queue),
    .row_after(row_after)
  );

  sched_bank_locator u_locator (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_row(row_select),
    .row_bank(row_bank),
    .write_valid(table_write),
    .write_queue(table_write_queue),
    .write_bank(table_write_bank)
  );

  sched_queue_lookup u_lookup (
    .dequeue(dequeue_cycle),
    .expected_key(deq_key_q),
    .enqueue_column(enqueue_column),
    .enqueue_key(enqueue_key),
    .row_nonempty(row_nonempty),
    .row_bank(row_bank),
    .expected_present(expected_present),
    .key(lookup_key),
    .column(lookup_column),
    .nonempty(lookup_nonempty),
    .bank(lookup_bank),
    .partner_bank(lookup_partner_bank)
  );

  assign dequeue_hit = dequeue_command & expected_present;
  assign operation = dequeue_cycle ? dequeue_hit : enqueue;
  assign op_queue = {row_service, lookup_key};

  assign table_read = dequeue_cycle ? dequeue_hit : enqueue_request & alloc_valid & lookup_nonempty;

  // free entries
  sched_free_alloc u_alloc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .allocate(enqueue),
    .entry_valid(alloc_valid),
    .entry(alloc_entry),
    .free_valid(taken_valid),
    .free_entry(taken_entry),
    .occupancy(stat_occupancy),
    .spare_one(spare_one),
    .spare_two(spare_two)
  );

  // queue entries from the table and those in flight
  sched_entry_pipeline u_pipeline (
    .clk(clk),
    .rst(rst),
    .op_valid(operation),
    .op_dequeue(dequeue_cycle),
    .op_command(dequeue_command),
    .op_queue(op_queue),
    .op_read(table_read),
    .op_fresh(~lookup_nonempty),
    .op_partner_bank(lookup_partner_bank),
    .op_entry(alloc_entry),
    .op_level(lookup_key[KEY_BITS-1 -: 2]),
    .table_data(table_data),
    .table_corrected(table_corrected),
    .table_uncorrectable(table_uncorrectable),
    .link_next(link_next),
    .link_error(link_error),
    .fix_valid(fix_valid),
    .fix_queue(fix_queue),
    .fix_nonempty(fix_nonempty),
    .fix_count(fix_count),
    .clear_valid(clear_valid),
    .clear_queue(clear_queue),
    .link_read_valid(link_read_valid),
    .link_read_entry(link_read_entry),
    .link_write_valid(link_write_valid),
    .link_write_entry(link_write_entry),
    .link_write_next(link_write_next),
    .write_valid(table_write),
    .write_queue(table_write_queue),
    .write_data(table_write_data),
    .write_partner_bank(table_partner_bank),
    .write_bank(table_write_bank),
    .taken_valid(taken_valid),
    .taken_entry(taken_entry),
    .response_valid(response_valid),
    .response_hit(response_hit),
    .response_level(response_level),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  // error injection masks, bits 0 to 33 of a word
  always_comb begin
    for (int i = 0; i < 34; i++) begin
      inject_mask[i] = (inject_bits_q[5:0] == 6'(i)) | (inject_bits_q[12] & (inject_bits_q[11:6] == 6'(i)));
    end
  end

  // memories
  sched_bucket_table u_table (
    .clk(clk),
    .rst(rst),
    .read_valid(table_read),
    .read_bank(lookup_bank),
    .read_address(op_queue[QUEUE_BITS-1:1]),
    .write_valid(table_write),
    .write_address(table_write_queue[QUEUE_BITS-1:1]),
    .write_data(table_write_data),
    .partner_bank(table_partner_bank),
    .write_bank(table_write_bank),
    .inject_arm(inject_q == 2'd1),
    .inject_mask(inject_mask),
    .read_data(table_data),
    .read_corrected(table_corrected),
    .read_uncorrectable(table_uncorrectable)
  );

  sched_link_table u_link (
    .clk(clk),
    .rst(rst),
    .read_valid(link_read_valid),
    .read_entry(link_read_entry),
    .write_valid(link_write_valid),
    .write_entry(link_write_entry),
    .write_next(link_write_next),
    .inject_arm(inject_q == 2'd2),
    .inject_mask(inject_mask[9:0]),
    .read_next(link_next),
    .read_error(link_error)
  );

  sched_payload_table u_payload (
    .clk(clk),
    .rst(rst),
    .write_valid(enqueue),
    .write_entry(alloc_entry),
    .write_data(head_data),
    .read_valid(taken_valid),
    .read_entry(taken_entry),
    .read_tag(payload_tag)
  );

  // response, one cycle behind the payload read
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
      resp_valid <= 1'b0;
      resp_hit <= 1'b0;
      resp_priority <= 2'd0;
    end else begin
      reply_valid <= response_valid;
      resp_valid <= reply_valid;
      resp_hit <= reply_hit;
      resp_priority <= reply_level;
    end
    reply_hit <= response_hit;
    reply_level <= response_level;
  end

  sched_clock_gate u_tag_gate (
    .clk(clk),
    .enable(reply_valid),
    .scan_en(scan_en),
    .gated_clk(tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    resp_tag <= payload_tag;
  end

  // service summary
  sched_service_summary u_summary (
    .clk(clk),
    .rst(rst),
    .update_valid(dequeue_command | enqueue),
    .update_retire(dequeue_cycle),
    .update_service(row_service),
    .update_counts(row_after),
    .sum_valid(sum_valid),
    .sum_retire(sum_retire),
    .sum_service(sum_service),
    .sum_best_valid(sum_best_valid),
    .sum_best_key(sum_best_key)
  );

  // error reports
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_corrected <= 1'b0;
      stat_uncorrectable <= 1'b0;
      stat_parity <= 1'b0;
    end else begin
      stat_corrected <= corrected;
      stat_uncorrectable <= uncorrectable;
      stat_parity <= clear_valid;
    end
  end

  // the flow stitches the scan chains
  assign scan_out = '0;

endmodule
