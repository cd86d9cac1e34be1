module lsu_lanes
  import lsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [PORTS-1:0]               released,
  input  logic [PORTS-1:0][ROW_BITS-1:0] released_row,
  input  logic [PORTS-1:0][3:0]          released_offset,
  input  logic [PORTS-1:0][1:0]          released_size,
  input  logic [PORTS-1:0]               released_store,
  input  logic [PORTS-1:0][63:0]         released_data,
  input  logic [PORTS-1:0][7:0]          released_id,
  output logic [PORTS-1:0]               port_ok,
  output logic                           halt,
  output logic                           replay_read,
  output slot_t                          replay_slot,
  output logic                           replay_load,
  output logic [31:0]                    replay_mask,
  output logic                           replay_fire,
  input  logic [BANKS*PORTS-1:0]         out_served,
  input  logic [BANKS*PORTS-1:0]         out_complete,
  input  logic [BANKS*PORTS-1:0]         out_miss,
  input  logic [BANKS*PORTS-1:0]         out_row1,
  input  logic                           fill_req,
  output logic                           fill_go,
  input  logic                           fill_done,
  input  logic [LINE_BITS-1:0]           fill_line,
  output logic                           mreq_valid,
  input  logic                           mreq_ready,
  output logic [ADDR_BITS-1:0]           mreq_addr,
  output logic [1:0]                     mreq_size,
  output logic                           mreq_store,
  output logic [7:0]                     mreq_id,
  output logic [1:0]                     mreq_port,
  output logic [1:0]                     mreq_lines,
  output logic [PORTS-1:0]               completed,
  output logic                           miss_sent
);

  localparam int INDEX_BITS = $clog2(LANE_DEPTH);
  localparam int ENTRIES = PORTS * LANE_DEPTH;
  localparam int HELD_W = 2 + INDEX_BITS;
  localparam int MISS_W = 2 + INDEX_BITS + 2;

  typedef enum logic [1:0] {
    FREE,
    FLIGHT,
    HELD
  } lane_state_t;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_DRAIN,
    FILL_WAIT,
    FILL_CLEAR
  } fill_state_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [1:0]           size;
    logic                 store;
    logic [63:0]          data;
    logic [7:0]           id;
  } entry_t;

  entry_t entry [PORTS][LANE_DEPTH];
  lane_state_t state [PORTS][LANE_DEPTH];
  logic [1:0] lines [PORTS][LANE_DEPTH];
  logic pending [PORTS][LANE_DEPTH];
  logic [INDEX_BITS-1:0] write_pointer [PORTS];

  // outcomes captured from the banks
  logic [BANKS*PORTS-1:0] served_q;
  logic [BANKS*PORTS-1:0] complete_q;
  logic [BANKS*PORTS-1:0] miss_q;
  logic [BANKS*PORTS-1:0] row1_q;
  logic fill_req_q;
  logic fill_done_q;
  logic [LINE_BITS-1:0] fill_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_q <= 1'b0;
      fill_done_q <= 1'b0;
    end else begin
      fill_req_q <= fill_req;
      fill_done_q <= fill_done;
    end
  end

  // Outcomes are captured without reset, which keeps the core reset off the
  // registers at the bank pins. The banks drive zero while in reset, and the
  // outcomes are read only through the in-flight queues, which reset empty.
  always_ff @(posedge clk) begin
    served_q <= out_served;
    complete_q <= out_complete;
    miss_q <= out_miss;
    row1_q <= out_row1;
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      fill_line_q <= fill_line;
    end
  end

  // An outcome that is not complete stops the release at the next edge. Each
  // bank's part is registered beside its own pins and the release applies it
  // last, so no input reaches the release loop unregistered.
  logic [BANKS-1:0] failing;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      failing[b] <= |(out_served[b*PORTS +: PORTS] & ~out_complete[b*PORTS +: PORTS]);
    end
  end

  assign halt = |failing;

  // outcome of each port
  logic [PORTS-1:0] served;
  logic [PORTS-1:0] whole;
  logic [PORTS-1:0] missed_row0;
  logic [PORTS-1:0] missed_row1;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      served[p] = 1'b0;
      whole[p] = 1'b1;
      missed_row0[p] = 1'b0;
      missed_row1[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        served[p] = served[p] | served_q[b*PORTS + p];
        whole[p] = whole[p] & (!served_q[b*PORTS + p] | complete_q[b*PORTS + p]);
        missed_row0[p] = missed_row0[p] | (served_q[b*PORTS + p] & miss_q[b*PORTS + p] & !row1_q[b*PORTS + p]);
        missed_row1[p] = missed_row1[p] | (served_q[b*PORTS + p] & miss_q[b*PORTS + p] & row1_q[b*PORTS + p]);
      end
    end
  end

  // in-flight order per port
  logic [PORTS-1:0] flight_valid;
  logic [PORTS-1:0] flight_replay;
  logic [INDEX_BITS-1:0] flight_index [PORTS];
  logic [PORTS-1:0] landed;
  logic [PORTS-1:0] landed_whole;
  logic [PORTS-1:0] landed_missed;
  logic [1:0] landed_lines [PORTS];
  logic replay_busy;
  logic [1:0] replay_port;
  logic [INDEX_BITS-1:0] replay_index;

  for (genvar p = 0; p < PORTS; p++) begin : g_flight
    logic push;
    logic [INDEX_BITS:0] push_data;
    logic [INDEX_BITS:0] head;
    logic unused_filled;

    assign push = released[p] | (replay_fire & (replay_port == 2'(p)));
    assign push_data = released[p] ? {1'b0, write_pointer[p]} : {1'b1, replay_index};

    lsu_queue #(
      .WIDTH (INDEX_BITS + 1),
      .DEPTH (LANE_DEPTH),
      .PUSHES(1)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (push),
      .push_data  (push_data),
      .pop        (served[p]),
      .head_valid (flight_valid[p]),
      .head       (head),
      .filled_next(unused_filled)
    );

    assign flight_replay[p] = head[INDEX_BITS];
    assign flight_index[p] = head[INDEX_BITS-1:0];
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic crosses;
      crosses = entry[p][flight_index[p]].addr[5:4] == 2'b11;
      landed[p] = served[p] & flight_valid[p];
      landed_whole[p] = landed[p] & whole[p];
      landed_missed[p] = landed[p] & !whole[p] & (missed_row0[p] | missed_row1[p]);
      landed_lines[p][0] = missed_row0[p] | (missed_row1[p] & !crosses);
      landed_lines[p][1] = missed_row1[p] & crosses;
    end
  end

  assign completed = landed_whole;

  // held entries, oldest first
  logic [PORTS-1:0] held_push;
  logic [PORTS*HELD_W-1:0] held_push_data;
  logic held_pop;
  logic held_valid;
  logic [HELD_W-1:0] held_head;
  logic held_filled_next;
  logic [1:0] held_port;
  logic [INDEX_BITS-1:0] held_index;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      held_push[p] = landed[p] & !whole[p] & !flight_replay[p];
      held_push_data[p*HELD_W +: HELD_W] = {2'(p), flight_index[p]};
    end
  end

  assign held_pop = |(landed_whole & flight_replay);

  lsu_queue #(
    .WIDTH (HELD_W),
    .DEPTH (ENTRIES),
    .PUSHES(PORTS)
  ) u_held (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (held_push),
    .push_data  (held_push_data),
    .pop        (held_pop),
    .head_valid (held_valid),
    .head       (held_head),
    .filled_next(held_filled_next)
  );

  assign held_port = held_head[HELD_W-1:INDEX_BITS];
  assign held_index = held_head[INDEX_BITS-1:0];

  // serial replay of the held head
  // The head is chosen in one cycle and read through the shared entry port in
  // the next (replay_read). Its second row and mask are formed from registers in
  // the third (replay_load), and it is released in the fourth (replay_fire).
  fill_state_t fill_state;
  fill_state_t fill_state_next;
  logic head_ready;
  logic replay_start;
  logic replay_done;
  logic replay_busy_next;
  logic [3:0] replay_offset;
  logic [1:0] replay_size;

  assign head_ready = held_valid & (state[held_port][held_index] == HELD) & (lines[held_port][held_index] == 2'b00);
  assign replay_start = head_ready & !replay_busy & (fill_state == FILL_IDLE);
  assign replay_done = |(landed & flight_replay);
  assign replay_busy_next = replay_start | (replay_busy & !replay_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_busy <= 1'b0;
      replay_read <= 1'b0;
      replay_load <= 1'b0;
      replay_fire <= 1'b0;
      replay_port <= '0;
      replay_index <= '0;
    end else begin
      replay_busy <= replay_busy_next;
      replay_read <= replay_start;
      replay_load <= replay_read;
      replay_fire <= replay_load;
      if (replay_start) begin
        replay_port <= held_port;
        replay_index <= held_index;
      end
    end
  end

  // replay requests, in the order the misses came back
  logic [PORTS-1:0] miss_push;
  logic [PORTS*MISS_W-1:0] miss_push_data;
  logic miss_take;
  logic miss_waiting;
  logic [MISS_W-1:0] miss_head;
  logic unused_miss_filled;

  // Misses wait a cycle in a register before they enter the queue, which
  // keeps the outcome decode apart from the queue's write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_push <= '0;
    end else begin
      miss_push <= landed_missed;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      miss_push_data[p*MISS_W +: MISS_W] <= {2'(p), flight_index[p], landed_lines[p]};
    end
  end

  // A request is picked from the queue a cycle before it is copied into the
  // miss port registers, so the entry read port is always addressed by registers.
  logic pick_valid;
  logic [1:0] pick_port;
  logic [INDEX_BITS-1:0] pick_index;
  logic [1:0] pick_lines;
  logic pick_load;

  // A request is copied only into an empty miss port register, so at most one
  // leaves every two cycles, and mreq_ready reaches nothing but that
  // register's clock gate.
  assign miss_take = pick_valid & !mreq_valid & !replay_read;
  assign pick_load = miss_waiting & (!pick_valid | miss_take);

  lsu_queue #(
    .WIDTH (MISS_W),
    .DEPTH (ENTRIES),
    .PUSHES(PORTS)
  ) u_miss (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (miss_push),
    .push_data  (miss_push_data),
    .pop        (pick_load),
    .head_valid (miss_waiting),
    .head       (miss_head),
    .filled_next(unused_miss_filled)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_port <= '0;
      pick_index <= '0;
      pick_lines <= '0;
    end else if (pick_load) begin
      pick_valid <= 1'b1;
      pick_port <= miss_head[MISS_W-1:MISS_W-2];
      pick_index <= miss_head[INDEX_BITS+1:2];
      pick_lines <= miss_head[1:0];
    end else if (miss_take) begin
      pick_valid <= 1'b0;
    end
  end

  // entry read port
  // The entry to read is decoded a cycle ahead into one select bit per entry:
  // the held head for a replay, else the picked replay request.
  logic [1:0] next_read_port;
  logic [INDEX_BITS-1:0] next_read_index;
  logic [PORTS*LANE_DEPTH-1:0] read_select;
  entry_t read_entry;

  always_comb begin
    if (replay_start) begin
      next_read_port = held_port;
      next_read_index = held_index;
    end else if (pick_load) begin
      next_read_port = miss_head[MISS_W-1:MISS_W-2];
      next_read_index = miss_head[INDEX_BITS+1:2];
    end else begin
      next_read_port = pick_port;
      next_read_index = pick_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int e = 0; e < LANE_DEPTH; e++) begin
          read_select[p*LANE_DEPTH + e] <= (next_read_port == 2'(p)) & (next_read_index == INDEX_BITS'(e));
        end
      end
    end
  end

  always_comb begin
    read_entry = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < LANE_DEPTH; e++) begin
        read_entry = read_entry | (entry[p][e] & {$bits(entry_t){read_select[p*LANE_DEPTH + e]}});
      end
    end
  end

  // slot 0 takes these fields at the read and the second row and mask a cycle later
  assign replay_slot.id = read_entry.id;
  assign replay_slot.port = replay_port;
  assign replay_slot.store = read_entry.store;
  assign replay_slot.data = read_entry.data;
  assign replay_slot.mask = '0;
  assign replay_slot.row1 = '0;
  assign replay_slot.row0 = read_entry.addr[ADDR_BITS-1:4];

  always_ff @(posedge clk) begin
    if (replay_read) begin
      replay_offset <= read_entry.addr[3:0];
      replay_size <= read_entry.size;
    end
  end

  assign replay_mask = access_mask(replay_offset, replay_size);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_sent <= 1'b0;
    end else begin
      miss_sent <= mreq_valid & mreq_ready;
    end
  end

  // miss port registers
  logic mreq_clk;

  lsu_clock_gate u_mreq_gate (
    .clk        (clk),
    .enable     (!rst_n | mreq_ready | miss_take),
    .test_enable(scan_en),
    .gclk       (mreq_clk)
  );

  always_ff @(posedge mreq_clk) begin
    if (!rst_n || !miss_take) begin
      mreq_valid <= 1'b0;
      mreq_addr <= '0;
      mreq_size <= '0;
      mreq_store <= 1'b0;
      mreq_id <= '0;
      mreq_port <= '0;
      mreq_lines <= '0;
    end else begin
      mreq_valid <= 1'b1;
      mreq_addr <= read_entry.addr;
      mreq_size <= read_entry.size;
      mreq_store <= read_entry.store;
      mreq_id <= read_entry.id;
      mreq_port <= pick_port;
      mreq_lines <= pick_lines;
    end
  end

  // fills
  logic flight_empty;
  logic [LINE_BITS-1:0] fill_line_before;
  logic fill_clear;
  logic [1:0] filled_lines [PORTS][LANE_DEPTH];

  assign flight_empty = !(|flight_valid);
  assign fill_line_before = fill_line_q - 1'b1;

  // The filled line is matched against every held entry in the cycle after
  // fill_done is taken and the lines are cleared in the next, which keeps the
  // line compare of all entries off the lane state. The fill window lasts one
  // cycle longer for it, so the entries that the fill completes still replay
  // before the next fill is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_clear <= 1'b0;
    end else begin
      fill_clear <= fill_done_q;
    end
  end

  // an entry whose own request is still queued waits for that request's fill
  always_ff @(posedge clk) begin
    if (fill_done_q) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int e = 0; e < LANE_DEPTH; e++) begin
          filled_lines[p][e][0] <= (state[p][e] == HELD) & !pending[p][e] & (entry[p][e].addr[ADDR_BITS-1:6] == fill_line_q);
          filled_lines[p][e][1] <= (state[p][e] == HELD) & !pending[p][e] & (entry[p][e].addr[ADDR_BITS-1:6] == fill_line_before);
        end
      end
    end
  end

  // A fill is taken only while the held head cannot replay. Waiting for every
  // held entry to be ineligible would deadlock when a cancelled entry queues
  // behind a head that is waiting for its line.
  always_comb begin
    fill_state_next = fill_state;
    case (fill_state)
      FILL_IDLE: begin
        if (fill_req_q && !replay_busy && !head_ready) begin
          fill_state_next = FILL_DRAIN;
        end
      end
      FILL_DRAIN: begin
        if (flight_empty && !replay_busy) begin
          fill_state_next = FILL_WAIT;
        end
      end
      FILL_WAIT: begin
        if (fill_done_q) begin
          fill_state_next = FILL_CLEAR;
        end
      end
      FILL_CLEAR: begin
        fill_state_next = FILL_IDLE;
      end
      default: begin
        fill_state_next = FILL_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_go <= 1'b0;
    end else begin
      fill_state <= fill_state_next;
      fill_go <= (fill_state == FILL_DRAIN) & (fill_state_next == FILL_WAIT);
    end
  end

  // lane state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        write_pointer[p] <= '0;
        for (int e = 0; e < LANE_DEPTH; e++) begin
          state[p][e] <= FREE;
          lines[p][e] <= 2'b00;
          pending[p][e] <= 1'b0;
        end
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        write_pointer[p] <= released[p] ? write_pointer[p] + 1'b1 : write_pointer[p];
        for (int e = 0; e < LANE_DEPTH; e++) begin
          if (released[p] && (write_pointer[p] == INDEX_BITS'(e))) begin
            state[p][e] <= FLIGHT;
            lines[p][e] <= 2'b00;
          end else if (replay_fire && (replay_port == 2'(p)) && (replay_index == INDEX_BITS'(e))) begin
            state[p][e] <= FLIGHT;
          end else if (landed[p] && (flight_index[p] == INDEX_BITS'(e))) begin
            if (whole[p]) begin
              state[p][e] <= FREE;
              lines[p][e] <= 2'b00;
            end else begin
              state[p][e] <= HELD;
              lines[p][e] <= landed_lines[p];
              pending[p][e] <= missed_row0[p] | missed_row1[p];
            end
          end else if (fill_clear) begin
            lines[p][e] <= lines[p][e] & ~filled_lines[p][e];
          end
          if (miss_take && (pick_port == 2'(p)) && (pick_index == INDEX_BITS'(e))) begin
            pending[p][e] <= 1'b0;
          end
        end
      end
    end
  end

  // lane entries
  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    for (genvar e = 0; e < LANE_DEPTH; e++) begin : g_entry
      logic gated_clk;
      entry_t stored;

      lsu_clock_gate u_gate (
        .clk        (clk),
        .enable     (released[p] & (write_pointer[p] == INDEX_BITS'(e))),
        .test_enable(scan_en),
        .gclk       (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= {released_row[p], released_offset[p], released_size[p], released_store[p], released_data[p], released_id[p]};
      end

      assign entry[p][e] = stored;
    end
  end

  // release permission for the next cycle
  // The entry at the write pointer and the one after it are both checked from
  // registers, and this cycle's release only picks between them.
  logic stop_next;

  assign stop_next = held_filled_next | replay_busy_next | (fill_state_next != FILL_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ok <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [INDEX_BITS-1:0] step_pointer;
        logic free_stay;
        logic free_step;
        step_pointer = write_pointer[p] + 1'b1;
        free_stay = (state[p][write_pointer[p]] == FREE) | (landed_whole[p] & (flight_index[p] == write_pointer[p]));
        free_step = (state[p][step_pointer] == FREE) | (landed_whole[p] & (flight_index[p] == step_pointer));
        port_ok[p] <= !stop_next & (released[p] ? free_step : free_stay);
      end
    end
  end

endmodule
