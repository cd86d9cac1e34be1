`timescale 1ns/1ps

module ones_start_probe;

  // a second top beside the bench, looking before the first clock edge, while every output still shows its
  // register's start value
  initial begin
    #0.1;
    $display("START req_ready=%b ld_valid=%b miss_valid=%b fill_ready=%b evict_valid=%b apb_pready=%b",
             hudson_lsu_tb.req_ready, hudson_lsu_tb.ld_valid, hudson_lsu_tb.miss_valid, hudson_lsu_tb.fill_ready,
             hudson_lsu_tb.evict_valid, hudson_lsu_tb.apb_pready);
    if ({hudson_lsu_tb.req_ready, hudson_lsu_tb.ld_valid, hudson_lsu_tb.miss_valid, hudson_lsu_tb.fill_ready,
         hudson_lsu_tb.evict_valid, hudson_lsu_tb.apb_pready} === '1) begin
      $display("ONES START PASS");
    end else begin
      $display("ONES START FAIL");
    end
  end

endmodule
