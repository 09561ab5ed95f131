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
  output logic [SERVICES-1:0][KEY_BITS:0]     candidate
);

  // A rank is {missing, key}, so a missing request compares above every key.
  // The key of a missing request is zero, so that every row is fully known
  // after the clear.
  logic [SUMMARY_DEPTH-1:0]             missing;
  logic [SUMMARY_DEPTH-1:0][KEY_BITS:0] update_rank;

  for (genvar j = 0; j < SUMMARY_DEPTH; j++) begin : g_rank
    assign missing[j] = clear | ~update_best_valid[j];
    assign update_rank[j] = {missing[j], missing[j] ? KEY_BITS'(0) : update_best_key[j*KEY_BITS +: KEY_BITS]};
  end

  for (genvar s = 0; s < SERVICES; s++) begin : g_row
    logic                                 row_enable;
    logic                                 row_clk;
    logic [SUMMARY_DEPTH-1:0][KEY_BITS:0] rank;
    logic                                 picked;
    logic                                 retired;
    logic [1:0]                           in_flight;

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

    // picks sent to the slice whose retiring update has not arrived yet
    assign picked = pick_valid & (pick_service == SERVICE_BITS'(s));
    assign retired = update_valid & update_retire & (update_service == SERVICE_BITS'(s));

    always_ff @(posedge clk) begin
      if (clear) begin
        in_flight <= 2'd0;
      end else begin
        in_flight <= in_flight + 2'(picked) - 2'(retired);
      end
    end

    // the next request not yet claimed by a pick in flight
    always_comb begin
      case (in_flight)
        2'd0: candidate[s] = rank[0];
        2'd1: candidate[s] = rank[1];
        2'd2: candidate[s] = rank[2];
        default: candidate[s] = {1'b1, KEY_BITS'(0)};
      endcase
    end
  end

endmodule
