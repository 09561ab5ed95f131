module sched_dispatcher
  import sched_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   sweeping,
  input  logic [WORKER_BITS-1:0]                 sweep_address,
  output logic                                   even,

  // pull and grant
  input  logic                                   pull_valid,
  input  logic [WORKER_BITS-1:0]                 pull_worker,
  input  logic [PULL_CREDIT_BITS-1:0]            pull_credit,
  output logic                                   pull_ready,
  output logic                                   grant_valid,
  output logic [GRANT_BITS-1:0]                  grant_data,

  // slices
  output logic [3:0]                             deq_slot,
  output logic [3:0]                             deq_valid,
  output logic [3:0][SERVICE_BITS-1:0]           deq_service,
  output logic [3:0][KEY_BITS-1:0]               deq_key,
  input  logic [3:0]                             resp_valid,
  input  logic [3:0]                             resp_hit,
  input  logic [3:0][1:0]                        resp_priority,
  input  logic [3:0][TAG_BITS-1:0]               resp_tag,
  input  logic [3:0]                             sum_valid,
  input  logic [3:0]                             sum_retire,
  input  logic [3:0][SERVICE_BITS-1:0]           sum_service,
  input  logic [3:0][SUMMARY_DEPTH-1:0]          sum_best_valid,
  input  logic [3:0][SUMMARY_DEPTH*KEY_BITS-1:0] sum_best_key,

  // register access
  input  logic                                   access_pending,
  input  logic                                   access_write,
  input  logic [15:0]                            access_address,
  input  logic [29:0]                            access_wdata,
  output logic                                   access_start,
  output logic                                   access_step,
  output logic [31:0]                            entry_read_data,

  // grant counters
  output logic                                   count_request,
  output logic                                   count_access,
  output logic [7:0]                             count_index,

  // worker-table errors
  input  logic                                   inject_worker,
  input  logic [12:0]                            inject_bits,
  output logic                                   inject_done,
  output logic                                   parity_error
);

  localparam int WORKER_ENTRY_BITS = 39;

  typedef struct packed {
    logic                    respond;
    logic                    pick;
    logic                    access;
    logic [1:0]              code;
    logic [WORKER_BITS-1:0]  worker;
    logic [SERVICE_BITS-1:0] service;
  } operation_t;

  // Dispatch slots start in even cycles. Worker-table reads fall in odd
  // cycles and writes in even ones.
  always_ff @(posedge clk) begin
    if (rst) begin
      even <= 1'b0;
    end else begin
      even <= ~even;
    end
  end

  // register address decode
  logic access_config;
  logic access_credit;
  logic access_entry;
  logic access_counter;

  assign access_config = access_address[15:11] == 5'b00100;
  assign access_credit = access_address[15:11] == 5'b00110;
  assign access_entry = access_config | access_credit;
  assign access_counter = (access_address[15:9] == 7'b0001000) & ~access_address[0];

  // east port registers, with no logic ahead of them
  logic                        pull_valid_q;
  logic [WORKER_BITS-1:0]      pull_worker_q;
  logic [PULL_CREDIT_BITS-1:0] pull_credit_q;

  always_ff @(posedge clk) begin
    pull_valid_q <= pull_valid;
    pull_worker_q <= pull_worker;
    pull_credit_q <= pull_credit;
  end

  // slot assignment, decided at the end of each odd cycle
  logic                    retry_valid;
  logic [WORKER_BITS-1:0]  retry_worker;
  logic [SERVICE_BITS-1:0] retry_service;
  logic                    take_retry;
  logic                    take_access;
  logic                    take_pull;

  assign take_retry = retry_valid;
  assign take_access = access_pending & ~retry_valid & ~(sweeping & (access_entry | access_counter));
  assign take_pull = ~sweeping & ~retry_valid & ~access_pending;
  assign access_start = ~even & take_access;

  logic                    slot_pull;
  logic                    slot_retry;
  logic                    slot_access;
  logic [WORKER_BITS-1:0]  slot_worker;
  logic [SERVICE_BITS-1:0] slot_service;

  logic                    pull_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pull <= 1'b0;
      slot_retry <= 1'b0;
      slot_access <= 1'b0;
      pull_ready_q <= 1'b0;
    end else if (~even) begin
      slot_pull <= take_pull;
      slot_retry <= take_retry;
      slot_access <= take_access;
      pull_ready_q <= take_pull;
    end else begin
      pull_ready_q <= 1'b0;
    end
  end

  // ready is low in every cycle in which the synchronized reset is high. The
  // register cannot fall a cycle earlier: the reset's first synchronizer
  // stage may feed nothing but the second.
  assign pull_ready = pull_ready_q & ~rst;

  always_ff @(posedge clk) begin
    if (~even & take_retry) begin
      slot_worker <= retry_worker;
      slot_service <= retry_service;
    end
  end

  // cycle 1: worker-table read
  operation_t              third;
  logic [KEY_BITS-1:0]     third_key;
  logic                    third_write;
  logic                    third_decrement;
  logic [5:0]              third_low;
  logic [23:0]             third_user;
  logic [CREDIT_BITS-1:0]  third_credit;
  logic                    first_pull;
  logic                    read_entry;
  logic [WORKER_BITS-1:0]  read_worker;
  logic                    forward;

  assign first_pull = slot_pull & pull_valid_q;
  assign read_entry = first_pull | slot_retry | (slot_access & access_entry);

  always_comb begin
    if (slot_pull) begin
      read_worker = pull_worker_q;
    end else if (slot_retry) begin
      read_worker = slot_worker;
    end else begin
      read_worker = access_address[WORKER_BITS-1:0];
    end
  end

  // The operation one slot ahead writes its entry after this read, so the
  // entry it writes is taken instead.
  assign forward = third_write & (third.worker == read_worker);

  logic                        second_pull;
  logic                        second_retry;
  logic                        second_access;
  logic                        second_forward;
  logic [WORKER_BITS-1:0]      second_worker;
  logic [PULL_CREDIT_BITS-1:0] second_credit;
  logic [SERVICE_BITS-1:0]     second_service;
  logic                        second_clk;

  sched_clock_gate u_second_gate (
    .clk(clk),
    .enable(~even | rst),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (rst) begin
      second_pull <= 1'b0;
      second_retry <= 1'b0;
      second_access <= 1'b0;
    end else begin
      second_pull <= first_pull;
      second_retry <= slot_retry;
      second_access <= slot_access;
    end
    second_forward <= forward;
    second_worker <= read_worker;
    second_credit <= pull_credit_q;
    second_service <= slot_service;
  end

  // worker table
  logic                         table_enable;
  logic                         table_write;
  logic [WORKER_BITS-1:0]       table_address;
  logic [WORKER_ENTRY_BITS-1:0] table_write_data;
  logic [WORKER_ENTRY_BITS-1:0] table_read_data;
  logic [WORKER_ENTRY_BITS-1:0] inject_mask;
  logic                         write_valid;
  logic [WORKER_ENTRY_BITS-1:0] write_data;

  always_comb begin
    for (int b = 0; b < WORKER_ENTRY_BITS; b++) begin
      inject_mask[b] = (inject_bits[5:0] == 6'(b)) | (inject_bits[12] & (inject_bits[11:6] == 6'(b)));
    end
  end

  always_comb begin
    if (sweeping) begin
      table_enable = 1'b1;
      table_write = 1'b1;
      table_address = sweep_address;
      table_write_data = '0;
    end else begin
      table_enable = even ? write_valid : read_entry;
      table_write = even;
      table_address = even ? third.worker : read_worker;
      table_write_data = write_data;
    end
  end

  sched_sram #(
    .WORDS(WORKERS),
    .BITS(WORKER_ENTRY_BITS)
  ) u_worker_table (
    .clk(clk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_data),
    .read_data(table_read_data)
  );

  // cycle 2: entry, credit and slice pick
  logic [WORKER_ENTRY_BITS-1:0] entry;
  logic                         parity_ok;
  logic                         enabled;
  logic [SERVICE_BITS-1:0]      entry_service;
  logic [CREDIT_BITS-1:0]       credit;
  logic [CREDIT_BITS:0]         credit_sum;
  logic [CREDIT_BITS-1:0]       credit_total;
  logic [CREDIT_BITS-1:0]       credit_refund;
  logic                         pull_served;
  logic [SERVICE_BITS-1:0]      pick_service;

  assign entry = second_forward ? write_data : table_read_data;
  assign parity_ok = ~^entry;
  assign enabled = entry[0];
  assign entry_service = entry[5:1];
  assign credit = entry[13:6];
  assign credit_sum = {1'b0, credit} + (CREDIT_BITS + 1)'(second_credit);
  assign credit_total = credit_sum[CREDIT_BITS] ? '1 : credit_sum[CREDIT_BITS-1:0];
  assign credit_refund = (&credit) ? credit : credit + 1'b1;
  assign pull_served = parity_ok & enabled & (|credit_total);
  assign pick_service = second_retry ? second_service : entry_service;

  // summaries, one table per slice, behind the slice port registers
  logic [3:0]                             update_valid;
  logic [3:0]                             update_retire;
  logic [3:0][SERVICE_BITS-1:0]           update_service;
  logic [3:0][SUMMARY_DEPTH-1:0]          update_best_valid;
  logic [3:0][SUMMARY_DEPTH*KEY_BITS-1:0] update_best_key;
  logic                                   table_clear;
  logic [3:0][KEY_BITS:0]                 rank;

  always_ff @(posedge clk) begin
    update_valid <= sum_valid;
    update_retire <= sum_retire;
    update_service <= sum_service;
    update_best_valid <= sum_best_valid;
    update_best_key <= sum_best_key;
  end

  assign table_clear = rst | sweeping;

  for (genvar i = 0; i < 4; i++) begin : g_summary
    sched_summary_table u_summary (
      .clk(clk),
      .scan_en(scan_en),
      .clear(table_clear),
      .update_valid(update_valid[i]),
      .update_retire(update_retire[i]),
      .update_service(update_service[i]),
      .update_best_valid(update_best_valid[i]),
      .update_best_key(update_best_key[i]),
      .pick_valid(~even & third.pick & (third.code == 2'(i))),
      .pick_service(third.service),
      .pick_key(third_key),
      .select_service(pick_service),
      .candidate(rank[i])
    );
  end

  logic [1:0]          pointer;
  logic                found;
  logic [3:0]          winner;
  logic [1:0]          winner_slice;
  logic [KEY_BITS-1:0] winner_key;

  sched_slice_pick u_pick (
    .rank(rank),
    .pointer(pointer),
    .found(found),
    .winner(winner),
    .slice(winner_slice),
    .key(winner_key)
  );

  logic       picked;
  logic       pick_now;
  logic [1:0] code;

  assign picked = found & (second_retry | (second_pull & pull_served));
  assign pick_now = even & picked;

  always_comb begin
    if (picked) begin
      code = winner_slice;
    end else if (second_pull & ~parity_ok) begin
      code = REASON_PARITY;
    end else if (second_pull & ~enabled) begin
      code = REASON_DISABLED;
    end else if (second_pull & ~|credit_total) begin
      code = REASON_NO_CREDIT;
    end else begin
      code = REASON_NO_REQUEST;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (pick_now) begin
      pointer <= winner_slice + 2'd1;
    end
  end

  // New entry. The credit taken by a pick and the parity bit are settled in
  // cycle 3, because the pick decides late in cycle 2.
  logic                   config_write;
  logic                   credit_write;
  logic [CREDIT_BITS-1:0] credit_base;
  logic [5:0]             entry_low;
  logic [23:0]            entry_user;
  logic                   entry_write;

  assign config_write = second_access & access_config;
  assign credit_write = second_access & access_credit;

  always_comb begin
    if (config_write) begin
      credit_base = credit;
    end else if (credit_write) begin
      credit_base = access_wdata[7:0];
    end else if (second_retry) begin
      credit_base = credit_refund;
    end else begin
      credit_base = credit_total;
    end
  end

  assign entry_low = config_write ? access_wdata[5:0] : entry[5:0];
  assign entry_user = config_write ? access_wdata[29:6] : entry[37:14];

  assign entry_write = (second_pull & parity_ok)
                     | (second_retry & ~found & parity_ok)
                     | (second_access & access_write & access_entry);

  assign access_step = even & second_access;
  assign entry_read_data = access_credit ? {24'd0, credit} : {~parity_ok, 1'b0, entry[37:14], entry[5:0]};

  // slice commands
  always_ff @(posedge clk) begin
    deq_slot <= {4{even}};
    if (rst) begin
      deq_valid <= '0;
    end else begin
      deq_valid <= {4{pick_now}} & winner;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_command
    always_ff @(posedge clk) begin
      if (pick_now & winner[i]) begin
        deq_service[i] <= pick_service;
        deq_key[i] <= winner_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= even & second_pull & ~parity_ok;
    end
  end

  // cycles 3 to 8: operation stages, each held for two cycles
  operation_t fourth;
  operation_t fifth;
  operation_t sixth;
  logic       stage_clk;

  sched_clock_gate u_stage_gate (
    .clk(clk),
    .enable(even | rst),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      third.respond <= 1'b0;
      third.pick <= 1'b0;
      third.access <= 1'b0;
      third_write <= 1'b0;
      fourth.respond <= 1'b0;
      fourth.pick <= 1'b0;
      fourth.access <= 1'b0;
      fifth.respond <= 1'b0;
      fifth.pick <= 1'b0;
      fifth.access <= 1'b0;
      sixth.respond <= 1'b0;
      sixth.pick <= 1'b0;
      sixth.access <= 1'b0;
    end else begin
      third.respond <= second_pull | second_retry;
      third.pick <= picked;
      third.access <= second_access;
      third_write <= entry_write;
      fourth.respond <= third.respond;
      fourth.pick <= third.pick;
      fourth.access <= third.access;
      fifth.respond <= fourth.respond;
      fifth.pick <= fourth.pick;
      fifth.access <= fourth.access;
      sixth.respond <= fifth.respond;
      sixth.pick <= fifth.pick;
      sixth.access <= fifth.access;
    end
    third.code <= code;
    third.worker <= second_worker;
    third.service <= pick_service;
    third_key <= winner_key;
    third_decrement <= second_pull & picked;
    third_low <= entry_low;
    third_user <= entry_user;
    third_credit <= credit_base;
    fourth.code <= third.code;
    fourth.worker <= third.worker;
    fourth.service <= third.service;
    fifth.code <= fourth.code;
    fifth.worker <= fourth.worker;
    fifth.service <= fourth.service;
    sixth.code <= fifth.code;
    sixth.worker <= fifth.worker;
    sixth.service <= fifth.service;
  end

  // cycle 3: final entry, written in cycle 4. Error injection is applied
  // here so that the forwarded entry comes straight from a register.
  logic [CREDIT_BITS-1:0]       credit_new;
  logic [WORKER_ENTRY_BITS-1:0] entry_new;
  logic                         inject_now;
  logic                         write_clk;

  assign credit_new = third_decrement ? third_credit - 1'b1 : third_credit;
  assign entry_new = {^{third_user, credit_new, third_low}, third_user, credit_new, third_low};

  assign inject_now = ~even & third_write & inject_worker;

  sched_clock_gate u_write_gate (
    .clk(clk),
    .enable(~even | rst),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= third_write;
    end
    write_data <= entry_new ^ (inject_now ? inject_mask : '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_now;
    end
  end

  // cycle 8: slice responses, captured only from the slice that was picked
  logic [3:0]                response_valid;
  logic [3:0]                response_hit;
  logic [3:0][1:0]           response_priority;
  logic [3:0][TAG_BITS-1:0]  response_tag;

  for (genvar i = 0; i < 4; i++) begin : g_response
    logic                response_clk;
    logic                valid_q;
    logic                hit_q;
    logic [1:0]          priority_q;
    logic [TAG_BITS-1:0] tag_q;

    sched_clock_gate u_response_gate (
      .clk(clk),
      .enable(even & fifth.pick & (fifth.code == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(response_clk)
    );

    always_ff @(posedge response_clk) begin
      valid_q <= resp_valid[i];
      hit_q <= resp_hit[i];
      priority_q <= resp_priority[i];
      tag_q <= resp_tag[i];
    end

    assign response_valid[i] = valid_q;
    assign response_hit[i] = hit_q;
    assign response_priority[i] = priority_q;
    assign response_tag[i] = tag_q;
  end

  // cycle 9: grant or empty response, or a retry after a miss
  logic hit;
  logic answer;
  logic miss;

  assign hit = response_valid[sixth.code] & response_hit[sixth.code];
  assign answer = ~even & sixth.respond & (~sixth.pick | hit);
  assign miss = ~even & sixth.pick & ~hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= answer;
    end
  end

  logic grant_clk;

  sched_clock_gate u_grant_gate (
    .clk(clk),
    .enable(answer),
    .scan_en(scan_en),
    .gated_clk(grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_data <= {
      sixth.pick ? response_tag[sixth.code] : TAG_BITS'(0),
      sixth.pick ? response_priority[sixth.code] : 2'd0,
      sixth.service,
      sixth.code,
      sixth.pick,
      sixth.worker
    };
  end

  // A miss takes the next slot, so one waiting retry is enough: misses come
  // at most one per slot and a retry is never passed over.
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_valid <= 1'b0;
    end else if (~even) begin
      if (miss) begin
        retry_valid <= 1'b1;
      end else if (take_retry) begin
        retry_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      retry_worker <= sixth.worker;
      retry_service <= sixth.service;
    end
  end

  // counter of this response, or the counter that a register read names
  assign count_request = answer | (~even & sixth.access & access_counter);
  assign count_access = ~even & sixth.access;

  always_comb begin
    if (sixth.access) begin
      count_index = access_address[8:1];
    end else if (sixth.pick) begin
      count_index = {1'b0, response_priority[sixth.code], sixth.service};
    end else begin
      count_index = {1'b1, sixth.code, sixth.service};
    end
  end

endmodule
