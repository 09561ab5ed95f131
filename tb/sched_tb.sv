`timescale 1ns / 1ps

module sched_tb;
  import sched_tb_pkg::*;

  localparam int CASE_WORDS = 32768;
  localparam logic [7:0] OP_ENQUEUE = 8'h01;
  localparam logic [7:0] OP_PULL = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_SYNC = 8'h05;
  localparam logic [7:0] OP_RESPONSE = 8'h06;
  localparam logic [7:0] OP_DROP = 8'h07;
  localparam logic [7:0] OP_CASE = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_AGE = 8'h0A;
  localparam logic [7:0] OP_END = 8'hFF;

  // clocks and resets

  real period_ns = 1.25;
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The default offset keeps management edges off the core edges. A
  // stretched high phase moves the phase within a run.
  real mgmt_period_ns = 10.0;
  real mgmt_phase_ns = 3.3;
  real mgmt_stretch_ns = 0.0;

  initial begin
    if (!$value$plusargs("mgmt_period_ns=%f", mgmt_period_ns)) mgmt_period_ns = 10.0;
    if (!$value$plusargs("mgmt_phase_ns=%f", mgmt_phase_ns)) mgmt_phase_ns = 3.3;
    #(mgmt_phase_ns);
    forever begin
      #(mgmt_period_ns / 2.0) mgmt_clk = ~mgmt_clk;
      if (mgmt_clk && mgmt_stretch_ns > 0.0) begin
        #(mgmt_stretch_ns);
        mgmt_stretch_ns = 0.0;
      end
    end
  end

  // device

  logic [3:0] req_valid = '0;
  logic [127:0] req_data [4];
  wire [3:0] req_ready;
  logic pull_valid = 1'b0;
  logic [10:0] pull_worker = '0;
  logic [3:0] pull_credit = '0;
  wire pull_ready;
  wire grant_valid;
  wire [95:0] grant_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [19:0] scan_out;

  initial foreach (req_data[p]) req_data[p] = '0;

  sched_top dut (
    .clk(clk),
    .mgmt_clk(mgmt_clk),
    .rst_n(rst_n),
    .mgmt_rst_n(mgmt_rst_n),
    .req0_valid(req_valid[0]),
    .req0_data(req_data[0]),
    .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]),
    .req1_data(req_data[1]),
    .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]),
    .req2_data(req_data[2]),
    .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]),
    .req3_data(req_data[3]),
    .req3_ready(req_ready[3]),
    .pull_valid(pull_valid),
    .pull_worker(pull_worker),
    .pull_credit(pull_credit),
    .pull_ready(pull_ready),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(20'b0),
    .scan_out(scan_out)
  );

  // bench state

  scoreboard sb = new();
  random_source rng;
  string test_name;
  int seed;
  bit failed = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  bit checks_on = 1'b0;
  bit inject_errors = 1'b0;
  bit errors_running = 1'b0;
  bit verbose = 1'b0;
  bit trace = 1'b0;

  typedef struct {
    logic [127:0] data;
    longint not_before;
  } enqueue_item_t;

  typedef struct {
    int worker;
    int credit;
    longint not_before;
  } pull_item_t;

  enqueue_item_t enqueue_queue[4][$];
  pull_item_t pull_queue[$];
  longint transfers[4];
  longint last_transfer[4];
  bit log_transfers = 1'b0;
  longint transfer_log[4][$];
  longint pull_transfers = 0;
  longint last_pull_transfer = 0;
  longint pull_first_valid = 0;
  longint grant_count = 0;
  longint last_grant_cycle = 0;
  longint response_count = 0;
  longint last_response_cycle = 0;
  longint last_response_pull_cycle = 0;
  logic [95:0] last_response;
  logic [95:0] logged_responses[$];
  longint logged_pull_cycles[$];
  bit logging = 1'b0;
  int next_id = 1;
  int max_latency = 0;
  bit pull_ready_before = 1'b0;

  // core reset tracking, in core cycles
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  longint reset_fall = -1000000;
  longint reset_rise = -1000000;
  bit in_core_reset = 1'b0;
  longint discarded = 0;
  longint first_transfer[4];

  // case files
  logic [255:0] case_words [CASE_WORDS];
  logic [95:0] expected_responses[$];
  bit case_active = 1'b0;
  int case_number = 0;

  // worker pool of the random traffic
  int service_of_worker[int];
  int workers_of_service[SERVICES][$];
  bit drain_ready[SERVICES];
  bit worker_locked[WORKERS];

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    end
    $finish;
  endtask

  task automatic note(string message);
    if (verbose) $display("%0d: %s", cycle, message);
  endtask

  function automatic real clock_mhz();
    return 1000.0 / period_ns;
  endfunction

  // core cycle and watchdog

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) fail("watchdog");
  end

  // request ports

  function automatic bit reset_window(longint c, int resume);
    return in_core_reset && c >= reset_fall && c < reset_rise + SWEEP_CYCLES + resume;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (checks_on && $isunknown(req_ready[p])) fail($sformatf("req%0d_ready unknown", p));
      if (checks_on && reset_window(cycle, REQUEST_RESUME) && cycle >= reset_fall + REQUEST_ACCEPT && req_ready[p])
        fail($sformatf("req%0d_ready high in reset", p));
      if (req_valid[p] && req_ready[p]) begin
        enqueue_item_t item;
        string message;
        if (enqueue_queue[p].size() > 0) item = enqueue_queue[p].pop_front();
        else item.data = '0;
        if (reset_window(cycle, REQUEST_RESUME)) begin
          if (cycle >= reset_fall + REQUEST_ACCEPT) fail($sformatf("req%0d accepted in reset", p));
          discarded++;
        end else begin
          if (item.data == '0) fail($sformatf("req%0d transferred after its stimulus was withdrawn", p));
          message = sb.add_request(p, item.data, cycle, cycle - last_transfer[p] > QUIET_CYCLES);
          if (trace) $display("%0d req%0d svc %0d key %0d tag %0h", cycle, p, item.data[4:0],
                              queue_key(int'(item.data[6:5]), int'(item.data[22:7])), item.data[84:53]);
          if (message != "") fail(message);
          transfers[p]++;
          if (first_transfer[p] == NEVER) first_transfer[p] = cycle;
          if (log_transfers) transfer_log[p].push_back(cycle);
        end
        last_transfer[p] = cycle;
      end
      if (enqueue_queue[p].size() > 0 && enqueue_queue[p][0].not_before <= cycle + 1) begin
        req_valid[p] <= 1'b1;
        req_data[p] <= enqueue_queue[p][0].data;
      end else begin
        req_valid[p] <= 1'b0;
      end
    end
  end

  // pull port

  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown(pull_ready)) fail("pull_ready unknown");
      if (pull_ready && pull_ready_before) fail("pull_ready high in two cycles");
      if (reset_window(cycle, PULL_RESUME) && cycle >= reset_fall + PULL_ACCEPT && pull_ready) fail("pull_ready high in reset");
    end
    pull_ready_before <= pull_ready;
    if (pull_valid && pull_ready) begin
      pull_item_t item;
      if (pull_queue.size() > 0) item = pull_queue.pop_front();
      else item.worker = -1;
      if (reset_window(cycle, PULL_RESUME)) begin
        if (cycle >= reset_fall + PULL_ACCEPT) fail("pull accepted in reset");
        discarded++;
      end else begin
        if (item.worker < 0) fail("pull transferred after its stimulus was withdrawn");
        sb.add_pull(item.worker, item.credit, cycle);
        if (trace) $display("%0d pull w%0d credit %0d", cycle, item.worker, item.credit);
        pull_transfers++;
      end
      last_pull_transfer = cycle;
    end
    if (pull_queue.size() > 0 && pull_queue[0].not_before <= cycle + 1) begin
      if (!pull_valid || (pull_valid && pull_ready)) pull_first_valid = cycle + 1;
      pull_valid <= 1'b1;
      pull_worker <= pull_queue[0].worker[10:0];
      pull_credit <= pull_queue[0].credit[3:0];
    end else begin
      pull_valid <= 1'b0;
    end
  end

  // grant port

  always @(posedge clk) begin
    if (checks_on && $isunknown(grant_valid)) fail("grant_valid unknown");
    // before the first reset has acted the outputs come from a random state
    if (checks_on && grant_valid === 1'b1) begin
      if ($isunknown(grant_data)) fail("grant_data unknown");
      if (reset_window(cycle, PULL_RESUME) && cycle >= reset_fall + RESPONSE_STOP) fail("response during reset");
      handle_response(grant_data);
    end
    if (in_core_reset && cycle == reset_fall + RESPONSE_STOP - 1) begin
      sb.clear();
      expected_responses.delete();
      foreach (last_transfer[p]) last_transfer[p] = -1000000;
      foreach (drain_ready[s]) drain_ready[s] = 1'b0;
    end
  end

  task automatic handle_response(logic [95:0] word);
    string message;
    if (trace) begin
      $display("%0d resp w%0d granted %0d code %0d svc %0d prio %0d tag %0h", cycle, word[10:0], word[11], word[13:12],
               word[18:14], word[20:19], word[52:21]);
    end
    if (case_active) begin
      int position = -1;
      foreach (expected_responses[i]) begin
        if (position < 0 && expected_responses[i][10:0] == word[10:0]) position = i;
      end
      if (position < 0) fail($sformatf("case %0d: unexpected response %h", case_number, word));
      if (expected_responses[position] != word) begin
        fail($sformatf("case %0d: response %h, model %h", case_number, word, expected_responses[position]));
      end
      expected_responses.delete(position);
    end
    if (!sb.out_of_order && sb.pulls.size() > 0) begin
      int latency = int'(cycle - sb.pulls[0].cycle);
      if (latency > max_latency) max_latency = latency;
      last_response_pull_cycle = sb.pulls[0].cycle;
      if (logging) begin
        logged_responses.push_back(word);
        logged_pull_cycles.push_back(sb.pulls[0].cycle);
      end
    end
    message = sb.response(word, cycle);
    if (message != "") fail(message);
    response_count++;
    last_response_cycle = cycle;
    last_response = word;
    if (word[11]) begin
      grant_count++;
      last_grant_cycle = cycle;
    end
  endtask

  // register port

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int id;
  } reg_item_t;

  reg_item_t reg_queue[$];
  reg_item_t reg_current;
  int reg_state = 0;
  int reg_next_id = 1;
  int reg_status[int];
  logic [31:0] reg_result[int];
  longint reg_req_cycle[int];
  longint reg_ack_cycle[int];
  longint reg_req_edge[int];
  longint reg_ack_edge[int];
  longint unsigned reg_low_bound[int];
  int reg_wait = 0;
  longint mgmt_edges = 0;
  int mgmt_reset_edges = 0;
  bit mgmt_checks = 1'b0;
  bit reset_override = 1'b0;
  logic [15:0] override_address = '0;
  int reg_accesses = 0;

  function automatic bit is_table(logic [15:0] address);
    return (address >= 16'h1000 && address < 16'h1200) || (address >= 16'h2000 && address < 16'h2800) ||
           (address >= 16'h3000 && address < 16'h3800);
  endfunction

  function automatic bit is_counter_low(logic [15:0] address);
    return address >= 16'h1000 && address < 16'h1200 && !address[0];
  endfunction

  always @(posedge mgmt_clk) begin
    mgmt_edges <= mgmt_edges + 1;
    if (!mgmt_rst_n) begin
      if (mgmt_checks && mgmt_reset_edges >= MGMT_ACK_CLEAR && reg_ack !== 1'b0) fail("reg_ack high in management reset");
      mgmt_reset_edges <= mgmt_reset_edges + 1;
      if (reg_state == 1) reg_status[reg_current.id] = 2;
      reg_state <= 0;
      reg_req <= 1'b0;
      if (reset_override) reg_addr <= override_address;
    end else begin
      mgmt_reset_edges <= 0;
      if (mgmt_checks && $isunknown(reg_ack)) fail("reg_ack unknown");
      case (reg_state)
        0: begin
          if (mgmt_checks && reg_ack === 1'b1) fail("reg_ack without a request");
          if (reg_queue.size() > 0) begin
            reg_current = reg_queue.pop_front();
            reg_req <= 1'b1;
            reg_write <= reg_current.write;
            reg_addr <= reg_current.address;
            reg_wdata <= reg_current.data;
            reg_req_cycle[reg_current.id] = cycle;
            reg_req_edge[reg_current.id] = mgmt_edges;
            if (is_counter_low(reg_current.address)) reg_low_bound[reg_current.id] = sb.counters[reg_current.address[8:1]];
            reg_wait <= 0;
            reg_state <= 1;
          end
        end
        1: begin
          if (reg_ack === 1'b1) begin
            reg_req <= 1'b0;
            reg_result[reg_current.id] = reg_rdata;
            reg_ack_cycle[reg_current.id] = reg_ack_rise;
            reg_ack_edge[reg_current.id] = mgmt_edges;
            register_done(reg_current);
            reg_state <= 2;
            reg_wait <= 0;
          end else if (reg_wait > 2000) begin
            fail($sformatf("no reg_ack for %h", reg_current.address));
          end
          if (reg_ack !== 1'b1) reg_wait <= reg_wait + 1;
        end
        default: begin
          if (reg_ack === 1'b0) reg_state <= 0;
          else if (reg_wait > 2000) fail("reg_ack stuck high");
          reg_wait <= reg_wait + 1;
        end
      endcase
    end
  end

  // reg_ack as the core clock sees it, for rules stated against its rise
  bit reg_ack_before = 1'b0;
  longint reg_ack_rise = 0;

  always @(posedge clk) begin
    if (reg_ack === 1'b1 && !reg_ack_before) reg_ack_rise = cycle;
    reg_ack_before <= reg_ack === 1'b1;
  end

  task automatic register_done(reg_item_t item);
    longint ack = reg_ack_rise;
    reg_accesses++;
    if (in_core_reset && reg_req_cycle[item.id] >= reset_fall && ack < reset_rise + SWEEP_CYCLES && is_table(item.address)) begin
      fail($sformatf("register access %h done during the sweep", item.address));
    end
    if (in_core_reset && !item.write && item.address == 16'h0001 && ack < reset_rise + SWEEP_CYCLES && reg_rdata[0]) begin
      fail("status reports the sweep ended during the sweep");
    end
    if (item.write && item.address >= 16'h2000 && item.address < 16'h2800) sb.set_config(int'(item.address[10:0]), item.data);
    if (item.write && item.address >= 16'h3000 && item.address < 16'h3800) sb.set_credit(int'(item.address[10:0]), item.data);
    if (!item.write && is_counter_low(item.address) && !case_active && !in_core_reset) begin
      longint unsigned low = reg_low_bound[item.id];
      longint unsigned high = sb.counters[item.address[8:1]];
      if (reg_rdata < low[31:0] || reg_rdata > high[31:0]) begin
        fail($sformatf("counter %0d read %0d, expected %0d to %0d", item.address[8:1], reg_rdata, low, high));
      end
    end
    reg_status[item.id] = 1;
  endtask

  task automatic reg_start(bit write, logic [15:0] address, logic [31:0] data, output int id);
    reg_item_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.id = reg_next_id++;
    reg_status[item.id] = 0;
    reg_queue.push_back(item);
    id = item.id;
  endtask

  task automatic reg_wait_done(int id, output int status);
    while (reg_status[id] == 0) @(posedge mgmt_clk);
    status = reg_status[id];
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    int id;
    int status;
    reg_start(1'b1, address, data, id);
    reg_wait_done(id, status);
    if (status != 1) fail($sformatf("write %h aborted", address));
  endtask

  task automatic reg_read_word(logic [15:0] address, output logic [31:0] data);
    int id;
    int status;
    reg_start(1'b0, address, 32'h0, id);
    reg_wait_done(id, status);
    if (status != 1) fail($sformatf("read %h aborted", address));
    data = reg_result[id];
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read_word(address, value);
    if ((value & mask) != (expected & mask)) fail($sformatf("read %h = %h, expected %h", address, value & mask, expected & mask));
  endtask

  // stimulus tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [127:0] make_request(int service, int priority_level, int size);
    logic [127:0] data;
    data[4:0] = service[4:0];
    data[6:5] = priority_level[1:0];
    data[22:7] = size[15:0];
    // One draw fills the field. Verilator skips a call whose bits a
    // concatenation would lose entirely, so a second draw here would split
    // the random sequence between simulators.
    data[52:23] = 30'(rng.next());
    data[84:53] = next_id;
    data[127:85] = {rng.next(), rng.next()};
    next_id++;
    return data;
  endfunction

  task automatic push_data(int port, logic [127:0] data, longint not_before = 0);
    enqueue_item_t item;
    item.data = data;
    item.not_before = not_before;
    enqueue_queue[port].push_back(item);
  endtask

  task automatic push_request(int port, int service, int priority_level, int size, longint not_before = 0);
    push_data(port, make_request(service, priority_level, size), not_before);
  endtask

  // The language leaves the order of call arguments open. The draws are
  // made last argument first, the order of the Verilator runs, so that their
  // traffic stays the same.
  task automatic push_random_request(int port, int services, longint not_before = 0);
    int size = random_size();
    int priority_level = rng.range(0, 3);
    push_request(port, rng.range(0, services - 1), priority_level, size, not_before);
  endtask

  task automatic push_pull(int worker, int credit, longint not_before = 0);
    pull_item_t item;
    item.worker = worker;
    item.credit = credit;
    item.not_before = not_before;
    pull_queue.push_back(item);
  endtask

  function automatic int random_size();
    case (rng.range(0, 5))
      0: return rng.range(0, 255);
      1: return rng.range(256, 1023);
      2: return rng.range(1024, 4095);
      3: return rng.range(4096, 65535);
      4: return (rng.next() % 2) ? 255 : 256;
      default: return (rng.next() % 2) ? 4095 : 4096;
    endcase
  endfunction

  function automatic bit traffic_idle();
    for (int p = 0; p < 4; p++) begin
      if (enqueue_queue[p].size() > 0 || req_valid[p]) return 1'b0;
    end
    return pull_queue.size() == 0 && !pull_valid && sb.pulls.size() == 0 && expected_responses.size() == 0;
  endfunction

  task automatic wait_traffic_idle(int limit = 20000);
    int waited = 0;
    while (!traffic_idle()) begin
      @(posedge clk);
      if (++waited > limit) begin
        foreach (sb.pulls[i]) note($sformatf("open pull w%0d of cycle %0d", sb.pulls[i].worker, sb.pulls[i].cycle));
        fail($sformatf("traffic stuck: %0d pulls open, %0d responses expected", sb.pulls.size(), expected_responses.size()));
      end
    end
    wait_cycles(2);
  endtask

  task automatic configure_worker(int worker, int service, int credit = 0, bit enable = 1'b1, logic [23:0] user = '0);
    reg_write_word(16'h2000 + 16'(worker), {2'b00, user, service[4:0], enable});
    if (credit != 0) reg_write_word(16'h3000 + 16'(worker), 32'(credit));
  endtask

  task automatic add_pool_worker(int worker, int service);
    configure_worker(worker, service);
    service_of_worker[worker] = service;
    workers_of_service[service].push_back(worker);
  endtask

  task automatic clear_pool();
    service_of_worker.delete();
    foreach (workers_of_service[s]) workers_of_service[s].delete();
  endtask

  function automatic int pool_worker(int service);
    int count = workers_of_service[service].size();
    if (count == 0) return -1;
    for (int attempt = 0; attempt < 4; attempt++) begin
      int worker = workers_of_service[service][rng.range(0, count - 1)];
      if (!worker_locked[worker]) return worker;
    end
    return -1;
  endfunction

  function automatic bit worker_busy(int worker);
    foreach (pull_queue[i]) if (pull_queue[i].worker == worker) return 1'b1;
    return sb.pulls_of(worker) > 0;
  endfunction

  function automatic int drain_worker(int service);
    return 2000 + service;
  endfunction

  // With errors injected, requests that a drain round cannot reach were lost.
  task automatic drain(int limit_rounds = 30);
    int rounds = 0;
    while (sb.pending() > 0) begin
      int pending_before = sb.pending();
      for (int s = 0; s < SERVICES; s++) begin
        if (sb.pending_by_service[s] > 0 && !drain_ready[s]) begin
          configure_worker(drain_worker(s), s);
          drain_ready[s] = 1'b1;
        end
      end
      for (int s = 0; s < SERVICES; s++) begin
        for (int n = 0; n < sb.pending_by_service[s]; n++) push_pull(drain_worker(s), 1);
      end
      wait_traffic_idle(40000);
      if (errors_running && sb.pending() == pending_before) begin
        string message = sb.settle_drops();
        if (message != "") fail(message);
      end
      if (++rounds > limit_rounds) fail($sformatf("%0d requests not granted", sb.pending()));
    end
  endtask

  task automatic check_counters(int limit = 64);
    int read = 0;
    for (int n = 0; n < COUNTERS && read < limit; n++) begin
      if (sb.counters[n] != 0) begin
        longint unsigned expected = sb.counters[n];
        expect_read(16'h1000 + 16'(2 * n), expected[31:0]);
        read++;
      end
    end
    for (int n = 0; n < COUNTERS; n += 37) begin
      longint unsigned expected = sb.counters[n];
      expect_read(16'h1000 + 16'(2 * n), expected[31:0]);
      expect_read(16'h1001 + 16'(2 * n), expected[63:32]);
    end
  endtask

  task automatic finish_test();
    drain();
    wait_cycles(40);
    if (sb.pulls.size() != 0) fail("pulls without response");
    check_counters();
    for (int s = 0; s < SLICES; s++) expect_read(16'h0010 + 16'(4 * s), 32'(sb.leaked[s]), 32'h3FF);
  endtask

  // resets

  // The resets change a quarter period after an edge of their own clock, as
  // asynchronous inputs do. A reset written at the edge itself is taken at
  // that edge by Verilator and at the next one by other simulators.
  task automatic core_step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic mgmt_step();
    @(posedge mgmt_clk);
    #(mgmt_period_ns / 4.0);
  endtask

  // low for length edges of clk, from the cycle after the call
  task automatic core_reset_begin(int length);
    core_step();
    rst_n = 1'b0;
    reset_fall = cycle;
    reset_rise = NEVER;
    in_core_reset = 1'b1;
    foreach (first_transfer[p]) first_transfer[p] = NEVER;
    note($sformatf("rst_n low from cycle %0d for %0d cycles", reset_fall, length));
    fork
      begin
        repeat (length) core_step();
        rst_n = 1'b1;
        reset_rise = cycle;
      end
    join_none
  endtask

  task automatic wait_core_release();
    while (reset_rise == NEVER) @(posedge clk);
  endtask

  task automatic core_reset(int length);
    core_reset_begin(length);
    wait_core_release();
  endtask

  // returns once every ready is high after the sweep
  task automatic wait_sweep();
    longint limit;
    wait_core_release();
    limit = reset_rise + SWEEP_CYCLES + 64;
    while (cycle < reset_rise + SWEEP_CYCLES + REQUEST_RESUME) core_step();
    in_core_reset = 1'b0;
    while (!(pull_ready && &req_ready) && !(pull_ready_before && &req_ready)) begin
      @(posedge clk);
      if (cycle > limit) fail("ready not back after the sweep");
    end
    foreach (drain_ready[s]) drain_ready[s] = 1'b0;
  endtask

  bit mgmt_in_reset = 1'b0;

  task automatic mgmt_reset_begin(int length);
    mgmt_step();
    mgmt_rst_n = 1'b0;
    mgmt_in_reset = 1'b1;
    fork
      begin
        repeat (length) mgmt_step();
        mgmt_rst_n = 1'b1;
        mgmt_in_reset = 1'b0;
      end
    join_none
  endtask

  task automatic mgmt_reset(int length);
    mgmt_reset_begin(length);
    while (mgmt_in_reset) @(posedge mgmt_clk);
  endtask

  // together, core_first or mgmt_first; empty holds both resets long
  string start_order = "";

  task automatic start_of_run();
    int id;
    int status;
    longint mgmt_release = 0;
    foreach (transfers[p]) begin
      transfers[p] = 0;
      last_transfer[p] = -1000000;
      first_transfer[p] = NEVER;
    end
    mgmt_rst_n = 1'b0;
    in_core_reset = 1'b1;
    reset_fall = 0;
    reset_rise = NEVER;
    if (test_name == "powerup") begin
      powerup_start();
      return;
    end
    if (test_name == "powerup_ack") begin
      powerup_ack_start();
      return;
    end
    if (start_order == "") begin
      rst_n = 1'b0;
      repeat (8) @(posedge mgmt_clk);
      core_step();
      rst_n = 1'b1;
      reset_rise = cycle;
      mgmt_step();
      mgmt_rst_n = 1'b1;
      mgmt_checks = 1'b1;
      checks_on = 1'b1;
      wait_sweep();
      return;
    end

    // One reset has its minimum length from the start state. The core leaves
    // reset only after the management reset has acted, because a request
    // flop of the start state could otherwise reach the core as an access.
    note($sformatf("start with the resets %s", start_order));
    mgmt_checks = 1'b1;
    rst_n = start_order != "mgmt_first";
    reg_start(1'b0, 16'h2005, 32'h0, id);
    fork
      begin
        repeat (start_order == "core_first" ? 11 : 3) @(posedge mgmt_clk);
        mgmt_step();
        mgmt_rst_n = 1'b1;
        mgmt_release = mgmt_edges;
      end
      begin
        if (start_order == "mgmt_first") begin
          repeat (12) @(posedge mgmt_clk);
          core_step();
        end else begin
          repeat (3) @(posedge mgmt_clk);
          core_step();
          rst_n = 1'b0;
          reset_fall = cycle;
          repeat (4) core_step();
        end
        rst_n = 1'b1;
        reset_rise = cycle;

        // From a random start state the core outputs are known only once the
        // reset has reached every port.
        while (cycle < reset_fall + REQUEST_ACCEPT) core_step();
        checks_on = 1'b1;
      end
    join

    // transfers waiting for the first ready cycle
    run_case_file("first_cycle.mem");
    for (int p = 0; p < 4; p++) begin
      if (first_transfer[p] != reset_rise + SWEEP_CYCLES + REQUEST_RESUME) begin
        fail($sformatf("req%0d accepted in cycle %0d after the rise of rst_n", p, first_transfer[p] - reset_rise));
      end
    end
    wait_sweep();
    reg_wait_done(id, status);
    if (status != 1 || reg_result[id] != 32'h0) fail("worker 5 read across the first resets");
    if (reg_req_edge[id] > mgmt_release) begin
      fail($sformatf("first register access at management edge %0d, reset released at %0d", reg_req_edge[id], mgmt_release));
    end
  endtask

  // case files

  task automatic run_case_file(string name);
    string path = {"tests/cases/", name};
    logic [7:0] op;
    logic [31:0] value;
    foreach (case_words[i]) case_words[i] = '0;
    $readmemh(path, case_words);
    if (case_words[0] == '0) fail({"cannot read ", path});
    case_active = 1'b1;
    sb.check_workers = 1'b0;
    sb.out_of_order = 1'b1;
    for (int i = 0; i < CASE_WORDS; i++) begin
      logic [255:0] word = case_words[i];
      logic [31:0] b = word[159:128];
      logic [31:0] c = word[191:160];
      logic [31:0] d = word[223:192];
      op = word[255:248];
      if (op == OP_END || op == 8'h00) break;
      case (op)
        OP_ENQUEUE: push_data(int'(b[1:0]), word[127:0]);
        OP_PULL: push_pull(int'(b[10:0]), int'(c[3:0]));
        OP_RESPONSE: expected_responses.push_back(word[95:0]);
        OP_DROP: sb.drop(int'(b), int'(c), int'(d));
        OP_CASE: case_number = int'(b);
        OP_SYNC: begin
          wait_traffic_idle();
          wait_cycles(int'(b));
        end
        OP_WRITE: begin
          wait_traffic_idle();
          reg_write_word(b[15:0], c);
        end
        OP_READ: begin
          wait_traffic_idle();
          reg_read_word(b[15:0], value);
          if ((value & d) != c && !(word[32] && (value & d) == word[31:0])) begin
            fail($sformatf("case %0d: read %h = %h, model %h", case_number, b[15:0], value & d, c));
          end
        end
        OP_CORE_RESET: begin
          wait_traffic_idle();
          core_reset(int'(b));
          wait_sweep();
        end
        default: fail($sformatf("%s: bad record %0d", name, i));
      endcase
    end
    wait_traffic_idle();
    case_active = 1'b0;
    sb.check_workers = 1'b1;
    sb.out_of_order = 1'b0;
  endtask

  // throughput

  task automatic enqueue_rate();
    real lowest = 1.0e9;
    real lowest_grant = 1.0e9;
    for (int s = 0; s < SLICES; s++) begin
      int services[2] = '{4 * s + 1, 4 * s + 2};
      int workers[$];
      longint first_count;
      longint first_cycle;
      longint first_grants;
      longint first_grant_cycle;
      real rate;
      real grant_rate;
      for (int n = 0; n < 8; n++) begin
        int worker = 16 * s + n;
        configure_worker(worker, services[n % 2]);
        workers.push_back(worker);
      end
      for (int n = 0; n < 64; n++) push_request(s, services[n % 2], 1, 300 + n);
      wait_traffic_idle();
      wait_cycles(16);

      for (int n = 0; n < 2100; n++) push_request(s, services[n % 2], 1, rng.range(256, 1023));
      for (int n = 0; n < 2160; n++) push_pull(workers[n % 8], 1);
      while (transfers[s] < 64 + 200) @(posedge clk);
      first_count = transfers[s];
      first_cycle = last_transfer[s];
      first_grants = grant_count;
      first_grant_cycle = last_grant_cycle;
      while (transfers[s] < 64 + 2000) @(posedge clk);
      rate = real'(transfers[s] - first_count) / real'(last_transfer[s] - first_cycle) * clock_mhz();
      grant_rate = real'(grant_count - first_grants) / real'(last_grant_cycle - first_grant_cycle) * clock_mhz();
      $display("slice %0d: enqueue %0.1f M/s, grant %0.1f M/s", s, rate, grant_rate);
      if (rate < lowest) lowest = rate;
      if (grant_rate < lowest_grant) lowest_grant = grant_rate;
      wait_traffic_idle(40000);
      drain();
    end
    $display("FIGURE enqueue_mps %0.1f", lowest);
    $display("FIGURE slice_grant_mps %0.1f", lowest_grant);
    if (lowest < 399.99) fail("enqueue below 400 M/s");
    if (lowest_grant < 399.99) fail("grant below 400 M/s");
  endtask

  task automatic fill_for_grants(int per_port, int services);
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < per_port; n++) push_random_request(p, services);
    end
  endtask

  task automatic pull_stream(int count, int services);
    for (int n = 0; n < count; n++) begin
      int service = rng.range(0, services - 1);
      push_pull(workers_of_service[service][n % workers_of_service[service].size()], 1);
    end
  endtask

  // The polling loop stops on a module variable. Verilator gives a join_none
  // process its own copy of an automatic variable that the process only
  // reads, so a flag local to the task would never be seen cleared there.
  bit polling_on = 1'b0;

  task automatic grant_rate();
    longint first_grants;
    longint first_cycle;
    int first_accesses;
    real rate;
    real polled;
    int polls;
    int counter;
    int stopped_accesses;
    logic [31:0] value;

    for (int s = 0; s < 8; s++) begin
      add_pool_worker(100 + 2 * s, s);
      add_pool_worker(101 + 2 * s, s);
    end
    fill_for_grants(660, 8);
    while (transfers[0] < 500 || transfers[3] < 500) @(posedge clk);
    wait_cycles(100);

    pull_stream(1200, 8);
    while (grant_count < 100) @(posedge clk);
    first_grants = grant_count;
    first_cycle = last_grant_cycle;
    while (grant_count < first_grants + 1000) @(posedge clk);
    rate = real'(grant_count - first_grants) / real'(last_grant_cycle - first_cycle) * clock_mhz();
    $display("FIGURE grant_mps %0.1f", rate);
    if (rate < 399.99) fail("grant below 400 M/s");
    wait_traffic_idle(40000);

    // the same with software polling one grant counter
    pull_stream(1200, 8);
    while (grant_count < first_grants + 1100 + 50) @(posedge clk);
    counter = 0;
    polling_on = 1'b1;
    fork
      while (polling_on) reg_read_word(16'h1000 + 16'(2 * counter), value);
    join_none
    while (grant_count < first_grants + 1100 + 100) @(posedge clk);
    first_grants = grant_count;
    first_cycle = last_grant_cycle;
    first_accesses = reg_accesses;
    while (grant_count < first_grants + 1000) @(posedge clk);
    polls = reg_accesses - first_accesses;
    polled = real'(grant_count - first_grants) / real'(last_grant_cycle - first_cycle) * clock_mhz();
    $display("FIGURE grant_polled_mps %0.1f", polled);
    $display("register accesses %0d in %0d cycles", polls, last_grant_cycle - first_cycle);
    if (real'(grant_count - first_grants) < real'(last_grant_cycle - first_cycle) / 2.0 - real'(polls) - 2.0) begin
      fail("polling costs more than one slot per access");
    end
    polling_on = 1'b0;
    stopped_accesses = reg_accesses;
    wait_traffic_idle(40000);
    wait_cycles(200);

    // only the read in flight may end after the stop
    if (reg_accesses - stopped_accesses > 1) begin
      fail($sformatf("polling went on for %0d register accesses after its stop", reg_accesses - stopped_accesses));
    end
  endtask

  task automatic latency();
    int worst = 0;
    bit phase_seen[2] = '{1'b0, 1'b0};
    for (int s = 0; s < SLICES; s++) begin
      configure_worker(40 + s, 20 + s);
      for (int n = 0; n < 12; n++) push_request(s, 20 + s, 0, 100);
    end
    wait_traffic_idle();
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 400; n++) begin
        int size = random_size();
        push_request(p, 28, rng.range(0, 3), size);
      end
    end
    wait_cycles(20);
    for (int trial = 0; trial < 32; trial++) begin
      int s = trial % SLICES;
      longint start = cycle + 4 + trial % 2;
      longint first_valid;
      longint transfer;
      longint responses_before = response_count;
      push_pull(40 + s, 1, start);
      while (response_count == responses_before) @(posedge clk);
      first_valid = pull_first_valid;
      transfer = last_response_pull_cycle;
      if (!last_response[11]) fail($sformatf("lone pull of trial %0d not granted", trial));
      if (last_response_cycle - transfer != LATENCY) fail($sformatf("grant %0d cycles after the pull", last_response_cycle - transfer));
      if (transfer - first_valid > 1) fail("lone pull waited more than one cycle");
      phase_seen[transfer - first_valid] = 1'b1;
      if (int'(last_response_cycle - first_valid) > worst) worst = int'(last_response_cycle - first_valid);
      wait_cycles(3 + trial % 3);
    end
    if (!phase_seen[0] || !phase_seen[1]) fail("lone pulls met only one slot phase");
    $display("FIGURE pull_to_grant_cycles %0d", worst);
    wait_traffic_idle(40000);
  endtask

  // traffic generators

  bit traffic_on = 1'b0;
  int traffic_services = 16;
  int traffic_gap_low = 2;
  int traffic_gap_high = 14;
  int pull_pool_percent = 80;
  int burst_percent = 0;

  task automatic port_traffic(int port);
    longint next_cycle = cycle + rng.range(0, 8);
    while (traffic_on) begin
      if (enqueue_queue[port].size() < 2) begin
        int gap = rng.range(traffic_gap_low, traffic_gap_high);
        if (burst_percent > 0 && rng.chance(burst_percent)) gap = 1;
        push_random_request(port, traffic_services, next_cycle);
        next_cycle = next_cycle + gap;
        if (next_cycle < cycle) next_cycle = cycle;
      end
      @(posedge clk);
    end
  endtask

  task automatic pull_traffic();
    while (traffic_on) begin
      if (pull_queue.size() < 2) begin
        int service = rng.range(0, traffic_services - 1);
        int worker;
        if (rng.chance(pull_pool_percent)) begin
          for (int attempt = 0; attempt < 8; attempt++) begin
            int candidate = rng.range(0, traffic_services - 1);
            if (sb.pending_by_service[candidate] > 0) service = candidate;
          end
        end
        worker = pool_worker(service);
        if (worker >= 0) begin
          int credit = rng.range(0, 3) == 0 ? 0 : rng.range(1, 2);
          // a missed pick returns its credit late, and responses match pulls by worker
          if (errors_running && credit == 0) credit = 1;
          if (!errors_running || !worker_busy(worker)) push_pull(worker, credit);
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      port_traffic(0);
      port_traffic(1);
      port_traffic(2);
      port_traffic(3);
      pull_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_cycles(2);
  endtask

  task automatic setup_pool(int services, int per_service);
    clear_pool();
    for (int s = 0; s < services; s++) begin
      for (int n = 0; n < per_service; n++) add_pool_worker(64 + s * per_service + n, s);
    end
  endtask

  task automatic workload();
    setup_pool(16, 2);
    traffic_services = 16;
    traffic_gap_low = 2;
    traffic_gap_high = 14;
    start_traffic();
    for (int n = 0; n < 24; n++) begin
      logic [31:0] value;
      wait_cycles(600);
      reg_read_word(16'h1000 + 16'(2 * rng.range(0, 127)), value);
      reg_read_word(16'h0010 + 16'(4 * rng.range(0, 3)), value);
    end
    stop_traffic();
    wait_traffic_idle(40000);
    $display("workload: %0d grants, %0d empty responses, %0d register accesses", sb.grants, sb.empties, reg_accesses);
  endtask

  // held enqueues

  int trial_service[SLICES];
  int trial_key[SLICES];
  int follow_service[SLICES];
  int follow_key[SLICES];
  longint trial_times[SLICES][4];

  task automatic drain_workers();
    for (int s = 0; s < SERVICES; s++) begin
      if (!drain_ready[s]) begin
        configure_worker(drain_worker(s), s);
        drain_ready[s] = 1'b1;
      end
    end
  endtask

  // Requests wait in the trial queue of each slice, a pull takes one, and
  // four follow at the offset, two to the follow queue and two to another
  // key. Slice p runs 2p cycles late, so that each pull has a slot of its
  // own. A spacing holds the last three back by that many cycles.
  task automatic hold_trial(int waiting, int offset, int spacing);
    longint start;
    for (int p = 0; p < SLICES; p++) begin
      for (int n = 0; n < waiting; n++) push_request(p, trial_service[p], trial_key[p] / 4, key_size(trial_key[p]));
    end
    wait_traffic_idle();
    wait_cycles(12);
    while (!pull_ready) @(posedge clk);
    start = cycle + 4;
    foreach (transfer_log[p]) transfer_log[p].delete();
    log_transfers = 1'b1;
    for (int p = 0; p < SLICES; p++) begin
      longint at = start + 2 * p;
      push_pull(drain_worker(trial_service[p]), 1, at);
      for (int n = 0; n < 4; n++) begin
        int key = n < 2 ? follow_key[p] : (follow_key[p] + 5) % KEYS;
        longint delay = n == 0 || spacing == 0 ? 0 : spacing + n - 1;
        push_request(p, follow_service[p], key / 4, key_size(key), at + offset + delay);
      end
    end
    wait_traffic_idle();
    log_transfers = 1'b0;
    for (int p = 0; p < SLICES; p++) begin
      if (transfer_log[p].size() != 4) fail($sformatf("hold trial: %0d transfers on port %0d", transfer_log[p].size(), p));
      for (int n = 0; n < 4; n++) trial_times[p][n] = transfer_log[p][n] - (start + 2 * p);
    end
    drain();
  endtask

  // After the late change an enqueue that meets the dequeue of its queue's
  // last entry is no longer held, so the last of four back-to-back transfers
  // comes at the same cycle as for a queue one bit away, at every offset.
  // With two or three requests waiting nothing is held either.
  task automatic hold_offsets();
    longint control[4][SLICES];
    int pair = -1;
    drain_workers();
    for (int row = 0; row < 32; row++) begin
      int bit_number = row % 9;
      longint last[2][4][SLICES];
      for (int p = 0; p < SLICES; p++) begin
        trial_service[p] = (row + 8 * p) % SERVICES;
        trial_key[p] = (3 * row + 5 * p) % KEYS;
      end
      for (int offset = 1; offset <= 4; offset++) begin
        for (int variant = 0; variant < 2; variant++) begin
          for (int p = 0; p < SLICES; p++) begin
            int queue = trial_service[p] * KEYS + trial_key[p];
            if (variant == 1) queue ^= 1 << bit_number;
            follow_service[p] = queue / KEYS;
            follow_key[p] = queue % KEYS;
          end
          hold_trial(1, offset, 0);
          for (int p = 0; p < SLICES; p++) last[variant][offset - 1][p] = trial_times[p][3];
        end
      end
      for (int p = 0; p < SLICES; p++) begin
        int first = -1;
        int count = 0;
        for (int o = 0; o < 4; o++) begin
          longint difference = last[0][o][p] - last[1][o][p];
          if (difference != 0 && difference != 2) begin
            fail($sformatf("slice %0d service %0d: %0d cycles more at offset %0d", p, trial_service[p], difference, o + 1));
          end
          if (difference == 2) begin
            if (first < 0) first = o;
            count++;
          end
          if (row == 0) control[o][p] = last[1][o][p];
        end
        if (count != 0) begin
          fail($sformatf("slice %0d service %0d key %0d: held at %0d offsets after the late change", p,
                         trial_service[p], trial_key[p], count));
        end

        // the offsets at which the dequeue meets the enqueue's slot
        if (pair < 0) pair = 2;
      end
    end

    // two or three waiting, every key
    for (int row = 0; row < 32; row++) begin
      for (int p = 0; p < SLICES; p++) begin
        trial_service[p] = (5 * row + 8 * p + 3) % SERVICES;
        trial_key[p] = (row + 4 * p) % KEYS;
        follow_service[p] = trial_service[p];
        follow_key[p] = trial_key[p];
      end
      for (int o = pair; o <= pair + 1; o++) begin
        hold_trial(2 + row / 16, o + 1, 0);
        for (int p = 0; p < SLICES; p++) begin
          if (trial_times[p][3] != control[o][p]) begin
            fail($sformatf("slice %0d key %0d: held with %0d requests waiting", p, trial_key[p], 2 + row / 16));
          end
        end
      end
    end
  endtask

  // After the late change no enqueue is held, so ready never falls for one
  // and a request three cycles behind transfers at the same cycle at every
  // offset.
  task automatic ready_after_hold();
    longint second[2][4][SLICES];
    for (int p = 0; p < SLICES; p++) begin
      trial_service[p] = 20 + p;
      trial_key[p] = 4 * p + 1;
    end
    for (int offset = 1; offset <= 4; offset++) begin
      for (int variant = 0; variant < 2; variant++) begin
        for (int p = 0; p < SLICES; p++) begin
          follow_service[p] = trial_service[p] ^ variant;
          follow_key[p] = trial_key[p];
        end
        hold_trial(1, offset, 3);
        for (int p = 0; p < SLICES; p++) second[variant][offset - 1][p] = trial_times[p][1];
      end
    end
    for (int p = 0; p < SLICES; p++) begin
      int count = 0;
      for (int o = 0; o < 4; o++) begin
        if (second[0][o][p] > second[1][o][p]) count++;
      end
      if (count != 0) fail($sformatf("slice %0d: ready fell after %0d enqueues of four after the late change", p, count));
    end
  endtask

  // one deep queue of each slice, enqueued and dequeued at the full rate
  task automatic deep_queue_rate();
    real lowest = 1.0e9;
    for (int s = 0; s < SLICES; s++) begin
      int service = 24 + s;
      longint base = transfers[s];
      longint first_count;
      longint first_cycle;
      real rate;
      for (int n = 0; n < 4; n++) configure_worker(1950 + 4 * s + n, service);
      for (int n = 0; n < 40; n++) push_request(s, service, 2, 700);
      wait_traffic_idle();
      wait_cycles(16);
      for (int n = 0; n < 500; n++) push_request(s, service, 2, 700);
      for (int n = 0; n < 500; n++) push_pull(1950 + 4 * s + n % 4, 1);
      while (transfers[s] < base + 40 + 100) @(posedge clk);
      first_count = transfers[s];
      first_cycle = last_transfer[s];
      while (transfers[s] < first_count + 300) @(posedge clk);
      rate = real'(transfers[s] - first_count) / real'(last_transfer[s] - first_cycle) * clock_mhz();
      if (rate < lowest) lowest = rate;
      wait_traffic_idle(40000);
      drain();
    end
    $display("deep queue: enqueue %0.1f M/s", lowest);
    if (lowest < 399.99) fail("enqueue into a deep queue below 400 M/s");
  endtask

  task automatic burst();
    hold_offsets();
    ready_after_hold();
    deep_queue_rate();

    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < SLICE_ENTRIES + 40; n++) push_random_request(p, 16);
    end
    for (int waited = 0; waited < 4000; waited++) begin
      @(posedge clk);
      if (cycle > last_transfer[0] + 300 && cycle > last_transfer[1] + 300 && cycle > last_transfer[2] + 300 &&
          cycle > last_transfer[3] + 300) break;
    end
    for (int p = 0; p < 4; p++) begin
      if (sb.pending_by_slice[p] != SLICE_ENTRIES) fail($sformatf("slice %0d took %0d requests", p, sb.pending_by_slice[p]));
      if (req_ready[p]) fail($sformatf("req%0d_ready high with the slice full", p));
      expect_read(16'h0010 + 16'(4 * p), SLICE_ENTRIES, 32'h3FF);
      enqueue_queue[p].delete();
    end
    wait_cycles(4);
    drain();
    for (int p = 0; p < 4; p++) expect_read(16'h0010 + 16'(4 * p), 32'h0, 32'h3FF);
  endtask

  // resets

  task automatic reset_traffic(int cycles_before);
    setup_pool(8, 2);
    traffic_services = 8;
    traffic_gap_low = 2;
    traffic_gap_high = 10;
    start_traffic();
    wait_cycles(cycles_before);
  endtask

  task automatic flush_stimulus();
    traffic_on = 1'b0;
    foreach (enqueue_queue[p]) enqueue_queue[p].delete();
    pull_queue.delete();
  endtask

  task automatic check_cleared(bit [COUNTERS-1:0] used);
    run_case_file("after_reset.mem");
    for (int n = 0, read = 0; n < COUNTERS && read < 24; n++) begin
      if (used[n]) begin
        expect_read(16'h1000 + 16'(2 * n), 32'h0);
        read++;
      end
    end
    foreach (service_of_worker[w]) begin
      expect_read(16'h2000 + 16'(w), 32'h0, 32'hBFFF_FFFF);
      expect_read(16'h3000 + 16'(w), 32'h0, 32'hFF);
    end
  endtask

  function automatic bit [COUNTERS-1:0] used_counters();
    bit [COUNTERS-1:0] used = '0;
    for (int n = 0; n < COUNTERS; n++) used[n] = sb.counters[n] != 0;
    return used;
  endfunction

  task automatic resets();
    bit [COUNTERS-1:0] used;
    int id;
    int status;

    note("core reset alone in mid-traffic, then the sweep");
    reset_traffic(1500 + rng.range(0, 40));
    core_reset_begin(4);
    @(posedge clk);
    flush_stimulus();
    used = used_counters();
    wait_core_release();
    reg_start(1'b0, 16'h2005, 32'h0, id);
    wait_sweep();
    reg_wait_done(id, status);
    if (status != 1 || reg_result[id] != 32'h0) fail("worker 5 not cleared");
    check_cleared(used);

    note("core reset in mid-traffic, with transfers waiting for the first ready cycle");
    reset_traffic(900 + rng.range(0, 40));
    core_reset_begin(4);
    @(posedge clk);
    flush_stimulus();
    wait_core_release();
    for (int p = 0; p < 4; p++) push_request(p, 6, p, 70);
    push_pull(5, 3);
    wait_sweep();
    wait_cycles(4);
    for (int p = 0; p < 4; p++) begin
      if (first_transfer[p] != reset_rise + SWEEP_CYCLES + REQUEST_RESUME) begin
        fail($sformatf("req%0d accepted in cycle %0d after the rise of rst_n", p, first_transfer[p] - reset_rise));
      end
    end
    if (last_pull_transfer != reset_rise + SWEEP_CYCLES + PULL_RESUME) begin
      fail($sformatf("pull accepted in cycle %0d after the rise of rst_n", last_pull_transfer - reset_rise));
    end
    wait_traffic_idle();
    if (last_response[11] || last_response[13:12] != 2'(REASON_DISABLED)) fail("cleared worker not answered disabled");
    expect_read(16'h3005, 32'd3, 32'hFF);
    drain();

    note("management reset alone in mid-traffic");
    reset_traffic(300);
    for (int trial = 0; trial < 3; trial++) begin
      logic [31:0] entry = {26'h0, 5'(9 + trial), 1'b1};
      reg_start(1'b0, 16'h0010 + 16'(4 * trial), 32'h0, id);
      repeat (trial * 3 + 1) @(posedge mgmt_clk);
      mgmt_reset(4);
      reg_start(1'b1, 16'h2000 + 16'(700 + trial), entry, id);
      reg_wait_done(id, status);
      if (status != 1) fail("access after the management reset failed");
      expect_read(16'h2000 + 16'(700 + trial), entry, 32'hBFFF_FFFF);
      wait_cycles(100);
    end
    stop_traffic();
    wait_traffic_idle(40000);

    // a quarter of a core period further at each step
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0) shift_mgmt_phase(period_ns / 4.0);
      mgmt_reset_cuts(710 + phase);
    end

    both_resets();
    core_reset_cuts();
    table_write_cuts(0, 8);
    busy_cuts(8);
    response_window();
    reset_entry();
    clear_pool();
  endtask

  // A lone grant falls due in the last cycle of the response window and then
  // in the first cycle after it, where the grant port's check fails the run.
  // The reset is timed from the pull's transfer, which waits for a dispatch
  // slot.
  task automatic response_window();
    for (int due = RESPONSE_STOP - 1; due <= RESPONSE_STOP; due++) begin
      longint pulls_before;
      longint responses_before;
      longint transfer;
      note($sformatf("a grant due in cycle %0d of a core reset", due + 1));
      configure_worker(740, 12);
      push_request(0, 12, 1, 300);
      wait_traffic_idle();
      wait_cycles(SUMMARY_AGE + 2);
      pulls_before = pull_transfers;
      responses_before = response_count;
      push_pull(740, 1);
      while (pull_transfers == pulls_before) core_step();
      transfer = last_pull_transfer;
      while (cycle < transfer + LATENCY - due - 1) core_step();
      core_reset_begin(4);
      if (reset_fall != transfer + LATENCY - due) fail($sformatf("core reset %0d cycles after the pull", reset_fall - transfer));
      wait_sweep();
      if (due < RESPONSE_STOP && (response_count != responses_before + 1 || last_response_cycle != reset_fall + due ||
                                  !last_response[11])) begin
        fail($sformatf("grant due in cycle %0d of a core reset did not leave", due + 1));
      end
    end
  endtask

  // A core reset falls while every port holds valid high with legal
  // stimulus. pull_ready may be high in the first PULL_ACCEPT cycles of the
  // reset and reqN_ready in the first REQUEST_ACCEPT, and both stay low from
  // there to the end of the sweep. The dispatch slot falls in the third cycle
  // or in the second, depending on slot_third.
  task automatic entry_trial(int length, bit slot_third);
    string name = $sformatf("reset entry, %0d cycles, slot in cycle %0d", length, slot_third ? 3 : 2);
    bit pull_open = 1'b0;
    bit [3:0] request_open = '0;
    longint slot = -1;

    configure_worker(750, 13, 200);
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 24; n++) push_request(p, 13, n % 4, 100 + 700 * p);
    end
    for (int n = 0; n < 24; n++) push_pull(750, 1);

    // ports accepting, and the phase of the slots
    repeat (12) begin
      core_step();
      pull_open |= pull_ready;
      request_open |= req_ready;
      if (pull_ready) slot = cycle;
    end
    if (!pull_open || request_open != 4'hF) fail({name, ": ports not accepting before the reset"});

    // the reset falls in the next cycle, whose third cycle is cycle + 3
    if ((cycle + 3 - slot) % 2 != (slot_third ? 0 : 1)) core_step();
    note(name);
    core_reset_begin(length);

    // one check a cycle, a quarter period after its opening edge
    while (reset_rise == NEVER || cycle < reset_rise + SWEEP_CYCLES + REQUEST_RESUME) begin
      int f = int'(cycle - reset_fall) + 1;
      string at = $sformatf("in cycle %0d of the reset", f);
      bit pull_closed = f > PULL_ACCEPT && (reset_rise == NEVER || cycle < reset_rise + SWEEP_CYCLES + PULL_RESUME);
      if ($isunknown(pull_ready) || $isunknown(req_ready)) fail({name, ": ready unknown ", at});
      if (f <= REQUEST_ACCEPT + 1 && !(pull_valid && &req_valid)) fail({name, ": valid low ", at});
      if (pull_closed && pull_ready) fail({name, ": pull_ready high ", at});
      for (int p = 0; p < 4; p++) begin
        if (f > REQUEST_ACCEPT && req_ready[p]) fail($sformatf("%s: req%0d_ready high %s", name, p, at));
      end

      // stimulus withdrawn before the ports open again
      if (reset_rise != NEVER && cycle == reset_rise + SWEEP_CYCLES) flush_stimulus();
      core_step();
    end
    wait_sweep();
    if (sb.pending() != 0 || sb.pulls.size() != 0) fail({name, ": scoreboard not cleared"});
  endtask

  task automatic reset_entry();
    int lengths[2] = '{4, 11};
    foreach (lengths[i]) begin
      entry_trial(lengths[i], 1'b1);
      entry_trial(lengths[i], 1'b0);
    end
  endtask

  // the management edges move against the core edges by the stretch
  task automatic shift_mgmt_phase(real stretch_ns);
    mgmt_stretch_ns = stretch_ns;
    while (mgmt_stretch_ns > 0.0) @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  // a credit write crossing, cut by a management reset in each of its cycles
  task automatic mgmt_reset_cuts(int worker);
    int id;
    int status;
    int length = 0;
    int answer;
    logic [31:0] value;
    logic [31:0] credit = 1;
    reg_start(1'b1, 16'h3000 + 16'(worker), 32'd1, id);
    while (reg_state != 1 || reg_current.id != id) @(posedge mgmt_clk);
    while (reg_state != 0) begin
      @(posedge mgmt_clk);
      length++;
    end
    answer = int'(reg_ack_edge[id] - reg_req_edge[id]);
    for (int k = 0; k <= length + 1; k++) begin
      logic [31:0] written = 32'(k + 10);
      reg_start(1'b1, 16'h3000 + 16'(worker), written, id);
      while (reg_state != 1 || reg_current.id != id) @(posedge mgmt_clk);
      repeat (k) @(posedge mgmt_clk);
      mgmt_reset(4);
      reg_start(1'b0, 16'h3000 + 16'(worker), 32'h0, id);
      reg_wait_done(id, status);
      value = reg_result[id];
      if (reg_ack_edge[id] - reg_req_edge[id] > answer + 4 + 1) begin
        fail($sformatf("access after a management reset took %0d cycles", reg_ack_edge[id] - reg_req_edge[id]));
      end
      if (value[7:0] != credit[7:0] && value[7:0] != written[7:0]) begin
        fail($sformatf("credit %0d after a cut write of %0d over %0d", value[7:0], written, credit));
      end
      credit = value;
      expect_read(16'h2000 + 16'(worker), 32'h0, 32'hBFFF_FFFF);
    end
    sb.set_credit(worker, credit);
    note($sformatf("crossing of %0d management cycles", length));
  endtask

  task automatic both_resets();
    int id;
    int status;
    note("both resets together, at their minimum lengths");
    reset_traffic(700 + rng.range(0, 20));
    fork
      core_reset_begin(4);
      mgmt_reset_begin(4);
    join
    @(posedge clk);
    flush_stimulus();
    while (mgmt_in_reset) @(posedge mgmt_clk);
    reg_start(1'b0, 16'h0001, 32'h0, id);
    wait_sweep();
    reg_wait_done(id, status);
    if (status != 1) fail("status read after both resets");
    expect_read(16'h0001, 32'h1, 32'h1);
    for (int s = 0; s < SLICES; s++) expect_read(16'h0010 + 16'(4 * s), 32'h0, 32'h3FF);
  endtask

  // A core reset in each core cycle of a write crossing. The error injection
  // register answers during the sweep, so the resets need not wait for it.
  // The write is repeated after the reset or cleared by it, and after the
  // crossing only the clearing is left.
  task automatic core_reset_cuts();
    int id;
    int status;
    longint first;
    int length;
    logic [31:0] value;
    reg_start(1'b1, 16'h0002, 32'h0000_1230, id);
    while (reg_state != 1 || reg_current.id != id) @(posedge clk);
    first = cycle;
    while (reg_state != 0) @(posedge clk);
    length = int'(cycle - first);
    note($sformatf("core reset in each of the %0d core cycles of a crossing", length));
    for (int offset = 0; offset < length + 8; offset++) begin
      logic [31:0] written = {15'd0, 1'b1, 6'(offset), 6'(offset + 3), 2'd0, 2'(offset)};
      reg_start(1'b1, 16'h0002, written, id);
      while (reg_state != 1 || reg_current.id != id) @(posedge clk);
      wait_cycles(offset);
      core_reset(4);
      reg_wait_done(id, status);
      if (status != 1) fail("write lost to a core reset");
      reg_read_word(16'h0002, value);
      if (value != written && value != 32'h0) begin
        fail($sformatf("injection register %h after a cut write of %h", value, written));
      end
      if (offset >= length + 2 && value != 32'h0) fail("core reset after the crossing did not clear the register");
    end
    wait_sweep();
    expect_read(16'h0002, 32'h0);
  endtask

  // core reset at points of a credit write crossing, each followed by the sweep
  task automatic table_write_cuts(int first, int step);
    int id;
    int status;
    logic [31:0] value;
    note("core reset at points of a register write crossing");
    for (int offset = first; offset < 60; offset += step) begin
      logic [31:0] written = 32'(offset + 100);
      configure_worker(720, 3);
      reg_start(1'b1, 16'h3000 + 16'd720, written, id);
      while (reg_state != 1 || reg_current.id != id) @(posedge mgmt_clk);
      wait_cycles(offset);
      core_reset(4);
      wait_sweep();
      reg_wait_done(id, status);
      if (status != 1) fail("write lost to a core reset");
      reg_read_word(16'h3000 + 16'd720, value);
      if (value[7:0] != written[7:0] && value[7:0] != 8'h0) fail($sformatf("credit %0d after a core reset", value[7:0]));
      sb.set_credit(720, value);
      expect_read(16'h2000 + 16'd720, 32'h0, 32'hBFFF_FFFF);
    end
  endtask

  // A worker write waits for the sweep and takes the first slot after it. A
  // management reset drops the request near that slot, with the trials one
  // core cycle apart against the management edges, so that in some trial it
  // falls while the access is under way. The address changes during the
  // reset, and the write either happens as requested or not at all.
  task automatic busy_cuts(int trials);
    int id;
    int status;
    logic [31:0] value;
    note("a worker write in its slot at the end of the sweep, cut by a management reset");
    for (int trial = 0; trial < trials; trial++) begin
      logic [31:0] entry = {2'b00, 24'hC0FFEE, 5'(trial), 1'b1};
      @(posedge mgmt_clk);
      wait_cycles(trial);
      core_reset(4);
      reg_start(1'b1, 16'h2005, entry, id);
      wait_until(reset_rise + SWEEP_CYCLES - 22);
      override_address = 16'h2000;
      reset_override = 1'b1;
      mgmt_reset(4);
      reset_override = 1'b0;
      wait_sweep();
      expect_read(16'h2000, 32'h0, 32'hBFFF_FFFF);
      reg_read_word(16'h2005, value);
      if (value != 32'h0 && value != entry) fail($sformatf("worker 5 reads %h after a cut write", value));
      sb.set_config(5, value);
      configure_worker(6, 2, 4);
      push_pull(0, 1);
      push_pull(6, 0);
      wait_traffic_idle();
      if (last_response[11] || last_response[10:0] != 11'd6 || last_response[13:12] != 2'(REASON_NO_REQUEST)) begin
        fail("pull after the sweep");
      end
    end
  endtask

  // run with a management period that is no multiple of the core period
  task automatic crossings();
    int id;
    int status;
    logic [31:0] value;

    note("register traffic under pulls while the phase walks");
    reset_traffic(200);
    for (int n = 0; n < 24; n++) begin
      int worker = 1000 + n;
      logic [31:0] entry = {2'b00, 24'(rng.next()), 5'(rng.range(0, 31)), 1'b0};
      reg_write_word(16'h2000 + 16'(worker), entry);
      reg_write_word(16'h3000 + 16'(worker), 32'(n + 40));
      sb.set_config(worker, entry);
      sb.set_credit(worker, 32'(n + 40));
      expect_read(16'h2000 + 16'(worker), entry, 32'hBFFF_FFFF);
      reg_read_word(16'h1000 + 16'(2 * rng.range(0, 63)), value);
      expect_read(16'h3000 + 16'(worker), 32'(n + 40), 32'hFF);
    end
    stop_traffic();
    wait_random_idle();
    drain();

    mgmt_reset_cuts(730);
    both_resets();
    core_reset_cuts();
    table_write_cuts(4, 8);
    busy_cuts(4);
    clear_pool();
  endtask

  // errors

  // A link parity error drops the rest of a queue while a request for it
  // arrives in the slots around the dequeue. The request is dropped with the
  // rest or starts the queue afresh, and it survives if it arrived after the
  // response. No dropped request may come back.
  task automatic link_drop_under_enqueue();
    int queue = 29 * KEYS;
    int offsets[8] = '{0, 1, 2, 3, 4, 5, 6, 12};
    configure_worker(1600, 29);
    for (int s = 0; s < SLICES; s++) begin
      foreach (offsets[i]) begin
        int offset = offsets[i];
        longint start;
        longint first_response;
        int late_id;
        push_request(s, 29, 0, 10);
        wait_traffic_idle();
        reg_write_word(16'h0002, {1'b1, 14'd0, 1'b0, 6'd0, 6'd9, 2'd2, 2'(s)});
        push_request(s, 29, 0, 10);
        push_request(s, 29, 0, 10);
        wait_traffic_idle();
        sb.drop(s, queue, 1);
        start = cycle + 4;
        late_id = next_id;
        push_pull(1600, 1, start);
        push_request(s, 29, 0, 10, start + offset);
        wait_traffic_idle();
        first_response = last_response_cycle;
        if (sb.requests[late_id].cycle < first_response) begin
          sb.requests[late_id].quiet = 1'b0;
          sb.drop(s, queue, sb.fifo[s * QUEUES + queue].size());
        end
        push_pull(1600, 1);
        wait_traffic_idle();
        if (sb.requests[late_id].state == STATE_PENDING) sb.drop(s, queue, 0);
      end
    end
  endtask

  task automatic errors();
    sb.exact_latency = 1'b0;
    run_case_file("errors.mem");
    link_drop_under_enqueue();
    core_reset(4);
    wait_sweep();
    run_case_file("clears.mem");
    core_reset(4);
    wait_sweep();
    for (int s = 0; s < SLICES; s++) expect_read(16'h0010 + 16'(4 * s), 32'h0, 32'h3FF);
  endtask

  // directed cases that need exact timing

  logic [255:0] age_words [CASE_WORDS];

  task automatic summary_age();
    int allowed[int];
    bit seen[int];
    foreach (age_words[i]) age_words[i] = '0;
    $readmemh("tests/cases/summary_age.mem", age_words);
    foreach (age_words[i]) begin
      if (age_words[i][255:248] == OP_AGE) allowed[int'(age_words[i][159:128])] = int'(age_words[i][191:160]);
    end
    if (allowed.size() == 0) fail("cannot read summary_age.mem");
    configure_worker(50, 25);
    configure_worker(51, 25);
    // each offset in both slot phases, in every slice
    for (int trial = 0; trial < 2 * 17 * SLICES; trial++) begin
      int s = trial / 34;
      int target = trial % 17 - 7;
      longint start = cycle + 20 + trial / 17 % 2;
      longint responses_before = response_count;
      int offset;
      if (target >= 0) begin
        push_request(s, 25, 1, 500, start);
        push_pull(50, 1, start + target);
      end else begin
        push_pull(50, 1, start);
        push_request(s, 25, 1, 500, start - target);
      end
      while (response_count == responses_before) @(posedge clk);
      wait_cycles(2);
      offset = int'(last_response_pull_cycle - last_transfer[s]);
      if (allowed.exists(offset)) begin
        if (allowed[offset] == 0 && last_response[11]) fail($sformatf("request granted to a pull %0d cycles later", offset));
        if (allowed[offset] == 2 && !last_response[11]) fail($sformatf("request missed by a pull %0d cycles later", offset));
        seen[offset] = 1'b1;
      end
      wait_traffic_idle();
      wait_cycles(10);
      if (sb.pending() > 0) push_pull(51, 1);
      wait_traffic_idle();
    end
    for (int offset = -6; offset <= 8; offset++) begin
      if (!seen.exists(offset)) fail($sformatf("summary age offset %0d not reached", offset));
    end
  endtask

  task automatic best_queue_change();
    longint empties = sb.empties;
    longint first_cycle;
    longint first_transfers;
    longint count;
    for (int n = 0; n < 4; n++) configure_worker(60 + n, 3);
    push_request(0, 3, 0, 10);
    for (int n = 0; n < 5; n++) push_request(0, 3, 0, 300);
    wait_traffic_idle();
    wait_cycles(16);
    for (int n = 0; n < 600; n++) push_request(0, 3, 0, (n % 3 == 0) ? 10 : 300);
    for (int n = 0; n < 600; n++) push_pull(60 + n % 4, 1);
    while (pull_transfers == 0 || cycle < last_pull_transfer + 1) @(posedge clk);
    wait_cycles(40);
    first_transfers = pull_transfers;
    first_cycle = last_pull_transfer;
    wait_cycles(800);
    count = pull_transfers - first_transfers;
    if (count * 2 < longint'(last_pull_transfer - first_cycle)) fail("pulls slowed when the best queue changed");
    wait_traffic_idle(40000);
    if (sb.empties != empties) fail("service 3 answered empty while requests waited");
    drain();
  endtask

  // pulls of one worker every few cycles until a register write to it has been acknowledged
  task automatic pulls_across_write(int worker, logic [15:0] address, logic [31:0] data, int spacing, int credit_every,
                                    output longint ack, output int credit_sum);
    int id;
    int status;
    longint next_pull = cycle + 4;
    logged_responses.delete();
    logged_pull_cycles.delete();
    logging = 1'b1;
    sb.unchecked[worker] = 1'b1;
    credit_sum = 0;
    for (int n = 0; n < 8; n++) begin
      int credit = n % credit_every == 0 ? 1 : 0;
      push_pull(worker, credit, next_pull);
      credit_sum += credit;
      next_pull += spacing;
    end
    reg_start(1'b1, address, data, id);
    for (int n = 8; reg_status[id] == 0 || cycle < reg_ack_cycle[id] + 12 * spacing; n++) begin
      int credit = n % credit_every == 0 ? 1 : 0;
      while (pull_queue.size() > 2) @(posedge clk);
      push_pull(worker, credit, next_pull);
      credit_sum += credit;
      next_pull += spacing;
    end
    reg_wait_done(id, status);
    ack = reg_ack_cycle[id];
    wait_traffic_idle();
    logging = 1'b0;
    sb.unchecked[worker] = 1'b0;
  endtask

  task automatic worker_writes_under_pulls();
    longint ack;
    int credit_sum;
    bit changed;
    int before_write;
    int after_write;

    // disable a worker that pulls in every slot
    configure_worker(70, 4, 10);
    for (int n = 0; n < 300; n++) push_request(n % 4, 4, 2, 100);
    wait_traffic_idle();
    wait_cycles(16);
    pulls_across_write(70, 16'h2000 + 16'd70, {26'h0, 5'd4, 1'b0}, 2, 1, ack, credit_sum);
    changed = 1'b0;
    before_write = 0;
    foreach (logged_responses[i]) begin
      bit disabled = !logged_responses[i][11] && logged_responses[i][13:12] == 2'(REASON_DISABLED);
      if (logged_pull_cycles[i] > ack && !disabled) fail("pull after the disabling write was served");
      if (disabled) changed = 1'b1;
      else if (changed) fail("pull served after an earlier pull saw the disabling write");
      else before_write++;
    end
    if (before_write == 0) fail("no pull of worker 70 met the old entry");
    expect_read(16'h2000 + 16'd70, {26'h0, 5'd4, 1'b0}, 32'hBFFF_FFFF);
    reg_write_word(16'h3000 + 16'd70, 32'h0);

    // change the service of a worker that pulls in every slot
    configure_worker(71, 4, 10);
    for (int n = 0; n < 200; n++) push_request(n % 4, 5, 1, 100);
    wait_traffic_idle();
    wait_cycles(16);
    pulls_across_write(71, 16'h2000 + 16'd71, {26'h0, 5'd5, 1'b1}, 2, 1, ack, credit_sum);
    changed = 1'b0;
    before_write = 0;
    after_write = 0;
    foreach (logged_responses[i]) begin
      bit new_service = logged_responses[i][18:14] == 5'd5;
      if (!logged_responses[i][11]) fail("worker 71 not granted");
      if (logged_pull_cycles[i] > ack && !new_service) fail("pull after the service write used the old service");
      if (new_service) begin
        changed = 1'b1;
        after_write++;
      end else if (changed) begin
        fail("old service after an earlier pull saw the service write");
      end else begin
        before_write++;
      end
    end
    if (before_write == 0 || after_write == 0) fail("pulls of worker 71 did not span the write");
    expect_read(16'h2000 + 16'd71, {26'h0, 5'd5, 1'b1}, 32'hBFFF_FFFF);
    drain();
  endtask

  task automatic service_change_keeps_credit();
    longint ack;
    int credit_sum;
    int grants;
    int services_seen;
    logic [31:0] value;

    // worker 9 with credit 3 moves from service 7 to service 8 while it pulls
    configure_worker(9, 7, 3);
    for (int n = 0; n < 40; n++) push_request(n % 4, 7, 0, 100);
    for (int n = 0; n < 40; n++) push_request(n % 4, 8, 0, 100);
    wait_traffic_idle();
    wait_cycles(16);
    grants = int'(sb.grants);
    pulls_across_write(9, 16'h2009, {26'h0, 5'd8, 1'b1}, 4, 3, ack, credit_sum);
    grants = int'(sb.grants) - grants;
    services_seen = 0;
    foreach (logged_responses[i]) begin
      if (logged_responses[i][11]) services_seen |= logged_responses[i][18:14] == 5'd8 ? 2 : 1;
    end
    if (services_seen != 3) fail("worker 9 was not granted in both services");
    reg_read_word(16'h3009, value);
    if (int'(value[7:0]) != 3 + credit_sum - grants) begin
      fail($sformatf("worker 9 credit %0d after %0d returned and %0d granted", value[7:0], credit_sum, grants));
    end
    sb.set_credit(9, value);

    // a credit write while the worker pulls
    configure_worker(10, 7, 0);
    for (int n = 0; n < 40; n++) push_request(n % 4, 7, 2, 100);
    wait_traffic_idle();
    wait_cycles(16);
    grants = int'(sb.grants);
    pulls_across_write(10, 16'h300A, 32'd12, 2, 1000, ack, credit_sum);
    grants = int'(sb.grants) - grants;
    reg_read_word(16'h300A, value);
    if (int'(value[7:0]) + grants != 12 + credit_sum) begin
      fail($sformatf("credit %0d and %0d grants after writing 12", value[7:0], grants));
    end
    sb.set_credit(10, value);
    drain();
  endtask

  task automatic trickle();
    longint empties = sb.empties;
    longint first_transfers;
    longint first_cycle;
    for (int n = 0; n < 4; n++) configure_worker(80 + n, 11);
    for (int n = 0; n < 400; n++) push_request(1, 11, 2, 100);
    wait_traffic_idle();
    wait_cycles(16);
    for (int n = 0; n < 30; n++) push_request(0, 11, 1, 100, cycle + 40 + 20 * n);
    for (int n = 0; n < 340; n++) push_pull(80 + n % 4, 1);
    wait_cycles(60);
    first_transfers = pull_transfers;
    first_cycle = last_pull_transfer;
    wait_cycles(500);
    if ((pull_transfers - first_transfers) * 2 < longint'(last_pull_transfer - first_cycle)) fail("misses slowed the pulls");
    wait_traffic_idle(40000);
    if (sb.empties != empties) fail("service 11 answered empty while requests waited");
    drain();
  endtask

  task automatic rotation();
    int window[$];
    longint grants_before;
    for (int n = 0; n < 4; n++) configure_worker(90 + n, 10);
    for (int n = 0; n < 160; n++) push_request(n % 4, 10, 1, 2000);
    wait_traffic_idle();
    wait_cycles(16);
    for (int n = 0; n < 80; n++) push_pull(90 + n % 4, 1);
    grants_before = sb.grants;
    while (sb.grants < grants_before + 80) begin
      @(posedge clk);
      if (grant_valid && grant_data[11]) begin
        window.push_back(int'(grant_data[13:12]));
        if (window.size() > 8) void'(window.pop_front());
        if (window.size() == 8) begin
          int mask = 0;
          foreach (window[i]) mask |= 1 << window[i];
          if (mask != 4'hF) fail("equal keys not rotated among slices");
        end
      end
    end
    wait_traffic_idle();
    drain();
  endtask

  // Ties of key 0 between slices, taken in back-to-back slots. Of the slices
  // that tie, the first counting up from the slice after the last pick wins,
  // wrapping from 3 to 0. One pointer serves every service, so the pick that
  // opens a trial is made for another service, and so are some of its picks.
  localparam int TIE_SERVICE[2] = '{3, 14};
  localparam int TIE_WORKER[2] = '{1810, 1811};

  function automatic string slice_list(int slices[$]);
    string text = "";
    foreach (slices[i]) text = $sformatf("%s%0d", text, slices[i]);
    return text;
  endfunction

  // counts[v][s] requests of service v in slice s, and total pulls, of which
  // the first alternating alternate between the services
  task automatic tie_trial(string name, int last, int counts[2][SLICES], int total, int alternating);
    int left[2][SLICES] = counts;
    int pulls[$];
    int pointer = (last + 1) % SLICES;
    int expected[$];
    int granted[$];
    longint grants_before;
    longint start;

    // the opening pick moves the pointer to last + 1
    push_request(last, TIE_SERVICE[1], 0, 0);
    wait_traffic_idle();
    wait_cycles(SUMMARY_AGE + 2);
    grants_before = sb.grants;
    push_pull(TIE_WORKER[1], 1);
    wait_traffic_idle();
    if (sb.grants != grants_before + 1 || last_response[13:12] != 2'(last)) fail({name, ": opening pick not granted"});

    for (int v = 0; v < 2; v++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int n = 0; n < counts[v][s]; n++) push_request(s, TIE_SERVICE[v], 0, 0);
      end
    end
    wait_traffic_idle();
    wait_cycles(SUMMARY_AGE + 2);

    for (int n = 0; n < total; n++) pulls.push_back(n < alternating ? n % 2 : 0);
    foreach (pulls[n]) begin
      int v = pulls[n];
      int winner = -1;
      for (int k = 0; k < SLICES && winner < 0; k++) begin
        if (left[v][(pointer + k) % SLICES] > 0) winner = (pointer + k) % SLICES;
      end
      if (winner < 0) fail({name, ": more pulls than requests"});
      expected.push_back(winner);
      left[v][winner]--;
      pointer = (winner + 1) % SLICES;
    end

    logged_responses.delete();
    logged_pull_cycles.delete();
    logging = 1'b1;
    start = cycle + 4;
    foreach (pulls[n]) push_pull(TIE_WORKER[pulls[n]], 1, start);
    wait_traffic_idle();
    logging = 1'b0;

    if (logged_responses.size() != pulls.size()) begin
      fail($sformatf("%s: %0d responses to %0d pulls", name, logged_responses.size(), pulls.size()));
    end
    foreach (logged_responses[n]) begin
      if (!logged_responses[n][11]) fail($sformatf("%s: pull %0d not granted", name, n));
      if (n > 0 && logged_pull_cycles[n] != logged_pull_cycles[n - 1] + 2) begin
        fail($sformatf("%s: pull %0d not in the next slot", name, n));
      end
      granted.push_back(int'(logged_responses[n][13:12]));
    end
    if (granted != expected) begin
      fail($sformatf("%s: grants from slices %s, expected %s", name, slice_list(granted), slice_list(expected)));
    end
  endtask

  task automatic tie_order();
    configure_worker(TIE_WORKER[0], TIE_SERVICE[0], 255);
    configure_worker(TIE_WORKER[1], TIE_SERVICE[1], 255);
    tie_trial("tie of slices 0 and 1 after a pick in slice 1", 1, '{'{8, 8, 0, 0}, '{0, 0, 0, 0}}, 16, 0);
    tie_trial("tie of slices 0, 2 and 3 after a pick in slice 0", 0, '{'{5, 0, 5, 3}, '{0, 0, 0, 0}}, 13, 0);
    tie_trial("tie of slices 1, 2 and 3 after a pick in slice 3", 3, '{'{0, 5, 5, 5}, '{0, 0, 0, 0}}, 15, 0);

    // each pick of service 14 in slice 3 sends the pointer back to slice 0
    tie_trial("tie of slices 1 and 2 between picks of another service", 2, '{'{0, 4, 4, 0}, '{0, 0, 0, 4}}, 12, 8);
  endtask

  function automatic int key_size(int key);
    case (key % 4)
      0: return 100;
      1: return 600;
      2: return 2000;
      default: return 9000;
    endcase
  endfunction

  // Each service row of each slice in turn. One queue takes an enqueue in
  // every enqueue slot while it is dequeued, and the next service puts better
  // keys into another slice and pulls in between. A pick made from a wrong
  // row or a miss then shows in the order of the responses.
  task automatic every_row();
    for (int s = 0; s < SERVICES; s++) configure_worker(1700 + s, s);
    for (int p = 0; p < SLICES; p++) begin
      for (int s = 0; s < SERVICES; s++) begin
        int key = (s + KEYS - 2 * p) % KEYS;
        int other = (s + 1) % SERVICES;
        int q = (p + 1) % SLICES;
        longint start;
        for (int n = 0; n < 3; n++) push_request(p, s, key / 4, key_size(key));
        wait_traffic_idle();
        wait_cycles(8);
        start = cycle + 4;
        for (int n = 0; n < 8; n++) push_request(p, s, key / 4, key_size(key), start);
        for (int n = 0; n < 4; n++) push_request(q, other, 0, key_size(0), start);
        for (int n = 0; n < 15; n++) push_pull(n < 8 && n % 2 == 1 ? 1700 + other : 1700 + s, 1, start);
        wait_traffic_idle();
      end
    end
    drain();
  endtask

  // every queue of every slice, two deep and five in one queue, drained by
  // two workers of the service at full rate
  task automatic every_queue();
    for (int s = 0; s < SERVICES; s++) configure_worker(1740 + s, s);
    for (int s = 0; s < SERVICES; s++) begin
      int total = 0;
      for (int p = 0; p < SLICES; p++) begin
        int deep = (s + 5 * p) % KEYS;
        for (int n = 0; n < 2; n++) begin
          for (int k = 0; k < KEYS; k++) push_request(p, s, k / 4, key_size(k));
        end
        for (int n = 0; n < 3; n++) push_request(p, s, deep / 4, key_size(deep));
        total += 2 * KEYS + 3;
      end
      wait_traffic_idle();
      wait_cycles(8);
      for (int n = 0; n < total; n++) push_pull(n % 2 == 0 ? 1700 + s : 1740 + s, 1);
      wait_traffic_idle();
      if (sb.pending_by_service[s] != 0) fail($sformatf("service %0d left %0d requests", s, sb.pending_by_service[s]));
    end
  endtask

  `include "sched_tb_late_change.svh"

  task automatic directed();
    run_case_file("directed.mem");
    late_change();
    summary_age();
    best_queue_change();
    worker_writes_under_pulls();
    service_change_keeps_credit();
    trickle();
    rotation();
    tie_order();
    every_row();
    every_queue();
    run_case_file("counts.mem");
  endtask

  // random runs

  // Enqueues left over when the traffic stops can meet four full slices and
  // no pulls, so they are let in by draining.
  task automatic wait_random_idle();
    int waited = 0;
    while (!traffic_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > 2000 && pull_queue.size() == 0 && sb.pulls.size() == 0) begin
        drain();
        return;
      end
      if (waited > 40000) fail($sformatf("traffic stuck: %0d pulls open", sb.pulls.size()));
    end
    wait_cycles(2);
  endtask

  // error injection at full traffic

  int injected[3][SLICES];

  task automatic inject_error();
    int s = rng.range(0, SLICES - 1);
    int kind = rng.range(0, 2);
    inject_error_of(s, kind);
  endtask

  task automatic inject_error_of(int s, int kind);
    int first = rng.range(0, kind == 2 ? 9 : 33);
    int second = (first + rng.range(1, 33)) % 34;
    logic [31:0] data;
    if (kind == 1) data = {1'b1, 14'd0, 1'b1, 6'(second), 6'(first), 2'd1, 2'(s)};
    else data = {1'b1, 14'd0, 1'b0, 6'd0, 6'(first), kind == 2 ? 2'd2 : 2'd1, 2'(s)};
    reg_write_word(16'h0002, data);
    injected[kind][s]++;
    if (kind > 0) sb.drops_open[s]++;
    note($sformatf("error %0d injected into slice %0d, bits %0d and %0d", kind, s, first, second));
  endtask

  // After a drain the entries in use are those that the scoreboard lost. A
  // drop stays open while an injection has not shown in the counters.
  task automatic check_errors(bit final_check);
    int seen[3] = '{0, 0, 0};
    for (int s = 0; s < SLICES; s++) begin
      logic [31:0] count[3];
      for (int k = 0; k < 3; k++) begin
        reg_read_word(16'h0011 + 16'(4 * s + k), count[k]);
        if (count[k] > injected[k][s]) begin
          fail($sformatf("slice %0d: error counter %0d at %0d after %0d injections", s, k, count[k], injected[k][s]));
        end
        seen[k] += int'(count[k]);
      end
      if (sb.drop_events[s] > int'(count[1] + count[2])) begin
        fail($sformatf("slice %0d lost %0d queues on %0d errors", s, sb.drop_events[s], count[1] + count[2]));
      end
      expect_read(16'h0010 + 16'(4 * s), 32'(sb.leaked[s]), 32'h3FF);
      sb.drops_open[s] = injected[1][s] + injected[2][s] - int'(count[1] + count[2]);
    end
    if (final_check) begin
      for (int k = 0; k < 3; k++) if (seen[k] == 0) fail($sformatf("no error of kind %0d seen in the counters", k));
    end
  endtask

  task automatic random_run();
    int rounds = 10;
    setup_pool(24, 2);
    traffic_services = 24;
    for (int round = 0; round < rounds; round++) begin
      bit error_round = inject_errors && round >= rounds / 2;
      traffic_gap_low = rng.range(1, 4);
      traffic_gap_high = traffic_gap_low + rng.range(2, 24);
      burst_percent = rng.chance(30) ? rng.range(10, 60) : 0;
      pull_pool_percent = rng.range(40, 100);
      if (error_round) begin
        traffic_gap_low = 1;
        traffic_gap_high = 2;
        pull_pool_percent = 100;
      end
      errors_running = error_round;
      sb.out_of_order = error_round;
      sb.exact_latency = !error_round;
      start_traffic();
      for (int step = 0; step < 6; step++) begin
        int action = rng.range(0, error_round ? 7 : 5);
        wait_cycles(rng.range(100, 300));
        if (action == 0) begin
          logic [31:0] value;
          reg_read_word(16'h1000 + 16'(2 * rng.range(0, 255)), value);
        end else if (action == 1) begin
          int service = rng.range(0, traffic_services - 1);
          int worker = pool_worker(service);
          if (worker >= 0) begin
            worker_locked[worker] = 1'b1;
            while (worker_busy(worker)) @(posedge clk);
            reg_write_word(16'h2000 + 16'(worker), {26'h0, service[4:0], rng.chance(80) ? 1'b1 : 1'b0});
            worker_locked[worker] = 1'b0;
          end
        end else if (action == 2) begin
          int service = rng.range(0, traffic_services - 1);
          int worker = pool_worker(service);
          if (worker >= 0) begin
            worker_locked[worker] = 1'b1;
            while (worker_busy(worker)) @(posedge clk);
            // away from saturation, where a late credit return would differ
            reg_write_word(16'h3000 + 16'(worker), 32'(rng.range(0, error_round ? 200 : 255)));
            worker_locked[worker] = 1'b0;
          end
        end else if (action == 3) begin
          logic [31:0] value;
          reg_read_word(16'h0010 + 16'(4 * rng.range(0, 3)), value);
        end else if (action >= 6) begin
          inject_error();
        end
      end
      // the last round injects each kind that no round has injected yet
      if (error_round && round == rounds - 1) begin
        for (int kind = 0; kind < 3; kind++) begin
          int total = 0;
          for (int s = 0; s < SLICES; s++) total += injected[kind][s];
          if (total == 0) begin
            inject_error_of(rng.range(0, SLICES - 1), kind);
            wait_cycles(rng.range(100, 300));
          end
        end
      end
      stop_traffic();
      if (error_round) begin
        wait_random_idle();
        drain();
        check_errors(round == rounds - 1);
      end else if (rng.chance(50)) begin
        wait_random_idle();
        if (rng.chance(50)) drain();
      end
    end
    wait_random_idle();
    errors_running = 1'b0;
    sb.out_of_order = 1'b0;
    for (int s = 0; s < traffic_services; s++) begin
      for (int i = 0; i < workers_of_service[s].size(); i++) begin
        int worker = workers_of_service[s][i];
        logic [38:0] entry = sb.workers[worker];
        expect_read(16'h3000 + 16'(worker), {24'h0, entry[13:6]}, 32'hFF);
      end
    end
    $display("random: %0d grants, %0d empty responses, %0d requests lost to errors", sb.grants, sb.empties,
             sb.leaked[0] + sb.leaked[1] + sb.leaked[2] + sb.leaked[3]);
  endtask

  // grant counters and the parity count

  localparam int COUNTER_CROSSING = 1 * SERVICES + 3;
  localparam int COUNTER_WRAP = 2 * SERVICES + 4;
  localparam int COUNTER_EMPTY = 128 + 5;
  localparam int COUNTER_PARITY = 128 + REASON_PARITY * SERVICES + 6;

  logic [31:0] captured_high = '0;

  task automatic read_counter_low(int n);
    longint unsigned value = sb.counters[n];
    expect_read(16'h1000 + 16'(2 * n), value[31:0]);
    captured_high = value[63:32];
  endtask

  task automatic read_counter_high(int n);
    expect_read(16'h1001 + 16'(2 * n), captured_high);
  endtask

  // The backdoor of the counter bench loads some counters near 2^32 and 2^64
  // before these grants, in the memory and in the scoreboard. Without it the
  // same reads see small values.
  task automatic counters();
    int parity_worker = 1500;
    logic [31:0] entry = {2'b00, 24'h5A5A5A, 5'd6, 1'b1};
    int total = 0;
    wait_cycles(8);
    configure_worker(1400, 3);
    configure_worker(1401, 4);
    configure_worker(1402, 5);
    for (int n = 0; n < 6; n++) begin
      push_request(n % 4, 3, 1, 300);
      push_request(n % 4, 4, 2, 5000);
    end
    wait_traffic_idle();
    wait_cycles(16);
    for (int n = 0; n < 6; n++) begin
      push_pull(1400, 1);
      push_pull(1401, 1);
      push_pull(1402, 1);
    end
    wait_traffic_idle();
    read_counter_low(COUNTER_CROSSING);
    read_counter_high(COUNTER_CROSSING);
    read_counter_low(COUNTER_WRAP);
    read_counter_high(COUNTER_CROSSING);
    read_counter_high(COUNTER_WRAP);
    read_counter_low(COUNTER_EMPTY);
    read_counter_high(COUNTER_WRAP);
    for (int n = 0; n < COUNTERS; n += 17) begin
      read_counter_low(n);
      read_counter_high(n);
    end

    // parity count to saturation
    configure_worker(parity_worker, 6, 5);
    reg_write_word(16'h0002, {1'b1, 14'd0, 1'b0, 6'd0, 6'd20, 2'd3, 2'd0});
    reg_write_word(16'h2000 + 16'(parity_worker), entry);
    sb.set_config(parity_worker, entry);
    sb.workers[parity_worker][20] ^= 1'b1;
    expect_read(16'h2000 + 16'(parity_worker), entry ^ 32'h8000_1000);
    while (sb.worker_parity_errors + pull_queue.size() + sb.pulls.size() < 65534) begin
      while (pull_queue.size() < 8) push_pull(parity_worker, total++ % 3);
      @(posedge clk);
    end
    wait_traffic_idle();
    expect_read(16'h0003, 32'(sb.worker_parity_errors));
    for (int n = 0; n < 4; n++) push_pull(parity_worker, 1);
    wait_traffic_idle();
    if (sb.worker_parity_errors <= 65535) fail("parity count not taken past its saturation");
    expect_read(16'h0003, 32'hFFFF);
    read_counter_low(COUNTER_PARITY);
    read_counter_high(COUNTER_PARITY);
    reg_write_word(16'h2000 + 16'(parity_worker), entry);
    sb.set_config(parity_worker, entry);
    expect_read(16'h2000 + 16'(parity_worker), entry);
    expect_read(16'h0003, 32'hFFFF);
  endtask

  `include "sched_tb_powerup.svh"

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("start=%s", start_order)) start_order = "";
    inject_errors = $test$plusargs("errors");
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    rng = new(longint'(seed) + 64'd7919 * longint'(test_name.len()));
    case (test_name)
      "resets": watchdog_cycles = 300000;
      "crossings": watchdog_cycles = 300000;
      "errors": watchdog_cycles = 300000;
      "counters": watchdog_cycles = 400000;
      default: watchdog_cycles = 150000;
    endcase
    start_of_run();
    case (test_name)
      "enqueue_rate": enqueue_rate();
      "grant_rate": grant_rate();
      "latency": latency();
      "workload": workload();
      "burst": burst();
      "resets": resets();
      "crossings": crossings();
      "counters": counters();
      "errors": errors();
      "directed": directed();
      "random": random_run();
      "powerup": powerup();
      "powerup_ack": powerup_ack();
      "tie_order": tie_order();
      "reset_entry": reset_entry();
      default: fail({"unknown test ", test_name});
    endcase
    finish_test();
    $display("%s: %0d cycles, %0d grants, %0d empty, %0d transfers discarded by resets, latency up to %0d", test_name, cycle,
             sb.grants, sb.empties, discarded, max_latency);
    $display("BENCH PASS");
    $finish;
  end

endmodule
