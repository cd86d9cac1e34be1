module pulse_unit (clk, rst_n, start, ready, valid, data);
  input clk;
  input rst_n;
  input start;
  output ready;
  output valid;
  output [1:0] data;

  wire ready_d;
  wire valid_d;
  wire data_d;

  INVx1_ASAP7_75t_R ready_inv (.Y(ready_d), .A(rst_n));
  DFFHQNx1_ASAP7_75t_R ready_reg (.QN(ready), .D(ready_d), .CLK(clk));

  // valid holds itself and has no reset term
  NOR2x1_ASAP7_75t_R valid_nor (.Y(valid_d), .A(valid), .B(start));
  DFFHQNx1_ASAP7_75t_R valid_reg (.QN(valid), .D(valid_d), .CLK(clk));

  NAND2xp5_ASAP7_75t_R data_nand (.Y(data_d), .A(rst_n), .B(start));
  DFFHQNx1_ASAP7_75t_R data_reg (.QN(data[0]), .D(data_d), .CLK(clk));
  BUFx2_ASAP7_75t_R data_buf (.Y(data[1]), .A(data[0]));
endmodule
