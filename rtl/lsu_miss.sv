module lsu_miss (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mreq_valid,
  output logic        mreq_ready,
  input  logic [39:0] mreq_addr,
  input  logic [1:0]  mreq_size,
  input  logic        mreq_store,
  input  logic [7:0]  mreq_id,
  input  logic [1:0]  mreq_port,
  input  logic [1:0]  mreq_lines,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [39:0] miss_addr,
  output logic [1:0]  miss_size,
  output logic        miss_store,
  output logic [7:0]  miss_id,
  output logic [1:0]  miss_port,
  output logic [1:0]  miss_lines
);

  typedef struct packed {
    logic [39:0] addr;
    logic [1:0]  size;
    logic        store;
    logic [7:0]  id;
    logic [1:0]  port;
    logic [1:0]  lines;
  } miss_t;

  miss_t incoming;
  miss_t head;
  miss_t second;
  logic  second_valid;
  logic  push;
  logic  pop;
  logic  head_valid_next;
  logic  second_valid_next;

  assign incoming = '{addr: mreq_addr, size: mreq_size, store: mreq_store, id: mreq_id, port: mreq_port,
                      lines: mreq_lines};

  assign push = mreq_valid & mreq_ready;
  assign pop = miss_valid & miss_ready;

  // occupancy
  always_comb begin
    head_valid_next = miss_valid;
    second_valid_next = second_valid;
    if (pop) begin
      head_valid_next = second_valid | push;
      second_valid_next = second_valid & push;
    end else if (push) begin
      head_valid_next = 1'b1;
      second_valid_next = miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      second_valid <= 1'b0;
      mreq_ready <= 1'b0;
    end else begin
      miss_valid <= head_valid_next;
      second_valid <= second_valid_next;
      mreq_ready <= !second_valid_next;
    end
  end

  // head entry drives the port and is zero while empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (pop) begin
      if (second_valid) begin
        head <= second;
      end else if (push) begin
        head <= incoming;
      end else begin
        head <= '0;
      end
    end else if (push && !miss_valid) begin
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (push && second_valid_next) begin
      second <= incoming;
    end
  end

  assign miss_addr = head.addr;
  assign miss_size = head.size;
  assign miss_store = head.store;
  assign miss_id = head.id;
  assign miss_port = head.port;
  assign miss_lines = head.lines;

endmodule
