module lsu_result
  import lsu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [BANKS-1:0][PORTS-1:0]        res_valid,
  input  logic [BANKS-1:0][PORTS-1:0][63:0]  res_data,
  input  logic [BANKS-1:0][PORTS-1:0][7:0]   res_id,
  output logic [PORTS-1:0]                   ld_valid,
  output logic [PORTS-1:0][63:0]             ld_data,
  output logic [PORTS-1:0][7:0]              ld_id
);

  logic [PORTS-1:0]       any_valid;
  logic [PORTS-1:0][63:0] merged_data;
  logic [PORTS-1:0][7:0]  merged_id;

  // A bank drives id and stale bytes for a member that missed, so each bank's share is masked by its own
  // valid. The mask is local to the bank's wires, and no valid formed across the banks fans out to the data.
  always_comb begin
    any_valid = '0;
    merged_data = '0;
    merged_id = '0;
    for (int b = 0; b < BANKS; b++) begin
      any_valid = any_valid | res_valid[b];
      for (int p = 0; p < PORTS; p++) begin
        merged_data[p] = merged_data[p] | (res_data[b][p] & {64{res_valid[b][p]}});
        merged_id[p] = merged_id[p] | (res_id[b][p] & {8{res_valid[b][p]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
      ld_data <= '0;
      ld_id <= '0;
    end else begin
      ld_valid <= any_valid;
      ld_data <= merged_data;
      ld_id <= merged_id;
    end
  end

endmodule
