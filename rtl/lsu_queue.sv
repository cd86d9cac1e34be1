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
  localparam int PUSH_BITS = $clog2(PUSHES + 1);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] count;
  logic [PUSH_BITS-1:0] earlier [PUSHES];
  logic [PUSH_BITS-1:0] pushed;
  logic taken;

  // pushes land in order from the write pointer
  always_comb begin
    pushed = '0;
    for (int k = 0; k < PUSHES; k++) begin
      earlier[k] = pushed;
      pushed = pushed + PUSH_BITS'(push[k]);
    end
  end

  assign head_valid = count != '0;
  assign head = storage[read_pointer];
  assign taken = pop & head_valid;
  assign filled_next = (|push) | (count > 1) | (head_valid & !pop);

  // Pushes and pops arrive late, so the sums are formed from registers alone
  // and the late inputs only pick one of them.
  logic [POINTER_BITS:0] count_up [PUSHES + 1];
  logic [POINTER_BITS:0] count_down [PUSHES + 1];
  logic [POINTER_BITS-1:0] write_up [PUSHES + 1];
  logic [POINTER_BITS:0] count_next;
  logic [POINTER_BITS-1:0] write_next;

  always_comb begin
    for (int k = 0; k <= PUSHES; k++) begin
      count_up[k] = count + (POINTER_BITS + 1)'(k);
      count_down[k] = count + (POINTER_BITS + 1)'(k) - 1'b1;
      write_up[k] = write_pointer + POINTER_BITS'(k);
    end
  end

  assign count_next = taken ? count_down[pushed] : count_up[pushed];
  assign write_next = write_up[pushed];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= taken ? read_pointer + 1'b1 : read_pointer;
      write_pointer <= write_next;
      count <= count_next;
    end
  end

  // Each place knows its distance from the write pointer before the pushes
  // come, and a push lands there when that many earlier pushes are seen.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [POINTER_BITS-1:0] distance;
      distance = POINTER_BITS'(i) - write_pointer;
      for (int k = 0; k < PUSHES; k++) begin
        if (push[k] && (distance == POINTER_BITS'(earlier[k]))) begin
          storage[i] <= push_data[k*WIDTH +: WIDTH];
        end
      end
    end
  end

endmodule
