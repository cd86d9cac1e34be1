module lsu_dirty
  import lsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mark,
  input  logic [SET_BITS-1:0]  mark_set,
  input  logic [3:0]           mark_way,
  input  logic                 clear,
  input  logic [SET_BITS-1:0]  clear_set,
  input  logic [1:0]           clear_way,
  input  logic [SET_BITS-1:0]  read_set,
  input  logic [1:0]           read_way,
  output logic                 read_bit
);

  localparam int SETS = 1 << SET_BITS;

  logic [SETS-1:0][3:0] dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        for (int w = 0; w < 4; w++) begin
          if (mark && mark_set == SET_BITS'(set) && mark_way[w]) begin
            dirty[set][w] <= 1'b1;
          end else if (clear && clear_set == SET_BITS'(set) && clear_way == 2'(w)) begin
            dirty[set][w] <= 1'b0;
          end
        end
      end
    end
  end

  assign read_bit = dirty[read_set][read_way];

endmodule
