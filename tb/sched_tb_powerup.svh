  // power-up with both resets low together

  localparam logic [7:0] OP_PIN = 8'h0B;

  logic [255:0] powerup_words [CASE_WORDS];
  string powerup_names[$];
  logic [15:0] powerup_addresses[$];
  logic [31:0] powerup_wdata[$];
  bit powerup_writes[$];

  // first record of the reads after each pin, the start state's at 0
  int powerup_reads[$];

  string powerup_episode = "";
  bit powerup_watch = 1'b0;
  bit powerup_mgmt_applied = 1'b0;

  // a backdoor compare of the whole state waits on this
  event powerup_clean;

  // reg_ack stays low from the resets to the first request after the management reset
  always @(posedge clk) begin
    if (powerup_watch) begin
      if (mgmt_rst_n === 1'b0) powerup_mgmt_applied = 1'b1;
      if (powerup_mgmt_applied && mgmt_rst_n === 1'b1 && reg_req === 1'b1) powerup_watch = 1'b0;
      else if (reg_ack !== 1'b0) fail($sformatf("powerup %s: reg_ack high before a request", powerup_episode));
    end
  end

  // A pin record holds the name as ASCII in bits 159:0, the address in c, the
  // write data in d and the write flag in e.
  task automatic powerup_load();
    string folder;
    string path;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    path = {folder, "/powerup.mem"};
    foreach (powerup_words[i]) powerup_words[i] = '0;
    $readmemh(path, powerup_words);
    powerup_reads.push_back(0);
    foreach (powerup_words[i]) begin
      logic [255:0] word = powerup_words[i];
      string name = "";
      if (word[255:248] == OP_END || word[255:248] == 8'h00) break;
      if (word[255:248] != OP_PIN) continue;
      for (int k = 19; k >= 0; k--) begin
        if (word[8 * k +: 8] != 8'h00) name = $sformatf("%s%c", name, word[8 * k +: 8]);
      end
      powerup_names.push_back(name);
      powerup_addresses.push_back(word[175:160]);
      powerup_wdata.push_back(word[223:192]);
      powerup_writes.push_back(word[224]);
      powerup_reads.push_back(i + 1);
    end
    if (powerup_words[0][255:248] != OP_READ || powerup_names.size() == 0) fail({"cannot read ", path});
  endtask

  task automatic powerup_core_fall();
    rst_n = 1'b0;
    reset_fall = cycle;
    reset_rise = NEVER;
    in_core_reset = 1'b1;
    foreach (first_transfer[p]) first_transfer[p] = NEVER;
  endtask

  task automatic powerup_core_rise();
    rst_n = 1'b1;
    reset_rise = cycle;
  endtask

  task automatic powerup_read(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read_word(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("powerup %s: %h reads %h after both resets, clean %h", powerup_episode, address, value & mask,
                     expected & mask));
    end
  endtask

  task automatic powerup_worker(int worker);
    logic [38:0] entry = sb.workers[worker];
    powerup_read(16'h2000 + 16'(worker), {2'b00, entry[37:14], entry[5:0]}, 32'hBFFF_FFFF);
    powerup_read(16'h3000 + 16'(worker), {24'h0, entry[13:6]}, 32'hFF);
  endtask

  task automatic powerup_counter(int n);
    longint unsigned value = sb.counters[n];
    powerup_read(16'h1000 + 16'(2 * n), value[31:0]);
    powerup_read(16'h1001 + 16'(2 * n), value[63:32]);
  endtask

  // A full compare of the tables through the register port would take about
  // 450,000 cycles an episode, so each episode reads the registers that the
  // case file lists for its pin, and four workers and four counters that move
  // from episode to episode.
  task automatic powerup_after(int episode, int pin);
    int id;
    int status;
    int worker = pin < 0 ? 0 : int'(powerup_addresses[pin][10:0]);
    logic [31:0] value;
    logic [31:0] entry = {2'b00, 24'(episode * 40503), 5'(episode), 1'b1};

    // a local register answers in the sweep
    reg_start(1'b0, 16'h0001, 32'h0, id);
    wait_sweep();
    reg_wait_done(id, status);
    if (status != 1) fail($sformatf("powerup %s: status read in the sweep aborted", powerup_episode));
    if (reg_ack_cycle[id] >= reset_rise + SWEEP_CYCLES) begin
      fail($sformatf("powerup %s: status read answered after the sweep", powerup_episode));
    end

    // clean reset state
    -> powerup_clean;
    for (int i = powerup_reads[pin + 1]; powerup_words[i][255:248] == OP_READ; i++) begin
      powerup_read(powerup_words[i][143:128], powerup_words[i][191:160], powerup_words[i][223:192]);
    end
    for (int j = 0; j < 4; j++) begin
      powerup_worker((episode * 67 + j * 512) % WORKERS);
      powerup_counter((episode * 37 + j * 64) % COUNTERS);
    end

    // An injection left armed would flip bits of the first table write.
    reg_write_word(16'h2000 + 16'(worker), entry);
    reg_read_word(16'h2000 + 16'(worker), value);
    if ((value & 32'hBFFF_FFFF) !== entry) begin
      fail($sformatf("powerup %s: %h reads %h after a write of %h", powerup_episode, 16'h2000 + 16'(worker), value,
                     entry));
    end
  endtask

  // Both resets are low from time zero. The core leaves reset after its
  // minimum of 4 cycles, while the management reset has not yet acted.
  task automatic powerup_start();
    powerup_load();
    watchdog_cycles = 400000;
    powerup_episode = "start state, core first";
    mgmt_checks = 1'b1;
    mgmt_in_reset = 1'b1;
    powerup_mgmt_applied = 1'b0;
    fork
      begin
        repeat (4) core_step();
        powerup_core_rise();
        while (cycle < reset_fall + REQUEST_ACCEPT) core_step();
        checks_on = 1'b1;
      end
      begin
        repeat (MGMT_ACK_CLEAR) mgmt_step();
        powerup_watch = 1'b1;
        mgmt_step();
        mgmt_rst_n = 1'b1;
        mgmt_in_reset = 1'b0;
      end
    join
    powerup_after(0, -1);
  endtask

  // The pinned request is raised, and both resets fall in the management
  // cycle before the edge that sets the request flop, 0 to 3 core cycles
  // apart. The core is therefore in reset when the flop is set, and either it
  // leaves reset first after its minimum, or it stays in reset until after
  // the management reset.
  task automatic powerup_pinned(int episode);
    int pin = episode / 2;
    bit core_first = episode % 2 == 0;
    int gap = episode % 7 - 3;
    int hold = 1 + episode % 6 * 7;
    int id;
    int status;
    string order = "core";
    if (!core_first) order = "management";
    powerup_episode = $sformatf("%s, %s first", powerup_names[pin], order);
    note($sformatf("powerup %s, falls %0d cycles apart", powerup_episode, gap));

    reg_start(powerup_writes[pin], powerup_addresses[pin], powerup_wdata[pin], id);
    do mgmt_step(); while (reg_state != 1 || reg_current.id != id);
    powerup_mgmt_applied = 1'b0;
    powerup_watch = 1'b1;

    fork
      begin
        repeat (1 + (gap < 0 ? -gap : 0)) core_step();
        powerup_core_fall();
        if (core_first) begin
          repeat (4) core_step();
        end else begin
          while (mgmt_rst_n !== 1'b0) core_step();
          while (mgmt_rst_n !== 1'b1) core_step();
          repeat (hold) core_step();
        end
        powerup_core_rise();
      end
      begin
        repeat (1 + (gap > 0 ? gap : 0)) core_step();
        mgmt_rst_n = 1'b0;
        mgmt_in_reset = 1'b1;
        repeat (4) mgmt_step();
        mgmt_rst_n = 1'b1;
        mgmt_in_reset = 1'b0;
      end
    join

    reg_wait_done(id, status);
    if (status != 2) fail($sformatf("powerup %s: pinned request not cut by the management reset", powerup_episode));
    powerup_after(episode + 1, pin);
  endtask

  task automatic powerup();
    for (int episode = 0; episode < 2 * powerup_names.size(); episode++) powerup_pinned(episode);
  endtask

  // power-up with the core running and the management reset alone
  // rst_n is high from time zero, so the core runs from its start state until
  // its first reset. The management reset alone is applied for its minimum of
  // 4 cycles, a read of the identification register is raised in the first
  // management cycle after it, and rst_n falls between two cycles and one
  // cycle of clk before the third edge of mgmt_clk after the reset, the first
  // at which the port can take the request. The request is then pending in
  // the core reset, so it must be answered after that reset, with the
  // register's value. make powerup-ack-fails runs it from a start state
  // whose core acknowledge is high outside the acknowledge state, and from
  // random start states.

  localparam int POWERUP_ACK_RESET = 22;
  localparam logic [31:0] IDENTIFICATION = 32'h5253_0001;

  bit powerup_ack_watch = 1'b0;
  int powerup_ack_id = 0;

  always @(posedge clk) begin
    if (powerup_ack_watch && reg_ack !== 1'b0) begin
      fail($sformatf("powerup_ack: reg_ack %b in cycle %0d, before the core reset that the request waits for has ended",
                     reg_ack, cycle));
    end
  end

  task automatic powerup_ack_start();
    realtime third_edge;
    rst_n = 1'b1;
    mgmt_checks = 1'b1;
    mgmt_in_reset = 1'b1;
    repeat (4) mgmt_step();
    reg_start(1'b0, 16'h0000, 32'h0, powerup_ack_id);
    mgmt_rst_n = 1'b1;
    mgmt_in_reset = 1'b0;
    powerup_ack_watch = 1'b1;
    @(posedge mgmt_clk);
    #(mgmt_period_ns / 4.0);
    if (reg_req !== 1'b1) fail("powerup_ack: reg_req not raised in the first management cycle after the reset");
    @(posedge mgmt_clk);
    third_edge = $realtime + mgmt_period_ns;
    while ($realtime + 2.0 * period_ns < third_edge) core_step();
    note($sformatf("powerup_ack: rst_n falls %.3f ns before the third edge of mgmt_clk", third_edge - $realtime));
    powerup_core_fall();
    repeat (POWERUP_ACK_RESET) core_step();
    powerup_ack_watch = 1'b0;
    powerup_core_rise();
    while (cycle < reset_fall + REQUEST_ACCEPT) core_step();
    checks_on = 1'b1;
  endtask

  task automatic powerup_ack();
    int status;
    reg_wait_done(powerup_ack_id, status);
    if (status != 1) fail("powerup_ack: read of 0000 aborted");
    if (reg_result[powerup_ack_id] !== IDENTIFICATION) begin
      fail($sformatf("powerup_ack: 0000 reads %h, expected %h", reg_result[powerup_ack_id], IDENTIFICATION));
    end
    if (reg_ack_cycle[powerup_ack_id] < reset_rise) begin
      fail($sformatf("powerup_ack: 0000 answered in cycle %0d, before the core reset ended in cycle %0d",
                     reg_ack_cycle[powerup_ack_id], reset_rise));
    end
    wait_sweep();
    expect_read(16'h0000, IDENTIFICATION);
  endtask
