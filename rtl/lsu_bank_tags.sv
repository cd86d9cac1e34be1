module lsu_bank_tags
  import lsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       lookup_valid,
  input  logic [SET_BITS-1:0]        lookup_set,
  input  logic [TAG_BITS-1:0]        lookup_tag,

  input  logic                       fill_read,
  input  logic                       fill_compare,
  input  logic                       fill_write,
  input  logic [SET_BITS-1:0]        fill_set,
  input  logic [TAG_BITS-1:0]        fill_tag,
  input  logic                       fill_macro,
  input  logic [63:0]                fill_word,

  output logic [3:0]                 way_hit,
  output logic [3:0][27:0]           way_field,
  output logic                       bank_ready
);

  // reset sweep
  logic [SET_BITS-1:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
      bank_ready <= 1'b0;
    end else if (!bank_ready) begin
      sweep_set <= sweep_set + 1'b1;
      if (&sweep_set) begin
        bank_ready <= 1'b1;
      end
    end
  end

  // macro m holds ways 2m and 2m + 1
  logic [SET_BITS-1:0]  address;
  logic [63:0]          write_data;
  logic [1:0][63:0]     read_data;

  assign address = !bank_ready ? sweep_set : (fill_read | fill_write) ? fill_set : lookup_set;
  assign write_data = bank_ready ? fill_word : 64'd0;

  for (genvar m = 0; m < 2; m++) begin : g_tag
    logic fill_here;
    logic write_enable;
    logic enable;

    assign fill_here = fill_write & (fill_macro == 1'(m));
    assign write_enable = !bank_ready | fill_here;
    assign enable = write_enable | fill_read | lookup_valid;

    lsu_tag_ram u_ram (
      .clk         (clk),
      .enable      (enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data[m])
    );

    assign way_field[2*m] = read_data[m][27:0];
    assign way_field[2*m+1] = read_data[m][59:32];
  end

  // compare
  logic [TAG_BITS-1:0] compare_tag;

  assign compare_tag = fill_compare ? fill_tag : lookup_tag;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = way_field[w][27] && way_field[w][26:0] == compare_tag;
    end
  end

endmodule
