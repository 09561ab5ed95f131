// Power-up of the register port from any start state, with clk and mgmt_clk
// free but for mgmt_clk rising at most once in every RATIO rises of clk. Both
// resets keep their minimum lengths. LEAD is the number of rises of clk at
// which mgmt_rst_n must already be low when rst_n rises, unless the
// management reset has acted before. The synchronizers' first stages take
// their input as it is at the edge, so metastability is left out. With
// SINGLE set, the two reset pins are never low together instead, though one
// may fall right after the other rises, and the wait flop must stay clear.
// With ANSWER set, every answer after the management reset has acted must
// follow an acknowledge that the core side raised for the request that is
// up, from any start state, and rst_n may stay high from the start.
module reg_port_reset
#(
  parameter int LEAD = 2,
  parameter bit SINGLE = 1'b0,
  parameter int RATIO = 4,
  parameter bit PATCHED = 1'b1,
  parameter bit ACK_RESET = 1'b0,
  parameter bit HOLD = 1'b0,
  parameter bit ONCE = 1'b1,
  parameter bit ANSWER = 1'b0,
  parameter bit STALE_ACK = 1'b0
) (
  input logic        clk,
  input logic        mgmt_clk,
  input logic        rst_n,
  input logic        mgmt_rst_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        access_start,
  input logic        access_step,
  input logic        access_done,
  input logic        counter_read,
  input logic [31:0] read_value
);

  logic        core_rst;
  logic        mgmt_rst;
  logic        mgmt_rst_core;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_pending;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  sched_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .rst(core_rst));
  sched_reset_sync u_mgmt_reset (.clk(mgmt_clk), .rst_n(mgmt_rst_n), .rst(mgmt_rst));
  sched_reset_sync u_mgmt_reset_core (.clk(clk), .rst_n(mgmt_rst_n), .rst(mgmt_rst_core));

  // port under proof
  // With PATCHED clear the port of release 1.0.1 is taken, with ACK_RESET
  // set the port whose core reset also clears an acknowledged access and the
  // request synchronizer, and with STALE_ACK set the port of release 1.5,
  // whose acknowledge keeps its start state outside the acknowledge state.
  localparam int PORT = !PATCHED ? 0 : ACK_RESET ? 2 : STALE_ACK ? 3 : 1;

  generate
    case (PORT)
      1: begin : g_port
        sched_reg_port u_reg_port (
          .clk(clk), .rst(core_rst), .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst),
          .mgmt_rst_core(mgmt_rst_core), .scan_en(1'b0),
          .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
          .reg_ack(reg_ack), .reg_rdata(reg_rdata),
          .access_pending(access_pending), .access_write(access_write),
          .access_address(access_address), .access_wdata(access_wdata),
          .access_start(access_start), .access_done(access_done), .access_rdata(access_rdata)
        );
      end
      2: begin : g_port
        sched_reg_port_ack_reset u_reg_port (
          .clk(clk), .rst(core_rst), .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst),
          .mgmt_rst_core(mgmt_rst_core), .scan_en(1'b0),
          .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
          .reg_ack(reg_ack), .reg_rdata(reg_rdata),
          .access_pending(access_pending), .access_write(access_write),
          .access_address(access_address), .access_wdata(access_wdata),
          .access_start(access_start), .access_done(access_done), .access_rdata(access_rdata)
        );
      end
      3: begin : g_port
        sched_reg_port_stale_ack u_reg_port (
          .clk(clk), .rst(core_rst), .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst),
          .mgmt_rst_core(mgmt_rst_core), .scan_en(1'b0),
          .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
          .reg_ack(reg_ack), .reg_rdata(reg_rdata),
          .access_pending(access_pending), .access_write(access_write),
          .access_address(access_address), .access_wdata(access_wdata),
          .access_start(access_start), .access_done(access_done), .access_rdata(access_rdata)
        );
      end
      default: begin : g_port
        sched_reg_port_frozen u_reg_port (
          .clk(clk), .rst(core_rst), .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst), .scan_en(1'b0),
          .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
          .reg_ack(reg_ack), .reg_rdata(reg_rdata),
          .access_pending(access_pending), .access_write(access_write),
          .access_address(access_address), .access_wdata(access_wdata),
          .access_start(access_start), .access_done(access_done), .access_rdata(access_rdata)
        );
      end
    endcase
  endgenerate

  // edges
  // A register takes the value that its input had one step before the step
  // in which its clock is seen high, so the monitors below do the same.
  logic clk_q = 1'b1;
  logic mgmt_clk_q = 1'b1;
  logic rst_n_q, mgmt_rst_n_q;
  logic core_rst_q, mgmt_rst_q, reg_req_q;

  always @($global_clock) begin
    clk_q <= clk;
    mgmt_clk_q <= mgmt_clk;
    rst_n_q <= rst_n;
    mgmt_rst_n_q <= mgmt_rst_n;
    core_rst_q <= core_rst;
    mgmt_rst_q <= mgmt_rst;
    reg_req_q <= reg_req;
  end

  wire clk_rise = clk & ~clk_q;
  wire mgmt_rise = mgmt_clk & ~mgmt_clk_q;

  // clock ratio
  logic [2:0] clk_since_mgmt = 3'd0;

  always @($global_clock) begin
    if (mgmt_rise) clk_since_mgmt <= 3'd0;
    else if (clk_rise && clk_since_mgmt != 3'd7) clk_since_mgmt <= clk_since_mgmt + 3'd1;
  end

  always @* assume (!(mgmt_rise && clk_since_mgmt < 3'(RATIO)));
  always @* assume (!(mgmt_rise && clk_rise));

  // reset lengths
  logic [3:0] core_low = 4'd0;
  logic [3:0] mgmt_low = 4'd0;
  logic [3:0] mgmt_low_core = 4'd0;
  logic       mgmt_acted = 1'b0;
  logic       core_acted = 1'b0;
  logic       first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
    if (rst_n) core_low <= 4'd0;
    else if (clk_rise && core_low != 4'd15) core_low <= core_low + 4'd1;
    if (mgmt_rst_n) mgmt_low <= 4'd0;
    else if (mgmt_rise && mgmt_low != 4'd15) mgmt_low <= mgmt_low + 4'd1;
    if (mgmt_rst_n) mgmt_low_core <= 4'd0;
    else if (clk_rise && mgmt_low_core != 4'd15) mgmt_low_core <= mgmt_low_core + 4'd1;
    if (mgmt_rise && mgmt_rst_q) mgmt_acted <= 1'b1;
    if (!first && rst_n && !rst_n_q) core_acted <= 1'b1;
  end

  always @* if (!first && rst_n && !rst_n_q) assume (core_low >= 4'd4);
  always @* if (!first && mgmt_rst_n && !mgmt_rst_n_q) assume (mgmt_low >= 4'd4);
  always @* if (!first && rst_n && !rst_n_q && !SINGLE) assume (mgmt_acted || mgmt_low_core >= 4'(LEAD));
  always @* if (SINGLE) assume (rst_n || mgmt_rst_n);
  always @* if (SINGLE && core_acted) single_wait: assert (!wait_probe);
  always @* if (!first && rst_n != rst_n_q) assume (!clk_rise);
  always @* if (!first && mgmt_rst_n != mgmt_rst_n_q) assume (!clk_rise && !mgmt_rise);

  // dispatcher and register file
  // An access starts only while it is pending and is dropped by the core
  // reset. Its single step and then its end come at most LATENCY cycles
  // of clk after the start (3 and 12 cycles in the dispatcher). The read
  // data take a new value at every step, and again at the end of a counter
  // read.
  localparam int LATENCY = 12;

  logic       access_busy;
  logic       access_stepped;
  logic [3:0] access_age;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      access_busy <= 1'b0;
    end else if (access_start) begin
      access_busy <= 1'b1;
    end else if (access_done) begin
      access_busy <= 1'b0;
    end

    if (access_start) begin
      access_stepped <= 1'b0;
      access_age <= 4'd0;
    end else begin
      if (access_step) access_stepped <= 1'b1;
      if (access_busy && access_age != 4'd15) access_age <= access_age + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (access_step || (access_done && counter_read)) access_rdata <= read_value;
  end

  always @* begin
    assume (!access_start || access_pending);
    assume (!access_step || (access_busy && !access_stepped && !core_rst));
    assume (!access_done || (access_busy && access_stepped && !core_rst));
    if (access_busy && !core_rst && !access_stepped && access_age == 4'(LATENCY - 2)) assume (access_step);
    if (access_busy && !core_rst && access_age == 4'(LATENCY - 1)) assume (access_done);
  end

  // With ANSWER set, an access in flight in the start state also ends within
  // LATENCY cycles, as the dispatcher's pipeline of registers does from any
  // start state.
  always @* if (ANSWER && first) assume (access_age < 4'(LATENCY - 2));

  // real requests
  // A request counts once the management side has taken reg_req after its
  // own reset has acted.
  logic real_request = 1'b0;

  always @($global_clock) begin
    if (mgmt_rise && mgmt_acted && !mgmt_rst_q && reg_req_q) real_request <= 1'b1;
  end

  logic reg_ack_q, accepted_q;

  always @($global_clock) begin
    reg_ack_q <= reg_ack;
    accepted_q <= access_pending;
  end

  always @* begin
    if (!HOLD && !SINGLE && core_acted && !core_rst && access_pending && !accepted_q) real_access: assert (real_request);
    if (!HOLD && !SINGLE && !first && mgmt_acted && reg_ack && !reg_ack_q) real_answer: assert (real_request);
  end

  // Flops of the port are tied to these probes by the script after
  // flattening, since the parser takes no hierarchical names.
  (* keep *) logic wait_probe;
  (* keep *) logic request_sync_probe;
  (* keep *) logic request_probe;
  (* keep *) logic core_ack_probe;
  (* keep *) logic ack_sync_probe;

  always @* begin
    if (!HOLD && PATCHED && core_acted && !core_rst && !mgmt_rst_core && request_sync_probe) wait_clear: assert (!wait_probe);
  end

  // answers
  // An acknowledge counts for the request that is up when core_ack rises
  // while the request flop is set. Once a management reset has been applied
  // (mgmt_rst_n has risen after its minimum length), reg_ack may rise only
  // after such an acknowledge since the flop last rose.
  logic acked = 1'b0;
  logic core_ack_seen;
  logic request_seen;
  logic reg_ack_seen;
  logic request_in_reset = 1'b0;
  logic core_reset_seen = 1'b0;
  logic mgmt_first = 1'b0;
  logic mgmt_applied = 1'b0;

  always @($global_clock) begin
    core_ack_seen <= core_ack_probe;
    request_seen <= request_probe;
    reg_ack_seen <= reg_ack;
    if (!request_probe) acked <= 1'b0;
    else if (core_ack_probe && !core_ack_seen) acked <= 1'b1;
    if (!request_probe) request_in_reset <= 1'b0;
    else if (!request_seen && core_rst) request_in_reset <= 1'b1;
    if (core_rst) core_reset_seen <= 1'b1;
    if (mgmt_rise && mgmt_rst_q && !core_reset_seen) mgmt_first <= 1'b1;
    if (!first && mgmt_rst_n && !mgmt_rst_n_q) mgmt_applied <= 1'b1;
  end

  always @* begin
    if (ANSWER && mgmt_applied && reg_ack && !reg_ack_seen) fresh_answer: assert (acked);
  end

  // the answer to a request taken while the core was in reset, once after
  // any start and once where the management reset acted before the core's
  // first reset
  always @* begin
    if (ANSWER) begin
      cover (mgmt_applied && request_in_reset && reg_ack && !reg_ack_seen);
      cover (mgmt_applied && mgmt_first && request_in_reset && reg_ack && !reg_ack_seen);
    end
  end

  // reachability of the cases above
  always @* begin
    if (!HOLD) begin
      cover (core_acted && !core_rst && access_pending && !accepted_q && real_request);
      cover (core_acted && !core_rst && wait_probe && request_sync_probe);
      cover (core_acted && mgmt_acted && reg_ack && !reg_ack_q);
    end
  end

  // acknowledge window
  // The window opens when core_ack rises while the request flop is set,
  // once both resets have acted, and closes when the request flop falls.
  // Until then the read data must keep the value they had at the
  // acknowledge, and no further access may start.
  logic        core_ack_q;
  logic        ack_sync_q;
  logic        request_q;
  logic        request_clean = 1'b0;
  logic        window = 1'b0;
  logic        window_reset = 1'b0;
  logic        window_ack = 1'b0;
  logic [31:0] held_rdata;

  wire ack_rise = core_ack_probe && !core_ack_q && request_probe && core_acted && mgmt_acted;

  always @($global_clock) begin
    core_ack_q <= core_ack_probe;
    ack_sync_q <= ack_sync_probe;
    request_q <= request_probe;
    if (!request_probe) begin
      request_clean <= 1'b0;
      window <= 1'b0;
      window_reset <= 1'b0;
      window_ack <= 1'b0;
    end else begin
      if (!request_q && core_acted && mgmt_acted) request_clean <= 1'b1;
      if (!window && ack_rise) begin
        window <= 1'b1;
        held_rdata <= access_rdata;
      end
      if (window && core_rst) window_reset <= 1'b1;
      if (window && ack_sync_probe && !ack_sync_q) window_ack <= 1'b1;
    end
  end

  always @* begin
    if (HOLD && window && request_probe) begin
      read_hold: assert (access_rdata == held_rdata);
      if (reg_ack && !reg_ack_q) read_answer: assert (reg_rdata == held_rdata);
      if (ONCE) access_once: assert (!access_start);
    end
  end

  // core reset around the acknowledge
  // Each cover takes a request made after both resets have acted, and the
  // last two an answer that passed the acknowledge synchronizer after the
  // window opened.
  always @* begin
    if (HOLD) begin
      cover (ack_rise && request_clean && !rst_n);
      cover (ack_rise && request_clean && core_rst && !core_rst_q);
      cover (window && request_clean && core_rst && !core_rst_q);
      cover (window && request_clean && window_reset && window_ack && reg_ack && !reg_ack_q);
      cover (window && request_clean && window_reset && window_ack && !request_probe);
    end
  end

endmodule
