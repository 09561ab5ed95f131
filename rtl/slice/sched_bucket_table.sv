module sched_bucket_table
  import sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        read_valid,
  input  logic [1:0]  read_bank,
  input  logic [7:0]  read_address,

  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [26:0] write_data,
  input  logic [1:0]  partner_bank,
  output logic [1:0]  write_bank,

  input  logic        inject_arm,
  input  logic [33:0] inject_mask,

  output logic [26:0] read_data,
  output logic        read_corrected,
  output logic        read_uncorrectable
);

  localparam int BANKS = 4;

  logic [1:0]  choice_low;
  logic [1:0]  choice_high;
  logic [33:0] encoded;
  logic [33:0] stored;
  logic        inject_armed;
  logic [33:0] inject_bits;
  logic        read_valid_q;
  logic [1:0]  read_bank_q;
  logic [33:0] bank_data [BANKS];
  logic [33:0] read_word;
  logic [26:0] decoded;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;

  // the read bank arrives late from the find-first, so it only picks one of
  // two candidates that both avoid the partner queue's live entry
  assign choice_low = (partner_bank == 2'd0) ? 2'd1 : 2'd0;
  assign choice_high = (partner_bank == 2'd0 || partner_bank == 2'd1) ? 2'd2 : 2'd1;
  assign write_bank = (read_valid && read_bank == choice_low) ? choice_high : choice_low;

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

  sched_secded_encode u_encode (
    .data(write_data),
    .word(encoded)
  );

  assign stored = encoded ^ (inject_armed ? inject_bits : '0);

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read_valid & (read_bank == 2'(b));
    assign bank_write = write_valid & (write_bank == 2'(b));

    sched_sram #(
      .WORDS(256),
      .BITS(34)
    ) u_sram (
      .clk(clk),
      .enable(bank_read | bank_write),
      .write(bank_write),
      .address(bank_write ? write_address : read_address),
      .write_data(stored),
      .read_data(bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
    read_bank_q <= read_bank;
  end

  // corrected read word
  assign read_word = bank_data[read_bank_q];

  sched_secded_decode u_decode (
    .word(read_word),
    .data(decoded),
    .corrected(decoded_corrected),
    .uncorrectable(decoded_uncorrectable)
  );

  assign read_data = read_valid_q ? decoded : '0;
  assign read_corrected = read_valid_q & decoded_corrected;
  assign read_uncorrectable = read_valid_q & decoded_uncorrectable;

endmodule
