module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // every word and the read port start at all ones, so the blocks below are plain always blocks,
  // which may share a variable with this one
  initial begin
    memory = '{default: '1};
    rd_out = '1;
  end

  // the output holds its last read during a write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
