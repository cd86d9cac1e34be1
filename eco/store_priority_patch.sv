// ECO A on the routed request partition: the store wait count's next state and the release loop's
// store-turn term. Its inputs are the QN outputs of the partition's scan flops, so every state input
// is inverted.
module store_priority_patch (
  input  logic       rst_n,
  input  logic [7:0] valid_n,
  input  logic [7:0] blocked_n,
  input  logic [7:0] store_n,
  input  logic [3:0] port_ok_n,
  input  logic [3:0] store_wait_n,
  input  logic       store_turn_n,
  output logic [3:0] store_wait_d,
  output logic       store_turn_d,
  output logic [7:0] blocked_turn_n
);

  logic [7:0] ready;
  logic any_load;
  logic any_store;
  logic store_passed;
  logic [3:0] store_wait;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ready[s] = !valid_n[s] & blocked_n[s] & !port_ok_n[s % 4];
    end
  end

  assign any_load = |(ready & store_n);
  assign any_store = |(ready & ~store_n);
  assign store_passed = any_load & any_store & store_turn_n;
  assign store_wait = ~store_wait_n;
  assign store_wait_d = (rst_n & store_passed) ? store_wait + 4'd1 : 4'd0;
  assign store_turn_d = rst_n & store_passed & (store_wait == 4'd15);

  // In a store turn every load slot reads as blocked.
  assign blocked_turn_n = blocked_n & (~store_n | {8{store_turn_n}});

endmodule
