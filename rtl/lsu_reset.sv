module lsu_reset
  import lsu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             presetn,
  output logic             req_rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             result_rst_n,
  output logic             fill_rst_n,
  output logic             owed_clear
);

  logic core_rst_n;

  // the pin level is synchronized as data, so the raw reset reaches the first stage only
  lsu_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_rst_n)
  );

  // The APB reset pin, also synchronized as data. A reset of both domains at once starts the miss stage's
  // count of owed fills afresh; a core reset alone keeps it.
  logic apb_rst_n;

  lsu_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_apb_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (presetn),
    .q    (apb_rst_n)
  );

  // one register per partition and strip
  always_ff @(posedge clk) begin
    req_rst_n <= core_rst_n;
    bank_rst_n <= {BANKS{core_rst_n}};
    result_rst_n <= core_rst_n;
    fill_rst_n <= core_rst_n;
    owed_clear <= !core_rst_n & !apb_rst_n;
  end

endmodule
