module lsu_bank_fill
  import lsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 fill_start,
  input  logic [SET_BITS-1:0]  fill_set,
  input  logic [TAG_BITS-1:0]  fill_tag,
  input  logic [1:0]           fill_way,
  input  logic [127:0]         fill_share,

  input  logic [3:0]           way_hit,
  input  logic [3:0][27:0]     way_field,
  input  logic [127:0]         row_data,
  input  logic                 victim_dirty,

  output logic                 reading,
  output logic                 comparing,
  output logic                 writing,
  output logic [SET_BITS-1:0]  target_set,
  output logic [TAG_BITS-1:0]  target_tag,
  output logic [1:0]           target_way,
  output logic [127:0]         target_share,
  output logic [63:0]          tag_word,

  output logic                 vic_valid,
  output logic                 vic_present,
  output logic                 vic_line_valid,
  output logic [TAG_BITS-1:0]  vic_tag,
  output logic                 vic_dirty,
  output logic [127:0]         vic_share
);

  // capture
  always_ff @(posedge clk) begin
    if (fill_start) begin
      target_set <= fill_set;
      target_tag <= fill_tag;
      target_way <= fill_way;
      target_share <= fill_share;
    end
  end

  // read, compare, write
  logic        present;
  logic [27:0] victim;
  logic [27:0] partner;

  assign present = |way_hit;
  assign victim = way_field[target_way];
  assign partner = way_field[target_way ^ 2'b01];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      comparing <= 1'b0;
      writing <= 1'b0;
    end else begin
      reading <= fill_start;
      comparing <= reading;
      writing <= comparing & !present;
    end
  end

  // the dirty bit is read with the macros, a cycle ahead of the report
  logic victim_dirty_q;

  always_ff @(posedge clk) begin
    if (reading) begin
      victim_dirty_q <= victim_dirty;
    end
  end

  // the other way of the tag word is written back unchanged
  logic [27:0] kept;

  always_ff @(posedge clk) begin
    if (comparing) begin
      kept <= partner;
    end
  end

  assign tag_word = target_way[0] ? {4'd0, 1'b1, target_tag, 4'd0, kept} : {4'd0, kept, 4'd0, 1'b1, target_tag};

  // victim report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_valid <= 1'b0;
      vic_present <= 1'b0;
      vic_line_valid <= 1'b0;
      vic_tag <= '0;
      vic_dirty <= 1'b0;
      vic_share <= '0;
    end else begin
      vic_valid <= comparing;
      vic_present <= comparing & present;
      vic_line_valid <= comparing & victim[27];
      vic_tag <= comparing ? victim[TAG_BITS-1:0] : '0;
      vic_dirty <= comparing & victim_dirty_q;
      vic_share <= comparing ? row_data : '0;
    end
  end

endmodule
