module sched_summary_table
  import sched_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                clear,
  input  logic                                update_valid,
  input  logic                                update_retire,
  input  logic [SERVICE_BITS-1:0]             update_service,
  input  logic [SUMMARY_DEPTH-1:0]            update_best_valid,
  input  logic [SUMMARY_DEPTH*KEY_BITS-1:0]   update_best_key,
  input  logic                                pick_valid,
  input  logic [SERVICE_BITS-1:0]             pick_service,
  input  logic [KEY_BITS-1:0]                 pick_key,
  input  logic [SERVICE_BITS-1:0]             select_service,
  output logic [KEY_BITS:0]                   candidate
);

  // A rank is {missing, key}, so a missing request compares above every key.
  // The key of a missing request is zero, so that every row is fully known
  // after the clear.
  logic [SUMMARY_DEPTH-1:0]             missing;
  logic [SUMMARY_DEPTH-1:0][KEY_BITS:0] update_rank;
  logic [SUMMARY_DEPTH-1:0][KEY_BITS:0] row_rank [SERVICES];

  for (genvar j = 0; j < SUMMARY_DEPTH; j++) begin : g_rank
    assign missing[j] = clear | ~update_best_valid[j];
    assign update_rank[j] = {missing[j], missing[j] ? KEY_BITS'(0) : update_best_key[j*KEY_BITS +: KEY_BITS]};
  end

  for (genvar s = 0; s < SERVICES; s++) begin : g_row
    logic                                 row_enable;
    logic                                 row_clk;
    logic [SUMMARY_DEPTH-1:0][KEY_BITS:0] rank;

    assign row_enable = clear | (update_valid & (update_service == SERVICE_BITS'(s)));

    sched_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_enable),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      rank <= update_rank;
    end

    assign row_rank[s] = rank;
  end

  // picks in flight to this slice, oldest first. each keeps its key, because
  // a request that arrives after the pick can rank ahead of it. retires come
  // in pick order, five cycles after the pick, so two places are enough.
  logic [1:0]                   claim_valid;
  logic [1:0][SERVICE_BITS-1:0] claim_service;
  logic [1:0][KEY_BITS-1:0]     claim_key;
  logic                         retired;

  assign retired = update_valid & update_retire;

  always_ff @(posedge clk) begin
    if (clear) begin
      claim_valid <= '0;
    end else if (retired & pick_valid) begin
      claim_valid <= {claim_valid[1], 1'b1};
    end else if (retired) begin
      claim_valid <= {1'b0, claim_valid[1]};
    end else if (pick_valid) begin
      claim_valid <= {claim_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (retired) begin
      claim_service[0] <= claim_valid[1] ? claim_service[1] : pick_service;
      claim_key[0] <= claim_valid[1] ? claim_key[1] : pick_key;
      claim_service[1] <= pick_service;
      claim_key[1] <= pick_key;
    end else if (pick_valid) begin
      if (claim_valid[0]) begin
        claim_service[1] <= pick_service;
        claim_key[1] <= pick_key;
      end else begin
        claim_service[0] <= pick_service;
        claim_key[0] <= pick_key;
      end
    end
  end

  // best request of the selected service that no pick in flight has claimed
  logic [SUMMARY_DEPTH-1:0][KEY_BITS:0] row;
  logic [1:0]                           claim_here;
  logic [SUMMARY_DEPTH-1:0]             older_match;
  logic [SUMMARY_DEPTH-1:0]             older_taken;
  logic [SUMMARY_DEPTH-1:0]             newer_match;
  logic [SUMMARY_DEPTH-1:0]             newer_open;
  logic [SUMMARY_DEPTH-1:0]             newer_taken;
  logic [SUMMARY_DEPTH-1:0]             taken;

  assign row = row_rank[select_service];

  for (genvar c = 0; c < 2; c++) begin : g_claim
    assign claim_here[c] = claim_valid[c] & (claim_service[c] == select_service);
  end

  // a claim takes the first place of its key not taken by an older claim
  always_comb begin
    for (int j = 0; j < SUMMARY_DEPTH; j++) begin
      older_match[j] = claim_here[0] & (row[j] == {1'b0, claim_key[0]});
      newer_match[j] = claim_here[1] & (row[j] == {1'b0, claim_key[1]});
    end
    older_taken = older_match & ~(older_match << 1) & ~(older_match << 2);
    newer_open = newer_match & ~older_taken;
    newer_taken = newer_open & ~(newer_open << 1) & ~(newer_open << 2);
    taken = older_taken | newer_taken;
  end

  // two claims take at most two places
  always_comb begin
    if (!taken[0]) begin
      candidate = row[0];
    end else if (!taken[1]) begin
      candidate = row[1];
    end else begin
      candidate = row[2];
    end
  end

endmodule
