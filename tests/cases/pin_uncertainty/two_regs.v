// Two registers and a buffer between them, for clock uncertainty trials.
module two_regs (clk, d, q);
  input clk, d;
  output q;
  wire launch_q, mid;
  DFFHQNx1_ASAP7_75t_L \launch[0] (.CLK(clk), .D(d), .QN(launch_q));
  BUFx2_ASAP7_75t_L data (.A(launch_q), .Y(mid));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(mid), .QN(q));
endmodule
