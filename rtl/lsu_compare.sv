module lsu_compare
  import lsu_pkg::*;
(
  input  logic [ROW_BITS-1:0] young_row0,
  input  logic [ROW_BITS-1:0] young_row1,
  input  logic [3:0]          young_offset,
  input  logic [4:0]          young_last,
  input  logic                young_store,
  input  logic [ROW_BITS-1:0] old_row0,
  input  logic [ROW_BITS-1:0] old_row1,
  input  logic [3:0]          old_offset,
  input  logic [4:0]          old_last,
  input  logic                old_store,
  output logic                conflict,
  output logic [2:0]          equal
);

  // clash on row bits 7:0 with overlapping bytes
  // The second rows agree in bits 7:0 exactly when the first rows do, so three
  // key compares cover all four pairs of rows.
  logic key00;
  logic key01;
  logic key10;

  assign key00 = young_row0[7:0] == old_row0[7:0];
  assign key01 = young_row0[7:0] == old_row1[7:0];
  assign key10 = young_row1[7:0] == old_row0[7:0];

  // The bytes of an access in one row are a range, so two masks meet when each
  // range starts before the other ends. A first row holds bytes offset to
  // min(last, 15), and a second row is used when last passes 15 and holds
  // bytes 0 to last - 16.
  logic young_second;
  logic old_second;
  logic [3:0] young_end;
  logic [3:0] old_end;
  logic meet00;
  logic meet01;
  logic meet10;
  logic meet11;
  logic clash;

  assign young_second = young_last[4];
  assign old_second = old_last[4];
  assign young_end = young_second ? 4'd15 : young_last[3:0];
  assign old_end = old_second ? 4'd15 : old_last[3:0];

  assign meet00 = (young_offset <= old_end) & (old_offset <= young_end);
  assign meet01 = old_second & (young_offset <= old_last[3:0]);
  assign meet10 = young_second & (old_offset <= young_last[3:0]);
  assign meet11 = young_second & old_second;

  assign clash = (key00 & (meet00 | meet11)) | (key01 & meet01) | (key10 & meet10);
  assign conflict = clash & (young_store | old_store);

  // equal rows
  // equal[0] compares the first rows (and so the second rows), equal[1] the
  // young first row with the old second row, and equal[2] the other way round.
  // The release picks one of them per bank.
  assign equal[0] = key00 & (young_row0[ROW_BITS-1:8] == old_row0[ROW_BITS-1:8]);
  assign equal[1] = key01 & (young_row0[ROW_BITS-1:8] == old_row1[ROW_BITS-1:8]);
  assign equal[2] = key10 & (young_row1[ROW_BITS-1:8] == old_row0[ROW_BITS-1:8]);

endmodule
