module lsu_bank_pipe
  import lsu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [SLOTS-1:0][LINE_BITS-1:0]   slot_line,
  input  logic [SLOTS-1:0]                  slot_row1,
  input  logic [SLOTS-1:0][15:0]            slot_mask,
  input  logic [SLOTS-1:0][63:0]            slot_data,
  input  logic [SLOTS-1:0]                  slot_store,
  input  logic [SLOTS-1:0][1:0]             slot_port,
  input  logic [SLOTS-1:0][7:0]             slot_id,

  input  logic [SLOTS-1:0]                  rel,
  input  logic                              rel_replay,
  output logic [SLOTS-1:0]                  ok_out,
  input  logic [BANKS*SLOTS-1:0]            ok_in,

  output logic                              lookup_valid,
  output logic [SET_BITS-1:0]               lookup_set,
  output logic [TAG_BITS-1:0]               lookup_tag,
  input  logic [3:0]                        way_hit,

  output logic                              access_read,
  output logic                              access_write,
  output logic [SET_BITS-1:0]               access_set,
  output logic [3:0]                        access_way,
  output logic [127:0]                      access_data,
  output logic [15:0]                       access_lanes,
  input  logic [127:0]                      row_data,

  output logic [PORTS-1:0]                  res_valid,
  output logic [PORTS*64-1:0]               res_data,
  output logic [PORTS*8-1:0]                res_id,
  output logic [PORTS-1:0]                  out_served,
  output logic [PORTS-1:0]                  out_complete,
  output logic [PORTS-1:0]                  out_miss,
  output logic [PORTS-1:0]                  out_row1
);

  // c3 merge
  logic                         taken;
  logic [SLOTS-1:0]             lowest;
  logic [LINE_BITS-1:0]         group_line;
  logic                         group_store;
  logic [PORTS-1:0][SLOTS-1:0]  port_slot;
  logic [PORTS-1:0][15:0]       port_mask;
  logic [PORTS-1:0][2:0]        port_offset;
  logic [PORTS-1:0][7:0]        port_id;
  logic [PORTS-1:0]             port_row1;
  logic [127:0]                 merged_data;

  always_comb begin
    taken = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      lowest[s] = rel[s] & !taken;
      taken = taken | rel[s];
    end
  end

  always_comb begin
    group_line = '0;
    group_store = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      group_line = group_line | ({LINE_BITS{lowest[s]}} & slot_line[s]);
      group_store = group_store | (rel[s] & slot_store[s]);
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_mask[p] = '0;
      port_offset[p] = '0;
      port_id[p] = '0;
      port_row1[p] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        port_slot[p][s] = rel[s] & (slot_port[s] == 2'(p));
        port_mask[p] = port_mask[p] | ({16{port_slot[p][s]}} & slot_mask[s]);
        port_offset[p] = port_offset[p] | ({3{port_slot[p][s]}} & slot_data[s][2:0]);
        port_id[p] = port_id[p] | ({8{port_slot[p][s]}} & slot_id[s]);
        port_row1[p] = port_row1[p] | (port_slot[p][s] & slot_row1[s]);
      end
    end
  end

  // store members never share a byte, so lanes merge by OR
  always_comb begin
    merged_data = '0;
    for (int lane = 0; lane < 16; lane++) begin
      for (int s = 0; s < SLOTS; s++) begin
        merged_data[lane*8 +: 8] = merged_data[lane*8 +: 8] | ({8{rel[s] & slot_mask[s][lane]}} & slot_data[s][(lane%8)*8 +: 8]);
      end
    end
  end

  assign lookup_valid = |rel;
  assign lookup_set = group_line[SET_BITS-1:0];

  // c4 registers
  logic [PORTS-1:0][SLOTS-1:0]  c4_slot;
  logic [LINE_BITS-1:0]         c4_line;
  logic                         c4_store;
  logic                         c4_replay;
  logic [PORTS-1:0][15:0]       c4_mask;
  logic [PORTS-1:0][2:0]        c4_offset;
  logic [PORTS-1:0][7:0]        c4_id;
  logic [PORTS-1:0]             c4_row1;
  logic [127:0]                 c4_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_slot <= '0;
    end else begin
      c4_slot <= port_slot;
    end
  end

  always_ff @(posedge clk) begin
    c4_line <= group_line;
    c4_store <= group_store;
    c4_replay <= rel_replay;
    c4_mask <= port_mask;
    c4_offset <= port_offset;
    c4_id <= port_id;
    c4_row1 <= port_row1;
    c4_data <= merged_data;
  end

  // c4 tag compare and cancel
  logic [SLOTS-1:0]  c4_members;
  logic              hit;
  logic              window_match;
  logic              granted;

  always_comb begin
    c4_members = '0;
    for (int p = 0; p < PORTS; p++) begin
      c4_members = c4_members | c4_slot[p];
    end
  end

  assign lookup_tag = c4_line[LINE_BITS-1 -: TAG_BITS];
  assign hit = |way_hit;

  // a replay is the oldest access in the block, so no record can order it
  assign granted = hit & !(window_match & !c4_replay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ok_out <= '1;
    end else begin
      ok_out <= ~c4_members | {SLOTS{granted}};
    end
  end

  // c5 registers
  logic [PORTS-1:0][SLOTS-1:0]  c5_slot;
  logic [LINE_BITS-1:0]         c5_line;
  logic                         c5_store;
  logic                         c5_hit;
  logic                         c5_granted;
  logic [3:0]                   c5_way;
  logic [PORTS-1:0][15:0]       c5_mask;
  logic [PORTS-1:0][2:0]        c5_offset;
  logic [PORTS-1:0][7:0]        c5_id;
  logic [PORTS-1:0]             c5_row1;
  logic [127:0]                 c5_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c5_slot <= '0;
    end else begin
      c5_slot <= c4_slot;
    end
  end

  always_ff @(posedge clk) begin
    c5_line <= c4_line;
    c5_store <= c4_store;
    c5_hit <= hit;
    c5_granted <= granted;
    c5_way <= way_hit;
    c5_mask <= c4_mask;
    c5_offset <= c4_offset;
    c5_id <= c4_id;
    c5_row1 <= c4_row1;
    c5_data <= c4_data;
  end

  // c5 completion and data macro access
  logic [SLOTS-1:0]  complete;
  logic [SLOTS-1:0]  c5_members;
  logic [PORTS-1:0]  port_complete;
  logic              c5_failed;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      complete[s] = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        complete[s] = complete[s] & ok_in[b*SLOTS+s];
      end
    end
  end

  always_comb begin
    c5_members = '0;
    access_lanes = '0;
    for (int p = 0; p < PORTS; p++) begin
      c5_members = c5_members | c5_slot[p];
      port_complete[p] = |(c5_slot[p] & complete);
      access_lanes = access_lanes | ({16{port_complete[p]}} & c5_mask[p]);
    end
  end

  assign c5_failed = |(c5_members & ~complete);
  assign access_read = !c5_store & c5_granted & (|c5_members);
  assign access_write = c5_store & c5_granted & (|port_complete);
  assign access_set = c5_line[SET_BITS-1:0];
  assign access_way = c5_way;
  assign access_data = c5_data;

  lsu_cancel_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .record     (c5_failed),
    .record_line(c5_line),
    .check_line (c4_line),
    .match      (window_match)
  );

  // c6 registers
  logic [PORTS-1:0]        c6_served;
  logic [PORTS-1:0]        c6_complete;
  logic                    c6_load;
  logic                    c6_miss;
  logic [PORTS-1:0][15:0]  c6_mask;
  logic [PORTS-1:0][2:0]   c6_offset;
  logic [PORTS-1:0][7:0]   c6_id;
  logic [PORTS-1:0]        c6_row1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c6_served <= '0;
      c6_complete <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        c6_served[p] <= |c5_slot[p];
      end
      c6_complete <= port_complete;
    end
  end

  always_ff @(posedge clk) begin
    c6_load <= !c5_store;
    c6_miss <= !c5_hit;
    c6_mask <= c5_mask;
    c6_offset <= c5_offset;
    c6_id <= c5_id;
    c6_row1 <= c5_row1;
  end

  // c6 extraction and outcome
  logic [PORTS-1:0]        loaded;
  logic [PORTS-1:0][63:0]  extracted;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign loaded[p] = c6_served[p] & c6_complete[p] & c6_load;

    lsu_byte_extract u_extract (
      .row_data(row_data),
      .mask    (c6_mask[p]),
      .offset  (c6_offset[p]),
      .result  (extracted[p])
    );
  end

  // an incomplete or store member returns no bytes and no id
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= '0;
      res_data <= '0;
      res_id <= '0;
      out_served <= '0;
      out_complete <= '0;
      out_miss <= '0;
      out_row1 <= '0;
    end else begin
      res_valid <= loaded;
      for (int p = 0; p < PORTS; p++) begin
        res_data[p*64 +: 64] <= loaded[p] ? extracted[p] : 64'd0;
        res_id[p*8 +: 8] <= loaded[p] ? c6_id[p] : 8'd0;
      end
      out_served <= c6_served;
      out_complete <= c6_served & c6_complete;
      out_miss <= c6_served & {PORTS{c6_miss}};
      out_row1 <= c6_served & c6_row1;
    end
  end

endmodule
