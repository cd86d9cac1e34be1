module lsu_mirror
  import lsu_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [1:0]                        bank_id,
  input  logic [SLOTS*SLOT_W-1:0]           slot_bus,
  input  logic [SLOTS-1:0]                  slot_new,
  output logic [SLOTS-1:0][LINE_BITS-1:0]   line,
  output logic [SLOTS-1:0]                  row1,
  output logic [SLOTS-1:0][15:0]            mask,
  output logic [SLOTS-1:0][63:0]            data,
  output logic [SLOTS-1:0]                  store,
  output logic [SLOTS-1:0][1:0]             port,
  output logic [SLOTS-1:0][7:0]             id
);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    slot_t                 entry;
    logic                  second;
    logic                  gclk;
    logic [LINE_BITS-1:0]  line_q;
    logic                  row1_q;
    logic [15:0]           mask_q;
    logic [63:0]           data_q;
    logic                  store_q;
    logic [1:0]            port_q;
    logic [7:0]            id_q;

    assign entry = slot_bus[s*SLOT_W +: SLOT_W];
    assign second = entry.row0[1:0] != bank_id;

    lsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_new[s]),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    // only the row in this bank is kept, and its bank bits equal bank_id
    always_ff @(posedge gclk) begin
      line_q <= second ? entry.row1[ROW_BITS-1:2] : entry.row0[ROW_BITS-1:2];
      row1_q <= second;
      mask_q <= second ? entry.mask[31:16] : entry.mask[15:0];
      data_q <= entry.data;
      store_q <= entry.store;
      port_q <= entry.port;
      id_q <= entry.id;
    end

    assign line[s] = line_q;
    assign row1[s] = row1_q;
    assign mask[s] = mask_q;
    assign data[s] = data_q;
    assign store[s] = store_q;
    assign port[s] = port_q;
    assign id[s] = id_q;
  end

endmodule
