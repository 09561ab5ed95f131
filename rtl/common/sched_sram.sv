// Read data is valid only in the cycle after an enabled read; the macro
// drives unknown data in every other cycle.
module sched_sram #(
  parameter int WORDS = 256,
  parameter int BITS = 32
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk(clk), .ce_in(enable), .we_in(write), .addr_in(address), .wd_in(write_data), .rd_out(read_data)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk(clk), .ce_in(enable), .we_in(write), .addr_in(address), .wd_in(write_data), .rd_out(read_data)
    );
  end else if (WORDS == 256 && BITS == 34) begin : g_256x34
    fakeram7_256x34 u_macro (
      .clk(clk), .ce_in(enable), .we_in(write), .addr_in(address), .wd_in(write_data), .rd_out(read_data)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk(clk), .ce_in(enable), .we_in(write), .addr_in(address), .wd_in(write_data), .rd_out(read_data)
    );
  end else if (WORDS == 2048 && BITS == 39) begin : g_2048x39
    fakeram7_2048x39 u_macro (
      .clk(clk), .ce_in(enable), .we_in(write), .addr_in(address), .wd_in(write_data), .rd_out(read_data)
    );
  end

endmodule
