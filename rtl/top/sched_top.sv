module sched_top
  import sched_pkg::*;
(
  input  logic                       clk,
  input  logic                       mgmt_clk,
  input  logic                       rst_n,
  input  logic                       mgmt_rst_n,

  // request ports, west
  input  logic                       req0_valid,
  input  logic [DESC_BITS-1:0]       req0_data,
  output logic                       req0_ready,
  input  logic                       req1_valid,
  input  logic [DESC_BITS-1:0]       req1_data,
  output logic                       req1_ready,
  input  logic                       req2_valid,
  input  logic [DESC_BITS-1:0]       req2_data,
  output logic                       req2_ready,
  input  logic                       req3_valid,
  input  logic [DESC_BITS-1:0]       req3_data,
  output logic                       req3_ready,

  // pull and grant, east
  input  logic                       pull_valid,
  input  logic [WORKER_BITS-1:0]     pull_worker,
  input  logic [PULL_CREDIT_BITS-1:0] pull_credit,
  output logic                       pull_ready,
  output logic                       grant_valid,
  output logic [GRANT_BITS-1:0]      grant_data,

  // register port, south
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  // scan
  input  logic                       scan_en,
  input  logic [TOP_CHAINS-1:0]      scan_in,
  output logic [TOP_CHAINS-1:0]      scan_out
);

  // resets
  logic core_rst;
  logic mgmt_rst;

  sched_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(core_rst)
  );

  sched_reset_sync u_mgmt_reset (
    .clk(mgmt_clk),
    .rst_n(mgmt_rst_n),
    .rst(mgmt_rst)
  );

  // the management reset as the core clock sees it, for the register port
  logic mgmt_rst_core;

  sched_reset_sync u_mgmt_reset_core (
    .clk(clk),
    .rst_n(mgmt_rst_n),
    .rst(mgmt_rst_core)
  );

  logic                   sweeping;
  logic [WORKER_BITS-1:0] sweep_address;
  logic [3:0]             slice_rst_n;

  sched_sweep u_sweep (
    .clk(clk),
    .rst(core_rst),
    .sweeping(sweeping),
    .address(sweep_address),
    .slice_rst_n(slice_rst_n)
  );

  // slice connections
  logic [3:0]                             deq_slot;
  logic [3:0]                             deq_valid;
  logic [3:0][SERVICE_BITS-1:0]           deq_service;
  logic [3:0][KEY_BITS-1:0]               deq_key;
  logic [3:0]                             resp_valid;
  logic [3:0]                             resp_hit;
  logic [3:0][1:0]                        resp_priority;
  logic [3:0][TAG_BITS-1:0]               resp_tag;
  logic [3:0]                             sum_valid;
  logic [3:0]                             sum_retire;
  logic [3:0][SERVICE_BITS-1:0]           sum_service;
  logic [3:0][SUMMARY_DEPTH-1:0]          sum_best_valid;
  logic [3:0][SUMMARY_DEPTH*KEY_BITS-1:0] sum_best_key;
  logic [3:0][9:0]                        stat_occupancy;
  logic [3:0]                             stat_corrected;
  logic [3:0]                             stat_uncorrectable;
  logic [3:0]                             stat_parity;
  logic [3:0][1:0]                        stat_inject;
  logic [12:0]                            stat_inject_bits;

  // register port
  logic        access_pending;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_start;
  logic        access_done;
  logic [31:0] access_rdata;

  sched_reg_port u_reg_port (
    .clk(clk),
    .rst(core_rst),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst(mgmt_rst),
    .mgmt_rst_core(mgmt_rst_core),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_pending(access_pending),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_start(access_start),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // pull dispatcher
  logic        even;
  logic        access_step;
  logic [31:0] entry_read_data;
  logic        count_request;
  logic        count_access;
  logic [7:0]  count_index;
  logic        inject_worker;
  logic [12:0] inject_bits;
  logic        inject_done;
  logic        parity_error;

  sched_dispatcher u_dispatcher (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .sweeping(sweeping),
    .sweep_address(sweep_address),
    .even(even),
    .pull_valid(pull_valid),
    .pull_worker(pull_worker),
    .pull_credit(pull_credit),
    .pull_ready(pull_ready),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .deq_slot(deq_slot),
    .deq_valid(deq_valid),
    .deq_service(deq_service),
    .deq_key(deq_key),
    .resp_valid(resp_valid),
    .resp_hit(resp_hit),
    .resp_priority(resp_priority),
    .resp_tag(resp_tag),
    .sum_valid(sum_valid),
    .sum_retire(sum_retire),
    .sum_service(sum_service),
    .sum_best_valid(sum_best_valid),
    .sum_best_key(sum_best_key),
    .access_pending(access_pending),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata[29:0]),
    .access_start(access_start),
    .access_step(access_step),
    .entry_read_data(entry_read_data),
    .count_request(count_request),
    .count_access(count_access),
    .count_index(count_index),
    .inject_worker(inject_worker),
    .inject_bits(inject_bits),
    .inject_done(inject_done),
    .parity_error(parity_error)
  );

  // grant counters
  logic        counter_done;
  logic [63:0] counter_value;

  sched_grant_counters u_grant_counters (
    .clk(clk),
    .rst(core_rst),
    .even(even),
    .sweeping(sweeping),
    .sweep_address(sweep_address),
    .request_count(count_request),
    .request_access(count_access),
    .request_index(count_index),
    .access_done(access_done),
    .counter_done(counter_done),
    .counter_value(counter_value)
  );

  // status, error counters and error injection
  sched_register_file u_register_file (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .sweeping(sweeping),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_step(access_step),
    .entry_read_data(entry_read_data),
    .counter_done(counter_done),
    .counter_value(counter_value),
    .access_rdata(access_rdata),
    .worker_parity_error(parity_error),
    .stat_occupancy(stat_occupancy),
    .stat_corrected(stat_corrected),
    .stat_uncorrectable(stat_uncorrectable),
    .stat_parity(stat_parity),
    .inject_worker(inject_worker),
    .inject_bits(inject_bits),
    .inject_done(inject_done),
    .stat_inject(stat_inject),
    .stat_inject_bits(stat_inject_bits)
  );

  // slices, north to south
  sched_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .req_valid(req0_valid),
    .req_data(req0_data),
    .req_ready(req0_ready),
    .deq_slot(deq_slot[0]),
    .deq_valid(deq_valid[0]),
    .deq_service(deq_service[0]),
    .deq_key(deq_key[0]),
    .resp_valid(resp_valid[0]),
    .resp_hit(resp_hit[0]),
    .resp_priority(resp_priority[0]),
    .resp_tag(resp_tag[0]),
    .sum_valid(sum_valid[0]),
    .sum_retire(sum_retire[0]),
    .sum_service(sum_service[0]),
    .sum_best_valid(sum_best_valid[0]),
    .sum_best_key(sum_best_key[0]),
    .stat_occupancy(stat_occupancy[0]),
    .stat_corrected(stat_corrected[0]),
    .stat_uncorrectable(stat_uncorrectable[0]),
    .stat_parity(stat_parity[0]),
    .stat_inject(stat_inject[0]),
    .stat_inject_bits(stat_inject_bits),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  sched_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .req_valid(req1_valid),
    .req_data(req1_data),
    .req_ready(req1_ready),
    .deq_slot(deq_slot[1]),
    .deq_valid(deq_valid[1]),
    .deq_service(deq_service[1]),
    .deq_key(deq_key[1]),
    .resp_valid(resp_valid[1]),
    .resp_hit(resp_hit[1]),
    .resp_priority(resp_priority[1]),
    .resp_tag(resp_tag[1]),
    .sum_valid(sum_valid[1]),
    .sum_retire(sum_retire[1]),
    .sum_service(sum_service[1]),
    .sum_best_valid(sum_best_valid[1]),
    .sum_best_key(sum_best_key[1]),
    .stat_occupancy(stat_occupancy[1]),
    .stat_corrected(stat_corrected[1]),
    .stat_uncorrectable(stat_uncorrectable[1]),
    .stat_parity(stat_parity[1]),
    .stat_inject(stat_inject[1]),
    .stat_inject_bits(stat_inject_bits),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  sched_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .req_valid(req2_valid),
    .req_data(req2_data),
    .req_ready(req2_ready),
    .deq_slot(deq_slot[2]),
    .deq_valid(deq_valid[2]),
    .deq_service(deq_service[2]),
    .deq_key(deq_key[2]),
    .resp_valid(resp_valid[2]),
    .resp_hit(resp_hit[2]),
    .resp_priority(resp_priority[2]),
    .resp_tag(resp_tag[2]),
    .sum_valid(sum_valid[2]),
    .sum_retire(sum_retire[2]),
    .sum_service(sum_service[2]),
    .sum_best_valid(sum_best_valid[2]),
    .sum_best_key(sum_best_key[2]),
    .stat_occupancy(stat_occupancy[2]),
    .stat_corrected(stat_corrected[2]),
    .stat_uncorrectable(stat_uncorrectable[2]),
    .stat_parity(stat_parity[2]),
    .stat_inject(stat_inject[2]),
    .stat_inject_bits(stat_inject_bits),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  sched_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .req_valid(req3_valid),
    .req_data(req3_data),
    .req_ready(req3_ready),
    .deq_slot(deq_slot[3]),
    .deq_valid(deq_valid[3]),
    .deq_service(deq_service[3]),
    .deq_key(deq_key[3]),
    .resp_valid(resp_valid[3]),
    .resp_hit(resp_hit[3]),
    .resp_priority(resp_priority[3]),
    .resp_tag(resp_tag[3]),
    .sum_valid(sum_valid[3]),
    .sum_retire(sum_retire[3]),
    .sum_service(sum_service[3]),
    .sum_best_valid(sum_best_valid[3]),
    .sum_best_key(sum_best_key[3]),
    .stat_occupancy(stat_occupancy[3]),
    .stat_corrected(stat_corrected[3]),
    .stat_uncorrectable(stat_uncorrectable[3]),
    .stat_parity(stat_parity[3]),
    .stat_inject(stat_inject[3]),
    .stat_inject_bits(stat_inject_bits),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // the flow stitches the top's own chains to these
  assign scan_out[TOP_CHAINS-1:16] = '0;

endmodule
