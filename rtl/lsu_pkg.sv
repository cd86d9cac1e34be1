`ifndef LSU_SLOTS
`define LSU_SLOTS 8
`endif

package lsu_pkg;

  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = `LSU_SLOTS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LANE_DEPTH = 8;
  localparam int WINDOW = 6;

  localparam int ADDR_BITS = 40;
  localparam int ROW_BITS = 36;
  localparam int TAG_BITS = 27;
  localparam int SET_BITS = 7;
  localparam int LINE_BITS = 34;

  // scan chains declared at each level
  localparam int REQ_CHAINS = 32;
  localparam int BANK_CHAINS = 16;
  localparam int TOP_OWN_CHAINS = 8;
  localparam int TOP_CHAINS = TOP_OWN_CHAINS + REQ_CHAINS + BANKS * BANK_CHAINS;

  typedef struct packed {
    logic [7:0]  id;
    logic [1:0]  port;
    logic        store;
    logic [63:0] data;
    logic [31:0] mask;
    logic [35:0] row1;
    logic [35:0] row0;
  } slot_t;

  localparam int SLOT_W = $bits(slot_t);

  function automatic logic [31:0] access_mask(input logic [3:0] offset, input logic [1:0] size);
    logic [31:0] ones;
    ones = (32'd1 << (5'd1 << size)) - 32'd1;
    return ones << offset;
  endfunction

  // last byte of an access, counted from byte 0 of its first row (0 to 22)
  function automatic logic [4:0] access_last(input logic [3:0] offset, input logic [1:0] size);
    return {1'b0, offset} + ((5'd1 << size) - 5'd1);
  endfunction

  function automatic logic [63:0] rotate_left_bytes(input logic [63:0] value, input logic [2:0] count);
    logic [127:0] doubled;
    doubled = {value, value} << {count, 3'b000};
    return doubled[127:64];
  endfunction

  function automatic logic [63:0] rotate_right_bytes(input logic [63:0] value, input logic [2:0] count);
    logic [127:0] doubled;
    doubled = {value, value} >> {count, 3'b000};
    return doubled[63:0];
  endfunction

endpackage
