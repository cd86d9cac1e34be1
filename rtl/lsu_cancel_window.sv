module lsu_cancel_window
  import lsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 record,
  input  logic [LINE_BITS-1:0] record_line,
  input  logic [LINE_BITS-1:0] check_line,
  output logic                 match
);

  logic [WINDOW-1:0]                 position;
  logic [WINDOW-1:0]                 entry_valid;
  logic [WINDOW-1:0][LINE_BITS-1:0]  entry_line;
  logic [WINDOW-1:0]                 entry_match;

  // one entry written every cycle, so each record lives exactly WINDOW cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= WINDOW'(1);
      entry_valid <= '0;
    end else begin
      position <= {position[WINDOW-2:0], position[WINDOW-1]};
      for (int i = 0; i < WINDOW; i++) begin
        if (position[i]) begin
          entry_valid[i] <= record;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (position[i] && record) begin
        entry_line[i] <= record_line;
      end
    end
  end

  // the record being written this cycle counts as well
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      entry_match[i] = entry_valid[i] && entry_line[i] == check_line;
    end
  end

  assign match = (|entry_match) | (record && record_line == check_line);

endmodule
