// Reads the RTL by instance name, so it stays out of the sign-off's bench and
// runs only with +backdoor. The register port would need about 450,000
// cycles an episode for the same compare.
module sched_powerup_backdoor;

  localparam int WORKERS = 2048;
  localparam int COUNTERS = 256;

  bit enabled = 1'b0;
  int episodes = 0;
  int items = 0;
  int differing = 0;
  string first = "";

  initial enabled = $test$plusargs("backdoor");

  // Every flop and word compared is 0 after a clean reset. A worker entry of
  // 0 has all fields 0 and a consistent parity bit.
  function automatic void compare(string name, logic [63:0] value);
    items++;
    if (value !== '0) begin
      if (differing == 0) first = $sformatf("%s holds %0h, clean 0", name, value);
      differing++;
    end
  endfunction

  task automatic compare_state();
    items = 0;
    differing = 0;

    // register file
    compare("register 0002", {sched_tb.dut.u_register_file.armed, 14'd0,
                              sched_tb.dut.u_register_file.second_enable, sched_tb.dut.u_register_file.second_bit,
                              sched_tb.dut.u_register_file.first_bit, sched_tb.dut.u_register_file.target,
                              sched_tb.dut.u_register_file.target_slice});
    compare("register 0003", sched_tb.dut.u_register_file.parity_count);
    for (int s = 0; s < 4; s++) begin
      compare($sformatf("register %04h", 16 + 4 * s), sched_tb.dut.u_register_file.occupancy[s]);
      for (int k = 0; k < 3; k++) begin
        compare($sformatf("register %04h", 16 + 4 * s + k + 1), sched_tb.dut.u_register_file.error_count[s][k]);
      end
      compare($sformatf("slice %0d error events", s), sched_tb.dut.u_register_file.error_event[s]);
      compare($sformatf("slice %0d injection", s), sched_tb.dut.u_register_file.stat_inject[s]);
    end
    compare("counter high word", sched_tb.dut.u_register_file.high_word);

    // worker table, credits included
    for (int w = 0; w < WORKERS; w++) begin
      compare($sformatf("worker %0d", w), sched_tb.dut.u_dispatcher.u_worker_table.g_2048x39.u_macro.mem[w]);
    end

    // grant counters
    for (int n = 0; n < COUNTERS; n++) begin
      compare($sformatf("counter %0d", n), sched_tb.dut.u_grant_counters.u_counter_ram.g_256x64.u_macro.mem[n]);
    end

    episodes++;
    if (differing > 0) begin
      sched_tb.fail($sformatf("powerup backdoor %s: %s, %0d of %0d items differ", sched_tb.powerup_episode, first,
                              differing, items));
    end
  endtask

  always @(sched_tb.powerup_clean) begin
    if (enabled) compare_state();
  end

  final begin
    if (enabled) $display("powerup backdoor: %0d items compared after each of %0d episodes", items, episodes);
  end

endmodule

bind sched_tb sched_powerup_backdoor u_powerup_backdoor ();
