`timescale 1ns/1ps

module pulse_unit_reset_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  wire ready;
  wire valid;
  wire [1:0] data;

  pulse_unit dut (.*);

  always #5 clk = ~clk;

  bit checking = 1'b0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    $display("SAMPLE %0d core %0d ready=%b valid=%b data=%b", cycle, checking, ready, valid, data);
  end

  initial begin
    $display("RESET_CHECK BEGIN pulse_unit run core");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    checking <= 1'b1;
    repeat (20) @(negedge clk);
    $display("RESET_CHECK END %0d", cycle);
    $finish;
  end

endmodule
