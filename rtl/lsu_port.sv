module lsu_port
  import lsu_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_ready,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [1:0]           req_size,
  input  logic                 req_store,
  input  logic [63:0]          req_wdata,
  input  logic [7:0]           req_id,
  output logic                 accepted,
  input  logic                 pop,
  output slot_t                head,
  output logic [1:0]           head_size,
  output logic [3:0]           head_offset,
  output logic [BANKS-1:0]     head_banks
);

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [1:0]           size;
    logic                 store;
    logic [63:0]          wdata;
    logic [7:0]           id;
  } request_t;

  request_t incoming;
  request_t first;
  request_t second;
  logic [1:0] count;
  logic [1:0] count_next;
  logic push;
  logic first_from_second;
  logic first_from_input;
  logic second_from_input;

  // skid
  assign incoming = {req_addr, req_size, req_store, req_wdata, req_id};
  assign push = req_valid & req_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign accepted = push;

  assign first_from_second = pop & (count == 2'd2);
  assign first_from_input = push & ((count == 2'd0) | ((count == 2'd1) & pop));
  assign second_from_input = push & (((count == 2'd1) & !pop) | ((count == 2'd2) & pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      count <= count_next;
      req_ready <= core_ready & (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (first_from_second) begin
      first <= second;
    end else if (first_from_input) begin
      first <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (second_from_input) begin
      second <= incoming;
    end
  end

  // slot record of the head
  logic [ROW_BITS-1:0] row;
  logic [31:0] mask;

  assign row = first.addr[ADDR_BITS-1:4];
  assign mask = access_mask(first.addr[3:0], first.size);

  assign head.id = first.id;
  assign head.port = PORT;
  assign head.store = first.store;
  assign head.data = first.store ? rotate_left_bytes(first.wdata, first.addr[2:0]) : {61'd0, first.addr[2:0]};
  assign head.mask = mask;
  assign head.row1 = row + 1'b1;
  assign head.row0 = row;

  assign head_size = first.size;
  assign head_offset = first.addr[3:0];
  assign head_banks = (4'b0001 << row[1:0]) | ((|mask[31:16]) ? (4'b0001 << (row[1:0] + 2'd1)) : 4'b0000);

endmodule
