// Reset of the slice as the top drives it, one step a cycle. The reset
// input is low in the first CYCLES cycles, and once low stays low for at
// least CYCLES cycles.
module reset_rule #(
  parameter int CYCLES = 2
) (
  output logic rst_n
);

  (* anyseq *) logic free_rst_n;
  logic [7:0] low_run;
  logic       first;

  initial begin
    low_run = 8'd0;
    first = 1'b1;
  end

  assign rst_n = free_rst_n;

  always @($global_clock) begin
    first <= 1'b0;
    low_run <= rst_n ? 8'd0 : (low_run == 8'd255) ? low_run : low_run + 8'd1;
  end

  always @* begin
    if (first) assume (!rst_n);
    if (low_run != 8'd0 && low_run < CYCLES) assume (!rst_n);
  end

endmodule

// one start state for both copies, taken from a free value in the first step
module start_rule #(
  parameter int WIDTH = 1
) (
  output logic             init,
  output logic [WIDTH-1:0] state
);

  (* anyseq *) logic [WIDTH-1:0] free_state;

  assign init = $initstate;
  assign state = free_state;

endmodule

// one macro of each copy: shared free read data, pins that must agree
module memory_pair #(
  parameter int PINS = 1,
  parameter int BITS = 1
) (
  input  logic [PINS-1:0] gold_pins,
  input  logic [PINS-1:0] gate_pins,
  output logic [BITS-1:0] read_data
);

  (* anyseq *) logic [BITS-1:0] data;

  assign read_data = data;

  always @* begin
    assert (gold_pins == gate_pins);
  end

endmodule

