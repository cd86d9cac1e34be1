module lsu_req
  import lsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pclk,
  input  logic                         presetn,
  input  logic                         scan_en,
  input  logic [REQ_CHAINS-1:0]        scan_in,
  output logic [REQ_CHAINS-1:0]        scan_out,
  input  logic [PORTS-1:0]             req_valid,
  output logic [PORTS-1:0]             req_ready,
  input  logic [PORTS*ADDR_BITS-1:0]   req_addr,
  input  logic [PORTS*2-1:0]           req_size,
  input  logic [PORTS-1:0]             req_store,
  input  logic [PORTS*64-1:0]          req_wdata,
  input  logic [PORTS*8-1:0]           req_id,
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [11:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,
  output logic [SLOTS*SLOT_W-1:0]      slot_bus_0,
  output logic [SLOTS*SLOT_W-1:0]      slot_bus_1,
  output logic [SLOTS*SLOT_W-1:0]      slot_bus_2,
  output logic [SLOTS-1:0]             slot_new_0,
  output logic [SLOTS-1:0]             slot_new_1,
  output logic [SLOTS-1:0]             slot_new_2,
  output logic [BANKS*SLOTS-1:0]       rel_bank,
  output logic [BANKS-1:0]             rel_replay,
  input  logic [BANKS*PORTS-1:0]       out_served,
  input  logic [BANKS*PORTS-1:0]       out_complete,
  input  logic [BANKS*PORTS-1:0]       out_miss,
  input  logic [BANKS*PORTS-1:0]       out_row1,
  input  logic [BANKS-1:0]             bank_ready,
  input  logic                         fill_req,
  output logic                         fill_go,
  input  logic                         fill_done,
  input  logic [LINE_BITS-1:0]         fill_line,
  output logic                         mreq_valid,
  input  logic                         mreq_ready,
  output logic [ADDR_BITS-1:0]         mreq_addr,
  output logic [1:0]                   mreq_size,
  output logic                         mreq_store,
  output logic [7:0]                   mreq_id,
  output logic [1:0]                   mreq_port,
  output logic [1:0]                   mreq_lines
);

  // chains are stitched in layout
  assign scan_out = '0;

  logic core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &bank_ready;
    end
  end

  // request ports
  logic [PORTS-1:0] accepted;
  logic [PORTS-1:0] head_valid;
  slot_t [PORTS-1:0] head;
  logic [PORTS-1:0][1:0] head_size;
  logic [PORTS-1:0][3:0] head_offset;
  logic [PORTS-1:0][4:0] head_last;
  logic [PORTS-1:0][ROW_BITS-1:0] head_row0_copy;
  logic [PORTS-1:0][BANKS-1:0] head_banks;
  logic [PORTS-1:0] pop;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    lsu_port #(
      .PORT(2'(p))
    ) u_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .core_ready    (core_ready),
      .req_valid     (req_valid[p]),
      .req_ready     (req_ready[p]),
      .req_addr      (req_addr[p*ADDR_BITS +: ADDR_BITS]),
      .req_size      (req_size[p*2 +: 2]),
      .req_store     (req_store[p]),
      .req_wdata     (req_wdata[p*64 +: 64]),
      .req_id        (req_id[p*8 +: 8]),
      .accepted      (accepted[p]),
      .pop           (pop[p]),
      .head          (head[p]),
      .head_size     (head_size[p]),
      .head_offset   (head_offset[p]),
      .head_last     (head_last[p]),
      .head_row0_copy(head_row0_copy[p]),
      .head_banks    (head_banks[p])
    );
  end

  // arrival order
  // Heads enter the slots one acceptance edge at a time. Entering every head at
  // once would let a higher port's request overtake a lower port's request that
  // was accepted at the same edge but still waits behind an older one in its skid.
  logic group_valid;
  logic [PORTS-1:0] group;
  logic unused_group_next;

  lsu_queue #(
    .WIDTH (PORTS),
    .DEPTH (2 * PORTS),
    .PUSHES(1)
  ) u_arrival (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (|accepted),
    .push_data  (accepted),
    .pop        (|pop),
    .head_valid (group_valid),
    .head       (group),
    .filled_next(unused_group_next)
  );

  assign head_valid = group & {PORTS{group_valid}};

  // slots and release
  logic [PORTS-1:0] port_ok;
  logic halt;
  logic [PORTS-1:0] released;
  logic [PORTS-1:0][ROW_BITS-1:0] released_row;
  logic [PORTS-1:0][3:0] released_offset;
  logic [PORTS-1:0][1:0] released_size;
  logic [PORTS-1:0] released_store;
  logic [PORTS-1:0][63:0] released_data;
  logic [PORTS-1:0][7:0] released_id;
  logic replay_read;
  slot_t replay_slot;
  logic replay_load;
  logic [31:0] replay_mask;
  logic replay_fire;
  logic [SLOTS*SLOT_W-1:0] slot_bus;
  logic [SLOTS-1:0] slot_new;

  lsu_slots u_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head           (head),
    .head_size      (head_size),
    .head_offset    (head_offset),
    .head_last      (head_last),
    .head_row0_copy (head_row0_copy),
    .head_banks     (head_banks),
    .pop            (pop),
    .port_ok        (port_ok),
    .halt           (halt),
    .released       (released),
    .released_row   (released_row),
    .released_offset(released_offset),
    .released_size  (released_size),
    .released_store (released_store),
    .released_data  (released_data),
    .released_id    (released_id),
    .replay_read    (replay_read),
    .replay_slot    (replay_slot),
    .replay_load    (replay_load),
    .replay_mask    (replay_mask),
    .replay_fire    (replay_fire),
    .slot_bus       (slot_bus),
    .slot_new       (slot_new),
    .rel_bank       (rel_bank),
    .rel_replay     (rel_replay)
  );

  assign slot_bus_0 = slot_bus;
  assign slot_bus_1 = slot_bus;
  assign slot_bus_2 = slot_bus;
  assign slot_new_0 = slot_new;
  assign slot_new_1 = slot_new;
  assign slot_new_2 = slot_new;

  // in-flight lanes, replays, fills and the miss port
  logic [PORTS-1:0] completed;
  logic miss_sent;

  lsu_lanes u_lanes (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .released       (released),
    .released_row   (released_row),
    .released_offset(released_offset),
    .released_size  (released_size),
    .released_store (released_store),
    .released_data  (released_data),
    .released_id    (released_id),
    .port_ok        (port_ok),
    .halt           (halt),
    .replay_read    (replay_read),
    .replay_slot    (replay_slot),
    .replay_load    (replay_load),
    .replay_mask    (replay_mask),
    .replay_fire    (replay_fire),
    .out_served     (out_served),
    .out_complete   (out_complete),
    .out_miss       (out_miss),
    .out_row1       (out_row1),
    .fill_req       (fill_req),
    .fill_go        (fill_go),
    .fill_done      (fill_done),
    .fill_line      (fill_line),
    .mreq_valid     (mreq_valid),
    .mreq_ready     (mreq_ready),
    .mreq_addr      (mreq_addr),
    .mreq_size      (mreq_size),
    .mreq_store     (mreq_store),
    .mreq_id        (mreq_id),
    .mreq_port      (mreq_port),
    .mreq_lines     (mreq_lines),
    .completed      (completed),
    .miss_sent      (miss_sent)
  );

  // registers
  lsu_apb u_apb (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_ready (core_ready),
    .completed  (completed),
    .miss_sent  (miss_sent)
  );

endmodule
