module lsu_release
  import lsu_pkg::*;
(
  input  logic [SLOTS-1:0]                       valid,
  input  logic [SLOTS-1:0]                       blocked,
  input  logic [SLOTS-1:0]                       store,
  input  logic [PORTS-1:0]                       port_ok,
  input  logic                                   halt,
  input  logic [SLOTS-1:0][BANKS-1:0]            banks,
  input  logic [SLOTS-1:0][BANKS-1:0]            first_bank,
  input  logic [SLOTS-1:0][SLOTS-1:0]            older,
  input  logic [SLOTS-1:0][SLOTS-1:0][2:0]       equal,
  output logic [SLOTS-1:0]                       rel,
  output logic [PORTS-1:0]                       port_rel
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

  // same row in a bank
  // Both slots have a row in the bank wherever this is read, so the bank only
  // says which of the two rows of each slot to compare. It is ready long before
  // the leaders are.
  logic [SLOTS-1:0][SLOTS-1:0][BANKS-1:0] same;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < SLOTS; j++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (first_bank[s][b] == first_bank[j][b]) begin
            same[s][j][b] = equal[s][j][0];
          end else if (first_bank[s][b]) begin
            same[s][j][b] = equal[s][j][1];
          end else begin
            same[s][j][b] = equal[s][j][2];
          end
        end
      end
    end
  end

  // Both kinds are resolved side by side and the kind is chosen last, which
  // keeps the load/store decision off the leader and merge chain.
  logic [1:0][SLOTS-1:0] picked;
  logic [1:0][PORTS-1:0] port_picked;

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
      port_picked[kind] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        picked[kind][s] = whole[s] & !(|(whole & older[s] & other_own_slots(s)));
        port_picked[kind][s % PORTS] = port_picked[kind][s % PORTS] | whole[s];
      end
    end
  end

  // A failing outcome of the cycle before stops every release. It comes from
  // registers at the far pins, so it is applied last.
  assign rel = (any_load ? picked[0] : picked[1]) & {SLOTS{!halt}};
  assign port_rel = (any_load ? port_picked[0] : port_picked[1]) & {PORTS{!halt}};

endmodule
