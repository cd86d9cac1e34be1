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
  input  logic [PORTS-1:0][4:0]             head_last,
  input  logic [PORTS-1:0][ROW_BITS-1:0]    head_row0_copy,
  input  logic [PORTS-1:0][BANKS-1:0]       head_banks,
  output logic [PORTS-1:0]                  pop,
  input  logic [PORTS-1:0]                  port_ok,
  input  logic                              halt,
  output logic [PORTS-1:0]                  released,
  output logic [PORTS-1:0][ROW_BITS-1:0]    released_row,
  output logic [PORTS-1:0][3:0]             released_offset,
  output logic [PORTS-1:0][1:0]             released_size,
  output logic [PORTS-1:0]                  released_store,
  output logic [PORTS-1:0][63:0]            released_data,
  output logic [PORTS-1:0][7:0]             released_id,
  input  logic                              replay_read,
  input  slot_t                             replay_slot,
  input  logic                              replay_load,
  input  logic [31:0]                       replay_mask,
  input  logic                              replay_fire,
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
  logic [4:0] last [SLOTS];
  logic [SLOTS-1:0][BANKS-1:0] banks;
  logic [SLOTS-1:0][BANKS-1:0] first_bank;
  logic [SLOTS-1:0][SLOTS-1:0][2:0] equal;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0] store;
  logic [SLOTS-1:0] rel;
  logic [PORTS-1:0] port_rel;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      store[s] = record[s].store;
      last[s] = access_last(offset[s], size[s]);
      first_bank[s] = 4'b0001 << record[s].row0[1:0];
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
    .valid     (valid),
    .blocked   (blocked),
    .store     (store),
    .port_ok   (port_ok),
    .halt      (halt),
    .banks     (banks),
    .first_bank(first_bank),
    .older     (older),
    .equal     (equal),
    .rel       (rel),
    .port_rel  (port_rel)
  );

  // heads against slots and against lower heads
  logic [SLOTS-1:0] slot_conflict [PORTS];
  logic [SLOTS-1:0][2:0] slot_equal [PORTS];
  logic [PORTS-1:0] head_conflict [PORTS];
  logic [PORTS-1:0][2:0] head_equal [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_head
    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      lsu_compare u_compare (
        .young_row0  (j < PORTS ? head[p].row0 : head_row0_copy[p]),
        .young_row1  (head[p].row1),
        .young_offset(head_offset[p]),
        .young_last  (head_last[p]),
        .young_store (head[p].store),
        .old_row0    (record[j].row0),
        .old_row1    (record[j].row1),
        .old_offset  (offset[j]),
        .old_last    (last[j]),
        .old_store   (record[j].store),
        .conflict    (slot_conflict[p][j]),
        .equal       (slot_equal[p][j])
      );
    end

    for (genvar q = 0; q < PORTS; q++) begin : g_other
      if (q < p) begin : g_lower
        lsu_compare u_compare (
          .young_row0  (head[p].row0),
          .young_row1  (head[p].row1),
          .young_offset(head_offset[p]),
          .young_last  (head_last[p]),
          .young_store (head[p].store),
          .old_row0    (head[q].row0),
          .old_row1    (head[q].row1),
          .old_offset  (head_offset[q]),
          .old_last    (head_last[q]),
          .old_store   (head[q].store),
          .conflict    (head_conflict[p][q]),
          .equal       (head_equal[p][q])
        );
      end else begin : g_not_older
        assign head_conflict[p][q] = 1'b0;
        assign head_equal[p][q] = '0;
      end
    end
  end

  // slot choice, all heads or none
  // chosen[s] marks the slot that its port's head takes if the group enters.
  logic [SLOTS-1:0] open;
  logic [SLOTS-1:0] chosen;
  logic [PORTS-1:0] room;
  logic go;
  logic [SLOTS-1:0] write;

  always_comb begin
    open = ~valid | rel;
    room = port_rel;
    for (int s = 0; s < SLOTS; s++) begin
      room[s % PORTS] = room[s % PORTS] | !valid[s];
      chosen[s] = open[s] & !(|(open & lower_own_slots(s)));
    end
    go = &(room | ~head_valid);
    for (int s = 0; s < SLOTS; s++) begin
      write[s] = go & head_valid[s % PORTS] & chosen[s];
    end
  end

  assign pop = head_valid & {PORTS{go}};

  // rows of a new slot
  // These rows are read only when their own slot is written, and then the
  // whole group enters, so each lower head takes its chosen slot.
  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] blocking_new [PORTS];
  logic [PORTS-1:0] blocked_new;

  assign kept = valid & ~rel;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      blocked_new[p] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        blocking_new[p][j] = (slot_conflict[p][j] & kept[j])
                           | (head_conflict[p][j % PORTS] & head_valid[j % PORTS] & chosen[j]);
        blocked_new[p] = blocked_new[p] | (slot_conflict[p][j] & kept[j]);
      end
      for (int q = 0; q < p; q++) begin
        blocked_new[p] = blocked_new[p] | (head_conflict[p][q] & head_valid[q]);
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
      valid <= write | kept;
      for (int s = 0; s < SLOTS; s++) begin
        if (write[s]) begin
          blocking[s] <= blocking_new[s % PORTS];
          blocked[s] <= blocked_new[s % PORTS];
        end else begin
          blocking[s] <= blocking[s] & ~rel;
          blocked[s] <= |(blocking[s] & ~rel);
        end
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

  // slots written at one edge
  // A new slot stores its compare with every record as the record was before
  // the edge, and its compare with each lower head of its group beside it.
  // together marks the pairs written at one edge, for which the release takes
  // the head compare. This keeps the group decision out of the compare
  // registers.
  logic [PAIRS-1:0] together;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      together <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int j = 0; j < s; j++) begin
          if (write[s] || write[j]) begin
            together[pair_index(s, j)] <= write[s] & write[j];
          end
        end
      end
    end
  end

  // slot records
  for (genvar s = 0; s < SLOTS; s++) begin : g_record
    logic gated_clk;
    slot_t stored;
    logic [1:0] stored_size;
    logic [3:0] stored_offset;
    logic [BANKS-1:0] stored_banks;
    logic [SLOTS-1:0][2:0] stored_equal;
    logic [PORTS-1:0][2:0] stored_head_equal;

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
      stored_equal <= slot_equal[s % PORTS];
    end

    assign record[s] = stored;
    assign size[s] = stored_size;
    assign offset[s] = stored_offset;
    assign banks[s] = stored_banks;

    // only the lower heads of its group are older than this slot's head
    for (genvar q = 0; q < PORTS; q++) begin : g_head
      if (q < s % PORTS) begin : g_lower
        always_ff @(posedge gated_clk) begin
          stored_head_equal[q] <= head_equal[s % PORTS][q];
        end
      end else begin : g_not_older
        assign stored_head_equal[q] = '0;
      end
    end

    // a slot's bits against itself are never read
    for (genvar j = 0; j < SLOTS; j++) begin : g_pair
      if (j == s) begin : g_self
        assign equal[s][j] = stored_equal[j];
      end else begin : g_other
        assign equal[s][j] = together[j < s ? pair_index(s, j) : pair_index(j, s)] ? stored_head_equal[j % PORTS]
                                                                                   : stored_equal[j];
      end
    end
  end

  // slot 0 on the bus also carries replays
  // A replay takes the entry's fields at the read and its second row and mask a
  // cycle later, and the banks capture it after the second step. Once the
  // replay is released the register takes slot 0 back from its record.
  // Outside the replay steps the register takes port 0's head whenever slot 0
  // is open, without waiting for the group decision. If the group does not
  // enter, slot 0 stays empty with slot_new[0] low, so the banks never use it.
  logic first_clk;
  logic take_head;
  slot_t bus_first;
  slot_t bus_first_kept;
  logic [BANKS-1:0] replay_banks;
  logic [ROW_BITS-1:0] replay_row1;

  lsu_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (take_head | replay_read | replay_load | replay_fire),
    .test_enable(scan_en),
    .gclk       (first_clk)
  );

  assign take_head = open[0] & head_valid[0] & !replay_read & !replay_load;
  assign replay_row1 = bus_first.row0 + 1'b1;

  always_comb begin
    bus_first_kept = record[0];
    if (replay_read) begin
      bus_first_kept = replay_slot;
    end else if (replay_load) begin
      bus_first_kept = bus_first;
      bus_first_kept.row1 = replay_row1;
      bus_first_kept.mask = replay_mask;
    end
  end

  always_ff @(posedge first_clk) begin
    bus_first <= take_head ? head[0] : bus_first_kept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_banks <= '0;
    end else if (replay_load) begin
      replay_banks <= (4'b0001 << bus_first.row0[1:0]) | ((|replay_mask[31:16]) ? (4'b0001 << replay_row1[1:0]) : 4'b0000);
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
