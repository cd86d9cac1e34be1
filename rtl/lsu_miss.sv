module lsu_miss (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        owed_clear,
  input  logic        mreq_valid,
  output logic        mreq_ready,
  input  logic [39:0] mreq_addr,
  input  logic [1:0]  mreq_size,
  input  logic        mreq_store,
  input  logic [7:0]  mreq_id,
  input  logic [1:0]  mreq_port,
  input  logic [1:0]  mreq_lines,
  input  logic        fill_taken,
  input  logic        fill_open,
  input  logic        fill_done,
  input  logic        evict_valid,
  input  logic [33:0] evict_addr,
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

  miss_t       incoming;
  miss_t       head;
  miss_t       second;
  miss_t       port_out;
  logic        head_valid;
  logic        second_valid;
  logic        push;
  logic        pop;
  logic        head_valid_next;
  logic        second_valid_next;
  logic [1:0]  unanswered;
  logic [33:0] head_line;
  logic        evict_hit;
  logic        offer;

  assign incoming = '{addr: mreq_addr, size: mreq_size, store: mreq_store, id: mreq_id, port: mreq_port,
                      lines: mreq_lines};

  assign push = mreq_valid & mreq_ready;
  assign pop = miss_valid & miss_ready;

  // occupancy
  always_comb begin
    head_valid_next = head_valid;
    second_valid_next = second_valid;
    if (pop) begin
      head_valid_next = second_valid | push;
      second_valid_next = second_valid & push;
    end else if (push) begin
      head_valid_next = 1'b1;
      second_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      mreq_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      mreq_ready <= !second_valid_next;
    end
  end

  // A request is offered only when every line of the previous one has been filled, and never while
  // the evict buffer holds one of its lines. The handler may read a line as soon as it takes the
  // request, so an older fill or an unaccepted eviction of that line could otherwise bring back stale
  // data. A request's two lines lie in neighbouring sets, so neither of its fills can replace the
  // other line. fill_done comes after the fill's victim is in the evict buffer.
  //
  // unanswered counts the fills that the handler still owes. It is kept through a core reset, since the
  // handler answers the requests it took before it, and the fills that answer them must come before the
  // next request. A fill accepted at the edge that takes the request answers it. The count also takes a
  // request and a fill at the edge where the reset takes effect, since both transfers are genuine. Only a
  // reset of both domains at once, as at power-up, clears it.
  always_ff @(posedge clk) begin
    if (owed_clear) begin
      unanswered <= '0;
    end else if (pop) begin
      unanswered <= 2'(head.lines[0]) + 2'(head.lines[1]) - 2'(fill_taken);
    end else if (fill_taken && unanswered != 0) begin
      unanswered <= unanswered - 2'd1;
    end
  end

  assign head_line = head.addr[39:6];
  assign evict_hit = evict_valid & ((evict_addr == head_line) | (evict_addr == head_line + 34'd1));
  assign offer = head_valid & !pop & (unanswered == 0) & !fill_open & !fill_done & !evict_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      port_out <= '0;
    end else if (pop) begin
      miss_valid <= 1'b0;
      port_out <= '0;
    end else if (offer && !miss_valid) begin
      miss_valid <= 1'b1;
      port_out <= head;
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
    end else if (push && !head_valid) begin
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (push && second_valid_next) begin
      second <= incoming;
    end
  end

  assign miss_addr = port_out.addr;
  assign miss_size = port_out.size;
  assign miss_store = port_out.store;
  assign miss_id = port_out.id;
  assign miss_port = port_out.port;
  assign miss_lines = port_out.lines;

endmodule
