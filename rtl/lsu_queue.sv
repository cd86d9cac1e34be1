module lsu_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32,
  parameter int PUSHES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PUSHES-1:0]       push,
  input  logic [PUSHES*WIDTH-1:0] push_data,
  input  logic                    pop,
  output logic                    head_valid,
  output logic [WIDTH-1:0]        head,
  output logic                    filled_next
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] count_next;
  logic [POINTER_BITS:0] pushed;
  logic [POINTER_BITS-1:0] place [PUSHES];
  logic taken;

  // pushes land in order from the write pointer
  always_comb begin
    pushed = '0;
    for (int k = 0; k < PUSHES; k++) begin
      place[k] = write_pointer + pushed[POINTER_BITS-1:0];
      pushed = pushed + {{POINTER_BITS{1'b0}}, push[k]};
    end
  end

  assign head_valid = count != '0;
  assign head = storage[read_pointer];
  assign taken = pop & head_valid;
  assign count_next = count + pushed - {{POINTER_BITS{1'b0}}, taken};
  assign filled_next = count_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + {{(POINTER_BITS-1){1'b0}}, taken};
      write_pointer <= write_pointer + pushed[POINTER_BITS-1:0];
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int k = 0; k < PUSHES; k++) begin
        if (push[k] && (place[k] == POINTER_BITS'(i))) begin
          storage[i] <= push_data[k*WIDTH +: WIDTH];
        end
      end
    end
  end

endmodule
