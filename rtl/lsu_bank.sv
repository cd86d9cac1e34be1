module lsu_bank
  import lsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  // chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0]      scan_out,
  input  logic [1:0]                  bank_id,

  input  logic [SLOTS*SLOT_W-1:0]     slot_bus,
  input  logic [SLOTS-1:0]            slot_new,
  input  logic [SLOTS-1:0]            rel,
  input  logic                        rel_replay,
  output logic [SLOTS-1:0]            ok_out,
  input  logic [BANKS*SLOTS-1:0]      ok_in,

  output logic [PORTS-1:0]            res_valid,
  output logic [PORTS*64-1:0]         res_data,
  output logic [PORTS*8-1:0]          res_id,
  output logic [PORTS-1:0]            out_served,
  output logic [PORTS-1:0]            out_complete,
  output logic [PORTS-1:0]            out_miss,
  output logic [PORTS-1:0]            out_row1,

  input  logic                        fill_start,
  input  logic [SET_BITS-1:0]         fill_set,
  input  logic [TAG_BITS-1:0]         fill_tag,
  input  logic [1:0]                  fill_way,
  input  logic [127:0]                fill_share,
  output logic                        vic_valid,
  output logic                        vic_present,
  output logic                        vic_line_valid,
  output logic [TAG_BITS-1:0]         vic_tag,
  output logic                        vic_dirty,
  output logic [127:0]                vic_share,
  output logic                        bank_ready
);

  assign scan_out = '0;

  logic [1:0] bank_number;

  always_ff @(posedge clk) begin
    bank_number <= bank_id;
  end

  // slot mirror
  logic [SLOTS-1:0][LINE_BITS-1:0]  slot_line;
  logic [SLOTS-1:0]                 slot_row1;
  logic [SLOTS-1:0][15:0]           slot_mask;
  logic [SLOTS-1:0][63:0]           slot_data;
  logic [SLOTS-1:0]                 slot_store;
  logic [SLOTS-1:0][1:0]            slot_port;
  logic [SLOTS-1:0][7:0]            slot_id;

  lsu_mirror u_mirror (
    .clk     (clk),
    .scan_en (scan_en),
    .bank_id (bank_number),
    .slot_bus(slot_bus),
    .slot_new(slot_new),
    .line    (slot_line),
    .row1    (slot_row1),
    .mask    (slot_mask),
    .data    (slot_data),
    .store   (slot_store),
    .port    (slot_port),
    .id      (slot_id)
  );

  // access pipeline
  logic                 lookup_valid;
  logic [SET_BITS-1:0]  lookup_set;
  logic [TAG_BITS-1:0]  lookup_tag;
  logic [3:0]           way_hit;
  logic [3:0][27:0]     way_field;
  logic                 access_read;
  logic                 access_write;
  logic [SET_BITS-1:0]  access_set;
  logic [3:0]           access_way;
  logic [127:0]         access_data;
  logic [15:0]          access_lanes;
  logic [127:0]         row_data;

  lsu_bank_pipe u_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_line   (slot_line),
    .slot_row1   (slot_row1),
    .slot_mask   (slot_mask),
    .slot_data   (slot_data),
    .slot_store  (slot_store),
    .slot_port   (slot_port),
    .slot_id     (slot_id),
    .rel         (rel),
    .rel_replay  (rel_replay),
    .ok_out      (ok_out),
    .ok_in       (ok_in),
    .lookup_valid(lookup_valid),
    .lookup_set  (lookup_set),
    .lookup_tag  (lookup_tag),
    .way_hit     (way_hit),
    .access_read (access_read),
    .access_write(access_write),
    .access_set  (access_set),
    .access_way  (access_way),
    .access_data (access_data),
    .access_lanes(access_lanes),
    .row_data    (row_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_id      (res_id),
    .out_served  (out_served),
    .out_complete(out_complete),
    .out_miss    (out_miss),
    .out_row1    (out_row1)
  );

  // fill sequence
  logic                 fill_read;
  logic                 fill_compare;
  logic                 fill_write;
  logic [SET_BITS-1:0]  target_set;
  logic [TAG_BITS-1:0]  target_tag;
  logic [1:0]           target_way;
  logic [127:0]         target_share;
  logic [63:0]          tag_word;
  logic                 victim_dirty;

  lsu_bank_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_start    (fill_start),
    .fill_set      (fill_set),
    .fill_tag      (fill_tag),
    .fill_way      (fill_way),
    .fill_share    (fill_share),
    .way_hit       (way_hit),
    .way_field     (way_field),
    .row_data      (row_data),
    .victim_dirty  (victim_dirty),
    .reading       (fill_read),
    .comparing     (fill_compare),
    .writing       (fill_write),
    .target_set    (target_set),
    .target_tag    (target_tag),
    .target_way    (target_way),
    .target_share  (target_share),
    .tag_word      (tag_word),
    .vic_valid     (vic_valid),
    .vic_present   (vic_present),
    .vic_line_valid(vic_line_valid),
    .vic_tag       (vic_tag),
    .vic_dirty     (vic_dirty),
    .vic_share     (vic_share)
  );

  // tags, data and dirty state
  lsu_bank_tags u_tags (
    .clk         (clk),
    .rst_n       (rst_n),
    .lookup_valid(lookup_valid),
    .lookup_set  (lookup_set),
    .lookup_tag  (lookup_tag),
    .fill_read   (fill_read),
    .fill_compare(fill_compare),
    .fill_write  (fill_write),
    .fill_set    (target_set),
    .fill_tag    (target_tag),
    .fill_macro  (target_way[1]),
    .fill_word   (tag_word),
    .way_hit     (way_hit),
    .way_field   (way_field),
    .bank_ready  (bank_ready)
  );

  lsu_bank_data u_data (
    .clk         (clk),
    .access_read (access_read),
    .access_write(access_write),
    .access_set  (access_set),
    .access_way  (access_way),
    .access_data (access_data),
    .access_lanes(access_lanes),
    .fill_read   (fill_read),
    .fill_write  (fill_write),
    .fill_set    (target_set),
    .fill_way    (target_way),
    .fill_data   (target_share),
    .row_data    (row_data)
  );

  lsu_dirty u_dirty (
    .clk      (clk),
    .rst_n    (rst_n),
    .mark     (access_write),
    .mark_set (access_set),
    .mark_way (access_way),
    .clear    (fill_write),
    .clear_set(target_set),
    .clear_way(target_way),
    .read_set (target_set),
    .read_way (target_way),
    .read_bit (victim_dirty)
  );

endmodule
