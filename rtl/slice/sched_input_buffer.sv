module sched_input_buffer
  import sched_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_next,
  input  logic                 scan_en,
  input  logic                 req_valid,
  input  logic [DESC_BITS-1:0] req_data,
  output logic                 req_ready,
  input  logic                 pop,
  input  logic                 spare_one,
  input  logic                 spare_two,
  output logic                 head_valid,
  output logic                 head_slot,
  output logic [DESC_BITS-1:0] slot_data [2]
);

  logic                 valid_in;
  logic                 accepted;
  logic [1:0]           stored;
  logic                 read_slot;
  logic                 write_slot;
  logic                 arrival;
  logic [1:0]           held;
  logic [1:0]           remaining;
  logic [1:0]           pending;
  logic                 capture_slot;
  logic                 ready_next;

  // the request transferred in the last cycle already sits in its slot
  assign arrival = valid_in & accepted;
  assign held = stored + {1'b0, arrival};
  assign remaining = held - {1'b0, pop};
  assign capture_slot = write_slot ^ arrival;

  assign head_valid = (held != 2'd0);
  assign head_slot = read_slot;

  // ready counts a transfer in this cycle as accepted, because the upstream
  // sees ready one cycle late. every request that can arrive then finds a
  // free slot and a free entry. ready falls with rst_next, the slice's reset
  // a cycle before rst, so that it is low in every cycle in which rst is high.
  assign pending = remaining + {1'b0, req_ready};
  assign ready_next = ~rst & ~rst_next & ((pending == 2'd0) ? spare_one : (pending == 2'd1) ? spare_two : 1'b0);

  always_ff @(posedge clk) begin
    valid_in <= req_valid;
    if (rst) begin
      accepted <= 1'b0;
      stored <= 2'd0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      accepted <= req_ready;
      stored <= remaining;
      read_slot <= read_slot ^ pop;
      write_slot <= capture_slot;
      req_ready <= ready_next;
    end
  end

  // request slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                 slot_clock;
    logic [DESC_BITS-1:0] data;

    sched_clock_gate u_gate (
      .clk(clk),
      .enable(req_ready & (capture_slot == 1'(slot))),
      .scan_en(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data <= req_data;
    end

    assign slot_data[slot] = data;
  end

`ifndef SYNTHESIS
  // checks, armed by four cycles of reset and paused while it is asserted.
  // the arming is a process and not a register, because a random start state
  // can set any register or initial value. synthesis cannot read the process,
  // so the block is left to simulation.
  bit armed;

  initial begin
    armed = 1'b0;
    for (int cycles = 0; cycles < 4; cycles = rst ? cycles + 1 : 0) begin
      @(posedge clk);
    end
    armed = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (armed && !rst) begin
      assert (!(req_ready && remaining == 2'd2));
    end
  end
`endif

endmodule
