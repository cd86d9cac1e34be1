`timescale 1ns/1ps

module lsu_req_reset_tb;

  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int SWEEP_LIMIT = 200;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int APB_LIMIT = 16;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 179;
  localparam int SWEEP_CYCLES = 130;
  localparam int BANK_CYCLES = 4;

  localparam logic [39:0] ADDRESS = 40'h12_3456_7000;
  localparam logic [11:0] REGISTERS [5] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  logic [3:0] req_valid = '0;
  wire [3:0] req_ready;
  logic [159:0] req_addr = '0;
  logic [7:0] req_size = '0;
  logic [3:0] req_store = '0;
  logic [255:0] req_wdata = '0;
  logic [31:0] req_id = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire [SLOTS*SLOT_BITS-1:0] slot_bus_0;
  wire [SLOTS*SLOT_BITS-1:0] slot_bus_1;
  wire [SLOTS*SLOT_BITS-1:0] slot_bus_2;
  wire [SLOTS-1:0] slot_new_0;
  wire [SLOTS-1:0] slot_new_1;
  wire [SLOTS-1:0] slot_new_2;
  wire [4*SLOTS-1:0] rel_bank;
  wire [3:0] rel_replay;
  logic [15:0] out_served;
  logic [15:0] out_complete;
  logic [15:0] out_miss = '0;
  logic [15:0] out_row1 = '0;
  logic [3:0] bank_ready = '0;

  logic fill_req = 1'b0;
  wire fill_go;
  logic fill_done = 1'b0;
  logic [33:0] fill_line = '0;
  wire mreq_valid;
  logic mreq_ready = 1'b1;
  wire [39:0] mreq_addr;
  wire [1:0] mreq_size;
  wire mreq_store;
  wire [7:0] mreq_id;
  wire [1:0] mreq_port;
  wire [1:0] mreq_lines;

  lsu_req dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // sampling
  string phase = "start";
  bit checking = 1'b0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    $display("SAMPLE %0d %s %0d req_ready=%b apb_prdata=%b apb_pready=%b apb_pslverr=%b slot_bus_0=%b slot_bus_1=%b slot_bus_2=%b slot_new_0=%b slot_new_1=%b slot_new_2=%b rel_bank=%b rel_replay=%b fill_go=%b mreq_valid=%b mreq_addr=%b mreq_size=%b mreq_store=%b mreq_id=%b mreq_port=%b mreq_lines=%b scan_out=%b",
             cycle, phase, checking, req_ready, apb_prdata, apb_pready, apb_pslverr, slot_bus_0, slot_bus_1,
             slot_bus_2, slot_new_0, slot_new_1, slot_new_2, rel_bank, rel_replay, fill_go, mreq_valid, mreq_addr,
             mreq_size, mreq_store, mreq_id, mreq_port, mreq_lines, scan_out);
  end

  // banks: the tag sweep after each core reset, and every released access completes four cycles later
  int sweep = 0;
  logic [4*SLOTS-1:0] released [BANK_CYCLES];

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 0;
      bank_ready <= '0;
    end else if (sweep < SWEEP_CYCLES) begin
      sweep <= sweep + 1;
    end else begin
      bank_ready <= '1;
    end
  end

  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < 4 * SLOTS; bit_index++) begin
      released[0][bit_index] <= rst_n && rel_bank[bit_index] === 1'b1;
    end
    for (int stage = 1; stage < BANK_CYCLES; stage++) begin
      released[stage] <= released[stage - 1];
    end
  end

  always_comb begin
    out_served = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        out_served[4 * bank + slot % 4] |= released[BANK_CYCLES - 1][SLOTS * bank + slot];
      end
    end
    out_complete = out_served;
  end

  // resets
  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic apb_reset();
    presetn <= 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn <= 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (req_ready !== 4'hF && waited < SWEEP_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    $display("NOTE %s: req_ready %b after %0d cycles", phase, req_ready, waited);
  endtask

  // traffic
  task automatic request(input int port, input logic [39:0] address, input logic store);
    int waited = 0;
    @(negedge clk);
    req_valid[port] <= 1'b1;
    req_addr[40*port +: 40] <= address;
    req_size[2*port +: 2] <= 2'd3;
    req_store[port] <= store;
    req_wdata[64*port +: 64] <= 64'h0123_4567_89AB_CDEF;
    req_id[8*port +: 8] <= 8'(16 * port + 1);
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready[port] !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge clk);
    req_valid[port] <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    int waited = 0;
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(negedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_LIMIT);
    $display("NOTE %s: read 0x%03h gave %h, pslverr %b, after %0d cycles", phase, address, apb_prdata, apb_pslverr,
             waited);
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b1;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_LIMIT);
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic registers();
    apb_write(12'h000, 32'h1);
    foreach (REGISTERS[index]) begin
      apb_read(REGISTERS[index]);
    end
  endtask

  // one access a port, then the registers
  task automatic traffic();
    wait_ready();
    fork
      request(0, ADDRESS, 1'b0);
      request(1, ADDRESS + 40'h10, 1'b0);
      request(2, ADDRESS + 40'h20, 1'b0);
      request(3, ADDRESS + 40'h38, 1'b1);
    join
    repeat (16) @(negedge clk);
    registers();
    repeat (8) @(negedge clk);
  endtask

  // each run starts from an unknown state, and checking starts once both resets have acted
  string run;

  initial begin
    if (!$value$plusargs("run=%s", run)) begin
      run = "both";
    end
    $display("RESET_CHECK BEGIN lsu_req run %s", run);
    if (run == "both") begin
      phase <= "both";
      fork
        core_reset();
        apb_reset();
      join
    end else if (run == "core_first") begin
      phase <= "core_first";
      core_reset();
      repeat (SWEEP_LIMIT) @(negedge clk);
      apb_reset();
    end else if (run == "apb_first") begin
      phase <= "apb_first";
      apb_reset();
      repeat (8) @(negedge clk);
      core_reset();
    end else begin
      $fatal(1, "unknown run %s", run);
    end
    @(negedge clk);
    checking <= 1'b1;
    traffic();

    phase <= "core_alone";
    fork
      core_reset();
      apb_read(12'h008);
    join
    traffic();

    phase <= "apb_alone";
    apb_reset();
    traffic();

    $display("RESET_CHECK END %0d", cycle);
    $finish;
  end

  initial begin
    #(200 * PCLK_PERIOD * 10);
    $display("RESET_CHECK WATCHDOG at %0d", cycle);
    $finish;
  end

endmodule
