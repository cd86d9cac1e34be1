module lsu_byte_extract (
  input  logic [127:0] row_data,
  input  logic [15:0]  mask,
  input  logic [2:0]   offset,
  output logic [63:0]  result
);

  logic [63:0] gathered;

  // lanes j and j + 8 are never both under the mask of one access
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      gathered[j*8 +: 8] = ({8{mask[j]}} & row_data[j*8 +: 8]) | ({8{mask[j+8]}} & row_data[(j+8)*8 +: 8]);
    end
  end

  assign result = lsu_pkg::rotate_right_bytes(gathered, offset);

endmodule
