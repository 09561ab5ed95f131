module sched_link_table
  import sched_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  read_valid,
  input  logic [ENTRY_BITS-1:0] read_entry,

  input  logic                  write_valid,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [ENTRY_BITS-1:0] write_next,

  input  logic                  inject_arm,
  input  logic [9:0]            inject_mask,

  output logic [ENTRY_BITS-1:0] read_next,
  output logic                  read_error
);

  logic [9:0]  stored;
  logic        inject_armed;
  logic [9:0]  inject_bits;
  logic        read_valid_q;
  logic        read_bank_q;
  logic [31:0] bank_data [2];
  logic [9:0]  read_word;

  // error injection into the next write
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_armed <= 1'b0;
    end else if (inject_arm) begin
      inject_armed <= 1'b1;
      inject_bits <= inject_mask;
    end else if (write_valid) begin
      inject_armed <= 1'b0;
    end
  end

  // next pointer with even parity over the ten bits
  assign stored = {^write_next, write_next} ^ (inject_armed ? inject_bits : '0);

  // banks, selected by bit 0 of the entry
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read_valid & (read_entry[0] == 1'(b));
    assign bank_write = write_valid & (write_entry[0] == 1'(b));

    sched_sram #(
      .WORDS(256),
      .BITS(32)
    ) u_sram (
      .clk(clk),
      .enable(bank_read | bank_write),
      .write(bank_write),
      .address(bank_write ? write_entry[ENTRY_BITS-1:1] : read_entry[ENTRY_BITS-1:1]),
      .write_data({22'd0, stored}),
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

  assign read_word = bank_data[read_bank_q][9:0];
  assign read_next = read_valid_q ? read_word[ENTRY_BITS-1:0] : '0;
  assign read_error = read_valid_q & (^read_word);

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
