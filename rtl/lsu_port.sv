module lsu_port
  import lsu_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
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
  output logic [4:0]           head_last,
  output logic [ROW_BITS-1:0]  head_row0_copy,
  output logic [BANKS-1:0]     head_banks
);

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [1:0]           size;
    logic                 store;
    logic [63:0]          wdata;
    logic [7:0]           id;
  } request_t;

  typedef struct packed {
    logic [ROW_BITS-1:0] row0;
    logic [ROW_BITS-1:0] row1;
    logic [4:0]          last;
    logic [3:0]          offset;
    logic [1:0]          size;
    logic                store;
    logic [63:0]         data;
    logic [7:0]          id;
  } head_t;

  request_t incoming;
  request_t second;
  logic [ROW_BITS-1:0] incoming_row1;
  logic [ROW_BITS-1:0] second_row1;
  logic [1:0] count;
  logic push;

  assign incoming = {req_addr, req_size, req_store, req_wdata, req_id};
  assign incoming_row1 = req_addr[ADDR_BITS-1:4] + 1'b1;
  assign push = req_valid & req_ready;
  assign accepted = push;

  // skid
  // pop comes late in the cycle, so it only picks between sums formed from
  // registers and enables the two clock gates.
  logic [1:0] count_stay;
  logic [1:0] count_popped;
  logic load_first;
  logic load_second;

  assign count_stay = count + {1'b0, push};
  assign count_popped = count_stay - 2'd1;
  assign load_first = pop ? ((count == 2'd2) | push) : ((count == 2'd0) & push);
  assign load_second = push & (pop ? (count == 2'd2) : (count == 2'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      count <= pop ? count_popped : count_stay;
      req_ready <= core_ready & (pop ? (count_popped != 2'd2) : (count_stay != 2'd2));
    end
  end

  logic second_clk;

  lsu_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (load_second),
    .test_enable(scan_en),
    .gclk       (second_clk)
  );

  // the second row is formed from the pins for either entry, so the skid choice
  // comes after its carry
  always_ff @(posedge second_clk) begin
    second <= incoming;
    second_row1 <= incoming_row1;
  end

  // head register
  // The head's second row, last byte and rotated data are formed on the way
  // in, so the slot compares start from registers.
  request_t next_head;
  head_t formed;
  head_t first;
  logic first_clk;

  assign next_head = (count == 2'd2) ? second : incoming;
  assign formed.row0 = next_head.addr[ADDR_BITS-1:4];
  assign formed.row1 = (count == 2'd2) ? second_row1 : incoming_row1;
  assign formed.last = access_last(next_head.addr[3:0], next_head.size);
  assign formed.offset = next_head.addr[3:0];
  assign formed.size = next_head.size;
  assign formed.store = next_head.store;
  assign formed.data = next_head.store ? rotate_left_bytes(next_head.wdata, next_head.addr[2:0]) : {61'd0, next_head.addr[2:0]};
  assign formed.id = next_head.id;

  lsu_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (load_first),
    .test_enable(scan_en),
    .gclk       (first_clk)
  );

  // The first row goes to two compares with every slot, so the slots from
  // PORTS up take it from a copy, which halves its load.
  logic [ROW_BITS-1:0] first_row0_copy;

  always_ff @(posedge first_clk) begin
    first <= formed;
    first_row0_copy <= formed.row0;
  end

  assign head_row0_copy = first_row0_copy;

  // slot record of the head
  logic [31:0] mask;

  assign mask = access_mask(first.offset, first.size);

  assign head.id = first.id;
  assign head.port = PORT;
  assign head.store = first.store;
  assign head.data = first.data;
  assign head.mask = mask;
  assign head.row1 = first.row1;
  assign head.row0 = first.row0;

  assign head_size = first.size;
  assign head_offset = first.offset;
  assign head_last = first.last;
  assign head_banks = (4'b0001 << first.row0[1:0]) | (first.last[4] ? (4'b0001 << first.row1[1:0]) : 4'b0000);

endmodule
