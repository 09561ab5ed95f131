// The memories are cut for the comparison of two copies of the slice. Each
// macro becomes a black box whose read data both copies share, and whose
// pins are reduced to what the macro reads: the address only with the
// enable, the write data only with a write.

(* blackbox *)
module memory_port_128 (
  input  logic [137:0] pins,
  output logic [127:0] read_data
);
endmodule

module fakeram_256x128 (
  input  logic       clk,
  input  logic       ce_in,
  input  logic       we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  memory_port_128 u_port (
    .pins({ce_in, ce_in & we_in, ce_in ? addr_in : '0, (ce_in & we_in) ? wd_in : '0}),
    .read_data(rd_out)
  );

endmodule

(* blackbox *)
module memory_port_34 (
  input  logic [43:0] pins,
  output logic [33:0] read_data
);
endmodule

module fakeram7_256x34 (
  input  logic       clk,
  input  logic       ce_in,
  input  logic       we_in,
  input  logic [7:0] addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  memory_port_34 u_port (
    .pins({ce_in, ce_in & we_in, ce_in ? addr_in : '0, (ce_in & we_in) ? wd_in : '0}),
    .read_data(rd_out)
  );

endmodule

(* blackbox *)
module memory_port_32 (
  input  logic [41:0] pins,
  output logic [31:0] read_data
);
endmodule

module fakeram7_256x32 (
  input  logic       clk,
  input  logic       ce_in,
  input  logic       we_in,
  input  logic [7:0] addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  memory_port_32 u_port (
    .pins({ce_in, ce_in & we_in, ce_in ? addr_in : '0, (ce_in & we_in) ? wd_in : '0}),
    .read_data(rd_out)
  );

endmodule
