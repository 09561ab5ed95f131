`timescale 1ns / 1ps

module sched_slice_ports_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int SERVICES = 32;
  localparam int KEYS = 16;

  // The slice's state clears in one cycle of its registered reset. Four
  // cycles are given because they arm the assertions in the RTL and in
  // sched_slice_checks.
  localparam int RESET_CYCLES = 4;

  // A request transferred in cycle t into an empty input buffer sits in its
  // slot in t + 1 and is enqueued in the first enqueue cycle from there (t + 1
  // or t + 2), whose edge marks its queue nonempty. The slice runs a command in
  // the cycle after the one it is presented in, so every command from t + 1 on
  // must find the request and every earlier one must miss.
  localparam int VISIBLE_OFFSET = 1;
  localparam int FIRST_OFFSET = -2;
  localparam int LAST_OFFSET = 7;

  localparam int READY_LIMIT = 8;
  localparam int RESPONSE_LIMIT = 16;
  localparam int QUIET_CYCLES = 4;

  typedef struct {
    logic        valid;
    logic        hit;
    logic [1:0]  level;
    logic [74:0] tag;
  } response_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic         req_ready;
  logic         deq_slot;
  logic         deq_valid = 1'b0;
  logic [4:0]   deq_service = '0;
  logic [3:0]   deq_key = '0;
  logic         resp_valid;
  logic         resp_hit;
  logic [1:0]   resp_priority;
  logic [74:0]  resp_tag;

  int        cycle = 0;
  bit        watching = 1'b0;
  response_t responses[$];
  int        trials = 0;
  int        failures = 0;

  sched_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .deq_slot(deq_slot),
    .deq_valid(deq_valid),
    .deq_service(deq_service),
    .deq_key(deq_key),
    .resp_valid(resp_valid),
    .resp_hit(resp_hit),
    .resp_priority(resp_priority),
    .resp_tag(resp_tag),
    .sum_valid(),
    .sum_retire(),
    .sum_service(),
    .sum_best_valid(),
    .sum_best_key(),
    .stat_occupancy(),
    .stat_corrected(),
    .stat_uncorrectable(),
    .stat_parity(),
    .stat_inject(2'd0),
    .stat_inject_bits(13'd0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  // clock and dequeue slots
  // The bench drives and reads the ports at the falling edge. deq_slot is the
  // low bit of the cycle number, so dequeue slots are the odd cycles.
  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign deq_slot = cycle[0];

  // responses
  always @(posedge clk) begin
    if (watching && resp_valid !== 1'b0) begin
      responses.push_back('{resp_valid, resp_hit, resp_priority, resp_tag});
    end
  end

  // descriptors
  function automatic logic [15:0] size_hint(int bucket, bit high);
    case (bucket)
      0: return high ? 16'd255 : 16'd0;
      1: return high ? 16'd1023 : 16'd256;
      2: return high ? 16'd4095 : 16'd1024;
      default: return high ? 16'd65535 : 16'd4096;
    endcase
  endfunction

  function automatic logic [127:0] descriptor(int service, int key, logic [74:0] tag, bit high);
    logic [127:0] data;
    data[4:0] = 5'(service);
    data[6:5] = 2'(key / 4);
    data[22:7] = size_hint(key % 4, high);
    data[52:23] = ~tag[29:0];
    data[127:53] = tag;
    return data;
  endfunction

  function automatic void fail(string trial, string message);
    failures++;
    $display("BENCH FAIL %s: %s", trial, message);
  endfunction

  // commands and their responses
  task automatic command_at(int when, int service, int key);
    while (cycle < when) @(negedge clk);
    deq_valid = 1'b1;
    deq_service = 5'(service);
    deq_key = 4'(key);
    @(negedge clk);
    deq_valid = 1'b0;
  endtask

  task automatic await_response(output response_t response, output bit seen);
    for (int waited = 0; waited < RESPONSE_LIMIT && responses.size() == 0; waited++) begin
      @(negedge clk);
    end
    seen = responses.size() > 0;
    if (seen) response = responses.pop_front();
  endtask

  // Returns 1 when the response is known and carries the request.
  function automatic bit check_response(string trial, response_t response, bit expect_hit, int key,
                                        logic [74:0] tag);
    if (response.valid !== 1'b1) begin
      fail(trial, $sformatf("resp_valid %b", response.valid));
    end else if (response.hit !== expect_hit) begin
      fail(trial, $sformatf("expected a %s, saw resp_hit %b", expect_hit ? "hit" : "miss", response.hit));
    end else if (expect_hit && response.tag !== tag) begin
      fail(trial, $sformatf("resp_tag %h, expected %h", response.tag, tag));
    end else if (expect_hit && response.level !== 2'(key / 4)) begin
      fail(trial, $sformatf("resp_priority %0d, expected %0d", response.level, key / 4));
    end
    return response.valid === 1'b1 && response.hit === 1'b1 && response.tag === tag;
  endfunction

  // one trial
  // After a reset, one request goes into the empty slice in a cycle whose
  // deq_slot is phase, and one command for its queue is presented offset
  // cycles after the transfer (a negative offset puts it ahead). A second
  // command must then find the request if the first did not, and miss if it
  // did.
  task automatic run_trial(int service, int key, bit phase, int offset);
    logic [74:0]  tag;
    logic [127:0] request;
    string        trial;
    int           transfer;
    int           command;
    int           last;
    int           waited;
    bit           seen;
    bit           taken;
    response_t    response;

    trials++;
    tag = {11'h5a5, 32'(trials), ~32'(trials)};
    request = descriptor(service, key, tag, trials[0]);
    trial = $sformatf("service %0d key %0d offset %0d (deq_slot %0b at the transfer)", service, key, offset, phase);

    // reset
    watching = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    responses.delete();
    watching = 1'b1;

    waited = 0;
    while (req_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      fail(trial, "req_ready did not rise after reset");
      return;
    end

    // transfer and command, with room for commands ahead of the transfer
    transfer = cycle - FIRST_OFFSET;
    if (transfer[0] != phase) transfer++;
    command = transfer + offset;
    last = (transfer > command) ? transfer : command;

    while (cycle <= last) begin
      if (cycle == transfer && req_ready !== 1'b1) begin
        fail(trial, "req_ready low in the transfer cycle");
      end
      req_valid = (cycle == transfer);
      req_data = request;
      deq_valid = (cycle == command);
      deq_service = 5'(service);
      deq_key = 4'(key);
      @(negedge clk);
    end
    req_valid = 1'b0;
    deq_valid = 1'b0;

    await_response(response, seen);
    if (!seen) begin
      fail(trial, "no response to the command");
      return;
    end
    taken = check_response(trial, response, offset >= VISIBLE_OFFSET, key, tag);
    if (response.valid !== 1'b1 || $isunknown(response.hit)) return;

    // second command, in the next dequeue slot
    command_at(cycle | 1, service, key);
    await_response(response, seen);
    if (!seen) begin
      fail(trial, "no response to the second command");
      return;
    end
    void'(check_response({trial, ", second command"}, response, !taken, key, tag));

    repeat (QUIET_CYCLES) @(negedge clk);
    if (responses.size() != 0) begin
      fail(trial, $sformatf("%0d responses beyond the two commands", responses.size()));
    end
  endtask

  initial begin
    for (int service = 0; service < SERVICES; service++) begin
      for (int key = 0; key < KEYS; key++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            // commands go in dequeue slots only
            if (((phase + offset) & 1) == 1) run_trial(service, key, 1'(phase), offset);
          end
        end
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS %0d trials, every command from offset %0d on found its request", trials, VISIBLE_OFFSET);
    end else begin
      $display("slice ports: %0d failures in %0d trials", failures, trials);
    end
    $finish;
  end

endmodule
