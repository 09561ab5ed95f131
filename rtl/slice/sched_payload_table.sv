module sched_payload_table
  import sched_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  write_valid,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [DESC_BITS-1:0]  write_data,

  input  logic                  read_valid,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [TAG_BITS-1:0]   read_tag
);

  logic                 read_valid_q;
  logic                 read_bank_q;
  logic [DESC_BITS-1:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read_valid & (read_entry[0] == 1'(b));
    assign bank_write = write_valid & (write_entry[0] == 1'(b));

    sched_sram #(
      .WORDS(256),
      .BITS(DESC_BITS)
    ) u_sram (
      .clk(clk),
      .enable(bank_read | bank_write),
      .write(bank_write),
      .address(bank_write ? write_entry[ENTRY_BITS-1:1] : read_entry[ENTRY_BITS-1:1]),
      .write_data(write_data),
      .read_data(bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
    read_bank_q <= read_entry[0];
  end

  assign read_tag = read_valid_q ? bank_data[read_bank_q][DESC_BITS-1:DESC_TAG_LSB] : '0;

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
      // enqueue writes and dequeue reads use opposite cycles
      assert (!(read_valid && write_valid));
    end
  end
`endif

endmodule
