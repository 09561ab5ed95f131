module sched_secded_decode (
  input  logic [33:0] word,
  output logic [26:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [6:0] COLUMN [27] = '{
    7'b0000111, 7'b0001011, 7'b0001101, 7'b0001110, 7'b0010011, 7'b0010101, 7'b0010110,
    7'b0011001, 7'b0011100, 7'b0100011, 7'b0100101, 7'b0100110, 7'b0101010, 7'b0110001,
    7'b0110100, 7'b0111000, 7'b1000101, 7'b1000110, 7'b1001001, 7'b1001010, 7'b1010010,
    7'b1011000, 7'b1100001, 7'b1100010, 7'b1100100, 7'b1101000, 7'b1110000
  };

  logic [6:0]  syndrome;
  logic [26:0] flip;
  logic        check_flip;

  always_comb begin
    syndrome = word[33:27];
    for (int i = 0; i < 27; i++) begin
      syndrome ^= word[i] ? COLUMN[i] : 7'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 27; i++) begin
      flip[i] = (syndrome == COLUMN[i]);
    end
  end

  // a syndrome of weight one is a flipped check bit
  always_comb begin
    check_flip = 1'b0;
    for (int i = 0; i < 7; i++) begin
      check_flip |= (syndrome == 7'(1 << i));
    end
  end

  assign data = word[26:0] ^ flip;
  assign corrected = (|flip) | check_flip;
  assign uncorrectable = (syndrome != 7'd0) & ~corrected;

endmodule
