module lsu_fill_stage
  import lsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                fill_start,
  input  logic [SET_BITS-1:0] fill_set,
  input  logic [TAG_BITS-1:0] fill_tag,
  input  logic [1:0]          fill_way,
  input  logic [127:0]        fill_share,
  output logic                bank_fill_start,
  output logic [SET_BITS-1:0] bank_fill_set,
  output logic [TAG_BITS-1:0] bank_fill_tag,
  output logic [1:0]          bank_fill_way,
  output logic [127:0]        bank_fill_share
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fill_start <= 1'b0;
    end else begin
      bank_fill_start <= fill_start;
    end
  end

  // loaded every cycle, since the fill register holds its line from before the start until the victims are back
  always_ff @(posedge clk) begin
    bank_fill_set <= fill_set;
    bank_fill_tag <= fill_tag;
    bank_fill_way <= fill_way;
    bank_fill_share <= fill_share;
  end

endmodule
