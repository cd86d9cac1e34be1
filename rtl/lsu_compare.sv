module lsu_compare
  import lsu_pkg::*;
(
  input  logic [ROW_BITS-1:0] young_row0,
  input  logic [ROW_BITS-1:0] young_row1,
  input  logic [31:0]         young_mask,
  input  logic                young_store,
  input  logic [BANKS-1:0]    young_banks,
  input  logic [ROW_BITS-1:0] old_row0,
  input  logic [ROW_BITS-1:0] old_row1,
  input  logic [31:0]         old_mask,
  input  logic                old_store,
  input  logic [BANKS-1:0]    old_banks,
  output logic                conflict,
  output logic [BANKS-1:0]    same_row
);

  // clash on row bits 7:0 with overlapping bytes
  logic key00;
  logic key01;
  logic key10;
  logic key11;
  logic clash;

  assign key00 = young_row0[7:0] == old_row0[7:0];
  assign key01 = young_row0[7:0] == old_row1[7:0];
  assign key10 = young_row1[7:0] == old_row0[7:0];
  assign key11 = young_row1[7:0] == old_row1[7:0];

  assign clash = (key00 & (|(young_mask[15:0] & old_mask[15:0])))
               | (key01 & (|(young_mask[15:0] & old_mask[31:16])))
               | (key10 & (|(young_mask[31:16] & old_mask[15:0])))
               | (key11 & (|(young_mask[31:16] & old_mask[31:16])));
  assign conflict = clash & (young_store | old_store);

  // equal rows per bank
  // Two rows meet in one bank only when their bits 1:0 agree, so three row
  // compares cover all four pairs (row1 equals row1 exactly when row0 equals row0).
  logic row00;
  logic row01;
  logic row10;

  assign row00 = key00 & (young_row0[ROW_BITS-1:8] == old_row0[ROW_BITS-1:8]);
  assign row01 = key01 & (young_row0[ROW_BITS-1:8] == old_row1[ROW_BITS-1:8]);
  assign row10 = key10 & (young_row1[ROW_BITS-1:8] == old_row0[ROW_BITS-1:8]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic young_first;
      logic old_first;
      young_first = young_row0[1:0] == 2'(b);
      old_first = old_row0[1:0] == 2'(b);
      if (young_first == old_first) begin
        same_row[b] = young_banks[b] & old_banks[b] & row00;
      end else if (young_first) begin
        same_row[b] = young_banks[b] & old_banks[b] & row01;
      end else begin
        same_row[b] = young_banks[b] & old_banks[b] & row10;
      end
    end
  end

endmodule
