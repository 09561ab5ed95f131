// Two scan chains of three flops each. The second flop of chain 1 takes its
// scan input from scan_in[1], so that the chain skips its first flop.
module scan_pair (clk, scan_en, data, scan_in, scan_out);
  input clk;
  input scan_en;
  input data;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a_out, b_out, d_out, e_out;

  SDFHx1_ASAP7_75t_L a (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(a_out));
  SDFHx1_ASAP7_75t_L b (.CLK(clk), .D(data), .SE(scan_en), .SI(a_out), .QN(b_out));
  SDFHx1_ASAP7_75t_L c (.CLK(clk), .D(data), .SE(scan_en), .SI(b_out), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L d (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(d_out));
  SDFHx1_ASAP7_75t_L e (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(e_out));
  SDFHx1_ASAP7_75t_L f (.CLK(clk), .D(data), .SE(scan_en), .SI(e_out), .QN(scan_out[1]));
endmodule
