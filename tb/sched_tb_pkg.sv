`timescale 1ns / 1ps

package sched_tb_pkg;

  localparam int SLICES = 4;
  localparam int SERVICES = 32;
  localparam int KEYS = 16;
  localparam int QUEUES = 512;
  localparam int SLICE_ENTRIES = 512;
  localparam int WORKERS = 2048;
  localparam int COUNTERS = 256;
  localparam int SUMMARY_AGE = 6;
  localparam int SWEEP_CYCLES = 2048;
  localparam int LATENCY = 10;

  // Cycle reset_fall ends with the first clk edge at which rst_n is low. A
  // pull may still be accepted in the first two cycles from there, a request
  // in the first four.
  localparam int PULL_ACCEPT = 2;
  localparam int REQUEST_ACCEPT = 4;

  // a response due in the first three cycles of a core reset leaves, and none later
  localparam int RESPONSE_STOP = 3;

  // Cycle reset_rise ends with the first clk edge at which rst_n is high.
  // pull_ready may be high again from cycle reset_rise + SWEEP_CYCLES + 3,
  // reqN_ready from reset_rise + SWEEP_CYCLES + 5.
  localparam int PULL_RESUME = 3;
  localparam int REQUEST_RESUME = 5;

  // mgmt_clk edges with mgmt_rst_n low after which reg_ack must be low
  localparam int MGMT_ACK_CLEAR = 3;

  // a request meets an empty input buffer when its port was idle this long
  localparam int QUIET_CYCLES = 8;

  // An enqueue that meets the last entry of its queue in a dequeue is held
  // for one slot, which delays its summary by two cycles. The bench cannot
  // see the dequeue, so it allows the delay whenever the request ahead of it
  // went to a pull transferred in this window around the enqueue.
  localparam int HOLD_BEFORE = 10;
  localparam int HOLD_AFTER = 2;
  localparam int HOLD_CYCLES = 2;

  localparam int REASON_NO_REQUEST = 0;
  localparam int REASON_NO_CREDIT = 1;
  localparam int REASON_DISABLED = 2;
  localparam int REASON_PARITY = 3;

  localparam byte STATE_PENDING = 0;
  localparam byte STATE_GRANTED = 1;
  localparam byte STATE_DROPPED = 2;

  function automatic int size_bucket(int size);
    if (size < 256) return 0;
    if (size < 1024) return 1;
    if (size < 4096) return 2;
    return 3;
  endfunction

  function automatic int queue_key(int priority_level, int size);
    return priority_level * 4 + size_bucket(size);
  endfunction

  function automatic logic [38:0] worker_entry(bit enable, int service, int credit, logic [23:0] user);
    logic [37:0] data;
    data = {user, credit[7:0], service[4:0], enable};
    return {^data, data};
  endfunction

  // xorshift64*, so that every simulator draws the same numbers
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return next() % 100 < percent;
    endfunction
  endclass

  typedef struct {
    int id;
    int slice;
    int service;
    int priority_level;
    int key;
    logic [74:0] tag;
    longint cycle;
    bit quiet;
    byte state;
    int predecessor;
    longint pull_cycle;
  } request_t;

  typedef struct {
    int worker;
    int credit;
    longint cycle;
  } pull_t;

  class scoreboard;
    request_t requests[int];
    int fifo[SLICES * QUEUES][$];
    int quiet_fifo[SLICES * QUEUES][$];
    int pending_by_service[SERVICES];
    int pending_by_slice[SLICES];
    pull_t pulls[$];
    logic [38:0] workers[WORKERS];
    bit unchecked[WORKERS];
    longint unsigned counters[COUNTERS];
    int worker_parity_errors;
    bit check_workers = 1;
    bit out_of_order = 0;

    // Without an injected error no pick misses, so every response leaves
    // exactly LATENCY cycles after its pull's transfer.
    bit exact_latency = 1;
    longint grants;
    longint empties;

    // Injected double flips and link parity errors may each drop one queue
    // of their slice. Which queue it was shows only when a later request of
    // that queue is granted, so the order rules are not judged in a slice
    // while one of its drops is unaccounted for.
    int drops_open[SLICES];
    int drop_events[SLICES];
    int leaked[SLICES];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (requests[id]) begin
        if (requests[id].state == STATE_PENDING) requests[id].state = STATE_DROPPED;
      end
      foreach (fifo[i]) begin
        fifo[i].delete();
        quiet_fifo[i].delete();
      end
      foreach (pending_by_service[i]) pending_by_service[i] = 0;
      foreach (pending_by_slice[i]) pending_by_slice[i] = 0;
      foreach (leaked[i]) begin
        leaked[i] = 0;
        drops_open[i] = 0;
        drop_events[i] = 0;
      end
      pulls.delete();
      foreach (workers[i]) workers[i] = '0;
      foreach (counters[i]) counters[i] = 0;
    endfunction

    function int pending();
      int total = 0;
      foreach (pending_by_slice[i]) total += pending_by_slice[i];
      return total;
    endfunction

    function int pulls_of(int worker);
      int count = 0;
      foreach (pulls[i]) if (pulls[i].worker == worker) count++;
      return count;
    endfunction

    function string add_request(int slice, logic [127:0] data, longint cycle, bit quiet);
      request_t r;
      int index;
      r.id = int'(data[84:53]);
      if (requests.exists(r.id)) return $sformatf("tag %0h sent twice", r.id);
      r.slice = slice;
      r.service = int'(data[4:0]);
      r.priority_level = int'(data[6:5]);
      r.key = queue_key(r.priority_level, int'(data[22:7]));
      r.tag = data[127:53];
      r.cycle = cycle;
      r.quiet = quiet;
      r.state = STATE_PENDING;
      index = slice * QUEUES + r.service * KEYS + r.key;
      r.predecessor = fifo[index].size() > 0 ? fifo[index][$] : -1;
      r.pull_cycle = 0;
      requests[r.id] = r;
      fifo[index].push_back(r.id);
      if (quiet) quiet_fifo[index].push_back(r.id);
      pending_by_service[r.service]++;
      pending_by_slice[slice]++;
      return "";
    endfunction

    function void add_pull(int worker, int credit, longint cycle);
      pull_t p;
      p.worker = worker;
      p.credit = credit;
      p.cycle = cycle;
      pulls.push_back(p);
    endfunction

    function bit visible(int id, longint cycle_of_pull);
      request_t r = requests[id];
      longint age = SUMMARY_AGE;
      if (!r.quiet || drops_open[r.slice] > 0) return 1'b0;
      if (r.predecessor >= 0) begin
        request_t ahead = requests[r.predecessor];
        if (ahead.state == STATE_GRANTED && ahead.pull_cycle >= r.cycle - HOLD_BEFORE && ahead.pull_cycle <= r.cycle + HOLD_AFTER) begin
          age += HOLD_CYCLES;
        end
      end
      return r.cycle + age <= cycle_of_pull;
    endfunction

    // the lowest key of a waiting request of the service that a pull transferred in cycle_of_pull must see
    function int best_visible_key(int service, longint cycle_of_pull);
      for (int key = 0; key < KEYS; key++) begin
        for (int s = 0; s < SLICES; s++) begin
          int index = s * QUEUES + service * KEYS + key;
          if (quiet_fifo[index].size() > 0) begin
            if (visible(quiet_fifo[index][0], cycle_of_pull)) return key;
          end
        end
      end
      return KEYS;
    endfunction

    function string visible_detail(int service, longint cycle_of_pull);
      for (int key = 0; key < KEYS; key++) begin
        for (int s = 0; s < SLICES; s++) begin
          int index = s * QUEUES + service * KEYS + key;
          if (quiet_fifo[index].size() > 0) begin
            request_t r = requests[quiet_fifo[index][0]];
            if (visible(r.id, cycle_of_pull)) return $sformatf("tag %0h of cycle %0d in slice %0d", r.id, r.cycle, s);
          end
        end
      end
      return "none";
    endfunction

    function void drop(int slice, int queue, int keep);
      int index = slice * QUEUES + queue;
      while (fifo[index].size() > keep) begin
        int id = fifo[index].pop_back();
        requests[id].state = STATE_DROPPED;
        pending_by_service[requests[id].service]--;
        pending_by_slice[slice]--;
      end
      quiet_fifo[index].delete();
      for (int i = 0; i < fifo[index].size(); i++) begin
        if (requests[fifo[index][i]].quiet) quiet_fifo[index].push_back(fifo[index][i]);
      end
    endfunction

    // requests lost to an error, from the head of their queue up to keep
    function void lose(int slice, int queue, int keep_id);
      int index = slice * QUEUES + queue;
      while (fifo[index].size() > 0 && fifo[index][0] != keep_id) begin
        int id = fifo[index].pop_front();
        requests[id].state = STATE_DROPPED;
        pending_by_service[requests[id].service]--;
        pending_by_slice[slice]--;
        leaked[slice]++;
        if (quiet_fifo[index].size() > 0 && quiet_fifo[index][0] == id) void'(quiet_fifo[index].pop_front());
      end
    endfunction

    // after a drain, what is still pending in a slice with open drops was lost
    function string settle_drops();
      for (int s = 0; s < SLICES; s++) begin
        int queues = 0;
        for (int q = 0; q < QUEUES; q++) begin
          if (fifo[s * QUEUES + q].size() > 0) begin
            queues++;
            lose(s, q, -1);
          end
        end
        if (queues > drops_open[s]) return $sformatf("slice %0d lost %0d queues, %0d drops open", s, queues, drops_open[s]);
        drop_events[s] += queues;
        drops_open[s] = 0;
      end
      return "";
    endfunction

    function void set_config(int worker, logic [31:0] data);
      logic [38:0] entry = workers[worker];
      workers[worker] = worker_entry(data[0], int'(data[5:1]), int'(entry[13:6]), data[29:6]);
    endfunction

    function void set_credit(int worker, logic [31:0] data);
      logic [38:0] entry = workers[worker];
      workers[worker] = worker_entry(entry[0], int'(entry[5:1]), int'(data[7:0]), entry[37:14]);
    endfunction

    function int counter_index(bit granted, int code, int service, int priority_level);
      if (granted) return priority_level * SERVICES + service;
      return 128 + code * SERVICES + service;
    endfunction

    function string check_worker(pull_t p, bit granted, int code, int service);
      logic [38:0] entry = workers[p.worker];
      int live;
      if (service != int'(entry[5:1])) return $sformatf("w%0d service %0d, table has %0d", p.worker, service, entry[5:1]);
      if (^entry) begin
        if (granted || code != REASON_PARITY) return $sformatf("w%0d parity error not reported", p.worker);
        return "";
      end
      live = int'(entry[13:6]) + p.credit;
      if (live > 255) live = 255;
      if (!entry[0]) begin
        if (granted || code != REASON_DISABLED) return $sformatf("w%0d disabled, got %0d/%0d", p.worker, granted, code);
      end else if (live == 0) begin
        if (granted || code != REASON_NO_CREDIT) return $sformatf("w%0d no credit, got %0d/%0d", p.worker, granted, code);
      end else if (!granted && code != REASON_NO_REQUEST) begin
        return $sformatf("w%0d credit %0d, got reason %0d", p.worker, live, code);
      end
      if (granted) live--;
      workers[p.worker] = worker_entry(entry[0], int'(entry[5:1]), live, entry[37:14]);
      return "";
    endfunction

    function string response(logic [95:0] word, longint cycle);
      int worker = int'(word[10:0]);
      bit granted = word[11];
      int code = int'(word[13:12]);
      int service = int'(word[18:14]);
      int priority_level = int'(word[20:19]);
      logic [74:0] tag = word[95:21];
      int position = -1;
      pull_t p;
      string message;

      if (!out_of_order) begin
        if (pulls.size() > 0 && pulls[0].worker == worker) position = 0;
      end else begin
        foreach (pulls[i]) begin
          if (position < 0 && pulls[i].worker == worker) position = i;
        end
      end
      if (position < 0) begin
        if (pulls.size() == 0) return $sformatf("response for w%0d without a pull", worker);
        return $sformatf("response for w%0d, next pull is w%0d", worker, pulls[0].worker);
      end
      p = pulls[position];
      pulls.delete(position);
      if (cycle < p.cycle + LATENCY || (exact_latency && cycle != p.cycle + LATENCY)) begin
        return $sformatf("w%0d answered after %0d cycles", worker, cycle - p.cycle);
      end

      if (check_workers && !unchecked[worker]) begin
        message = check_worker(p, granted, code, service);
        if (message != "") return message;
      end

      if (granted) begin
        int id = int'(tag[31:0]);
        int index;
        request_t r;
        if (!requests.exists(id)) return $sformatf("w%0d granted unknown tag %0h", worker, id);
        r = requests[id];
        if (r.state != STATE_PENDING) return $sformatf("tag %0h granted again or after a drop", id);
        if (r.slice != code) return $sformatf("tag %0h from slice %0d, reported %0d", id, r.slice, code);
        if (r.service != service) return $sformatf("tag %0h service %0d to a worker of %0d", id, r.service, service);
        if (r.priority_level != priority_level) return $sformatf("tag %0h priority_level %0d reported %0d", id, r.priority_level, priority_level);
        if (r.tag != tag) return $sformatf("tag %0h upper bits differ", id);
        // A repeated pick takes the head of its queue as it finds it. Its
        // dequeue lies 6 cycles before the grant at the pin, and finds no
        // request transferred in the 2 cycles before that dequeue.
        if (r.cycle >= p.cycle && cycle == p.cycle + LATENCY) begin
          return $sformatf("tag %0h of cycle %0d granted to a pull of cycle %0d", id, r.cycle, p.cycle);
        end
        if (r.cycle > cycle - 8) begin
          return $sformatf("tag %0h of cycle %0d granted to a repeated pick answered in cycle %0d", id, r.cycle, cycle);
        end
        index = r.slice * QUEUES + r.service * KEYS + r.key;
        if (fifo[index][0] != id) begin
          if (drops_open[r.slice] == 0) return $sformatf("tag %0h granted ahead of %0h in its queue", id, fifo[index][0]);
          lose(r.slice, r.service * KEYS + r.key, id);
          drops_open[r.slice]--;
          drop_events[r.slice]++;
        end
        if (best_visible_key(service, p.cycle) < r.key) begin
          return $sformatf("w%0d pull of cycle %0d got key %0d while %s with key %0d was visible", worker, p.cycle, r.key,
                           visible_detail(service, p.cycle), best_visible_key(service, p.cycle));
        end
        void'(fifo[index].pop_front());
        if (quiet_fifo[index].size() > 0 && quiet_fifo[index][0] == id) void'(quiet_fifo[index].pop_front());
        requests[id].state = STATE_GRANTED;
        requests[id].pull_cycle = p.cycle;
        pending_by_service[service]--;
        pending_by_slice[r.slice]--;
        grants++;
      end else begin
        if (priority_level != 0 || tag != '0) return $sformatf("w%0d empty response with fields set", worker);
        if (code == REASON_NO_REQUEST && best_visible_key(service, p.cycle) < KEYS) begin
          return $sformatf("w%0d pull of cycle %0d: no request while %s was visible", worker, p.cycle,
                           visible_detail(service, p.cycle));
        end
        if (code == REASON_PARITY) worker_parity_errors++;
        empties++;
      end
      counters[counter_index(granted, code, service, priority_level)]++;
      return "";
    endfunction
  endclass

endpackage
