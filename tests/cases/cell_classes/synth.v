module tiny(clk, a, y);
  input clk;
  input a;
  output y;
  wire _1_;
  wire _4_;
  INVx1_ASAP7_75t_R _2_ (
    .A(a),
    .Y(_1_)
  );
  BUFx2_ASAP7_75t_R _3_ (
    .A(_1_),
    .Y(_4_)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.state_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(_4_),
    .QN(y)
  );
endmodule
