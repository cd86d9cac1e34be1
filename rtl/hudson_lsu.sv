module hudson_lsu
  import lsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   rst_n,
  input  logic                   presetn,

  input  logic                   scan_en,
  // the own chains' inputs are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]  scan_out,

  input  logic [3:0]             req_valid,
  output logic [3:0]             req_ready,
  input  logic [159:0]           req_addr,
  input  logic [7:0]             req_size,
  input  logic [3:0]             req_store,
  input  logic [255:0]           req_wdata,
  input  logic [31:0]            req_id,

  output logic [3:0]             ld_valid,
  output logic [255:0]           ld_data,
  output logic [31:0]            ld_id,

  output logic                   miss_valid,
  input  logic                   miss_ready,
  output logic [39:0]            miss_addr,
  output logic [1:0]             miss_size,
  output logic                   miss_store,
  output logic [7:0]             miss_id,
  output logic [1:0]             miss_port,
  output logic [1:0]             miss_lines,

  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [39:6]            fill_addr,
  input  logic [1:0]             fill_way,
  input  logic [511:0]           fill_data,

  output logic                   evict_valid,
  input  logic                   evict_ready,
  output logic [39:6]            evict_addr,
  output logic [511:0]           evict_data,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  localparam int REQ_SCAN = TOP_OWN_CHAINS;
  localparam int BANK_SCAN = TOP_OWN_CHAINS + REQ_CHAINS;

  // core resets
  logic             req_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic             result_rst_n;
  logic             fill_rst_n;
  logic             owed_clear;

  lsu_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .req_rst_n   (req_rst_n),
    .bank_rst_n  (bank_rst_n),
    .result_rst_n(result_rst_n),
    .fill_rst_n  (fill_rst_n),
    .owed_clear  (owed_clear)
  );

  // slot bus and outcomes
  logic [SLOTS*SLOT_W-1:0]            slot_bus_0;
  logic [SLOTS*SLOT_W-1:0]            slot_bus_1;
  logic [SLOTS*SLOT_W-1:0]            slot_bus_2;
  logic [SLOTS-1:0]                   slot_new_0;
  logic [SLOTS-1:0]                   slot_new_1;
  logic [SLOTS-1:0]                   slot_new_2;
  logic [BANKS-1:0][SLOTS-1:0]        rel_bank;
  logic [BANKS-1:0]                   rel_replay;
  logic [BANKS-1:0][SLOTS-1:0]        ok;
  logic [BANKS-1:0][PORTS-1:0]        out_served;
  logic [BANKS-1:0][PORTS-1:0]        out_complete;
  logic [BANKS-1:0][PORTS-1:0]        out_miss;
  logic [BANKS-1:0][PORTS-1:0]        out_row1;
  logic [BANKS-1:0]                   bank_ready;

  // results
  logic [BANKS-1:0][PORTS-1:0]        res_valid;
  logic [BANKS-1:0][PORTS-1:0][63:0]  res_data;
  logic [BANKS-1:0][PORTS-1:0][7:0]   res_id;

  // fills and victims
  logic                               fill_req;
  logic                               fill_go;
  logic                               fill_done;
  logic                               fill_open;
  logic                               fill_taken;
  logic [LINE_BITS-1:0]               fill_line;
  logic                               cmd_start;
  logic [SET_BITS-1:0]                cmd_set;
  logic [TAG_BITS-1:0]                cmd_tag;
  logic [1:0]                         cmd_way;
  logic [BANKS-1:0][127:0]            cmd_share;
  logic [BANKS-1:0]                   bank_fill_start;
  logic [BANKS-1:0][SET_BITS-1:0]     bank_fill_set;
  logic [BANKS-1:0][TAG_BITS-1:0]     bank_fill_tag;
  logic [BANKS-1:0][1:0]              bank_fill_way;
  logic [BANKS-1:0][127:0]            bank_fill_share;
  logic [BANKS-1:0]                   vic_valid;
  logic [BANKS-1:0]                   vic_present;
  // banks 1 to 3 return the same line state and tag as bank 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0]                   vic_line_valid;
  logic [BANKS-1:0][TAG_BITS-1:0]     vic_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0]                   vic_dirty;
  logic [BANKS-1:0][127:0]            vic_share;

  // miss requests
  logic                               mreq_valid;
  logic                               mreq_ready;
  logic [39:0]                        mreq_addr;
  logic [1:0]                         mreq_size;
  logic                               mreq_store;
  logic [7:0]                         mreq_id;
  logic [1:0]                         mreq_port;
  logic [1:0]                         mreq_lines;

  assign scan_out[TOP_OWN_CHAINS-1:0] = '0;

  lsu_req u_req (
    .clk         (clk),
    .rst_n       (req_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_in     (scan_in[REQ_SCAN +: REQ_CHAINS]),
    .scan_out    (scan_out[REQ_SCAN +: REQ_CHAINS]),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_addr    (req_addr),
    .req_size    (req_size),
    .req_store   (req_store),
    .req_wdata   (req_wdata),
    .req_id      (req_id),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .slot_bus_0  (slot_bus_0),
    .slot_bus_1  (slot_bus_1),
    .slot_bus_2  (slot_bus_2),
    .slot_new_0  (slot_new_0),
    .slot_new_1  (slot_new_1),
    .slot_new_2  (slot_new_2),
    .rel_bank    (rel_bank),
    .rel_replay  (rel_replay),
    .out_served  (out_served),
    .out_complete(out_complete),
    .out_miss    (out_miss),
    .out_row1    (out_row1),
    .bank_ready  (bank_ready),
    .fill_req    (fill_req),
    .fill_go     (fill_go),
    .fill_done   (fill_done),
    .fill_line   (fill_line),
    .mreq_valid  (mreq_valid),
    .mreq_ready  (mreq_ready),
    .mreq_addr   (mreq_addr),
    .mreq_size   (mreq_size),
    .mreq_store  (mreq_store),
    .mreq_id     (mreq_id),
    .mreq_port   (mreq_port),
    .mreq_lines  (mreq_lines)
  );

  // banks 2 and 3 share the third bus copy, which crosses bank 2 to reach bank 3
  lsu_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[BANK_SCAN + 0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[BANK_SCAN + 0*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id       (2'd0),
    .slot_bus      (slot_bus_0),
    .slot_new      (slot_new_0),
    .rel           (rel_bank[0]),
    .rel_replay    (rel_replay[0]),
    .ok_out        (ok[0]),
    .ok_in         (ok),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .res_id        (res_id[0]),
    .out_served    (out_served[0]),
    .out_complete  (out_complete[0]),
    .out_miss      (out_miss[0]),
    .out_row1      (out_row1[0]),
    .fill_start    (bank_fill_start[0]),
    .fill_set      (bank_fill_set[0]),
    .fill_tag      (bank_fill_tag[0]),
    .fill_way      (bank_fill_way[0]),
    .fill_share    (bank_fill_share[0]),
    .vic_valid     (vic_valid[0]),
    .vic_present   (vic_present[0]),
    .vic_line_valid(vic_line_valid[0]),
    .vic_tag       (vic_tag[0]),
    .vic_dirty     (vic_dirty[0]),
    .vic_share     (vic_share[0]),
    .bank_ready    (bank_ready[0])
  );

  lsu_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[BANK_SCAN + 1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[BANK_SCAN + 1*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id       (2'd1),
    .slot_bus      (slot_bus_1),
    .slot_new      (slot_new_1),
    .rel           (rel_bank[1]),
    .rel_replay    (rel_replay[1]),
    .ok_out        (ok[1]),
    .ok_in         (ok),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .res_id        (res_id[1]),
    .out_served    (out_served[1]),
    .out_complete  (out_complete[1]),
    .out_miss      (out_miss[1]),
    .out_row1      (out_row1[1]),
    .fill_start    (bank_fill_start[1]),
    .fill_set      (bank_fill_set[1]),
    .fill_tag      (bank_fill_tag[1]),
    .fill_way      (bank_fill_way[1]),
    .fill_share    (bank_fill_share[1]),
    .vic_valid     (vic_valid[1]),
    .vic_present   (vic_present[1]),
    .vic_line_valid(vic_line_valid[1]),
    .vic_tag       (vic_tag[1]),
    .vic_dirty     (vic_dirty[1]),
    .vic_share     (vic_share[1]),
    .bank_ready    (bank_ready[1])
  );

  lsu_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[BANK_SCAN + 2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[BANK_SCAN + 2*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id       (2'd2),
    .slot_bus      (slot_bus_2),
    .slot_new      (slot_new_2),
    .rel           (rel_bank[2]),
    .rel_replay    (rel_replay[2]),
    .ok_out        (ok[2]),
    .ok_in         (ok),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .res_id        (res_id[2]),
    .out_served    (out_served[2]),
    .out_complete  (out_complete[2]),
    .out_miss      (out_miss[2]),
    .out_row1      (out_row1[2]),
    .fill_start    (bank_fill_start[2]),
    .fill_set      (bank_fill_set[2]),
    .fill_tag      (bank_fill_tag[2]),
    .fill_way      (bank_fill_way[2]),
    .fill_share    (bank_fill_share[2]),
    .vic_valid     (vic_valid[2]),
    .vic_present   (vic_present[2]),
    .vic_line_valid(vic_line_valid[2]),
    .vic_tag       (vic_tag[2]),
    .vic_dirty     (vic_dirty[2]),
    .vic_share     (vic_share[2]),
    .bank_ready    (bank_ready[2])
  );

  lsu_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[BANK_SCAN + 3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[BANK_SCAN + 3*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id       (2'd3),
    .slot_bus      (slot_bus_2),
    .slot_new      (slot_new_2),
    .rel           (rel_bank[3]),
    .rel_replay    (rel_replay[3]),
    .ok_out        (ok[3]),
    .ok_in         (ok),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .res_id        (res_id[3]),
    .out_served    (out_served[3]),
    .out_complete  (out_complete[3]),
    .out_miss      (out_miss[3]),
    .out_row1      (out_row1[3]),
    .fill_start    (bank_fill_start[3]),
    .fill_set      (bank_fill_set[3]),
    .fill_tag      (bank_fill_tag[3]),
    .fill_way      (bank_fill_way[3]),
    .fill_share    (bank_fill_share[3]),
    .vic_valid     (vic_valid[3]),
    .vic_present   (vic_present[3]),
    .vic_line_valid(vic_line_valid[3]),
    .vic_tag       (vic_tag[3]),
    .vic_dirty     (vic_dirty[3]),
    .vic_share     (vic_share[3]),
    .bank_ready    (bank_ready[3])
  );

  lsu_result u_result (
    .clk      (clk),
    .rst_n    (result_rst_n),
    .res_valid(res_valid),
    .res_data (res_data),
    .res_id   (res_id),
    .ld_valid (ld_valid),
    .ld_data  (ld_data),
    .ld_id    (ld_id)
  );

  lsu_fill u_fill (
    .clk            (clk),
    .rst_n          (fill_rst_n),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_addr      (fill_addr),
    .fill_way       (fill_way),
    .fill_data      (fill_data),
    .evict_valid    (evict_valid),
    .evict_ready    (evict_ready),
    .evict_addr     (evict_addr),
    .evict_data     (evict_data),
    .bank_ready     (bank_ready),
    .fill_req       (fill_req),
    .fill_go        (fill_go),
    .fill_done      (fill_done),
    .fill_open      (fill_open),
    .fill_line      (fill_line),
    .cmd_start      (cmd_start),
    .cmd_set        (cmd_set),
    .cmd_tag        (cmd_tag),
    .cmd_way        (cmd_way),
    .cmd_share      (cmd_share),
    .vic_valid      (vic_valid),
    .vic_present    (vic_present),
    .vic_line_valid (vic_line_valid[0]),
    .vic_tag        (vic_tag[0]),
    .vic_dirty      (vic_dirty),
    .vic_share      (vic_share)
  );

  // Each bank takes the fill through a register of its own, since bank 0's fill pins lie about 400 um of
  // wire from the fill strip. Every bank sees the fill one cycle later, and lsu_fill waits for the victims.
  lsu_fill_stage u_fill_stage0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .fill_start     (cmd_start),
    .fill_set       (cmd_set),
    .fill_tag       (cmd_tag),
    .fill_way       (cmd_way),
    .fill_share     (cmd_share[0]),
    .bank_fill_start(bank_fill_start[0]),
    .bank_fill_set  (bank_fill_set[0]),
    .bank_fill_tag  (bank_fill_tag[0]),
    .bank_fill_way  (bank_fill_way[0]),
    .bank_fill_share(bank_fill_share[0])
  );

  lsu_fill_stage u_fill_stage1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .fill_start     (cmd_start),
    .fill_set       (cmd_set),
    .fill_tag       (cmd_tag),
    .fill_way       (cmd_way),
    .fill_share     (cmd_share[1]),
    .bank_fill_start(bank_fill_start[1]),
    .bank_fill_set  (bank_fill_set[1]),
    .bank_fill_tag  (bank_fill_tag[1]),
    .bank_fill_way  (bank_fill_way[1]),
    .bank_fill_share(bank_fill_share[1])
  );

  lsu_fill_stage u_fill_stage2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .fill_start     (cmd_start),
    .fill_set       (cmd_set),
    .fill_tag       (cmd_tag),
    .fill_way       (cmd_way),
    .fill_share     (cmd_share[2]),
    .bank_fill_start(bank_fill_start[2]),
    .bank_fill_set  (bank_fill_set[2]),
    .bank_fill_tag  (bank_fill_tag[2]),
    .bank_fill_way  (bank_fill_way[2]),
    .bank_fill_share(bank_fill_share[2])
  );

  lsu_fill_stage u_fill_stage3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .fill_start     (cmd_start),
    .fill_set       (cmd_set),
    .fill_tag       (cmd_tag),
    .fill_way       (cmd_way),
    .fill_share     (cmd_share[3]),
    .bank_fill_start(bank_fill_start[3]),
    .bank_fill_set  (bank_fill_set[3]),
    .bank_fill_tag  (bank_fill_tag[3]),
    .bank_fill_way  (bank_fill_way[3]),
    .bank_fill_share(bank_fill_share[3])
  );

  assign fill_taken = fill_valid & fill_ready;

  lsu_miss u_miss (
    .clk       (clk),
    .rst_n     (fill_rst_n),
    .owed_clear(owed_clear),
    .mreq_valid(mreq_valid),
    .mreq_ready(mreq_ready),
    .mreq_addr (mreq_addr),
    .mreq_size (mreq_size),
    .mreq_store(mreq_store),
    .mreq_id   (mreq_id),
    .mreq_port (mreq_port),
    .mreq_lines(mreq_lines),
    .fill_taken(fill_taken),
    .fill_open (fill_open),
    .fill_done (fill_done),
    .evict_valid(evict_valid),
    .evict_addr(evict_addr),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr (miss_addr),
    .miss_size (miss_size),
    .miss_store(miss_store),
    .miss_id   (miss_id),
    .miss_port (miss_port),
    .miss_lines(miss_lines)
  );

endmodule
