module sched_grant_counters
  import sched_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   even,
  input  logic                   sweeping,
  input  logic [WORKER_BITS-1:0] sweep_address,
  input  logic                   request_count,
  input  logic                   request_access,
  input  logic [7:0]             request_index,
  output logic                   access_done,
  output logic                   counter_done,
  output logic [63:0]            counter_value
);

  // Requests arrive at the end of odd cycles. The counter is read in the
  // following even cycle and written back in the odd one after, so the next
  // request always reads the written value.
  logic       stage_count;
  logic       stage_access;
  logic [7:0] stage_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count <= 1'b0;
      stage_access <= 1'b0;
    end else if (~even) begin
      stage_count <= request_count;
      stage_access <= request_access;
    end
  end

  always_ff @(posedge clk) begin
    if (~even) begin
      stage_index <= request_index;
    end
  end

  // The increment follows the read within one cycle, so the carries are
  // looked ahead by bytes.
  logic [63:0] ram_read_data;
  logic [6:0]  byte_full;
  logic [7:0]  byte_carry;
  logic [63:0] incremented;

  assign byte_carry[0] = 1'b1;

  for (genvar g = 0; g < 8; g++) begin : g_byte
    if (g < 7) begin : g_full
      assign byte_full[g] = &ram_read_data[8*g +: 8];
    end
    if (g > 0) begin : g_carry
      assign byte_carry[g] = &byte_full[g-1:0];
    end
    assign incremented[8*g +: 8] = ram_read_data[8*g +: 8] + {7'd0, byte_carry[g]};
  end

  // counter memory
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;

  always_comb begin
    if (sweeping) begin
      ram_enable = sweep_address[WORKER_BITS-1:8] == '0;
      ram_write = 1'b1;
      ram_address = sweep_address[7:0];
      ram_write_data = '0;
    end else begin
      ram_enable = stage_count & (even | ~stage_access);
      ram_write = ~even;
      ram_address = stage_index;
      ram_write_data = incremented;
    end
  end

  sched_sram #(
    .WORDS(256),
    .BITS(64)
  ) u_counter_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  assign access_done = ~even & stage_access;
  assign counter_done = ~even & stage_access & stage_count;
  assign counter_value = ram_read_data;

endmodule
