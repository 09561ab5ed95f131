  // enqueue in the slot that grants its queue's last entry

  logic [255:0] late_change_words [CASE_WORDS];

  // A request transferred 3 or 4 cycles after the pull that takes the last
  // entry of its queue enters that queue in the slot of the dequeue.
  task automatic late_change();
    string folder;
    string path;
    int grant_offset = -1;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    path = {folder, "/late_change.mem"};
    foreach (late_change_words[i]) late_change_words[i] = '0;
    $readmemh(path, late_change_words);
    foreach (late_change_words[i]) begin
      if (late_change_words[i][255:248] == OP_AGE && late_change_words[i][191:160] == 2) begin
        int offset = int'(late_change_words[i][159:128]);
        if (grant_offset < 0 || offset < grant_offset) grant_offset = offset;
      end
    end
    if (grant_offset < 0) fail({"cannot read ", path});
    configure_worker(54, 26);
    configure_worker(55, 26);
    for (int s = 0; s < SLICES; s++) begin
      for (int gap = 4; gap >= 3; gap--) begin
        longint pulls_before;
        longint responses_before;
        longint pulled;
        longint entered;
        longint asked;
        push_request(s, 26, 1, 500);
        wait_traffic_idle();
        wait_cycles(12);

        pulls_before = pull_transfers;
        responses_before = response_count;
        push_pull(54, 1, cycle + 4);
        while (pull_transfers == pulls_before) @(posedge clk);
        pulled = last_pull_transfer;
        entered = pulled + gap;
        push_request(s, 26, 1, 500, entered);
        push_pull(55, 1, entered + grant_offset);

        while (response_count < responses_before + 2) @(posedge clk);
        asked = last_response_pull_cycle;
        if (last_transfer[s] != entered) fail($sformatf("late change: request in slice %0d not transferred in cycle %0d", s, entered));
        if (asked < entered + grant_offset || asked > entered + grant_offset + 1) begin
          fail($sformatf("late change: pull transferred in cycle %0d, wanted from cycle %0d", asked, entered + grant_offset));
        end
        if (!last_response[11]) begin
          fail($sformatf("late change: request of cycle %0d in slice %0d not granted to the pull %0d cycles later", entered, s,
                         asked - entered));
        end
        wait_traffic_idle();
        if (sb.pending() != 0) fail($sformatf("late change: %0d requests left in slice %0d", sb.pending(), s));
      end
    end
  endtask
