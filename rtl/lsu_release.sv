module lsu_release
  import lsu_pkg::*;
(
  input  logic [SLOTS-1:0]                       valid,
  input  logic [SLOTS-1:0]                       blocked,
  input  logic [SLOTS-1:0]                       store,
  input  logic [PORTS-1:0]                       port_ok,
  input  logic [SLOTS-1:0][BANKS-1:0]            banks,
  input  logic [SLOTS-1:0][SLOTS-1:0]            older,
  input  logic [SLOTS-1:0][SLOTS-1:0][BANKS-1:0] same,
  output logic [SLOTS-1:0]                       rel
);

  function automatic logic [SLOTS-1:0] other_own_slots(int slot);
    logic [SLOTS-1:0] mask;
    for (int j = 0; j < SLOTS; j++) begin
      mask[j] = (j % PORTS == slot % PORTS) && (j != slot);
    end
    return mask;
  endfunction

  logic [SLOTS-1:0] ready;
  logic any_load;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready[s] = valid[s] & !blocked[s] & port_ok[s % PORTS];
    end
  end

  assign any_load = |(ready & ~store);

  // Both kinds are resolved side by side and the kind is chosen last, which
  // keeps the load/store decision off the leader and merge chain.
  logic [1:0][SLOTS-1:0] picked;

  for (genvar kind = 0; kind < 2; kind++) begin : g_kind
    logic [SLOTS-1:0] candidate;
    logic [BANKS-1:0][SLOTS-1:0] in_bank;
    logic [BANKS-1:0][SLOTS-1:0] leader;
    logic [SLOTS-1:0][BANKS-1:0] granted;
    logic [SLOTS-1:0] whole;

    assign candidate = ready & (kind == 1 ? store : ~store);

    // per-bank leader and merge
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SLOTS; s++) begin
          in_bank[b][s] = candidate[s] & banks[s][b];
        end
        for (int s = 0; s < SLOTS; s++) begin
          leader[b][s] = in_bank[b][s] & !(|(in_bank[b] & older[s]));
        end
        for (int s = 0; s < SLOTS; s++) begin
          logic joined;
          joined = leader[b][s];
          for (int j = 0; j < SLOTS; j++) begin
            joined = joined | (leader[b][j] & same[s][j][b]);
          end
          granted[s][b] = in_bank[b][s] & joined;
        end
      end
    end

    // all rows granted, then oldest of each port
    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        whole[s] = candidate[s] & (&(~banks[s] | granted[s]));
      end
      for (int s = 0; s < SLOTS; s++) begin
        picked[kind][s] = whole[s] & !(|(whole & older[s] & other_own_slots(s)));
      end
    end
  end

  assign rel = any_load ? picked[0] : picked[1];

endmodule
