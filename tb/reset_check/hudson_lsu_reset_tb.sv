`timescale 1ns/1ps

module hudson_lsu_reset_tb;

  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int SWEEP_LIMIT = 200;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int APB_LIMIT = 16;

  localparam logic [39:0] FILLED = 40'h12_3456_7000;
  localparam logic [39:0] MISSING = 40'h12_3457_7000;
  localparam logic [11:0] REGISTERS [5] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;
  logic [103:0] scan_in = '0;
  wire [103:0] scan_out;

  logic [3:0] req_valid = '0;
  wire [3:0] req_ready;
  logic [159:0] req_addr = '0;
  logic [7:0] req_size = '0;
  logic [3:0] req_store = '0;
  logic [255:0] req_wdata = '0;
  logic [31:0] req_id = '0;

  wire [3:0] ld_valid;
  wire [255:0] ld_data;
  wire [31:0] ld_id;

  wire miss_valid;
  logic miss_ready = 1'b1;
  wire [39:0] miss_addr;
  wire [1:0] miss_size;
  wire miss_store;
  wire [7:0] miss_id;
  wire [1:0] miss_port;
  wire [1:0] miss_lines;

  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [39:6] fill_addr = '0;
  logic [1:0] fill_way = '0;
  logic [511:0] fill_data = '0;

  wire evict_valid;
  logic evict_ready = 1'b1;
  wire [39:6] evict_addr;
  wire [511:0] evict_data;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  hudson_lsu dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // sampling
  string phase = "start";
  bit checking = 1'b0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    $display("SAMPLE %0d %s %0d req_ready=%b ld_valid=%b ld_data=%b ld_id=%b miss_valid=%b miss_addr=%b miss_size=%b miss_store=%b miss_id=%b miss_port=%b miss_lines=%b fill_ready=%b evict_valid=%b evict_addr=%b evict_data=%b apb_prdata=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
             cycle, phase, checking, req_ready, ld_valid, ld_data, ld_id, miss_valid, miss_addr, miss_size,
             miss_store, miss_id, miss_port, miss_lines, fill_ready, evict_valid, evict_addr, evict_data,
             apb_prdata, apb_pready, apb_pslverr, scan_out);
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
    while (!(req_ready === 4'hF && fill_ready === 1'b1) && waited < SWEEP_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    $display("NOTE %s: req_ready %b and fill_ready %b after %0d cycles", phase, req_ready, fill_ready, waited);
  endtask

  // traffic
  task automatic fill(input logic [39:0] address, input logic [1:0] way);
    int waited = 0;
    @(negedge clk);
    fill_valid <= 1'b1;
    fill_addr <= address[39:6];
    fill_way <= way;
    for (int word = 0; word < 16; word++) begin
      fill_data[32*word +: 32] <= 32'hC0DE_0000 + word;
    end
    do begin
      @(posedge clk);
      waited++;
    end while (fill_ready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge clk);
    fill_valid <= 1'b0;
  endtask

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

  // hits in four banks and a store, then a miss whose fill evicts the stored line
  task automatic traffic();
    int waited = 0;
    wait_ready();
    fill(FILLED, 2'd1);
    wait_ready();
    fork
      request(0, FILLED, 1'b0);
      request(1, FILLED + 40'h10, 1'b0);
      request(2, FILLED + 40'h20, 1'b0);
      request(3, FILLED + 40'h38, 1'b1);
    join
    repeat (16) @(negedge clk);
    request(0, MISSING, 1'b0);
    while (miss_valid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    $display("NOTE %s: miss_valid %b after %0d cycles", phase, miss_valid, waited);
    fill(MISSING, 2'd1);
    repeat (24) @(negedge clk);
    registers();
    repeat (8) @(negedge clk);
  endtask

  // each run starts from an unknown state, and checking starts once both resets have acted
  string run;

  initial begin
    if (!$value$plusargs("run=%s", run)) begin
      run = "both";
    end
    $display("RESET_CHECK BEGIN hudson_lsu run %s", run);
    if (run == "both") begin
      phase <= "both";
      fork
        core_reset();
        apb_reset();
      join
    end else if (run == "core_first") begin
      // both low at power-up, the core released long before the APB side
      phase <= "core_first";
      rst_n <= 1'b0;
      presetn <= 1'b0;
      repeat (RESET_CYCLES) @(posedge pclk);
      @(negedge clk);
      rst_n <= 1'b1;
      repeat (SWEEP_LIMIT) @(negedge clk);
      @(negedge pclk);
      presetn <= 1'b1;
    end else if (run == "apb_first") begin
      phase <= "apb_first";
      rst_n <= 1'b0;
      presetn <= 1'b0;
      repeat (RESET_CYCLES) @(posedge pclk);
      @(negedge pclk);
      presetn <= 1'b1;
      repeat (8) @(negedge clk);
      rst_n <= 1'b1;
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
