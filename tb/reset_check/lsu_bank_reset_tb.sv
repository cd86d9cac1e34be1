`timescale 1ns/1ps

module lsu_bank_reset_tb;

  localparam realtime CLK_PERIOD = 1.111;
  localparam int RESET_CYCLES = 4;
  localparam int SWEEP_LIMIT = 200;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 179;

  localparam logic [39:0] ROW_ADDRESS = 40'h12_3456_7000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [1:0] bank_id = 2'd0;

  logic [SLOTS*SLOT_BITS-1:0] slot_bus = '0;
  logic [SLOTS-1:0] slot_new = '0;
  logic [SLOTS-1:0] rel = '0;
  logic rel_replay = 1'b0;
  wire [SLOTS-1:0] ok_out;
  wire [4*SLOTS-1:0] ok_in;

  wire [3:0] res_valid;
  wire [255:0] res_data;
  wire [31:0] res_id;
  wire [3:0] out_served;
  wire [3:0] out_complete;
  wire [3:0] out_miss;
  wire [3:0] out_row1;

  logic fill_start = 1'b0;
  logic [6:0] fill_set = '0;
  logic [26:0] fill_tag = '0;
  logic [1:0] fill_way = '0;
  logic [127:0] fill_share = '0;
  wire vic_valid;
  wire vic_present;
  wire vic_line_valid;
  wire [26:0] vic_tag;
  wire vic_dirty;
  wire [127:0] vic_share;
  wire bank_ready;

  // the other three banks agree with this one
  assign ok_in = {4{ok_out}};

  lsu_bank dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  // sampling
  string phase = "start";
  bit checking = 1'b0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    $display("SAMPLE %0d %s %0d ok_out=%b res_valid=%b res_data=%b res_id=%b out_served=%b out_complete=%b out_miss=%b out_row1=%b vic_valid=%b vic_present=%b vic_line_valid=%b vic_tag=%b vic_dirty=%b vic_share=%b bank_ready=%b scan_out=%b",
             cycle, phase, checking, ok_out, res_valid, res_data, res_id, out_served, out_complete, out_miss,
             out_row1, vic_valid, vic_present, vic_line_valid, vic_tag, vic_dirty, vic_share, bank_ready, scan_out);
  end

  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (bank_ready !== 1'b1 && waited < SWEEP_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    $display("NOTE %s: bank_ready %b after %0d cycles", phase, bank_ready, waited);
  endtask

  // an 8-byte load in the slot record layout of the slot bus
  function automatic logic [SLOT_BITS-1:0] load_record(input logic [39:0] address, input logic [1:0] port,
                                                       input logic [7:0] id);
    logic [31:0] mask;
    logic [35:0] row;
    mask = 32'h0000_00FF << address[3:0];
    row = address[39:4];
    return {id, port, 1'b0, {61'd0, address[2:0]}, mask, row + 36'd1, row};
  endfunction

  // two loads of one row, the second released a cycle after the first
  task automatic traffic();
    wait_ready();
    @(negedge clk);
    slot_bus[0 +: SLOT_BITS] <= load_record(ROW_ADDRESS, 2'd0, 8'h01);
    slot_bus[SLOT_BITS +: SLOT_BITS] <= load_record(ROW_ADDRESS + 40'h8, 2'd1, 8'h11);
    slot_new <= 8'b0000_0011;
    @(negedge clk);
    slot_new <= '0;
    rel <= 8'b0000_0001;
    @(negedge clk);
    rel <= 8'b0000_0010;
    @(negedge clk);
    rel <= '0;
    repeat (16) @(negedge clk);
  endtask

  initial begin
    $display("RESET_CHECK BEGIN lsu_bank run core");
    phase <= "core";
    core_reset();
    @(negedge clk);
    checking <= 1'b1;
    traffic();

    phase <= "core_alone";
    core_reset();
    traffic();

    $display("RESET_CHECK END %0d", cycle);
    $finish;
  end

  initial begin
    #(4000 * CLK_PERIOD);
    $display("RESET_CHECK WATCHDOG at %0d", cycle);
    $finish;
  end

endmodule
