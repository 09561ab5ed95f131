module sched_slice (a, y);
  input a;
  output y;

  wire n1, n2, n3;

  BUFx2_ASAP7_75t_SL u0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u3 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap0 ();
endmodule
