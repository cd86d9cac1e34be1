module lsu_slots
  import lsu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [PORTS-1:0]                  head_valid,
  input  slot_t [PORTS-1:0]                 head,
  input  logic [PORTS-1:0][1:0]             head_size,
  input  logic [PORTS-1:0][3:0]             head_offset,
  input  logic [PORTS-1:0][BANKS-1:0]       head_banks,
  output logic [PORTS-1:0]                  pop,
  input  logic [PORTS-1:0]                  port_ok,
  output logic [PORTS-1:0]                  released,
  output logic [PORTS-1:0][ROW_BITS-1:0]    released_row,
  output logic [PORTS-1:0][3:0]             released_offset,
  output logic [PORTS-1:0][1:0]             released_size,
  output logic [PORTS-1:0]                  released_store,
  output logic [PORTS-1:0][63:0]            released_data,
  output logic [PORTS-1:0][7:0]             released_id,
  input  logic                              replay_load,
  input  slot_t                             replay_slot,
  input  logic                              replay_fire,
  input  logic [BANKS-1:0]                  replay_banks,
  output logic [SLOTS*SLOT_W-1:0]           slot_bus,
  output logic [SLOTS-1:0]                  slot_new,
  output logic [BANKS*SLOTS-1:0]            rel_bank,
  output logic [BANKS-1:0]                  rel_replay
);

  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // order bit of slots a > b, set when b is the older one
  function automatic int pair_index(int a, int b);
    return a * (a - 1) / 2 + b;
  endfunction

  function automatic logic [SLOTS-1:0] lower_own_slots(int slot);
    logic [SLOTS-1:0] mask;
    for (int j = 0; j < SLOTS; j++) begin
      mask[j] = (j % PORTS == slot % PORTS) && (j < slot);
    end
    return mask;
  endfunction

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] blocked;
  logic [SLOTS-1:0] blocking [SLOTS];
  logic [PAIRS-1:0] order;
  slot_t record [SLOTS];
  logic [1:0] size [SLOTS];
  logic [3:0] offset [SLOTS];
  logic [SLOTS-1:0][BANKS-1:0] banks;
  logic [SLOTS-1:0][SLOTS-1:0][BANKS-1:0] same;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0] store;
  logic [SLOTS-1:0] rel;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      store[s] = record[s].store;
      for (int j = 0; j < SLOTS; j++) begin
        if (j < s) begin
          older[s][j] = order[pair_index(s, j)];
        end else if (j > s) begin
          older[s][j] = !order[pair_index(j, s)];
        end else begin
          older[s][j] = 1'b0;
        end
      end
    end
  end

  // release loop
  lsu_release u_release (
    .valid  (valid),
    .blocked(blocked),
    .store  (store),
    .port_ok(port_ok),
    .banks  (banks),
    .older  (older),
    .same   (same),
    .rel    (rel)
  );

  // heads against slots and against lower heads
  logic [SLOTS-1:0] slot_conflict [PORTS];
  logic [SLOTS-1:0][BANKS-1:0] slot_same [PORTS];
  logic [PORTS-1:0] head_conflict [PORTS];
  logic [PORTS-1:0][BANKS-1:0] head_same [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_head
    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      lsu_compare u_compare (
        .young_row0 (head[p].row0),
        .young_row1 (head[p].row1),
        .young_mask (head[p].mask),
        .young_store(head[p].store),
        .young_banks(head_banks[p]),
        .old_row0   (record[j].row0),
        .old_row1   (record[j].row1),
        .old_mask   (record[j].mask),
        .old_store  (record[j].store),
        .old_banks  (banks[j]),
        .conflict   (slot_conflict[p][j]),
        .same_row   (slot_same[p][j])
      );
    end

    for (genvar q = 0; q < PORTS; q++) begin : g_other
      if (q < p) begin : g_lower
        lsu_compare u_compare (
          .young_row0 (head[p].row0),
          .young_row1 (head[p].row1),
          .young_mask (head[p].mask),
          .young_store(head[p].store),
          .young_banks(head_banks[p]),
          .old_row0   (head[q].row0),
          .old_row1   (head[q].row1),
          .old_mask   (head[q].mask),
          .old_store  (head[q].store),
          .old_banks  (head_banks[q]),
          .conflict   (head_conflict[p][q]),
          .same_row   (head_same[p][q])
        );
      end else begin : g_not_older
        assign head_conflict[p][q] = 1'b0;
        assign head_same[p][q] = '0;
      end
    end
  end

  // slot choice, all heads or none
  logic [SLOTS-1:0] open;
  logic [PORTS-1:0] room;
  logic go;
  logic [SLOTS-1:0] write;

  always_comb begin
    open = ~valid | rel;
    room = '0;
    for (int s = 0; s < SLOTS; s++) begin
      room[s % PORTS] = room[s % PORTS] | open[s];
    end
    go = &(room | ~head_valid);
    for (int s = 0; s < SLOTS; s++) begin
      write[s] = go & head_valid[s % PORTS] & open[s] & !(|(open & lower_own_slots(s)));
    end
  end

  assign pop = head_valid & {PORTS{go}};

  // rows of a new slot
  logic [SLOTS-1:0] blocking_new [SLOTS];
  logic [SLOTS-1:0][BANKS-1:0] same_new [SLOTS];
  logic [SLOTS-1:0] blocking_next [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (j == s) begin
          blocking_new[s][j] = 1'b0;
          same_new[s][j] = '0;
        end else begin
          blocking_new[s][j] = (slot_conflict[s % PORTS][j] & valid[j] & !rel[j])
                             | (head_conflict[s % PORTS][j % PORTS] & write[j]);
          if (write[j] && (j % PORTS < s % PORTS)) begin
            same_new[s][j] = head_same[s % PORTS][j % PORTS];
          end else begin
            same_new[s][j] = slot_same[s % PORTS][j];
          end
        end
      end
      if (write[s]) begin
        blocking_next[s] = blocking_new[s];
      end else begin
        blocking_next[s] = blocking[s] & ~rel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      blocked <= '0;
      order <= '0;
      slot_new <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        blocking[s] <= '0;
      end
    end else begin
      valid <= write | (valid & ~rel);
      for (int s = 0; s < SLOTS; s++) begin
        blocking[s] <= blocking_next[s];
        blocked[s] <= |blocking_next[s];
        for (int j = 0; j < s; j++) begin
          if (write[s] || write[j]) begin
            order[pair_index(s, j)] <= write[s] & (!write[j] || (j % PORTS < s % PORTS));
          end
        end
      end
      slot_new <= write;
      slot_new[0] <= write[0] | replay_load | replay_fire;
    end
  end

  // slot records
  for (genvar s = 0; s < SLOTS; s++) begin : g_record
    logic gated_clk;
    slot_t stored;
    logic [1:0] stored_size;
    logic [3:0] stored_offset;
    logic [BANKS-1:0] stored_banks;
    logic [SLOTS-1:0][BANKS-1:0] stored_same;

    lsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write[s]),
      .test_enable(scan_en),
      .gclk       (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= head[s % PORTS];
      stored_size <= head_size[s % PORTS];
      stored_offset <= head_offset[s % PORTS];
      stored_banks <= head_banks[s % PORTS];
      stored_same <= same_new[s];
    end

    assign record[s] = stored;
    assign size[s] = stored_size;
    assign offset[s] = stored_offset;
    assign banks[s] = stored_banks;
    assign same[s] = stored_same;
  end

  // slot 0 on the bus also carries replays
  logic first_clk;
  slot_t bus_first;

  lsu_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (write[0] | replay_load | replay_fire),
    .test_enable(scan_en),
    .gclk       (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (replay_load) begin
      bus_first <= replay_slot;
    end else if (write[0]) begin
      bus_first <= head[0];
    end else begin
      bus_first <= record[0];
    end
  end

  always_comb begin
    slot_bus[SLOT_W-1:0] = bus_first;
    for (int s = 1; s < SLOTS; s++) begin
      slot_bus[s*SLOT_W +: SLOT_W] = record[s];
    end
  end

  // release registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_bank <= '0;
      rel_replay <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SLOTS; s++) begin
          rel_bank[b*SLOTS + s] <= rel[s] & banks[s][b];
        end
        rel_bank[b*SLOTS] <= (rel[0] & banks[0][b]) | (replay_fire & replay_banks[b]);
        rel_replay[b] <= replay_fire & replay_banks[b];
      end
    end
  end

  // released access of each port, for its lane
  always_comb begin
    released = '0;
    released_row = '0;
    released_offset = '0;
    released_size = '0;
    released_store = '0;
    released_data = '0;
    released_id = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (rel[s]) begin
        released[s % PORTS] = 1'b1;
        released_row[s % PORTS] = released_row[s % PORTS] | record[s].row0;
        released_offset[s % PORTS] = released_offset[s % PORTS] | offset[s];
        released_size[s % PORTS] = released_size[s % PORTS] | size[s];
        released_store[s % PORTS] = released_store[s % PORTS] | record[s].store;
        released_data[s % PORTS] = released_data[s % PORTS] | record[s].data;
        released_id[s % PORTS] = released_id[s % PORTS] | record[s].id;
      end
    end
  end

endmodule
