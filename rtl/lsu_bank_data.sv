module lsu_bank_data
  import lsu_pkg::*;
(
  input  logic                 clk,

  input  logic                 access_read,
  input  logic                 access_write,
  input  logic [SET_BITS-1:0]  access_set,
  input  logic [3:0]           access_way,
  input  logic [127:0]         access_data,
  input  logic [15:0]          access_lanes,

  input  logic                 fill_read,
  input  logic                 fill_write,
  input  logic [SET_BITS-1:0]  fill_set,
  input  logic [1:0]           fill_way,
  input  logic [127:0]         fill_data,

  output logic [127:0]         row_data
);

  logic [3:0]           fill_way_hot;
  logic [SET_BITS-1:0]  address;
  logic [127:0]         write_data;
  logic [15:0]          write_mask;
  logic [3:0]           read_enable;
  logic [3:0]           write_enable;
  logic [3:0][127:0]    way_data;

  assign fill_way_hot = 4'b0001 << fill_way;
  assign address = (fill_read | fill_write) ? fill_set : access_set;
  assign write_data = fill_write ? fill_data : access_data;
  assign write_mask = fill_write ? 16'hffff : access_lanes;
  assign read_enable = ({4{access_read}} & access_way) | ({4{fill_read}} & fill_way_hot);
  assign write_enable = ({4{access_write}} & access_way) | ({4{fill_write}} & fill_way_hot);

  // way w keeps row bytes 7:0 in its low macro and 15:8 in its high macro
  for (genvar w = 0; w < 4; w++) begin : g_way
    for (genvar h = 0; h < 2; h++) begin : g_half
      lsu_data_ram u_ram (
        .clk            (clk),
        .read_enable    (read_enable[w]),
        .read_address   (address),
        .read_data      (way_data[w][h*64 +: 64]),
        .write_enable   (write_enable[w]),
        .write_address  (address),
        .write_data     (write_data[h*64 +: 64]),
        .write_byte_mask(write_mask[h*8 +: 8])
      );
    end
  end

  // the way whose macros were read at the last edge
  logic [3:0] select;

  always_ff @(posedge clk) begin
    select <= fill_read ? fill_way_hot : access_way;
  end

  always_comb begin
    row_data = '0;
    for (int w = 0; w < 4; w++) begin
      row_data = row_data | ({128{select[w]}} & way_data[w]);
    end
  end

endmodule
