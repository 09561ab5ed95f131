// Bad input: the register port of release 1.5, under another module name.
// Its core acknowledge keeps its start state in the idle, wait and busy
// states, so a request taken after a management reset alone can be answered
// with stale read data. make powerup-ack-fails and make reset-proofs must
// fail on it.
module sched_reg_port_stale_ack (
  input  logic        clk,
  input  logic        rst,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        mgmt_rst_core,
  input  logic        scan_en,

  // management side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  output logic        access_pending,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_start,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        request_sync;
  logic        core_ack;
  logic        ack_sync;

  // management side of the handshake
  logic start;
  logic capture_clk;
  logic answer;
  logic answer_clk;

  assign start = reg_req & ~request & ~reg_ack & ~ack_sync;
  assign answer = request & ack_sync & ~reg_ack;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (reg_ack & ~reg_req) begin
        request <= 1'b0;
      end

      if (answer) begin
        reg_ack <= 1'b1;
      end else if (~request & ~ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Address, data and write flag have no reset. A management reset must not
  // change them while the core may still be reading them.
  sched_clock_gate u_capture_gate (
    .clk(mgmt_clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_wdata <= reg_wdata;
  end

  sched_clock_gate u_answer_gate (
    .clk(mgmt_clk),
    .enable(answer),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    reg_rdata <= access_rdata;
  end

  // crossings
  // The request's synchronizer is not cleared by the core reset, so that the
  // core side sees the request as it is during and right after such a reset.
  sched_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(request),
    .sync_out(request_sync)
  );

  sched_sync u_ack_sync (
    .clk(mgmt_clk),
    .rst(mgmt_rst),
    .async_in(core_ack),
    .sync_out(ack_sync)
  );

  // core side of the handshake
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        mgmt_wait;
  logic        accept;
  logic        accept_clk;

  // A core reset that ends while the management reset is applied can find
  // the request flop still in its start state, since the management reset
  // may not yet have acted. Such a core reset leaves the core side waiting
  // until the management reset has ended, as the core clock sees it, and the
  // synchronized request is low.
  always_ff @(posedge clk) begin
    if (rst) begin
      mgmt_wait <= mgmt_rst_core;
    end else if (~mgmt_rst_core & ~request_sync) begin
      mgmt_wait <= 1'b0;
    end
  end

  assign accept = (core_state == CORE_IDLE) & request_sync & ~mgmt_wait;
  assign access_pending = (core_state == CORE_WAIT) & request_sync;

  // An access that has taken its slot always completes. If the request fell
  // meanwhile (management reset), it is not acknowledged. The request stays
  // low for a whole management reset, far longer than an access takes, so
  // it cannot rise again before the access completes. An acknowledged access
  // stays acknowledged through a core reset until the synchronized request
  // is low, so that it is made once and its read data stay as they are; a
  // core reset clears the core side in every other state.
  always_ff @(posedge clk) begin
    if (rst & (core_state != CORE_ACK)) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_sync & ~mgmt_wait) begin
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (~request_sync) begin
            core_state <= CORE_IDLE;
          end else if (access_start) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            if (request_sync) begin
              core_state <= CORE_ACK;
              core_ack <= 1'b1;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
        default: begin
          if (~request_sync) begin
            core_state <= CORE_IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  sched_clock_gate u_accept_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_wdata <= request_wdata;
  end

endmodule
