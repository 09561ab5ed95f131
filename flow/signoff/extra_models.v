// clock gates, whose Liberty gives no function
// The enable is latched while CLK is low and opens the gate for the high phase
// that follows. SE opens it as well, so that every register shifts.
`define CLOCK_GATE(name) \
  module name (input CLK, input ENA, input SE, output GCLK); \
    reg open; \
    always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE; \
    assign GCLK = CLK & open; \
  endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

`undef CLOCK_GATE

// tap cells, which have no Liberty
module TAPCELL_ASAP7_75t_L;
endmodule
