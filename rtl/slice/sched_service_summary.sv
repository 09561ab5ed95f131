module sched_service_summary
  import sched_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               update_valid,
  input  logic                               update_retire,
  input  logic [SERVICE_BITS-1:0]            update_service,
  input  logic [2*QUEUES_PER_SERVICE-1:0]    update_counts,
  output logic                               sum_valid,
  output logic                               sum_retire,
  output logic [SERVICE_BITS-1:0]            sum_service,
  output logic [SUMMARY_DEPTH-1:0]           sum_best_valid,
  output logic [SUMMARY_DEPTH*KEY_BITS-1:0]  sum_best_key
);

  localparam int KEYS = QUEUES_PER_SERVICE;
  localparam int STEPS = $clog2(KEYS);

  logic                    staged_valid;
  logic                    staged_retire;
  logic [SERVICE_BITS-1:0] staged_service;
  logic [2*KEYS-1:0]       staged_counts;
  logic [2:0]              through [STEPS+1][KEYS];
  logic [2:0]              earlier [KEYS];
  logic [2:0]              best_valid;
  logic [3*KEY_BITS-1:0]   best_key;

  // sum of two request counts, as thermometer codes saturated at three
  function automatic logic [2:0] add_capped(input logic [2:0] a, input logic [2:0] b);
    add_capped[0] = a[0] | b[0];
    add_capped[1] = a[1] | b[1] | (a[0] & b[0]);
    add_capped[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= update_valid;
    end
    staged_retire <= update_retire;
    staged_service <= update_service;
    staged_counts <= update_counts;
  end

  // requests in keys 0 to k, by parallel prefix
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      through[0][k][0] = staged_counts[2*k +: 2] >= 2'd1;
      through[0][k][1] = staged_counts[2*k +: 2] >= 2'd2;
      through[0][k][2] = staged_counts[2*k +: 2] >= 2'd3;
    end
    for (int s = 0; s < STEPS; s++) begin
      for (int k = 0; k < KEYS; k++) begin
        if (k >= (1 << s)) begin
          through[s+1][k] = add_capped(through[s][k], through[s][k - (1 << s)]);
        end else begin
          through[s+1][k] = through[s][k];
        end
      end
    end
  end

  // key k fills the places from its own count of earlier requests on
  always_comb begin
    earlier[0] = 3'd0;
    for (int k = 1; k < KEYS; k++) begin
      earlier[k] = through[STEPS][k-1];
    end
    best_key = '0;
    for (int place = 0; place < SUMMARY_DEPTH; place++) begin
      best_valid[place] = through[STEPS][KEYS-1][place];
      for (int k = 0; k < KEYS; k++) begin
        if (!earlier[k][place] && through[STEPS][k][place]) begin
          best_key[KEY_BITS*place +: KEY_BITS] |= KEY_BITS'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_retire <= 1'b0;
      sum_service <= '0;
      sum_best_valid <= '0;
      sum_best_key <= '0;
    end else begin
      sum_valid <= staged_valid;
      if (staged_valid) begin
        sum_retire <= staged_retire;
        sum_service <= staged_service;
        sum_best_valid <= best_valid;
        sum_best_key <= best_key;
      end
    end
  end

endmodule
