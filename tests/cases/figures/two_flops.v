module two_flops (clk, d, q);
  input clk;
  input d;
  output q;
  wire middle;

  DFFHQNx1_ASAP7_75t_SL first (.CLK(clk), .D(d), .QN(middle));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(middle), .QN(q));
endmodule
