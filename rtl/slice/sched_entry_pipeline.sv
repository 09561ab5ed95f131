module sched_entry_pipeline
  import sched_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // operation of this cycle
  input  logic                  op_valid,
  input  logic                  op_dequeue,
  input  logic                  op_command,
  input  logic [QUEUE_BITS-1:0] op_queue,
  input  logic                  op_read,
  input  logic                  op_fresh,
  input  logic [1:0]            op_partner_bank,
  input  logic [ENTRY_BITS-1:0] op_entry,
  input  logic [1:0]            op_level,

  // bucket-table word read by the previous operation
  input  logic [26:0]           table_data,
  input  logic                  table_corrected,
  input  logic                  table_uncorrectable,

  // link word read in the previous cycle
  input  logic [ENTRY_BITS-1:0] link_next,
  input  logic                  link_error,

  // exact state of the previous operation's queue
  output logic                  fix_valid,
  output logic [QUEUE_BITS-1:0] fix_queue,
  output logic                  fix_nonempty,
  output logic [1:0]            fix_count,

  // queue dropped after a link parity error
  output logic                  clear_valid,
  output logic [QUEUE_BITS-1:0] clear_queue,

  output logic                  link_read_valid,
  output logic [ENTRY_BITS-1:0] link_read_entry,
  output logic                  link_write_valid,
  output logic [ENTRY_BITS-1:0] link_write_entry,
  output logic [ENTRY_BITS-1:0] link_write_next,

  // bucket-table write of the entry two operations back
  output logic                  write_valid,
  output logic [QUEUE_BITS-1:0] write_queue,
  output logic [26:0]           write_data,
  output logic [1:0]            write_partner_bank,
  input  logic [1:0]            write_bank,

  // entry taken by a dequeue, for the payload read, the response and the free
  output logic                  taken_valid,
  output logic [ENTRY_BITS-1:0] taken_entry,
  output logic                  response_valid,
  output logic                  response_hit,
  output logic [1:0]            response_level,

  output logic                  corrected,
  output logic                  uncorrectable
);

  // operation waiting for its bucket-table word
  logic                  waiting_valid;
  logic                  waiting_dequeue;
  logic                  waiting_command;
  logic [QUEUE_BITS-1:0] waiting_queue;
  logic                  waiting_read;
  logic                  waiting_fresh;
  logic [1:0]            waiting_partner_bank;
  logic [ENTRY_BITS-1:0] waiting_entry;
  logic [1:0]            waiting_level;
  logic                  waiting_on_recent;
  logic                  waiting_on_older;

  // entries not yet in the bucket table, newest first. a dequeue's new head
  // arrives from the link word one cycle after its entry is formed.
  logic                  recent_valid;
  logic                  recent_empty;
  logic                  recent_pending;
  logic [QUEUE_BITS-1:0] recent_queue;
  logic [ENTRY_BITS-1:0] recent_head;
  logic [ENTRY_BITS-1:0] recent_tail;
  logic [8:0]            recent_count;
  logic [1:0]            recent_partner_bank;
  logic                  older_empty;
  logic [ENTRY_BITS-1:0] older_head;
  logic [ENTRY_BITS-1:0] older_tail;
  logic [8:0]            older_count;

  // the last two locator updates
  logic                  last_write_valid;
  logic [QUEUE_BITS-1:0] last_write_queue;
  logic [1:0]            last_write_bank;
  logic                  prior_write_valid;
  logic [QUEUE_BITS-1:0] prior_write_queue;
  logic [1:0]            prior_write_bank;

  logic                  recent_dropped;
  logic [ENTRY_BITS-1:0] recent_head_now;
  logic                  from_table;
  logic [ENTRY_BITS-1:0] base_head;
  logic [ENTRY_BITS-1:0] base_tail;
  logic [8:0]            base_count;
  logic                  base_empty;
  logic                  dequeue_taken;
  logic                  dequeue_more;
  logic                  enqueue_fresh;
  logic                  new_valid;
  logic                  new_empty;
  logic                  new_pending;
  logic [ENTRY_BITS-1:0] new_head;
  logic [ENTRY_BITS-1:0] new_tail;
  logic [8:0]            new_count;
  logic [QUEUE_BITS-1:0] partner_queue;

  // operation register
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
      waiting_command <= 1'b0;
    end else begin
      waiting_valid <= op_valid;
      waiting_command <= op_command;
    end
    waiting_dequeue <= op_dequeue;
    waiting_queue <= op_queue;
    waiting_read <= op_read;
    waiting_fresh <= op_fresh;
    waiting_partner_bank <= op_partner_bank;
    waiting_entry <= op_entry;
    waiting_level <= op_level;
    waiting_on_recent <= op_valid & waiting_valid & (waiting_queue == op_queue);
    waiting_on_older <= op_valid & recent_valid & (recent_queue == op_queue);
  end

  // base entry from the newest one in flight, else from the table
  assign recent_dropped = recent_pending & link_error;
  assign recent_head_now = recent_pending ? link_next : recent_head;
  assign from_table = waiting_valid & waiting_read & ~waiting_on_recent & ~waiting_on_older;

  always_comb begin
    if (waiting_on_recent) begin
      base_head = recent_head_now;
      base_tail = recent_tail;
      base_count = recent_count;
      base_empty = recent_empty | recent_dropped;
    end else if (waiting_on_older) begin
      base_head = older_head;
      base_tail = older_tail;
      base_count = older_count;
      base_empty = older_empty;
    end else begin
      base_head = table_data[8:0];
      base_tail = table_data[17:9];
      base_count = table_data[26:18];
      base_empty = table_uncorrectable;
    end
  end

  assign corrected = from_table & table_corrected;
  assign uncorrectable = from_table & table_uncorrectable;

  // a dequeue takes the head, and a lost base answers a miss
  assign dequeue_taken = waiting_valid & waiting_dequeue & ~base_empty;
  assign dequeue_more = dequeue_taken & (base_count != 9'd0);

  // an enqueue links behind the tail, and a lost base starts the queue afresh
  assign enqueue_fresh = waiting_fresh | base_empty;

  assign link_read_valid = dequeue_more;
  assign link_read_entry = base_head;
  assign link_write_valid = waiting_valid & ~waiting_dequeue & ~enqueue_fresh;
  assign link_write_entry = base_tail;
  assign link_write_next = waiting_entry;

  // new entry of the queue
  assign new_valid = waiting_valid;
  assign new_empty = waiting_dequeue & ~dequeue_more;
  assign new_pending = dequeue_more;

  always_comb begin
    if (waiting_dequeue) begin
      new_head = base_head;
      new_tail = base_tail;
      new_count = base_count - 9'd1;
    end else if (enqueue_fresh) begin
      new_head = waiting_entry;
      new_tail = waiting_entry;
      new_count = 9'd0;
    end else begin
      new_head = base_head;
      new_tail = waiting_entry;
      new_count = base_count + 9'd1;
    end
  end

  // the exact count, capped at four, corrects the saturated count that a
  // dequeue leaves and the counts after an error.
  assign fix_valid = waiting_valid;
  assign fix_queue = waiting_queue;

  always_comb begin
    if (waiting_dequeue) begin
      fix_nonempty = dequeue_more;
      fix_count = (base_count >= 9'd4) ? 2'd3 : base_count[1:0] - 2'd1;
    end else begin
      fix_nonempty = 1'b1;
      fix_count = enqueue_fresh ? 2'd0 : (base_count >= 9'd2) ? 2'd3 : base_count[1:0] + 2'd1;
    end
  end

  assign clear_valid = recent_valid & recent_dropped;
  assign clear_queue = recent_queue;

  // write of the entry formed in the last cycle
  assign partner_queue = {recent_queue[QUEUE_BITS-1:1], ~recent_queue[0]};

  assign write_valid = recent_valid & ~recent_empty & ~recent_dropped;
  assign write_queue = recent_queue;
  assign write_data = {recent_count, recent_tail, recent_head_now};

  always_comb begin
    if (last_write_valid && last_write_queue == partner_queue) begin
      write_partner_bank = last_write_bank;
    end else if (prior_write_valid && prior_write_queue == partner_queue) begin
      write_partner_bank = prior_write_bank;
    end else begin
      write_partner_bank = recent_partner_bank;
    end
  end

  // entries in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      recent_valid <= 1'b0;
      last_write_valid <= 1'b0;
      prior_write_valid <= 1'b0;
    end else begin
      recent_valid <= new_valid;
      last_write_valid <= write_valid;
      prior_write_valid <= last_write_valid;
    end
    recent_empty <= new_empty;
    recent_pending <= new_pending;
    recent_queue <= waiting_queue;
    recent_head <= new_head;
    recent_tail <= new_tail;
    recent_count <= new_count;
    recent_partner_bank <= waiting_partner_bank;
    older_empty <= recent_empty | recent_dropped;
    older_head <= recent_head_now;
    older_tail <= recent_tail;
    older_count <= recent_count;
    last_write_queue <= recent_queue;
    last_write_bank <= write_bank;
    prior_write_queue <= last_write_queue;
    prior_write_bank <= last_write_bank;
  end

  // taken entry and response
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      taken_valid <= dequeue_taken;
      response_valid <= waiting_command;
    end
    taken_entry <= base_head;
    response_hit <= dequeue_taken;
    response_level <= dequeue_taken ? waiting_level : 2'd0;
  end

endmodule
