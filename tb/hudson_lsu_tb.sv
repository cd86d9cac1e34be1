`timescale 1ns/1ps

module hudson_lsu_tb;

  import lsu_reference::*;

  localparam int CHAINS = 104;
  localparam int SWEEP_CYCLES = 128;
  localparam int SWEEP_LIMIT = 140;
  localparam int HIT_LATENCY = 8;
  localparam int LANE_ENTRIES = 8;
  localparam int BANKS = 4;
  localparam int SWEEP_GROUPS = 6;
  localparam int LATENCY_LIMIT = 11;
  localparam int WINDOW_CYCLES = 1000;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int EVICT_HOLD_CYCLES = 200;
  localparam int STREAM_LOADS = 2400;
  localparam int STREAM_CYCLES = 2000;
  localparam int FILL_RESULT_BOUND = 300;
  localparam int OWED_GAP_CYCLES = 6;
  localparam int OWED_WAIT_CYCLES = 60;
  localparam realtime PCLK_PERIOD = 10.0;

  // A reset at the pin reaches the outputs through synchronizers, so outputs are judged from the edge where it
  // takes effect. At power-up they are judged a few cycles later, since a four-state simulator may count the
  // clock's first step from X to 0 as an edge.
  localparam int CORE_RESET_EDGE = 4;
  localparam int CORE_RESET_GRACE = 8;
  localparam int APB_RESET_GRACE = 4;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ACCESSES = 12'h008;
  localparam logic [11:0] MISSES = 12'h00C;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [159:0] req_addr;
  logic [7:0] req_size;
  logic [3:0] req_store;
  logic [255:0] req_wdata;
  logic [31:0] req_id;

  logic [3:0] ld_valid;
  logic [255:0] ld_data;
  logic [31:0] ld_id;

  logic miss_valid;
  logic miss_ready;
  logic [39:0] miss_addr;
  logic [1:0] miss_size;
  logic miss_store;
  logic [7:0] miss_id;
  logic [1:0] miss_port;
  logic [1:0] miss_lines;

  logic fill_valid;
  logic fill_ready;
  logic [39:6] fill_addr;
  logic [1:0] fill_way;
  logic [511:0] fill_data;

  logic evict_valid;
  logic evict_ready;
  logic [39:6] evict_addr;
  logic [511:0] evict_data;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  hudson_lsu dut (.*);

  // clocks
  real period_ns;
  realtime clk_high;
  realtime clk_low;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk_high = real'($rtoi(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;
    clk = 1'b0;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #(PCLK_PERIOD / 2) pclk = ~pclk;
    end
  end

  // bench state
  typedef struct {
    address_t    address;
    logic [1:0]  size;
    logic        store;
    logic [63:0] data;
    int          expect_latency;
    logic        measured;
    int          bound;
  } request_t;

  typedef struct {
    line_t        line;
    logic [1:0]   way;
    logic         early;
    logic [511:0] data;
    logic [41:0]  request;
  } fill_t;

  typedef enum int {CORE_RUN, CORE_GRACE, CORE_HELD, CORE_SWEEP} core_state_t;

  bit started = 1'b0;
  logic trace;
  longint cycle;
  int errors;
  string test_name;
  int seed;
  scoreboard board;

  core_state_t core_state;
  logic initial_reset;
  int low_cycles;
  int both_low_cycles;
  int since_release;
  int fill_ready_wait;
  longint first_ready_edge;
  int sweep_length;

  request_t port_queue [PORTS][$];
  request_t current [PORTS];
  logic [7:0] current_id [PORTS];
  logic presenting [PORTS];
  logic [7:0] next_id [PORTS];
  longint last_accept_edge [PORTS];
  logic first_cycle_accepted [PORTS];
  longint accepted_total;
  int valid_percent;
  logic idle_junk;
  int expect_latency [PORTS][logic [7:0]];
  logic measured [PORTS][logic [7:0]];
  int latency_bound [PORTS][logic [7:0]];
  int max_latency;
  int measured_loads;
  longint last_result_edge [PORTS];
  longint returned_at [PORTS][logic [7:0]];

  int miss_ready_percent;
  int miss_take_limit;
  logic miss_waiting;
  logic [54:0] miss_saved;
  longint misses_seen;
  longint misses_since_reset;
  longint last_miss_edge;
  logic miss_previous;
  logic miss_taken_previous;
  line_t owed_lines [$];
  logic [41:0] owed_owners [$];
  logic owed_finishing;
  logic [41:0] owed_request;
  longint owed_done_edge;
  longint owed_gap_shortest;
  logic evict_clash_reported;
  logic early_read;
  logic reverse_lines;

  int evict_ready_percent;
  logic evict_waiting;
  logic [545:0] evict_saved;
  longint evictions_seen;
  int evicted_lines [line_t];
  logic [1:0] expected_lines [address_t];
  logic [41:0] miss_trace [$];
  int potential_victims [line_t];

  fill_t fill_queue [$];
  fill_t fill_current;
  logic fill_presenting;
  logic fill_outstanding;
  logic fill_installed;
  longint fill_accept_edge;
  longint fill_accept_evictions;
  logic fill_accept_evict_busy;
  int fills_allowed;
  int fill_delay_max;
  int fill_delay_left;
  int fill_lateness;
  longint offered_at [line_t];
  logic offered_evict_busy [line_t];
  longint fills_accepted;
  longint redundant_fills;
  int way_hint [line_t];
  logic [33:0] shadow_line [SETS][WAYS];
  logic shadow_valid [SETS][WAYS];
  longint present_since [line_t];
  logic stored_lines [line_t];
  longint activity_edge;

  logic apb_checking;
  int apb_low_cycles;

  real lowest_rate;
  logic rate_measured;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 8) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic init_state();
    board = new();
    cycle = 0;
    errors = 0;
    core_state = CORE_GRACE;
    initial_reset = 1'b1;
    low_cycles = 0;
    both_low_cycles = 0;
    since_release = 0;
    fill_ready_wait = 0;
    first_ready_edge = 0;
    sweep_length = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      presenting[p] = 1'b0;
      next_id[p] = 8'(p * 64);
      last_accept_edge[p] = 0;
      last_result_edge[p] = 0;
      first_cycle_accepted[p] = 1'b0;
      expect_latency[p].delete();
      measured[p].delete();
      latency_bound[p].delete();
    end
    accepted_total = 0;
    valid_percent = 100;
    idle_junk = 1'b0;
    max_latency = 0;
    measured_loads = 0;
    miss_ready_percent = 100;
    miss_take_limit = -1;
    miss_waiting = 1'b0;
    misses_seen = 0;
    misses_since_reset = 0;
    last_miss_edge = -1;
    miss_previous = 1'b0;
    miss_taken_previous = 1'b0;
    owed_lines.delete();
    owed_owners.delete();
    owed_finishing = 1'b0;
    owed_request = '0;
    owed_done_edge = -1;
    owed_gap_shortest = -1;
    evict_clash_reported = 1'b0;
    early_read = 1'b0;
    reverse_lines = 1'b0;
    evict_ready_percent = 100;
    evict_waiting = 1'b0;
    evictions_seen = 0;
    fill_queue.delete();
    fill_presenting = 1'b0;
    fill_outstanding = 1'b0;
    fill_installed = 1'b0;
    fill_accept_edge = 0;
    fills_allowed = -1;
    fill_delay_max = 0;
    fill_delay_left = 0;
    fill_lateness = 0;
    offered_at.delete();
    offered_evict_busy.delete();
    fills_accepted = 0;
    redundant_fills = 0;
    fill_accept_evictions = 0;
    fill_accept_evict_busy = 1'b0;
    clear_shadow();
    activity_edge = 0;
    apb_checking = 1'b0;
    apb_low_cycles = 0;
    lowest_rate = 4.0;
    rate_measured = 1'b0;

    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = '0;
    req_addr = '0;
    req_size = '0;
    req_store = '0;
    req_wdata = '0;
    req_id = '0;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_way = '0;
    fill_data = '0;
    evict_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  function automatic void clear_shadow();
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        shadow_line[s][w] = '0;
        shadow_valid[s][w] = 1'b0;
      end
    end
    present_since.delete();
    potential_victims.delete();
    stored_lines.delete();
    evicted_lines.delete();
  endfunction

  function automatic int way_of(line_t line);
    for (int w = 0; w < WAYS; w++) begin
      if (shadow_valid[set_of_line(line)][w] && shadow_line[set_of_line(line)][w] == line) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // core reset
  // The handler still owes the fills of requests taken before the reset, and sends each with the data it
  // read when it took the request, since its memory may change before the block accepts them.
  function automatic void discard_core_state();
    board.core_reset();
    clear_shadow();
    if (fill_presenting) begin
      fill_queue.push_front(fill_current);
      if (fills_allowed >= 0) begin
        fills_allowed++;
      end
    end
    foreach (fill_queue[k]) begin
      fill_queue[k].early = 1'b1;
    end
    if (trace) begin
      $display("%0d core reset, %0d fills owed", cycle, owed_lines.size());
    end
    fill_presenting = 1'b0;
    fill_outstanding = 1'b0;
    miss_waiting = 1'b0;
    evict_waiting = 1'b0;
    misses_since_reset = 0;
    owed_finishing = 1'b0;
    owed_done_edge = -1;
    for (int p = 0; p < PORTS; p++) begin
      expect_latency[p].delete();
      measured[p].delete();
      latency_bound[p].delete();
    end
  endfunction

  // a reset of both domains at once clears the block's record of owed fills, so the handler forgets them
  function automatic void drop_owed_fills();
    fill_queue.delete();
    fill_presenting = 1'b0;
    owed_lines.delete();
    owed_owners.delete();
  endfunction

  // transfers up to and including the edge where the reset takes effect are genuine
  function automatic void track_core_reset();
    if (!rst_n && !presetn) begin
      both_low_cycles++;
    end else begin
      both_low_cycles = 0;
    end

    if (!rst_n) begin
      low_cycles++;
      since_release = 0;
      if (core_state != CORE_HELD && low_cycles < CORE_RESET_EDGE) begin
        core_state = CORE_GRACE;
      end else begin
        if (core_state != CORE_HELD) begin
          discard_core_state();
          for (int p = 0; p < PORTS; p++) begin
            first_cycle_accepted[p] = 1'b0;
          end
        end
        core_state = CORE_HELD;
      end
      if (low_cycles >= CORE_RESET_GRACE) begin
        initial_reset = 1'b0;
      end
    end else begin
      low_cycles = 0;
      if (core_state == CORE_GRACE) begin
        core_state = CORE_RUN;
      end
      if (core_state == CORE_HELD) begin
        core_state = CORE_SWEEP;
        initial_reset = 1'b0;
      end
    end

    if (both_low_cycles == CORE_RESET_EDGE) begin
      drop_owed_fills();
    end

    if ((core_state == CORE_HELD && !initial_reset) || core_state == CORE_SWEEP) begin
      if (ld_valid != 4'd0 || miss_valid || evict_valid) begin
        fail($sformatf("valid output in core reset or tag sweep: ld_valid %b miss_valid %b evict_valid %b",
                       ld_valid, miss_valid, evict_valid));
      end
    end

    if (core_state == CORE_HELD && !initial_reset) begin
      if (req_ready != 4'd0 || fill_ready) begin
        fail($sformatf("req_ready %b fill_ready %b while rst_n is low", req_ready, fill_ready));
      end
    end

    if (core_state == CORE_SWEEP) begin
      since_release++;
      if (req_ready != 4'd0) begin
        if (since_release <= SWEEP_CYCLES || since_release > SWEEP_LIMIT) begin
          fail($sformatf("req_ready rose %0d cycles after rst_n, the tag sweep takes %0d", since_release, SWEEP_CYCLES));
        end
        if (req_ready != 4'hf) begin
          fail($sformatf("req_ready %b after the tag sweep, every port is empty", req_ready));
        end
        sweep_length = since_release;
        first_ready_edge = cycle + 1;
        fill_ready_wait = 8;
        core_state = CORE_RUN;
      end else if (since_release > SWEEP_LIMIT) begin
        fail("req_ready never rose after rst_n");
        since_release = 0;
      end
      if (fill_ready && since_release <= SWEEP_CYCLES) begin
        fail($sformatf("fill_ready rose %0d cycles after rst_n, during the tag sweep", since_release));
      end
    end

    if (core_state == CORE_RUN && fill_ready_wait > 0) begin
      if (fill_ready) begin
        fill_ready_wait = 0;
      end else begin
        fill_ready_wait--;
        if (fill_ready_wait == 0) begin
          fail("fill_ready still low 8 cycles after req_ready rose");
        end
      end
    end
  endfunction

  // load results
  function automatic void watch_results();
    access_t access;
    string message;
    logic [7:0] id;
    logic [63:0] data;
    int latency;
    for (int p = 0; p < PORTS; p++) begin
      id = ld_id[8*p +: 8];
      data = ld_data[64*p +: 64];
      if (initial_reset) begin
        continue;
      end
      if (!ld_valid[p]) begin
        if (id != 8'd0 || data != 64'd0) begin
          fail($sformatf("ld_data[%0d] %016h ld_id[%0d] %02h while ld_valid is low", p, data, p, id));
        end
      end else if (core_state == CORE_RUN || core_state == CORE_GRACE) begin
        activity_edge = cycle;
        last_result_edge[p] = cycle + 1;
        returned_at[p][id] = cycle + 1;
        message = board.result(p, id, data, cycle + 1, access);
        if (trace) begin
          $display("%0d result port %0d id %02h data %016h", cycle + 1, p, id, data);
        end
        if (message != "") begin
          fail(message);
        end
        latency = access.latency;
        if (expect_latency[p].exists(id)) begin
          if (expect_latency[p][id] != 0 && latency != expect_latency[p][id]) begin
            fail($sformatf("load port %0d id %02h addr %010h: latency %0d, expected %0d",
                           p, id, access.address, latency, expect_latency[p][id]));
          end
          if (measured[p][id]) begin
            measured_loads++;
            if (latency > max_latency) begin
              max_latency = latency;
            end
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("load port %0d id %02h: latency %0d over the limit of %0d",
                             p, id, latency, LATENCY_LIMIT));
            end
          end
          expect_latency[p].delete(id);
          measured[p].delete(id);
        end
        if (latency_bound[p].exists(id)) begin
          latency_bound[p].delete(id);
        end
      end
    end
  endfunction

  // a load still outstanding past its bound fails once, and runs ahead of the results so that a load
  // returning one cycle late fails here as well
  function automatic void check_overdue();
    logic [7:0] id;
    logic [7:0] overdue [$];
    for (int p = 0; p < PORTS; p++) begin
      overdue.delete();
      if (latency_bound[p].first(id)) begin
        do begin
          if (board.load_outstanding(p, id) && cycle + 1 - board.loads[p][id].accepted > latency_bound[p][id]) begin
            fail($sformatf("load port %0d id %02h addr %010h has not returned %0d cycles after it was accepted",
                           p, id, board.loads[p][id].address, latency_bound[p][id]));
            overdue.push_back(id);
          end
        end while (latency_bound[p].next(id));
      end
      foreach (overdue[k]) begin
        latency_bound[p].delete(overdue[k]);
      end
    end
  endfunction

  // miss port, answered by the bench's miss handler
  function automatic void handle_miss();
    access_t access;
    line_t line;
    if (!board.find_recent(miss_port, miss_id, miss_addr, miss_size, miss_store, access)) begin
      fail($sformatf("replay request port %0d id %02h addr %010h size %0d store %b names no access of that port",
                     miss_port, miss_id, miss_addr, miss_size, miss_store));
      return;
    end
    if (miss_lines == 2'b00) begin
      fail("replay request names no line");
    end
    if (miss_lines[1] && !crosses_line(access.address, access.size)) begin
      fail($sformatf("replay request names the next line of %010h size %0d, which the access does not use",
                     access.address, access.size));
    end
    if (expected_lines.exists(miss_addr)) begin
      if (miss_lines != expected_lines[miss_addr]) begin
        fail($sformatf("replay request for %010h port %0d names lines %b, expected %b",
                       miss_addr, miss_port, miss_lines, expected_lines[miss_addr]));
      end
      expected_lines.delete(miss_addr);
    end
    miss_trace.push_back({miss_port, miss_addr});
    owed_request = {miss_port, miss_addr};
    last_miss_edge = cycle + 1;
    for (int n = 0; n < 2; n++) begin
      int k;
      k = reverse_lines ? 1 - n : n;
      if (miss_lines[k]) begin
        line = line_of(access.address) + line_t'(k);
        if (way_of(line) >= 0 && present_since.exists(line) && present_since[line] < access.accepted) begin
          fail($sformatf("replay request for line %09h, present since cycle %0d, before the access at %0d",
                         line, present_since[line], access.accepted));
        end
        fill_queue.push_back(make_fill(line, choose_way(line), {miss_port, miss_addr}, early_read));
        owed_lines.push_back(line);
        owed_owners.push_back({miss_port, miss_addr});
      end
    end
    if (fill_lateness > 0) begin
      fill_delay_left = fill_lateness;
    end
    misses_seen++;
    misses_since_reset++;
    if (trace) begin
      $display("%0d miss port %0d id %02h addr %010h lines %b", cycle + 1, miss_port, miss_id, miss_addr, miss_lines);
    end
  endfunction

  function automatic logic line_owed(line_t line);
    foreach (owed_lines[k]) begin
      if (owed_lines[k] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // every fill keeps the line as it was when its request was taken, and an early fill sends that copy
  function automatic fill_t make_fill(line_t line, logic [1:0] way, logic [41:0] request, logic early = 1'b0);
    fill_t fill;
    fill.line = line;
    fill.way = way;
    fill.early = early;
    fill.data = board.next_level.read_line(line);
    fill.request = request;
    return fill;
  endfunction

  // one request at a time, and none for a line that waits in the evict buffer
  function automatic void check_miss_rules();
    line_t line;
    line = line_of(miss_addr);
    if (evict_valid && (evict_addr == line || evict_addr == line + line_t'(1))) begin
      if (!evict_clash_reported) begin
        fail($sformatf("replay request port %0d addr %010h offered while line %09h waits in the evict buffer",
                       miss_port, miss_addr, evict_addr));
      end
      evict_clash_reported = 1'b1;
    end
    if (miss_previous && !miss_taken_previous) begin
      return;
    end
    evict_clash_reported = 1'b0;
    if (owed_done_edge >= 0) begin
      if (cycle - owed_done_edge < OWED_GAP_CYCLES) begin
        fail($sformatf("replay request port %0d addr %010h offered at edge %0d, %0d cycles after the last fill of the request port %0d addr %010h was accepted",
                       miss_port, miss_addr, cycle, cycle - owed_done_edge, owed_request[41:40], owed_request[39:0]));
      end
      if (owed_gap_shortest < 0 || cycle - owed_done_edge < owed_gap_shortest) begin
        owed_gap_shortest = cycle - owed_done_edge;
      end
      owed_done_edge = -1;
    end
    if (owed_lines.size() > 0) begin
      fail($sformatf("replay request port %0d addr %010h offered while %0d fills of the request port %0d addr %010h are owed",
                     miss_port, miss_addr, owed_lines.size(), owed_owners[0][41:40], owed_owners[0][39:0]));
    end else if (owed_finishing) begin
      fail($sformatf("replay request port %0d addr %010h offered at edge %0d, before the block finished the last fill of the request port %0d addr %010h, taken at edge %0d",
                     miss_port, miss_addr, cycle, owed_request[41:40], owed_request[39:0], fill_accept_edge));
    end
  endfunction

  function automatic logic [1:0] choose_way(line_t line);
    if (way_hint.exists(line)) begin
      return 2'(way_hint[line]);
    end
    return 2'($urandom_range(3));
  endfunction

  function automatic void serve_misses();
    logic ready;
    logic [54:0] payload;
    ready = ($urandom_range(99) < miss_ready_percent) && miss_take_limit != 0;
    miss_ready = ready;
    payload = {miss_addr, miss_size, miss_store, miss_id, miss_port, miss_lines};
    if (miss_valid && !initial_reset && core_state == CORE_RUN) begin
      check_miss_rules();
    end
    miss_previous = miss_valid;
    miss_taken_previous = miss_valid && ready;
    if (miss_valid) begin
      activity_edge = cycle;
      if (miss_waiting && payload != miss_saved && core_state == CORE_RUN) begin
        fail("miss payload changed while miss_valid waited for miss_ready");
      end
      if (ready) begin
        if (!initial_reset && (core_state == CORE_RUN || core_state == CORE_GRACE)) begin
          handle_miss();
        end
        if (miss_take_limit > 0) begin
          miss_take_limit--;
        end
        miss_waiting = 1'b0;
      end else begin
        miss_waiting = 1'b1;
        miss_saved = payload;
      end
    end else begin
      if (miss_waiting && core_state == CORE_RUN) begin
        fail("miss_valid fell before miss_ready");
      end
      miss_waiting = 1'b0;
      if (payload != 55'd0 && !initial_reset) begin
        fail($sformatf("miss payload %014h while miss_valid is low", payload));
      end
    end
  endfunction

  // evictions
  function automatic void handle_evict();
    line_t line;
    line = evict_addr;
    if (!stored_lines.exists(line)) begin
      fail($sformatf("eviction of line %09h, which no store has written", line));
    end
    if (!potential_victims.exists(line)) begin
      fail($sformatf("eviction of line %09h, which no fill replaced", line));
    end else begin
      potential_victims[line]--;
      if (potential_victims[line] == 0) begin
        potential_victims.delete(line);
      end
    end
    board.next_level.write_line(line, evict_data);
    if (trace) begin
      $display("%0d evict line %09h", cycle + 1, line);
    end
    evictions_seen++;
    if (evicted_lines.exists(line)) begin
      evicted_lines[line]++;
    end else begin
      evicted_lines[line] = 1;
    end
  endfunction

  function automatic void serve_evictions();
    logic ready;
    ready = ($urandom_range(99) < evict_ready_percent);
    evict_ready = ready;
    if (evict_valid) begin
      activity_edge = cycle;
      if (evict_waiting && {evict_addr, evict_data} != evict_saved && core_state == CORE_RUN) begin
        fail("evict payload changed while evict_valid waited for evict_ready");
      end
      if (ready) begin
        if (!initial_reset && (core_state == CORE_RUN || core_state == CORE_GRACE)) begin
          handle_evict();
        end
        evict_waiting = 1'b0;
      end else begin
        evict_waiting = 1'b1;
        evict_saved = {evict_addr, evict_data};
      end
    end else begin
      if (evict_waiting && core_state == CORE_RUN) begin
        fail("evict_valid fell before evict_ready");
      end
      evict_waiting = 1'b0;
      if ((evict_addr != '0 || evict_data != '0) && !initial_reset) begin
        fail("evict payload not zero while evict_valid is low");
      end
    end
  endfunction

  // a fill answers its own request, or failing that the oldest that owes its line
  function automatic int owed_index(line_t line, logic [41:0] request);
    int found;
    found = -1;
    foreach (owed_lines[k]) begin
      if (owed_lines[k] == line && owed_owners[k] == request) begin
        return k;
      end
      if (owed_lines[k] == line && found < 0) begin
        found = k;
      end
    end
    return found;
  endfunction

  function automatic void accept_fill();
    logic [6:0] set;
    int present;
    int owed;
    set = set_of_line(fill_current.line);
    present = way_of(fill_current.line);
    if (present >= 0) begin
      fill_installed = 1'b0;
      redundant_fills++;
    end else begin
      if (shadow_valid[set][fill_current.way]) begin
        if (potential_victims.exists(shadow_line[set][fill_current.way])) begin
          potential_victims[shadow_line[set][fill_current.way]]++;
        end else begin
          potential_victims[shadow_line[set][fill_current.way]] = 1;
        end
        present_since.delete(shadow_line[set][fill_current.way]);
      end
      shadow_line[set][fill_current.way] = fill_current.line;
      shadow_valid[set][fill_current.way] = 1'b1;
      fill_installed = 1'b1;
    end
    owed = owed_index(fill_current.line, fill_current.request);
    if (owed >= 0) begin
      owed_lines.delete(owed);
      owed_owners.delete(owed);
      owed_finishing = (owed_lines.size() == 0);
      if (owed_finishing) begin
        owed_done_edge = cycle + 1;
      end
    end
    fill_outstanding = 1'b1;
    fill_accept_edge = cycle + 1;
    fill_accept_evictions = evictions_seen;
    fill_accept_evict_busy = evict_valid;
    if (trace) begin
      $display("%0d fill line %09h way %0d%s", cycle + 1, fill_current.line, fill_current.way,
               present >= 0 ? " (present)" : "");
    end
    fills_accepted++;
  endfunction

  // one fill at a time, and normally never one of a line whose eviction waits
  // a late fill reads its data again every cycle, so it includes an eviction taken after the offer
  function automatic void drive_fills();
    logic evicted_since;
    evicted_since = evict_valid && (!fill_accept_evict_busy || evictions_seen > fill_accept_evictions);
    if (fill_outstanding && cycle > fill_accept_edge && ((fill_ready && !evict_valid) || evicted_since)) begin
      fill_outstanding = 1'b0;
      owed_finishing = 1'b0;
      if (fill_installed) begin
        present_since[fill_current.line] = cycle;
      end
      if (trace) begin
        $display("%0d fill of line %09h finished", cycle, fill_current.line);
      end
      fill_delay_left = fill_lateness;
      if (fill_delay_max > 0) begin
        fill_delay_left += $urandom_range(fill_delay_max);
      end
    end
    if (!fill_presenting && !fill_outstanding && fill_queue.size() > 0 && fills_allowed != 0
        && (core_state == CORE_RUN || (core_state == CORE_GRACE && !initial_reset))
        && !(evict_valid && evict_addr == fill_queue[0].line)) begin
      if (fill_delay_left > 0) begin
        fill_delay_left--;
      end else begin
        fill_current = fill_queue.pop_front();
        if (!line_owed(fill_current.line)) begin
          fail($sformatf("bench error: fill of line %09h answers no replay request", fill_current.line));
        end
        fill_presenting = 1'b1;
        if (fills_allowed > 0) begin
          fills_allowed--;
        end
        fill_addr = fill_current.line;
        fill_way = fill_current.way;
        offered_at[fill_current.line] = cycle + 1;
        offered_evict_busy[fill_current.line] = evict_valid;
      end
    end
    fill_valid = fill_presenting;
    if (fill_presenting) begin
      fill_data = fill_current.early ? fill_current.data : board.next_level.read_line(fill_current.line);
    end else if (idle_junk) begin
      // Random calls are kept out of ?: arms because Verilator may draw them whatever
      // the condition, differently with and without coverage, which shifts the run.
      fill_addr = 34'({$urandom(), $urandom()});
      fill_way = 2'($urandom());
      fill_data = {16{$urandom()}};
    end else begin
      fill_addr = '0;
      fill_way = '0;
      fill_data = '0;
    end
    if (fill_presenting && fill_ready) begin
      activity_edge = cycle;
      accept_fill();
      fill_presenting = 1'b0;
    end
  endfunction

  function automatic logic [7:0] allocate_id(int p);
    logic [7:0] id;
    for (int attempt = 0; attempt < 256; attempt++) begin
      id = next_id[p];
      next_id[p] = next_id[p] + 8'd1;
      if (!board.load_outstanding(p, id)) begin
        return id;
      end
    end
    fail($sformatf("port %0d has 256 loads outstanding", p));
    return id;
  endfunction

  function automatic void drive_requests();
    access_t access;
    for (int p = 0; p < PORTS; p++) begin
      if (!presenting[p] && port_queue[p].size() > 0 && !initial_reset && $urandom_range(99) < valid_percent) begin
        current[p] = port_queue[p].pop_front();
        current_id[p] = allocate_id(p);
        presenting[p] = 1'b1;
      end
      req_valid[p] = presenting[p];
      if (presenting[p]) begin
        req_addr[40*p +: 40] = current[p].address;
        req_size[2*p +: 2] = current[p].size;
        req_store[p] = current[p].store;
        req_wdata[64*p +: 64] = current[p].store ? current[p].data : 64'd0;
        if (!current[p].store && idle_junk) begin
          req_wdata[64*p +: 64] = random64();
        end
        req_id[8*p +: 8] = current_id[p];
      end else if (idle_junk) begin
        req_addr[40*p +: 40] = 40'(random64());
        req_size[2*p +: 2] = 2'($urandom());
        req_store[p] = 1'($urandom());
        req_wdata[64*p +: 64] = random64();
        req_id[8*p +: 8] = 8'($urandom());
      end else begin
        req_addr[40*p +: 40] = 40'd0;
        req_size[2*p +: 2] = 2'd0;
        req_store[p] = 1'b0;
        req_wdata[64*p +: 64] = 64'd0;
        req_id[8*p +: 8] = 8'd0;
      end
      if (presenting[p] && req_ready[p]) begin
        access.address = current[p].address;
        access.size = current[p].size;
        access.store = current[p].store;
        access.data = current[p].data;
        access.id = current_id[p];
        access.accepted = cycle + 1;
        access.latency = 0;
        board.accept(p, access);
        if (trace) begin
          $display("%0d accept port %0d id %02h %s addr %010h size %0d data %016h expected %016h", cycle + 1, p,
                   access.id, access.store ? "store" : "load ", access.address, access_bytes(access.size),
                   access.data, access.expected);
        end
        if (!current[p].store) begin
          expect_latency[p][current_id[p]] = current[p].expect_latency;
          measured[p][current_id[p]] = current[p].measured;
          if (current[p].bound > 0) begin
            latency_bound[p][current_id[p]] = current[p].bound;
          end
        end else begin
          stored_lines[line_of(current[p].address)] = 1'b1;
          stored_lines[line_of(last_byte(current[p].address, current[p].size))] = 1'b1;
        end
        last_accept_edge[p] = cycle + 1;
        if (cycle + 1 == first_ready_edge) begin
          first_cycle_accepted[p] = 1'b1;
        end
        activity_edge = cycle;
        accepted_total++;
        presenting[p] = 1'b0;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (started) begin
      cycle++;
      if (cycle > WATCHDOG_CYCLES) begin
        fail("watchdog: the run did not finish");
        $finish;
      end
    end
  end

  always @(negedge clk) begin
    if (started) begin
      track_core_reset();
      check_overdue();
      watch_results();
      serve_misses();
      serve_evictions();
      drive_fills();
      drive_requests();
    end
  end

  // APB checks, sampled just before the rising edge of pclk
  always begin
    @(negedge pclk);
    #(PCLK_PERIOD / 2 - 1.0);
    if (started) begin
      if (!presetn) begin
        apb_low_cycles++;
        if (apb_low_cycles >= APB_RESET_GRACE) begin
          apb_checking = 1'b1;
        end
      end else begin
        apb_low_cycles = 0;
      end
      if (apb_checking) begin
        if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata != 32'd0) begin
          fail($sformatf("apb_prdata %08h outside a completing read", apb_prdata));
        end
        if (!(apb_psel && apb_penable && apb_pready) && apb_pslverr) begin
          fail("apb_pslverr outside a completing transfer");
        end
        if (apb_low_cycles >= APB_RESET_GRACE && apb_psel && apb_penable && apb_pready) begin
          fail("apb_pready during the APB reset");
        end
      end
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, input logic immediate = 1'b0);
    int waited;
    if (!immediate) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    rdata = '0;
    error = 1'b0;
    forever begin
      #(PCLK_PERIOD / 2 - 1.0);
      if (apb_pready) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB transfer to %03h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    if (idle_junk) begin
      apb_paddr = 12'($urandom());
      apb_pwdata = $urandom();
    end
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("APB read of %s at %03h: pslverr", what, address));
    end else if (data != expected) begin
      fail($sformatf("APB read of %s at %03h: %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] value, input logic expect_error);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b1, address, value, data, error);
    if (error != expect_error) begin
      fail($sformatf("APB write to %03h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_read_error(input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (!error) begin
      fail($sformatf("APB read of unmapped %03h completed without pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("APB read of %03h: pslverr", address));
    end
  endtask

  // requests
  task automatic issue(input int port, input address_t address, input logic [1:0] size, input logic store,
                       input logic [63:0] data = 64'd0, input int latency = 0, input logic measure = 1'b0,
                       input int bound = 0);
    request_t request;
    request.address = address;
    request.size = size;
    request.store = store;
    request.data = data;
    request.expect_latency = latency;
    request.measured = measure;
    request.bound = bound;
    port_queue[port].push_back(request);
  endtask

  function automatic logic ports_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (presenting[p] || port_queue[p].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_ports_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (!ports_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("requests were not accepted");
        return;
      end
    end
  endtask

  // quiet means no load outstanding and no miss, fill or eviction activity for a while
  task automatic drain(input int quiet_cycles = 24, input int limit = 20000);
    int waited;
    wait_ports_idle(limit);
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (board.outstanding_loads() == 0 && fill_queue.size() == 0 && !fill_presenting && !fill_outstanding
          && !miss_valid && !evict_valid && cycle - activity_edge > quiet_cycles) begin
        break;
      end
      if (waited > limit) begin
        fail($sformatf("no quiet point: %0d loads outstanding, %0d fills queued, fill presented %b, in progress %b",
                       board.outstanding_loads(), fill_queue.size(), fill_presenting, fill_outstanding));
        break;
      end
    end
  endtask

  task automatic settle();
    int waited;
    wait_ports_idle();
    waited = 0;
    while (board.outstanding_loads() != 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail("loads did not return");
    end
    repeat (12) @(posedge clk);
  endtask

  task automatic wait_queue_below(input int entries);
    int waited;
    waited = 0;
    while (port_queue[0].size() > entries) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("stream requests were not accepted");
        return;
      end
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // requests are presented at a falling edge, so one issued now is accepted at the given edge if its port is ready
  task automatic before_edge(input longint target);
    @(negedge clk);
    while (cycle < target - 2) begin
      @(negedge clk);
    end
    if (cycle != target - 2) begin
      fail($sformatf("edge %0d was already passed when a request was due for it", target));
    end
    #0.1;
  endtask

  task automatic issue_at(input longint target, input int port, input address_t address, input logic [1:0] size,
                          input logic store, input logic [63:0] data = 64'd0, input int latency = 0,
                          input logic measure = 1'b0, input int bound = 0);
    before_edge(target);
    issue(port, address, size, store, data, latency, measure, bound);
  endtask

  task automatic check_edge(input int port, input longint target);
    if (last_accept_edge[port] != target) begin
      fail($sformatf("port %0d was meant to be accepted at edge %0d, seen at %0d", port, target, last_accept_edge[port]));
    end
  endtask

  task automatic wait_core_run(input int limit = 1000);
    int waited;
    waited = 0;
    while (core_state != CORE_RUN) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("core did not leave reset");
        return;
      end
    end
  endtask

  task automatic startup();
    cycles(20);
    repeat (6) @(negedge pclk);
    #0.1 presetn = 1'b1;
    @(negedge clk);
    #0.1 rst_n = 1'b1;
    wait_core_run();
    cycles(4);
  endtask

  task automatic load_line(input line_t line, input int way, input int port = 0);
    way_hint[line] = way;
    issue(port, {line, 6'd0}, 2'd3, 1'b0);
  endtask

  // flush of lines that stores may have made dirty
  task automatic flush_stored_lines();
    line_t flush_line;
    int count;
    count = 0;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (shadow_valid[s][w] && stored_lines.exists(shadow_line[s][w])) begin
          flush_line = {27'h7A0_0000 + 27'(count / SETS + w * 8), 7'(s)};
          way_hint[flush_line] = w;
          issue(count % PORTS, {flush_line, 6'd0}, 2'd3, 1'b0);
          count++;
        end
      end
    end
    drain();
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (shadow_valid[s][w] && stored_lines.exists(shadow_line[s][w])) begin
          fail($sformatf("flush left line %09h in set %0d way %0d", shadow_line[s][w], s, w));
        end
      end
    end
  endtask

  task automatic check_memory();
    string difference;
    int differences;
    differences = board.compare_memories(difference);
    if (differences != 0) begin
      fail($sformatf("%0d bytes of the next level differ from program order, first %s", differences, difference));
    end
  endtask

  task automatic check_counters(input longint accesses, input longint misses);
    apb_read_check(ACCESSES, 32'(accesses), "ACCESSES");
    apb_read_check(MISSES, 32'(misses), "MISSES");
  endtask

  // latency probes
  task automatic latency_probes();
    address_t near;
    address_t far;
    logic [63:0] data;
    near = {27'h5C0_0001, 7'd10, 6'd0};
    far = near + 40'h1000;
    load_line(line_of(near), 3);
    load_line(line_of(far), 3, 1);
    drain();
    if (way_of(line_of(near)) < 0 || way_of(line_of(far)) < 0) begin
      fail("probe lines are not present");
    end

    for (int p = 0; p < PORTS; p++) begin
      issue(p, near + 40'(8 * p), 2'd3, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
      settle();
    end

    for (int older = 0; older < PORTS - 1; older++) begin
      for (int younger = older + 1; younger < PORTS; younger++) begin
        data = random64();
        issue(older, near + 40'(older), 2'd3, 1'b1, data);
        issue(younger, near + 40'(older), 2'd3, 1'b0, 64'd0, HIT_LATENCY + 1, 1'b1);
        settle();
        check_same_edge(older, younger);
        issue(older, far + 40'(younger), 2'd2, 1'b1, random64());
        issue(younger, near + 40'(younger), 2'd3, 1'b0, 64'd0, HIT_LATENCY + 1, 1'b1);
        settle();
        check_same_edge(older, younger);
        issue(older, near + 40'(older), 2'd3, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
        issue(younger, near + 40'(older), 2'd3, 1'b1, random64());
        settle();
        check_same_edge(older, younger);
      end
    end

    issue(0, near + 40'd8, 2'd3, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
    issue(1, near + 40'd12, 2'd2, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
    issue(2, near + 40'd8, 2'd1, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
    settle();
    check_same_edge(0, 2);

    issue(0, near + 40'd12, 2'd3, 1'b1, random64());
    issue(1, near + 40'd16, 2'd2, 1'b0, 64'd0, HIT_LATENCY + 2, 1'b1);
    issue(2, near + 40'd32, 2'd2, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
    settle();
    check_same_edge(0, 1);

    issue(0, near + 40'd40, 2'd2, 1'b1, random64());
    issue(1, near + 40'd44, 2'd2, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
    settle();
    check_same_edge(0, 1);

    issue(3, near + 40'd48, 2'd3, 1'b1, random64());
    cycles(1);
    issue(2, near + 40'd48, 2'd3, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
    settle();
    if (last_accept_edge[2] != last_accept_edge[3] + 1) begin
      fail("store and load meant for consecutive edges were not accepted that way");
    end

    // the store waits in its port's second slot behind a blocked load, and is released at the edge that
    // writes a younger load of its bytes, which must not be blocked by it
    for (int port = 1; port < PORTS; port++) begin
      longint origin;
      int reader;
      reader = (port == 1) ? 2 : 1;
      origin = cycle + 4;
      issue_at(origin, 0, near + 40'd16, 2'd2, 1'b1, random64());
      issue(port, near + 40'd16, 2'd2, 1'b0, 64'd0, HIT_LATENCY + 1, 1'b1);
      issue_at(origin + 1, port, near + 40'd32, 2'd3, 1'b1, random64());
      issue_at(origin + 3, reader, near + 40'd32, 2'd3, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
      settle();
      check_edge(0, origin);
      check_edge(port, origin + 1);
      check_edge(reader, origin + 3);
    end

    // a store starved by ready loads holds back two loads of port 0, the second in slot 4, and two younger
    // loads then meet on different rows of that bank, where the older must go first and alone
    for (int pair = 0; pair < 12; pair++) begin
      longint origin;
      address_t row;
      address_t other_row;
      int bank;
      int older;
      int younger;
      int spare;
      bank = pair % 4;
      older = (pair / 4 == 2) ? 2 : 1;
      younger = (pair / 4 == 0) ? 2 : 3;
      spare = 6 - older - younger;
      row = near + 40'(16 * bank);
      other_row = far + 40'(16 * bank);
      origin = cycle + 4;
      issue_at(origin, 0, near + 40'(16 * ((bank + 1) % 4)), 2'd3, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
      issue(1, row, 2'd2, 1'b1, random64());
      issue_at(origin + 1, 0, row, 2'd2, 1'b0);
      issue(spare, near + 40'(16 * ((bank + 2) % 4) + 8), 2'd3, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
      issue_at(origin + 2, 0, row + 40'd2, 2'd1, 1'b0);
      issue(older, other_row + 40'd8, 2'd3, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
      issue(younger, row + 40'd8, 2'd3, 1'b0, 64'd0, HIT_LATENCY + 1, 1'b1);
      settle();
      check_edge(spare, origin + 1);
      check_edge(0, origin + 2);
      check_edge(older, origin + 2);
      check_edge(younger, origin + 2);
    end
  endtask

  task automatic check_same_edge(input int first, input int second);
    if (last_accept_edge[first] != last_accept_edge[second]) begin
      fail($sformatf("ports %0d and %0d were meant to be accepted at one edge, seen at %0d and %0d",
                     first, second, last_accept_edge[first], last_accept_edge[second]));
    end
  endtask

  // result edge of a port's latest access (back 0) or of one accepted before it
  function automatic longint returned_edge(input int port, input int back);
    logic [7:0] id;
    id = board.recent[port][board.recent[port].size() - 1 - back].id;
    return returned_at[port].exists(id) ? returned_at[port][id] : -1;
  endfunction

  task automatic final_check(input logic exact_counters = 1'b1);
    latency_probes();
    drain();
    flush_stored_lines();
    check_memory();
    if (exact_counters) begin
      check_counters(board.accepted, misses_since_reset);
    end
  endtask

  // stream workload
  task automatic stream_phase(input string label, input address_t base, input int offset, input logic store,
                              input int stride, input int span);
    longint start_total;
    longint start_misses;
    longint accepted;
    real rate;
    int k;
    for (int j = 0; j < WINDOW_CYCLES + 64; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        k = 4 * j + p;
        if (store) begin
          issue(p, base + address_t'(offset + (k * stride) % span), 2'd3, 1'b1, random64());
        end else begin
          issue(p, base + address_t'(offset + (k * stride) % span), 2'd3, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
        end
      end
    end
    wait_queue_below(WINDOW_CYCLES + 32);
    start_total = accepted_total;
    start_misses = misses_seen;
    cycles(WINDOW_CYCLES);
    accepted = accepted_total - start_total;
    rate = real'(accepted) / real'(WINDOW_CYCLES);
    $display("stream %s: %0d accesses in %0d cycles", label, accepted, WINDOW_CYCLES);
    if (misses_seen != start_misses) begin
      fail($sformatf("stream %s missed %0d times in its window", label, misses_seen - start_misses));
    end
    if (accepted < 4 * WINDOW_CYCLES) begin
      fail($sformatf("stream %s took %0.3f accesses per cycle, four are required", label, rate));
    end
    if (!rate_measured || rate < lowest_rate) begin
      lowest_rate = rate;
    end
    rate_measured = 1'b1;
    drain();
  endtask

  task automatic test_workload();
    address_t stream_a;
    address_t stream_b;
    stream_a = 40'h00_0040_0000;
    stream_b = 40'h00_0080_0000;
    startup();
    for (int line = 0; line < 65; line++) begin
      load_line(line_of(stream_a) + line_t'(line), 0, line % PORTS);
    end
    for (int line = 0; line < 128; line++) begin
      load_line(line_of(stream_b) + line_t'(line), 1, line % PORTS);
    end
    drain();
    $display("FIGURE stream_start_ns %0.1f", $realtime);
    stream_phase("aligned loads", stream_a, 0, 1'b0, 8, 4096);
    stream_phase("aligned stores", stream_a, 0, 1'b1, 8, 4096);
    stream_phase("unaligned loads", stream_a, 3, 1'b0, 8, 4096);
    stream_phase("unaligned stores", stream_a, 5, 1'b1, 8, 4096);
    stream_phase("16-byte-stride stores", stream_b, 0, 1'b1, 16, 8192);
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    final_check();
  endtask

  // first accesses after reset, one on a tag of all ones
  task automatic first_cycle_requests();
    request_t request;
    address_t addresses [PORTS];
    addresses = '{40'hFF_FFFF_FFC0, 40'hFF_FFFF_FFC8, 40'hFF_FFFF_FFC4, 40'h00_0000_0000};
    for (int p = 0; p < PORTS; p++) begin
      request.address = addresses[p];
      request.size = (p == 3) ? 2'd2 : 2'd3;
      request.store = (p == 1);
      request.data = random64();
      request.expect_latency = 0;
      request.measured = 1'b0;
      request.bound = 0;
      port_queue[p].push_front(request);
    end
  endtask

  task automatic check_first_cycle();
    for (int p = 0; p < PORTS; p++) begin
      if (!first_cycle_accepted[p]) begin
        fail($sformatf("port %0d held a request through reset and did not transfer it at cycle %0d, the first with req_ready",
                       p, first_ready_edge));
      end
    end
  endtask

  task automatic random_traffic(input int count, input int store_percent, input int tag_count, input int set_count,
                                input logic [6:0] first_set, input int reuse_percent);
    address_t recent [$];
    address_t address;
    logic [1:0] size;
    for (int n = 0; n < count; n++) begin
      if (recent.size() > 0 && $urandom_range(99) < reuse_percent) begin
        address = recent[$urandom_range(recent.size() - 1)] + address_t'($urandom_range(7)) - 40'd4;
      end else begin
        address = {27'h2A0_0000 + 27'($urandom_range(tag_count - 1)), first_set + 7'($urandom_range(set_count - 1)),
                   6'($urandom_range(63))};
      end
      size = 2'($urandom_range(3));
      recent.push_back(address);
      if (recent.size() > 8) begin
        void'(recent.pop_front());
      end
      issue($urandom_range(PORTS - 1), address, size, $urandom_range(99) < store_percent, random64());
    end
  endtask

  logic shaking;
  int shakers;

  task automatic shake_stalls();
    int hold;
    shakers++;
    while (shaking) begin
      miss_ready_percent = ($urandom_range(3) == 0) ? 0 : $urandom_range(20, 100);
      evict_ready_percent = ($urandom_range(3) == 0) ? 0 : $urandom_range(20, 100);
      valid_percent = $urandom_range(30, 100);
      fill_delay_max = $urandom_range(12);
      hold = $urandom_range(20, 200);
      while (shaking && hold > 0) begin
        @(posedge clk);
        hold--;
      end
    end
    miss_ready_percent = 100;
    evict_ready_percent = 100;
    valid_percent = 100;
    fill_delay_max = 0;
    shakers--;
  endtask

  task automatic run_random(input int count, input int store_percent, input int tag_count, input int set_count,
                            input int reuse_percent);
    logic [6:0] first_set;
    first_set = 7'($urandom_range(100));
    idle_junk = 1'b1;
    shaking = 1'b1;
    fork
      shake_stalls();
    join_none
    random_traffic(count, store_percent, tag_count, set_count, first_set, reuse_percent);
    wait_ports_idle(100000);

    // the shaker restores the full handshake rates on its way out, and the
    // probes that follow count on them
    shaking = 1'b0;
    while (shakers != 0) begin
      @(posedge clk);
    end
    drain();
  endtask

  // even seeds run with a handler that reads each line as it takes the request
  task automatic test_random();
    startup();
    early_read = (seed % 2 == 0);
    case (seed % 4)
      0: run_random(1600, 40, 6, 3, 30);
      1: run_random(1600, 60, 3, 2, 60);
      2: run_random(1600, 30, 8, 6, 10);
      default: run_random(1600, 50, 5, 1, 40);
    endcase
    final_check();
  endtask

  task automatic test_reset_core();
    longint accepted_before;
    longint misses_before;
    first_cycle_requests();
    startup();
    check_first_cycle();
    drain();
    if (evictions_seen != 0) begin
      fail("eviction after the first fills following reset");
    end
    apb_read_check(STATUS, 32'h1, "STATUS after reset");

    // round 1 leaves COUNT_EN cleared through the core reset, which must still reach the core afterwards
    for (int round = 0; round < 2; round++) begin
      idle_junk = 1'b1;
      shaking = 1'b1;
      fork
        shake_stalls();
      join_none
      random_traffic(600, 50, 5, 2, 7'(30 + 20 * round), 30);
      cycles(150 + 40 * round);
      if (fill_queue.size() == 0 && !fill_outstanding && board.outstanding_loads() == 0) begin
        $display("note: reset round %0d found no miss in progress", round);
      end
      shaking = 1'b0;
      valid_percent = 100;
      @(negedge clk);
      #0.1 rst_n = 1'b0;
      cycles(30);
      apb_read_check(STATUS, 32'h2, "STATUS in core reset");
      apb_read_check(ACCESSES, 32'h0, "ACCESSES in core reset");
      apb_read_check(MISSES, 32'h0, "MISSES in core reset");
      apb_write_check(CTRL, 32'h0, 1'b0);
      apb_read_check(CTRL, 32'h0, "CTRL in core reset");
      if (round == 0) begin
        apb_write_check(CTRL, 32'h1, 1'b0);
      end
      cycles(10);
      first_cycle_requests();
      @(negedge clk);
      #0.1 rst_n = 1'b1;
      cycles(40);
      apb_read_check(STATUS, 32'h0, "STATUS during the tag sweep");
      wait_core_run();
      check_first_cycle();
      cycles(60);
      apb_read_check(STATUS, 32'h1, "STATUS after the tag sweep");
      drain();
      $display("reset round %0d: req_ready rose %0d cycles after rst_n", round, sweep_length);
    end

    check_counters(0, 0);
    apb_write_check(CTRL, 32'h1, 1'b0);
    cycles(20);
    accepted_before = board.accepted;
    misses_before = misses_since_reset;
    random_traffic(200, 50, 4, 2, 7'd90, 20);
    drain();
    final_check(1'b0);
    check_counters(board.accepted - accepted_before, misses_since_reset - misses_before);
  endtask

  // round 0 keeps COUNT_EN set, so the counters must count straight through the APB reset
  task automatic test_reset_apb();
    logic [31:0] accesses_before;
    logic [31:0] misses_before;
    longint accepted_before;
    longint misses_seen_before;
    logic [31:0] data;
    logic error;
    startup();
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        apb_write_check(CTRL, 32'h0, 1'b0);
        apb_read_check(CTRL, 32'h0, "CTRL after write");
      end
      idle_junk = 1'b1;
      shaking = 1'b1;
      fork
        shake_stalls();
      join_none
      random_traffic(600, 50, 5, 2, 7'(60 + 20 * round), 30);
      cycles(200);

      // a transfer held through the reset must not complete, and another starts in the first cycle after it
      @(negedge pclk);
      presetn = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = STATUS;
      apb_pwrite = 1'b0;
      @(negedge pclk);
      apb_penable = 1'b1;
      repeat (8) @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      presetn = 1'b1;
      apb_transfer(1'b0, CTRL, 32'd0, data, error, 1'b1);
      if (error || data != 32'h1) begin
        fail($sformatf("first CTRL read after the APB reset: %08h pslverr %b, expected the reset value 1", data, error));
      end

      wait_ports_idle(100000);
      shaking = 1'b0;
      while (shakers != 0) begin
        @(posedge clk);
      end
      drain();
      if (round == 0) begin
        check_counters(board.accepted, misses_since_reset);
      end
    end

    apb_read(ACCESSES, accesses_before);
    apb_read(MISSES, misses_before);
    accepted_before = board.accepted;
    misses_seen_before = misses_since_reset;
    random_traffic(300, 40, 4, 2, 7'd90, 20);
    drain();
    check_counters(longint'(accesses_before) + board.accepted - accepted_before,
                   longint'(misses_before) + misses_since_reset - misses_seen_before);
    final_check(1'b0);
  endtask

  // requests taken within a limit
  task automatic wait_request(input longint count, input int limit, output logic taken);
    int waited;
    waited = 0;
    while (misses_seen < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    taken = misses_seen >= count;
  endtask

  task automatic wait_miss_offered(input line_t line);
    int waited;
    waited = 0;
    while (!miss_valid && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!miss_valid) begin
      fail($sformatf("no replay request for line %09h before the core reset", line));
    end
  endtask

  // core reset pulse
  // A waiting request or a held fill let through at edge 3 of the reset is taken at edge 4, where the reset
  // takes effect.
  task automatic core_reset_pulse(input int hold, input logic take_at_edge, input logic fill_at_edge,
                                  output longint effect_edge);
    @(negedge clk);
    #0.1 rst_n = 1'b0;
    effect_edge = cycle + CORE_RESET_EDGE;
    for (int k = 1; k <= hold; k++) begin
      @(posedge clk);
      if (k == CORE_RESET_EDGE - 1) begin
        #0.1;
        if (take_at_edge) begin
          miss_ready_percent = 100;
        end
        if (fill_at_edge) begin
          fills_allowed = 1;
        end
      end
      @(negedge clk);
    end
    #0.1 rst_n = 1'b1;
  endtask

  // fill held through a core reset
  task automatic owe_fill_through_reset(input line_t line, input int hold, input logic take_at_edge,
                                        output fill_t held);
    longint misses_before;
    longint effect_edge;
    logic taken;
    fills_allowed = 0;
    misses_before = misses_seen;
    if (take_at_edge) begin
      miss_ready_percent = 0;
    end
    issue(0, {line, 6'h00}, 2'd3, 1'b0);
    if (take_at_edge) begin
      wait_miss_offered(line);
    end else begin
      wait_request(misses_before + 1, 200, taken);
      if (!taken) begin
        fail($sformatf("no replay request for line %09h before the core reset", line));
      end
    end

    core_reset_pulse(hold, take_at_edge, 1'b0, effect_edge);
    if (misses_seen != misses_before + 1) begin
      fail($sformatf("%0d requests for line %09h taken before the core reset took effect, expected 1",
                     misses_seen - misses_before, line));
    end else if (take_at_edge && last_miss_edge != effect_edge) begin
      fail($sformatf("the request for line %09h was taken at edge %0d, meant for edge %0d where the reset takes effect",
                     line, last_miss_edge, effect_edge));
    end
    if (fill_queue.size() != 1 || fill_queue[0].line != line || !line_owed(line)) begin
      fail($sformatf("bench error: the handler holds %0d fills after the core reset, owing line %09h",
                     fill_queue.size(), line));
      return;
    end
    held = fill_queue.pop_front();
    fills_allowed = -1;
    wait_core_run();
  endtask

  // The owed fill carries the line as the handler read it before the reset. Unless the block waits for it, it
  // is sent only after the line has been written and evicted, and must not hide the written bytes.
  task automatic stale_fill_probe(input int round, input int hold, input logic take_at_edge);
    line_t line;
    line_t rival;
    fill_t held;
    logic taken;
    logic held_sent;
    longint misses_before;
    line = {27'h3D0_0000 + 27'(round), 7'(20 + round)};
    rival = {27'h3D1_0000 + 27'(round), 7'(20 + round)};
    way_hint[line] = 0;
    way_hint[rival] = 0;
    early_read = 1'b1;
    owe_fill_through_reset(line, hold, take_at_edge, held);

    misses_before = misses_seen;
    issue(1, {line, 6'h08}, 2'd3, 1'b0);
    wait_request(misses_before + 1, OWED_WAIT_CYCLES, taken);
    held_sent = !taken;
    if (held_sent) begin
      fill_queue.push_front(held);
    end
    drain();

    issue(2, {line, 6'h10}, 2'd3, 1'b1, 64'h2a18_223a_c5fe_5b4f);
    drain();
    issue(3, {rival, 6'h00}, 2'd3, 1'b0);
    drain();
    if (!evicted_lines.exists(line)) begin
      fail($sformatf("stale fill round %0d: line %09h, written after the core reset, was not evicted by the fill of line %09h",
                     round, line, rival));
    end
    if (!held_sent) begin
      fill_queue.push_back(held);
      drain();
    end

    issue(0, {line, 6'h10}, 2'd3, 1'b0);
    drain();
    early_read = 1'b0;
  endtask

  // A fill owed from before a core reset and sent while a request made after the reset is outstanding must
  // not be counted against that request, so the next request waits for that request's own fill.
  task automatic counted_fill_probe(input int round, input int hold);
    line_t line;
    line_t first;
    line_t second;
    fill_t held;
    logic taken;
    longint misses_before;
    longint fills_before;
    line = {27'h3D2_0000 + 27'(round), 7'(40 + round)};
    first = {27'h3D3_0000 + 27'(round), 7'(48 + round)};
    second = {27'h3D4_0000 + 27'(round), 7'(56 + round)};
    owe_fill_through_reset(line, hold, 1'b0, held);

    fills_allowed = 0;
    misses_before = misses_seen;
    issue(1, {first, 6'h00}, 2'd3, 1'b0);
    issue(2, {second, 6'h08}, 2'd3, 1'b0);
    wait_request(misses_before + 1, OWED_WAIT_CYCLES, taken);
    fill_queue.push_front(held);
    if (taken) begin
      fills_before = fills_accepted;
      fills_allowed = 1;
      wait_fills_accepted(fills_before + 1);
      cycles(OWED_WAIT_CYCLES);
    end
    fills_allowed = -1;
    drain();
    if (way_of(line) < 0 || way_of(first) < 0 || way_of(second) < 0) begin
      fail($sformatf("owed count round %0d: lines %09h %09h %09h should all be present", round, line, first,
                     second));
    end
  endtask

  // fill at the reset edge
  // round 1 takes the request at that edge as well
  task automatic edge_fill_probe(input int round);
    line_t line;
    longint misses_before;
    longint effect_edge;
    logic taken;
    line = {27'h3D5_0000 + 27'(round), 7'(64 + round)};
    misses_before = misses_seen;
    if (round == 0) begin
      fills_allowed = 0;
      issue(0, {line, 6'h00}, 2'd3, 1'b0);
      wait_request(misses_before + 1, 200, taken);
      if (!taken) begin
        fail($sformatf("no replay request for line %09h before the core reset", line));
      end
    end else begin
      miss_ready_percent = 0;
      issue(0, {line, 6'h00}, 2'd3, 1'b0);
      wait_miss_offered(line);
    end
    core_reset_pulse(5 + round, round == 1, round == 0, effect_edge);
    if (misses_seen != misses_before + 1 || fill_accept_edge != effect_edge || owed_lines.size() != 0) begin
      fail($sformatf("edge fill round %0d: request for line %09h taken at edge %0d and its fill accepted at %0d, both meant for edge %0d where the reset takes effect or before",
                     round, line, last_miss_edge, fill_accept_edge, effect_edge));
    end else if (round == 1 && last_miss_edge != effect_edge) begin
      fail($sformatf("edge fill round 1: request for line %09h taken at edge %0d, meant for %0d", line, last_miss_edge,
                     effect_edge));
    end
    fills_allowed = -1;
    wait_core_run();

    misses_before = misses_seen;
    issue(1, {line, 6'h08}, 2'd3, 1'b0);
    wait_request(misses_before + 1, OWED_WAIT_CYCLES, taken);
    if (!taken) begin
      fail($sformatf("no replay request within %0d cycles of a miss, after a core reset at whose edge the last owed fill was accepted",
                     OWED_WAIT_CYCLES));
    end
    drain();
  endtask

  // reset of both domains
  task automatic both_reset_probe(input int round);
    line_t line;
    longint misses_before;
    logic taken;
    line = {27'h3D6_0000 + 27'(round), 7'(72 + round)};
    fills_allowed = 0;
    misses_before = misses_seen;
    issue(0, {line, 6'h00}, 2'd3, 1'b0);
    wait_request(misses_before + 1, 200, taken);
    if (!taken) begin
      fail($sformatf("no replay request for line %09h before the reset", line));
    end
    @(negedge clk);
    #0.1 rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    #0.1 presetn = 1'b1;
    @(negedge clk);
    #0.1 rst_n = 1'b1;
    if (fill_queue.size() != 0 || owed_lines.size() != 0) begin
      fail($sformatf("bench error: the handler still owes %0d fills after a reset of both domains", owed_lines.size()));
    end
    fills_allowed = -1;
    wait_core_run();

    misses_before = misses_seen;
    issue(1, {line, 6'h08}, 2'd3, 1'b0);
    wait_request(misses_before + 1, OWED_WAIT_CYCLES, taken);
    if (!taken) begin
      fail($sformatf("no replay request within %0d cycles of a miss, after a reset of both domains dropped the owed fill",
                     OWED_WAIT_CYCLES));
    end
    drain();
  endtask

  task automatic test_reset_stale_fill();
    startup();
    stale_fill_probe(0, 5, 1'b1);
    for (int hold = 4; hold <= 9; hold++) begin
      stale_fill_probe(hold - 3, hold, 1'b0);
    end
    stale_fill_probe(7, 9, 1'b1);
    final_check();
  endtask

  // random traffic across a core reset
  task automatic owed_random_round(input int round);
    longint effect_edge;
    int waited;
    idle_junk = 1'b1;
    shaking = 1'b1;
    fork
      shake_stalls();
    join_none
    random_traffic(400, 50, 5, 2, 7'(90 + 12 * round), 30);
    waited = 0;
    while (owed_lines.size() == 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (owed_lines.size() == 0) begin
      fail($sformatf("owed random round %0d: no fill was owed", round));
    end
    fills_allowed = 0;
    core_reset_pulse(4 + 5 * round, 1'b0, 1'b0, effect_edge);
    shaking = 1'b0;
    while (shakers != 0) begin
      @(posedge clk);
    end
    fills_allowed = -1;
    wait_core_run();
    random_traffic(300, 50, 5, 2, 7'(90 + 12 * round), 30);
    wait_ports_idle(100000);
    drain();
  endtask

  task automatic test_reset_owed_count();
    startup();
    for (int round = 0; round < 4; round++) begin
      counted_fill_probe(round, 4 + round * 5 / 3);
    end
    for (int round = 0; round < 2; round++) begin
      edge_fill_probe(round);
      both_reset_probe(round);
    end
    for (int round = 0; round < 2; round++) begin
      owed_random_round(round);
    end
    idle_junk = 1'b0;
    final_check();
  endtask

  // read held through an APB reset
  task automatic apb_read_through_reset(input logic [11:0] address, input int low_cycles, input logic [31:0] expected,
                                        input string what);
    logic [31:0] data;
    logic error;
    int waited;
    @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    apb_pwdata = 32'd0;
    for (int k = 1; k <= low_cycles; k++) begin
      #(PCLK_PERIOD / 2 - 1.0);
      if (apb_pready) begin
        fail($sformatf("APB read of %s: apb_pready in pclk cycle %0d of the APB reset", what, k));
      end
      @(negedge pclk);
      apb_penable = 1'b1;
    end
    presetn = 1'b1;

    waited = 0;
    forever begin
      #(PCLK_PERIOD / 2 - 1.0);
      if (apb_pready) begin
        break;
      end
      waited++;
      if (waited > 20) begin
        fail($sformatf("APB read of %s never completed after the APB reset", what));
        break;
      end
      @(negedge pclk);
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'd0;
    if (error) begin
      fail($sformatf("APB read of %s held through an APB reset: pslverr", what));
    end else if (data != expected) begin
      fail($sformatf("APB read of %s held through an APB reset of %0d pclk cycles: %08h, expected %08h", what,
                     low_cycles, data, expected));
    end
  endtask

  task automatic status_after_apb_reset(input int gap);
    logic [31:0] data;
    logic error;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    repeat (gap) @(negedge pclk);
    apb_transfer(1'b0, STATUS, 32'd0, data, error, 1'b1);
    if (error || data != 32'h1) begin
      fail($sformatf("STATUS read with its setup in pclk cycle %0d after an APB reset: %08h pslverr %b, expected 00000001",
                     gap + 1, data, error));
    end
  endtask

  // core state right after an APB reset
  task automatic test_reset_apb_read();
    line_t lines [PORTS];
    longint effect_edge;
    startup();

    // counters and cache from 0, also after other traffic
    core_reset_pulse(6, 1'b0, 1'b0, effect_edge);
    wait_core_run();
    for (int p = 0; p < PORTS; p++) begin
      lines[p] = {27'h3E0_0000 + 27'(p), 7'(10 + p)};
      load_line(lines[p], p, p);
    end
    drain();
    for (int k = 0; k < 16; k++) begin
      issue(k % PORTS, {lines[k % PORTS], 6'(8 + 8 * (k / PORTS))}, 2'd3, k % 3 == 0, random64());
    end
    drain();
    if (board.accepted != 20 || misses_since_reset != PORTS) begin
      fail($sformatf("bench error: %0d accesses and %0d replay requests, meant 20 and %0d", board.accepted,
                     misses_since_reset, PORTS));
    end

    for (int low = 4; low <= 6; low++) begin
      apb_read_through_reset(ACCESSES, low, 32'd20, "ACCESSES");
      apb_read_through_reset(MISSES, low, 32'(PORTS), "MISSES");
    end
    for (int gap = 0; gap < 2; gap++) begin
      status_after_apb_reset(gap);
    end
    check_counters(20, PORTS);
    final_check();
  endtask

  task automatic test_apb();
    longint accepted_before;
    longint misses_before;
    startup();
    apb_read_check(CTRL, 32'h1, "CTRL reset value");
    apb_read_check(STATUS, 32'h1, "STATUS");
    apb_read_check(ACCESSES, 32'h0, "ACCESSES after reset");
    apb_read_check(MISSES, 32'h0, "MISSES after reset");

    apb_write_check(CTRL, 32'hFFFF_FFFE, 1'b0);
    apb_read_check(CTRL, 32'h0, "CTRL after writing reserved bits");
    apb_write_check(CTRL, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(CTRL, 32'h1, "CTRL with reserved bits written");
    apb_write_check(CTRL, 32'h0, 1'b0);
    apb_read_check(CTRL, 32'h0, "CTRL cleared");
    apb_read_check(12'h003, 32'h0, "CTRL with paddr[1:0] set");
    cycles(20);

    random_traffic(200, 40, 6, 2, 7'd3, 20);
    drain();
    check_counters(0, 0);

    apb_write_check(CTRL, 32'h1, 1'b0);
    cycles(20);
    accepted_before = board.accepted;
    misses_before = misses_since_reset;
    random_traffic(300, 40, 6, 2, 7'd70, 20);
    drain();
    check_counters(board.accepted - accepted_before, misses_since_reset - misses_before);
    apb_read_check(12'h00B, 32'(board.accepted - accepted_before), "ACCESSES with paddr[1:0] set");

    for (int k = 0; k < 6; k++) begin
      apb_read_error(12'h010 + 12'(k * 12'h124));
    end
    apb_read_error(12'hFFC);
    apb_write_check(12'h010, 32'hFFFF_FFFF, 1'b1);
    apb_write_check(12'h800, 32'h1, 1'b1);
    apb_write_check(STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_write_check(ACCESSES, 32'h1234_5678, 1'b0);
    apb_write_check(MISSES, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(STATUS, 32'h1, "STATUS after a write");
    check_counters(board.accepted - accepted_before, misses_since_reset - misses_before);
    apb_write_check(MISSES, 32'h0, 1'b0);
    apb_read_check(ACCESSES, 32'(board.accepted - accepted_before), "ACCESSES after a write to MISSES");
    apb_write_check(ACCESSES, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(MISSES, 32'(misses_since_reset - misses_before), "MISSES after a write to ACCESSES");
    apb_write_check(MISSES, 32'h0, 1'b0);
    apb_read_check(MISSES, 32'(misses_since_reset - misses_before), "MISSES after a write to it");
    apb_write_check(CTRL, 32'h1, 1'b0);
    apb_read_check(ACCESSES, 32'(board.accepted - accepted_before), "ACCESSES after a write to CTRL");
    apb_read_check(CTRL, 32'h1, "CTRL after writes elsewhere");
    final_check(1'b0);
    check_counters(board.accepted - accepted_before, misses_since_reset - misses_before);
  endtask

  // misses and replays
  task automatic test_miss();
    address_t line_base;
    address_t split;
    line_t first;
    line_t second;
    logic [63:0] data;
    longint start_evictions;
    longint fills_before;
    startup();

    for (int p = 0; p < PORTS; p++) begin
      issue(p, {27'h300_0000 + 27'(p), 7'(p), 6'(p * 9)}, 2'(p), 1'b0);
    end
    drain();

    data = random64();
    issue(0, {27'h300_0010, 7'd5, 6'd8}, 2'd3, 1'b1, data);
    issue(1, {27'h300_0010, 7'd5, 6'd8}, 2'd3, 1'b0);
    issue(2, {27'h300_0010, 7'd5, 6'd12}, 2'd2, 1'b0);
    issue(3, {27'h300_0011, 7'd5, 6'd60}, 2'd3, 1'b1, random64());
    drain();

    issue(2, {27'h300_0012, 7'd9, 6'd60}, 2'd3, 1'b0);
    issue(3, {27'h300_0012, 7'd12, 6'd12}, 2'd3, 1'b1, random64());
    drain();
    issue(0, {27'h300_0012, 7'd9, 6'd56}, 2'd3, 1'b0);
    issue(1, {27'h300_0012, 7'd10, 6'd0}, 2'd3, 1'b0);
    issue(2, {27'h300_0012, 7'd12, 6'd8}, 2'd3, 1'b0);
    drain();

    issue(0, 40'hFF_FFFF_FFFC, 2'd3, 1'b0);
    issue(1, 40'hFF_FFFF_FFFA, 2'd3, 1'b1, random64());
    issue(2, 40'hFF_FFFF_FFF8, 2'd3, 1'b0);
    issue(3, 40'h00_0000_0000, 2'd2, 1'b0);
    drain();

    // split access: the first line is present and the second missing, in store and load forms
    for (int delay = 0; delay < 8; delay += (delay < 3) ? 1 : 2) begin
      for (int form = 0; form < 2; form++) begin
        first = {27'h310_0000 + 27'(delay * 2 + form), 7'(40 + delay)};
        second = first + line_t'(1);
        line_base = {first, 6'd0};
        split = line_base + 40'd60;
        load_line(first, delay % WAYS);
        drain();
        issue(0, split, 2'd3, form == 0, random64());
        cycles(delay);
        issue(1, split, 2'd2, 1'b1, random64());
        issue(2, line_base + 40'd48, 2'd3, 1'b1, random64());
        cycles(delay % 3);
        issue(3, split, 2'd3, 1'b0);
        issue(2, split - 40'd4, 2'd3, 1'b0);
        drain();
        if (way_of(second) < 0) begin
          fail($sformatf("split access at %010h did not bring in line %09h", split, second));
        end
      end
    end

    // a line missed twice is asked for twice, and the second fill is held back while the line is stored to:
    // it names the way of the dirty line beside it, and must leave both lines alone
    first = {27'h320_0000, 7'd77};
    second = {27'h320_0001, 7'd77};
    load_line(second, 1);
    drain();
    issue(0, {second, 6'd16}, 2'd3, 1'b1, random64());
    drain();
    way_hint[first] = 0;
    fills_before = fills_accepted;
    issue(0, {first, 6'd0}, 2'd3, 1'b0);
    issue(1, {first, 6'd40}, 2'd3, 1'b0);
    wait_fills_accepted(fills_before + 1);
    fills_allowed = 0;
    wait_fills_queued(1);
    fill_queue[0].way = 2'd1;
    issue(2, {first, 6'd44}, 2'd2, 1'b1, random64());
    issue(3, {first, 6'd3}, 2'd0, 1'b1, random64());
    settle();
    fills_allowed = -1;
    drain();
    issue(0, {first, 6'd40}, 2'd3, 1'b0);
    issue(1, {second, 6'd16}, 2'd3, 1'b0);
    issue(2, {first, 6'd0}, 2'd3, 1'b0);
    drain();
    start_evictions = evictions_seen;
    for (int w = 0; w < WAYS; w++) begin
      load_line({27'h320_0010 + 27'(w), 7'd77}, w, w);
    end
    drain();
    if (!evicted_lines.exists(first) || !evicted_lines.exists(second) || evictions_seen - start_evictions != 2) begin
      fail($sformatf("replacing set 77 gave %0d evictions, the two dirty lines were %0s and %0s",
                     evictions_seen - start_evictions, evicted_lines.exists(first) ? "evicted" : "kept",
                     evicted_lines.exists(second) ? "evicted" : "kept"));
    end
    issue(0, {first, 6'd40}, 2'd3, 1'b0);
    issue(1, {second, 6'd16}, 2'd3, 1'b0);
    drain();

    miss_line_probes();
    miss_order_probes();
    late_request_probes();
    for (int round = 0; round < 2; round++) begin
      replay_before_fill_probe(round);
    end
    fill_order_probes();
    replay_queue_probes();

    miss_ready_percent = 25;
    run_random(400, 40, 4, 2, 20);
    miss_ready_percent = 100;
    final_check();
  endtask

  // the lines named for each port and each way an access meets its lines
  task automatic miss_line_probes();
    line_t first;
    address_t address;
    logic [1:0] size;
    logic [1:0] lines;
    for (int port = 0; port < PORTS; port++) begin
      for (int form = 0; form < 5; form++) begin
        first = {27'h330_0000 + 27'(port * 8 + form), 7'(2 * (port * 5 + form) + 1)};
        case (form)
          0: begin
            load_line(first, port);
            address = {first, 6'd60};
            size = 2'd3;
            lines = 2'b10;
          end
          1: begin
            load_line(first + line_t'(1), port);
            address = {first, 6'd58};
            size = 2'd3;
            lines = 2'b01;
          end
          2: begin
            address = {first, 6'd63};
            size = 2'd1;
            lines = 2'b11;
          end
          3: begin
            address = {first, 6'd52};
            size = 2'd2;
            lines = 2'b01;
          end
          default: begin
            address = {first, 6'd29};
            size = 2'd2;
            lines = 2'b01;
          end
        endcase
        drain();
        expected_lines[address] = lines;
        issue(port, address, size, (port + form) % 2 == 1, random64());
        drain();
        if (expected_lines.exists(address)) begin
          fail($sformatf("no replay request came for %010h on port %0d", address, port));
          expected_lines.delete(address);
        end
      end
    end
  endtask

  // loads miss while the miss port is held, one request is then taken and its fill completes every held load
  // of that line, the port is held again while the ports are kept busy, and each replay request must still
  // come once, in load order
  // four misses are repeated eight times from each port, and each port releases an odd number of accesses
  // a round, so the last miss of a round lands in every lane entry of every port
  task automatic miss_order_probes();
    line_t hit_line;
    line_t lines [3];
    address_t address;
    address_t order [$];
    int ports [$];
    longint origin;
    int count;
    int rotation;
    int group;
    int waited;
    hit_line = {27'h340_0000, 7'd90};
    load_line(hit_line, 0);
    drain();
    for (int round = 0; round < 40; round++) begin
      count = (round < 8) ? round + 1 : PORTS;
      rotation = (round < 8) ? 0 : (round - 8) / 8;
      for (int g = 0; g < 3; g++) begin
        lines[g] = {27'h341_0000 + 27'(round * 4 + g), 7'(91 + round % 16)};
        way_hint[lines[g]] = g;
      end
      order.delete();
      ports.delete();
      miss_trace.delete();
      miss_ready_percent = 0;
      origin = cycle + 4;
      group = -1;
      for (int k = 0; k < count; k++) begin
        if ((rotation + k) / PORTS != group) begin
          group = (rotation + k) / PORTS;
          before_edge(origin + group);
        end
        address = {lines[group], 6'(16 * ((rotation + k) % PORTS) + k % 12)};
        order.push_back(address);
        ports.push_back((rotation + k) % PORTS);
        issue(ports[k], address, 2'd2, 1'b0);
      end
      wait_ports_idle();
      for (int k = 0; k < count; k++) begin
        check_edge(ports[k], origin + (rotation + k) / PORTS + ((k + PORTS < count) ? 1 : 0));
      end
      cycles(30);
      miss_take_limit = 1;
      miss_ready_percent = 100;
      waited = 0;
      while (miss_take_limit != 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      wait_fills_done();
      for (int k = 0; k < 12 * PORTS; k++) begin
        issue(k % PORTS, {hit_line, 6'(8 * (k / PORTS % 8))}, 2'd3, 1'b0);
      end
      cycles(80);
      miss_take_limit = -1;
      drain();
      if (miss_trace.size() != order.size()) begin
        fail($sformatf("%0d misses behind a held miss port gave %0d replay requests", order.size(), miss_trace.size()));
      end
      for (int k = 0; k < order.size() && k < miss_trace.size(); k++) begin
        if (miss_trace[k] != {2'(ports[k]), order[k]}) begin
          fail($sformatf("replay request %0d of %0d is port %0d addr %010h, expected port %0d addr %010h", k,
                         order.size(), miss_trace[k][41:40], miss_trace[k][39:0], ports[k], order[k]));
        end
      end
    end
  endtask

  // four loads of one line miss behind a held miss port and a fifth from one port follows an edge later,
  // so its request still waits in the block when the fill for the first completes the other four
  // the fifth stays held until its own request leaves, so the loads its port offers meanwhile cannot take
  // its lane entry, and its request still names it
  // the late port releases eleven accesses a round, so over eight rounds the fifth load lands in every lane
  // entry of every port
  task automatic late_request_probes();
    line_t hit_line;
    line_t line;
    address_t address;
    logic [41:0] expected [$];
    longint origin;
    int late;
    int waited;
    hit_line = {27'h345_0000, 7'd107};
    load_line(hit_line, 1);
    drain();
    for (int round = 0; round < LANE_ENTRIES * PORTS; round++) begin
      late = round / LANE_ENTRIES;
      line = {27'h346_0000 + 27'(round), 7'(108 + round % 16)};
      way_hint[line] = round % WAYS;
      expected.delete();
      miss_trace.delete();
      miss_ready_percent = 0;
      origin = cycle + 4;
      before_edge(origin);
      for (int p = 0; p < PORTS; p++) begin
        address = {line, 6'(16 * p + 4)};
        expected.push_back({2'(p), address});
        issue(p, address, 2'd2, 1'b0);
      end
      before_edge(origin + 1);
      address = {line, 6'(16 * late + 8)};
      expected.push_back({2'(late), address});
      issue(late, address, 2'd2, 1'b0);
      wait_ports_idle();
      for (int p = 0; p < PORTS; p++) begin
        check_edge(p, (p == late) ? origin + 1 : origin);
      end
      cycles(30);
      miss_take_limit = 1;
      miss_ready_percent = 100;
      waited = 0;
      while (miss_take_limit != 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      wait_fills_done();
      for (int k = 0; k < LANE_ENTRIES + 1; k++) begin
        issue(late, {hit_line, 6'(8 * (k % 8))}, 2'd3, 1'b0);
      end
      cycles(60);
      miss_take_limit = -1;
      drain();
      check_miss_trace(expected, $sformatf("late request round %0d", round));
    end
  endtask

  task automatic wait_fills_done();
    int waited;
    waited = 0;
    while (fill_queue.size() > 0 || fill_presenting || fill_outstanding) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("fills did not finish");
        return;
      end
    end
  endtask

  // three accesses to a line and one to a rival line of the same set miss in one cycle, stores in the first
  // round and loads in the second, and the handler puts both lines in way 3: the access at the head, which
  // the first fill completed, must be replayed before the rival's fill replaces the line, while the others
  // may miss again
  // the handler reads early, so a later request for the line must not be offered before the dirty line's
  // eviction is taken
  task automatic replay_before_fill_probe(input int round);
    line_t line;
    line_t rival;
    logic [41:0] head;
    int repeated;
    line = {27'h350_0000 + 27'(round), 7'(100 + round)};
    rival = {27'h351_0000 + 27'(round), 7'(100 + round)};
    way_hint[line] = 3;
    way_hint[rival] = 3;
    early_read = 1'b1;
    miss_trace.delete();
    for (int p = 0; p < PORTS; p++) begin
      issue(p, {(p == 1) ? rival : line, 6'(16 * p + 4)}, 2'd3, round == 0, random64());
    end
    drain();
    early_read = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      issue(p, {line, 6'(16 * p + 4)}, 2'd3, 1'b0);
    end
    drain();
    if (miss_trace.size() == 0 || line_of(miss_trace[0][39:0]) != line) begin
      fail($sformatf("replay before fill round %0d: the first replay request does not name line %09h", round, line));
      return;
    end
    head = miss_trace[0];
    repeated = 0;
    for (int k = 1; k < miss_trace.size(); k++) begin
      if (miss_trace[k] == head) begin
        fail($sformatf("the access port %0d addr %010h, completed by the fill of line %09h, missed again",
                       head[41:40], head[39:0], line));
      end
      repeated += (line_of(miss_trace[k][39:0]) == line && miss_trace[k][41:40] != 2'd1) ? 1 : 0;
    end
    if (way_of(rival) != 3 && way_of(line) != 3) begin
      fail($sformatf("line %09h or line %09h should be in way 3", rival, line));
    end
    $display("replay before fill round %0d: %0d replay requests, %0d of them for line %09h after the head",
             round, miss_trace.size(), repeated, line);
  endtask

  task automatic wait_fills_queued(input int count);
    int waited;
    waited = 0;
    while (fill_queue.size() < count) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("expected %0d lines asked for, %0d came", count, fill_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_fills_accepted(input longint count);
    int waited;
    waited = 0;
    while (fills_accepted < count) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("expected %0d fills taken, %0d were", count, fills_accepted));
        return;
      end
    end
  endtask

  task automatic check_miss_trace(input logic [41:0] expected [$], input string label);
    if (miss_trace.size() != expected.size()) begin
      fail($sformatf("%s: %0d replay requests, expected %0d", label, miss_trace.size(), expected.size()));
    end
    for (int k = 0; k < miss_trace.size() && k < expected.size(); k++) begin
      if (miss_trace[k] != expected[k]) begin
        fail($sformatf("%s: replay request %0d is port %0d addr %010h, expected port %0d addr %010h", label, k,
                       miss_trace[k][41:40], miss_trace[k][39:0], expected[k][41:40], expected[k][39:0]));
      end
    end
  endtask

  // a split load misses both lines and a younger load of its first line follows one edge later, and the
  // handler answers every request far apart, a request for both lines in either order
  task automatic fill_order_probes();
    address_t base;
    address_t younger;
    address_t split;
    logic [41:0] expected [$];
    logic [41:0] before_second [$];
    logic [7:0] older_id;
    logic [7:0] younger_id;
    longint origin;
    longint fills_before;
    int delay;
    for (int round = 0; round < 8; round++) begin
      base = 40'h00_0000_1000 + 40'(round) * 40'h10_0000;
      split = base + 40'h3C;
      younger = (round < 4) ? base + 40'h30 : base;
      delay = (round / 2 % 2 == 0) ? 400 : 60;
      way_hint[line_of(base)] = round % WAYS;
      way_hint[line_of(base) + line_t'(1)] = (round + 1) % WAYS;

      // on the older load's row the younger is also cancelled, but its own lookup misses all the same
      expected.delete();
      expected.push_back({2'd1, split});
      expected.push_back({2'd0, younger});
      expected_lines[split] = 2'b11;
      expected_lines[younger] = 2'b01;
      before_second.delete();
      before_second.push_back(expected[0]);

      miss_trace.delete();
      reverse_lines = (round % 2 == 1);
      fill_lateness = delay;
      fills_before = fills_accepted;
      origin = cycle + 4;
      issue_at(origin, 1, split, 2'd3, 1'b0);
      issue_at(origin + 1, 0, younger, 2'd3, 1'b0);
      wait_ports_idle();
      check_edge(1, origin);
      check_edge(0, origin + 1);
      older_id = current_id[1];
      younger_id = current_id[0];

      wait_fills_accepted(fills_before + 1);
      wait_fills_idle();
      cycles(delay / 2);
      if (!board.load_outstanding(1, older_id) || !board.load_outstanding(0, younger_id)) begin
        fail($sformatf("fill order round %0d: a load completed with one line of %010h still missing (older %0s, younger %0s)",
                       round, split, board.load_outstanding(1, older_id) ? "waiting" : "done",
                       board.load_outstanding(0, younger_id) ? "waiting" : "done"));
      end
      check_miss_trace(before_second, $sformatf("fill order round %0d between the split load's fills", round));

      drain();
      fill_lateness = 0;
      reverse_lines = 1'b0;
      check_miss_trace(expected, $sformatf("fill order round %0d after its fills", round));
      for (int k = 0; k < expected.size(); k++) begin
        if (expected_lines.exists(expected[k][39:0])) begin
          fail($sformatf("fill order round %0d: the requests for %010h left lines %b unnamed", round,
                         expected[k][39:0], expected_lines[expected[k][39:0]]));
          expected_lines.delete(expected[k][39:0]);
        end
      end
    end
  endtask

  // the fill in progress is finished and no other is offered
  task automatic wait_fills_idle();
    int waited;
    waited = 0;
    while (fill_presenting || fill_outstanding) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("the fill did not finish");
        return;
      end
    end
  endtask

  // two loads of one row miss together, and the handler takes only one request before the fill
  task automatic replay_queue_probes();
    address_t base;
    line_t line;
    logic [41:0] expected [$];
    int named [logic [41:0]];
    int lines_named [line_t];
    int waited;
    longint origin;

    // one request taken, miss_ready held low while the fill is written, then released
    for (int round = 0; round < 40; round++) begin
      base = 40'h00_0000_2000 + 40'(64 * round);
      miss_trace.delete();
      miss_take_limit = 1;
      origin = cycle + 4;
      issue_at(origin, 0, base, 2'd3, 1'b0);
      issue(1, base + 40'd8, 2'd3, 1'b0);
      wait_ports_idle();
      check_edge(0, origin);
      check_edge(1, origin);
      waited = 0;
      while (miss_take_limit != 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (miss_take_limit != 0) begin
        fail($sformatf("replay queue round %0d: no replay request came", round));
      end
      wait_fills_done();
      cycles(40);
      miss_take_limit = -1;
      drain();
      expected.delete();
      expected.push_back({2'd0, base});
      expected.push_back({2'd1, base + 40'd8});
      check_miss_trace(expected, $sformatf("replay queue round %0d", round));
    end

    // the handler lags, taking one request a round while every round adds two misses
    miss_trace.delete();
    miss_take_limit = 0;
    for (int round = 0; round < 40; round++) begin
      base = 40'h00_0004_0000 + 40'(64 * round);
      issue(0, base, 2'd3, 1'b0);
      issue(1, base + 40'd8, 2'd3, 1'b0);
      miss_take_limit = 1;
      cycles(40);
    end
    miss_take_limit = -1;
    drain();
    for (int k = 0; k < miss_trace.size(); k++) begin
      base = miss_trace[k][39:0];
      if (base < 40'h00_0004_0000 || base >= 40'h00_0004_0000 + 40'(64 * 40)
          || base[5:0] != 6'(8 * miss_trace[k][41:40]) || miss_trace[k][41:40] > 2'd1) begin
        fail($sformatf("lagging handler: replay request port %0d addr %010h names no load of the rounds",
                       miss_trace[k][41:40], base));
      end
      if (named.exists(miss_trace[k])) begin
        fail($sformatf("lagging handler: load port %0d addr %010h named by two replay requests",
                       miss_trace[k][41:40], base));
      end
      named[miss_trace[k]] = 1;
      lines_named[line_of(base)] = 1;
    end
    for (int round = 0; round < 40; round++) begin
      line = line_of(40'h00_0004_0000 + 40'(64 * round));
      if (!lines_named.exists(line)) begin
        fail($sformatf("lagging handler: no replay request named line %09h", line));
      end
      if (way_of(line) < 0) begin
        fail($sformatf("lagging handler: line %09h is not present after the rounds", line));
      end
    end
    $display("replay queue: lagging handler took %0d replay requests for 80 loads", miss_trace.size());

    // the block is back to plain hits
    for (int p = 0; p < PORTS; p++) begin
      issue(p, 40'h00_0004_0000 + 40'(64 * (3 * p + 1) + 16 * p), 2'd3, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
      settle();
    end
  endtask

  // the second request for a line is answered late, into a stream of stores: the fill names the way of the
  // stored line (even rounds, stores to another line of the set) or another way (odd rounds, stores to the
  // line itself), and must change nothing
  task automatic test_fill_race();
    line_t target;
    line_t other;
    longint fills_before;
    int store_port;
    startup();
    second_fill_probes();
    for (int round = 0; round < 8; round++) begin
      target = {27'h400_0000 + 27'(round), 7'(20 + round)};
      other = {27'h401_0000 + 27'(round), 7'(20 + round)};
      store_port = round % PORTS;
      load_line(target, 0);
      drain();

      way_hint[other] = 1;
      fills_before = fills_accepted;
      issue(0, {other, 6'd0}, 2'd3, 1'b0);
      issue(1, {other, 6'd32}, 2'd3, 1'b0);
      wait_fills_accepted(fills_before + 1);
      fills_allowed = 0;
      wait_fills_queued(1);
      fill_queue[0].way = (round % 2 == 0) ? 2'd0 : 2'(round % 4);
      settle();

      if (round % 2 == 0) begin
        for (int k = 0; k < 20; k++) begin
          issue(store_port, {target, 6'(8 * (k % 8))}, 2'd3, 1'b1, random64());
          if (k % 5 == 4) begin
            issue((store_port + 1) % PORTS, {target, 6'(8 * (k % 8) + 1)}, 2'd2, 1'b0);
          end
        end
      end else begin
        for (int k = 0; k < 20; k++) begin
          issue(store_port, {other, 6'(8 * (k % 8))}, 2'd3, 1'b1, random64());
          if (k % 5 == 4) begin
            issue((store_port + 1) % PORTS, {other, 6'(8 * (k % 8) + 2)}, 2'd2, 1'b0);
          end
        end
      end
      cycles(2 + round);
      fills_allowed = -1;
      drain();
      for (int k = 0; k < 8; k++) begin
        issue(k % PORTS, {target, 6'(8 * k)}, 2'd3, 1'b0);
        issue((k + 1) % PORTS, {other, 6'(8 * k)}, 2'd3, 1'b0);
      end
      drain();
    end
    hit_stream_probe();
    final_check();
  endtask

  // in one cycle port 0 loads line A, port 1 loads line B of the same set and port 2 stores to line A, and the
  // handler reads each line when it takes the request and puts both lines in way 0, so line A is asked for
  // again after B has replaced it
  // the later rounds evict the dirty line A of the round before, the last with evictions held back
  task automatic second_fill_probes();
    address_t first;
    address_t second;
    longint origin;
    int asked;
    early_read = 1'b1;
    for (int round = 0; round < 3; round++) begin
      miss_trace.delete();
      first = 40'(round) * 40'h4000;
      second = first + 40'h2000;
      way_hint[line_of(first)] = 0;
      way_hint[line_of(second)] = 0;
      evict_ready_percent = (round == 2) ? 5 : 100;
      origin = cycle + 4;
      issue_at(origin, 0, first, 2'd3, 1'b0);
      issue(1, second + 40'h10, 2'd3, 1'b0);
      issue(2, first + 40'h20, 2'd3, 1'b1, random64());
      if (round == 1) begin
        issue_at(origin + 1, 3, first + 40'h20, 2'd3, 1'b0);
      end
      wait_ports_idle();
      for (int p = 0; p < 3; p++) begin
        check_edge(p, origin);
      end
      drain();
      evict_ready_percent = 100;
      issue(3, first + 40'h20, 2'd3, 1'b0);
      issue(0, first + 40'h1C, 2'd3, 1'b0);
      drain();
      asked = 0;
      foreach (miss_trace[k]) begin
        asked += (line_of(miss_trace[k][39:0]) == line_of(first)) ? 1 : 0;
      end
      if (asked < 2) begin
        fail($sformatf("second fill round %0d: line %09h was asked for %0d times, the load and the store both missed",
                       round, line_of(first), asked));
      end
    end
    early_read = 1'b0;
  endtask

  // ports 1 to 3 offer loads that hit in every cycle while port 0 misses now and then, and each of port 0's
  // fills is offered with the evict buffer free
  task automatic hit_stream_probe();
    line_t streamed [PORTS];
    line_t missed;
    longint start;
    longint duration;
    longint offered;
    longint waited;
    logic [7:0] id;
    int latency;
    int longest;
    for (int p = 1; p < PORTS; p++) begin
      streamed[p] = {27'h430_0000, 7'(p)};
      load_line(streamed[p], 0, p);
    end
    drain();
    early_read = 1'b1;
    for (int p = 1; p < PORTS; p++) begin
      for (int k = 0; k < STREAM_LOADS; k++) begin
        issue(p, {streamed[p], 6'(16 * ((k + p) % 4) + 8 * (k / 4 % 2))}, 2'd3, 1'b0);
      end
    end
    start = cycle;
    longest = 0;
    for (int n = 0; n < 6; n++) begin
      cycles(150);
      missed = {27'h431_0000 + 27'(n), 7'(10 + n)};
      way_hint[missed] = 2'(n);
      fill_lateness = (n % 2 == 1) ? 100 : 0;
      offered_at.delete(missed);
      issue(0, {missed, 6'(8 * n)}, 2'd3, 1'b0);
      waited = 0;
      while ((presenting[0] || port_queue[0].size() > 0) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (presenting[0]) begin
        fail($sformatf("hit stream: the load of line %09h was not accepted", missed));
        break;
      end
      id = current_id[0];
      while (!offered_at.exists(missed) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (!offered_at.exists(missed)) begin
        fail($sformatf("hit stream: no fill of line %09h was offered", missed));
        break;
      end
      offered = offered_at[missed];
      if (offered_evict_busy[missed]) begin
        fail($sformatf("hit stream: the fill of line %09h was offered while an eviction waited", missed));
      end
      if (board.load_outstanding(0, id)) begin
        latency_bound[0][id] = int'(offered - board.loads[0][id].accepted) + FILL_RESULT_BOUND;
      end
      while (latency_bound[0].exists(id)) begin
        @(posedge clk);
      end
      fill_lateness = 0;
      if (board.load_outstanding(0, id)) begin
        $display("hit stream: the load of line %09h was accepted at edge %0d and its fill offered at edge %0d",
                 missed, board.loads[0][id].accepted, offered);
        break;
      end
      latency = int'(last_result_edge[0] - offered);
      longest = (latency > longest) ? latency : longest;
      for (int p = 1; p < PORTS; p++) begin
        if (port_queue[p].size() == 0) begin
          fail($sformatf("hit stream: port %0d ran out of loads before the load of line %09h returned", p, missed));
        end
      end
    end
    fill_lateness = 0;
    wait_ports_idle(20000);
    duration = cycle - start;
    if (duration < STREAM_CYCLES) begin
      fail($sformatf("hit stream lasted %0d cycles, at least %0d were meant", duration, STREAM_CYCLES));
    end
    drain();
    early_read = 1'b0;
    $display("hit stream: %0d cycles, port 0 loads returned at most %0d cycles after their fill was offered",
             duration, longest);
  endtask

  // stores into clean lines, then evictions
  task automatic test_evict();
    line_t base;
    line_t replace;
    longint first_edge;
    longint start_total;
    longint start_evictions;
    int lines_evicted;
    startup();
    base = {27'h500_0000, 7'd0};
    for (int line = 0; line < 32; line++) begin
      load_line(base + line_t'(line), 2, line % PORTS);
    end
    drain();

    start_total = accepted_total;
    for (int k = 0; k < 128; k++) begin
      issue(k % PORTS, {base, 6'd0} + address_t'(16 * k), 2'd3, 1'b1, random64());
    end
    while (accepted_total == start_total) begin
      @(posedge clk);
    end
    first_edge = cycle;
    wait_ports_idle();
    if (cycle - first_edge != 31) begin
      fail($sformatf("128 stores at a 16-byte stride took %0d cycles, four per cycle are required", cycle - first_edge + 1));
    end
    drain();

    evict_ready_percent = 40;
    start_evictions = evictions_seen;
    for (int line = 0; line < 32; line++) begin
      replace = {27'h501_0000, 7'(line)};
      load_line(replace, 2, line % PORTS);
    end
    drain();
    evict_ready_percent = 100;
    lines_evicted = 0;
    for (int line = 0; line < 32; line++) begin
      if (evicted_lines.exists(base + line_t'(line))) begin
        lines_evicted++;
      end
    end
    if (lines_evicted != 32 || evictions_seen - start_evictions != 32) begin
      fail($sformatf("replacing 32 dirty lines gave %0d of them back in %0d evictions",
                     lines_evicted, evictions_seen - start_evictions));
    end
    check_memory();

    // one dirty byte in one bank, and clean lines that must leave without an eviction
    for (int line = 0; line < 8; line++) begin
      load_line({27'h502_0000, 7'(40 + line)}, 3, line % PORTS);
    end
    drain();
    issue(1, {27'h502_0000, 7'd40, 6'd55}, 2'd0, 1'b1, random64());
    issue(2, {27'h502_0000, 7'd41, 6'd2}, 2'd1, 1'b1, random64());
    drain();
    start_evictions = evictions_seen;
    for (int line = 0; line < 8; line++) begin
      load_line({27'h503_0000, 7'(40 + line)}, 3, line % PORTS);
    end
    drain();
    if (evictions_seen - start_evictions != 2) begin
      fail($sformatf("replacing 2 dirty and 6 clean lines gave %0d evictions", evictions_seen - start_evictions));
    end
    check_memory();

    for (int line = 0; line < 32; line++) begin
      issue(line % PORTS, {base + line_t'(line), 6'(8 * (line % 8))}, 2'd3, 1'b0);
    end
    issue(0, {27'h502_0000, 7'd40, 6'd48}, 2'd3, 1'b0);
    issue(1, {27'h502_0000, 7'd41, 6'd0}, 2'd3, 1'b0);
    drain();

    dirty_sweep();
    evict_before_miss_probes();

    evict_ready_percent = 30;
    fill_delay_max = 6;
    early_read = 1'b1;
    run_random(500, 70, 7, 2, 10);
    early_read = 1'b0;
    evict_ready_percent = 100;
    final_check();
  endtask

  // every set and way filled six times, with a flipping half of the lines written after each of the first
  // two fills and every line after the next three, each line in one bank only, so that every dirty flop of
  // every bank is set alone once
  function automatic line_t sweep_line(input int group, input int set, input int way);
    return {27'h510_0000 + 27'(group * WAYS + way), 7'(set)};
  endfunction

  function automatic logic sweep_written(input int group, input int set, input int way);
    return (group < 2) ? ((set + way + group) % 2 == 0) : 1'b1;
  endfunction

  function automatic int sweep_bank(input int group, input int set, input int way);
    return (group < 2) ? (set + way) % BANKS : (set + way + group - 1) % BANKS;
  endfunction

  task automatic dirty_sweep();
    line_t line;
    longint start_evictions;
    int expected;
    int set;
    int offset;
    logic [1:0] size;
    int missing;
    int wrong;
    for (int group = 0; group < SWEEP_GROUPS; group++) begin
      start_evictions = evictions_seen;
      for (int n = 0; n < SETS; n++) begin
        set = (group == 2) ? SETS - 1 - n : n;
        for (int w = 0; w < WAYS; w++) begin
          load_line(sweep_line(group, set, w), w, (set + w) % PORTS);
        end
      end
      drain();

      if (group > 0) begin
        expected = 0;
        missing = 0;
        wrong = 0;
        for (set = 0; set < SETS; set++) begin
          for (int w = 0; w < WAYS; w++) begin
            line = sweep_line(group - 1, set, w);
            if (sweep_written(group - 1, set, w)) begin
              expected++;
              if (!evicted_lines.exists(line)) begin
                if (missing == 0) begin
                  fail($sformatf("written line %09h in set %0d way %0d was replaced without an eviction", line, set, w));
                end
                missing++;
              end
            end else if (evicted_lines.exists(line)) begin
              if (wrong == 0) begin
                fail($sformatf("clean line %09h in set %0d way %0d was evicted", line, set, w));
              end
              wrong++;
            end
          end
        end
        if (evictions_seen - start_evictions != expected || missing != 0 || wrong != 0) begin
          fail($sformatf("sweep %0d gave %0d evictions for %0d written lines, %0d written kept, %0d clean evicted",
                         group, evictions_seen - start_evictions, expected, missing, wrong));
        end
      end

      if (group < SWEEP_GROUPS - 1) begin
        for (set = 0; set < SETS; set++) begin
          for (int w = 0; w < WAYS; w++) begin
            if (sweep_written(group, set, w)) begin
              size = 2'((set + w + group) % 4);
              offset = 16 * sweep_bank(group, set, w) + (set * 7 + w * 13) % (17 - access_bytes(size));
              issue((set + w) % PORTS, {sweep_line(group, set, w), 6'(offset)}, size, 1'b1, random64());
            end
          end
        end
        drain();
      end
    end
    check_memory();
  endtask

  // a dirty line waits in the evict buffer while a load misses on it, and no request for the load may leave
  // before the eviction, because the handler reads the line as it takes the request
  // the fourth round's load starts on the line before, so the waiting line is its second, and in the last
  // round the eviction comes from the first fill of a request for two lines, whose second fill is then
  // offered and must wait for the eviction
  task automatic evict_before_miss_probes();
    line_t dirty;
    line_t other;
    address_t split;
    address_t reader;
    logic [7:0] reader_id;
    int reader_port;
    int waited;
    logic held;
    early_read = 1'b1;
    for (int round = 0; round < 5; round++) begin
      dirty = {27'h520_0000 + 27'(round), 7'(70 + round)};
      other = {27'h521_0000 + 27'(round), 7'(70 + round)};
      split = {other - line_t'(1), 6'd60};
      reader_port = (round + 3) % PORTS;
      held = (round == 4);
      load_line(dirty, round % WAYS);
      if (round == 3) begin
        load_line(dirty - line_t'(1), 0, 1);
      end
      drain();
      issue(round % PORTS, {dirty, 6'(round == 3 ? 0 : 8 * round)}, 2'd3, 1'b1, random64());
      issue((round + 1) % PORTS, {dirty, 6'(8 * round + 13)}, 2'd1, 1'b1, random64());
      drain();

      evict_ready_percent = 0;
      way_hint[other] = round % WAYS;
      way_hint[dirty] = (round + 1) % WAYS;
      if (held) begin
        way_hint[other - line_t'(1)] = 1;
        expected_lines[split] = 2'b11;
        reverse_lines = 1'b1;
        issue((round + 2) % PORTS, split, 2'd3, 1'b0);
      end else begin
        issue((round + 2) % PORTS, {other, 6'd0}, 2'd3, 1'b0);
      end
      waited = 0;
      while (!evict_valid && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (!evict_valid || evict_addr != dirty) begin
        fail($sformatf("evict before miss round %0d: the fill of line %09h did not offer line %09h for eviction",
                       round, other, dirty));
      end

      if (round == 3) begin
        reader = {dirty - line_t'(1), 6'd60};
        expected_lines[reader] = 2'b10;
      end else begin
        reader = {dirty, 6'(8 * round + 4 + 6 * (round % 2))};
        expected_lines[reader] = 2'b01;
      end
      miss_trace.delete();
      if (held) begin
        waited = 0;
        while (!(fill_presenting && fill_current.line == other - line_t'(1)) && waited < 100) begin
          @(posedge clk);
          waited++;
        end
        if (!fill_presenting) begin
          fail($sformatf("evict before miss round %0d: no fill of line %09h was offered", round, other - line_t'(1)));
        end
      end else begin
        issue(reader_port, reader, 2'd3, 1'b0);
        wait_ports_idle();
        reader_id = current_id[reader_port];
      end
      repeat (EVICT_HOLD_CYCLES) begin
        @(negedge clk);
        if (fill_ready || !evict_valid) begin
          fail($sformatf("evict before miss round %0d: fill_ready %b evict_valid %b while the eviction is held",
                         round, fill_ready, evict_valid));
          break;
        end
      end
      if (miss_trace.size() != 0) begin
        fail($sformatf("evict before miss round %0d: %0d replay requests taken while line %09h waited for eviction",
                       round, miss_trace.size(), dirty));
      end
      if (!held && !board.load_outstanding(reader_port, reader_id)) begin
        fail($sformatf("evict before miss round %0d: the load of %010h completed before line %09h was filled",
                       round, reader, dirty));
      end

      evict_ready_percent = 100;
      drain();
      reverse_lines = 1'b0;
      if (held) begin
        if (expected_lines.exists(split)) begin
          fail($sformatf("evict before miss round %0d: the load of %010h gave no replay request", round, split));
          expected_lines.delete(split);
        end
        issue(reader_port, reader, 2'd3, 1'b0);
        drain();
      end
      if (expected_lines.exists(reader)) begin
        fail($sformatf("evict before miss round %0d: the load of %010h gave no replay request", round, reader));
        expected_lines.delete(reader);
      end
      if (way_of(dirty) != (round + 1) % WAYS) begin
        fail($sformatf("evict before miss round %0d: line %09h was not filled again", round, dirty));
      end
    end
    early_read = 1'b0;
    check_memory();
  endtask

  task automatic test_clash();
    startup();
    late_fill_probes();
    latency_probes();
    second_slot_merge_probes();
    disjoint_row_probes();
    window_probes();
    cancelled_head_probes();
    pile_up_probes();
    replay_slot_probes();
    run_random(300, 50, 2, 1, 70);
    final_check();
  endtask

  // a store and a load that clash falsely (address bits 11:4 equal) both miss, the handler answers every
  // request late, and sends the second line first where a request names both, and a load of the store's
  // bytes follows on port 2
  // bound: each of at most six fills waits its lateness, and taking it, writing it and replaying the held
  // accesses take under 100 cycles more
  task automatic late_fill_probes();
    address_t base;
    address_t older;
    address_t younger;
    logic older_store;
    logic same_edge;
    int lateness;
    int bound;
    longint origin;
    early_read = 1'b1;
    reverse_lines = 1'b1;
    for (int form = 0; form < 6; form++) begin
      base = 40'(form) * 40'h2_0000;
      older = base;
      younger = base + 40'h1000;
      older_store = 1'b1;
      same_edge = 1'b0;
      lateness = 150;
      case (form)
        0: begin
          same_edge = 1'b1;
          lateness = 0;
        end
        2: begin
          older = base + 40'h38;
          younger = base + 40'h103C;
        end
        3: begin
          older = base + 40'h3C;
          younger = base + 40'h103C;
          lateness = 60;
        end
        4: begin
          older = base + 40'h1000;
          younger = base;
          older_store = 1'b0;
        end
        5: begin
          older = base + 40'h103C;
          younger = base + 40'h38;
          older_store = 1'b0;
          same_edge = 1'b1;
        end
        default: ;
      endcase
      bound = 6 * (lateness + 100);
      fill_lateness = lateness;
      origin = cycle + 4;
      issue_at(origin, 0, older, 2'd3, older_store, random64(), 0, 1'b0, older_store ? 0 : bound);
      if (!same_edge) begin
        before_edge(origin + 1);
      end
      issue(1, younger, 2'd3, !older_store, random64(), 0, 1'b0, older_store ? bound : 0);
      issue_at(origin + 2, 2, older_store ? older : younger, 2'd3, 1'b0, 64'd0, 0, 1'b0, bound);
      wait_ports_idle();
      check_edge(0, origin);
      check_edge(1, same_edge ? origin : origin + 1);
      check_edge(2, origin + 2);
      drain();
    end
    fill_lateness = 0;
    reverse_lines = 1'b0;
    early_read = 1'b0;
  endtask

  // younger accesses up to six cycles behind a split store that misses on its second line, directly or
  // behind an access cancelled by it
  // the failure starts at every edge modulo six, so each cancel window record is used
  task automatic window_probes();
    line_t first;
    address_t base;
    longint origin;
    int form;
    int delay;
    int phase;
    for (int n = 0; n < 72; n++) begin
      first = {27'h360_0000 + 27'(n), 7'(2 * (n % 60))};
      way_hint[first] = (n < 60) ? 0 : 2;
      way_hint[first + line_t'(1)] = (n < 60) ? 1 : 3;
      issue(n % PORTS, {first, 6'd0}, 2'd3, 1'b0);
    end
    drain();

    for (int n = 0; n < 72; n++) begin
      form = n / 36;
      delay = 1 + n % 6;
      phase = (n % 36) / 6;
      first = {27'h360_0000 + 27'(n), 7'(2 * (n % 60))};
      base = {first, 6'd0};
      if (way_of(first) < 0) begin
        fail($sformatf("window probe line %09h is not present", first));
      end
      origin = cycle + 4;
      origin += (phase - origin % 6 + 6) % 6;
      expected_lines[base + 60] = 2'b10;
      if (form == 0) begin
        issue_at(origin, 0, base + 40'd60, 2'd3, 1'b1, random64());
        issue_at(origin + delay, 1, base + 40'd60, 2'd2, 1'b0);
        issue_at(origin + delay + 1, 2, base + 40'd62, 2'd0, 1'b1, random64());
        drain();
        check_edge(0, origin);
        check_edge(1, origin + delay);
        check_edge(2, origin + delay + 1);
        issue(3, base + 40'd56, 2'd3, 1'b0);
      end else begin
        issue_at(origin - 1, 0, base + 40'd60, 2'd3, 1'b1, random64());
        issue_at(origin, 1, base + 40'd44, 2'd3, 1'b1, random64());
        issue_at(origin + delay, 2, base + 40'd44, 2'd2, 1'b0);
        drain();
        check_edge(0, origin - 1);
        check_edge(1, origin);
        check_edge(2, origin + delay);
        issue(3, base + 40'd40, 2'd3, 1'b0);
      end
      drain();
      if (expected_lines.exists(base + 60)) begin
        fail($sformatf("the split store at %010h gave no replay request", base + 60));
        expected_lines.delete(base + 60);
      end
    end
  endtask

  // loads of ports 1 to 3 wait behind an older store in their first slots, so the next loads of all four
  // ports are written at one edge, three of them into second slots, and must still merge on their row
  task automatic second_slot_merge_probes();
    line_t line;
    address_t blocked;
    address_t shared;
    longint origin;
    for (int round = 0; round < 2; round++) begin
      line = {27'h380_0000 + 27'(round), 7'(50 + round)};
      blocked = {line, 6'd0};
      shared = {line, 6'd16};
      load_line(line, round);
      drain();

      origin = cycle + 4;
      issue_at(origin, 0, blocked, 2'd3, 1'b1, random64());
      issue(1, blocked, 2'd3, 1'b0, 64'd0, HIT_LATENCY + 1, 1'b1);
      issue(2, blocked + 40'd4, 2'd2, 1'b0, 64'd0, HIT_LATENCY + 1, 1'b1);
      issue(3, blocked + 40'd6, 2'd1, 1'b0, 64'd0, HIT_LATENCY + 1, 1'b1);
      issue_at(origin + 1, 0, shared, 2'd2, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
      issue(1, shared + 40'd8, 2'd3, 1'b0, 64'd0, HIT_LATENCY + 1, 1'b1);
      issue(2, shared + 40'd4, 2'd2, 1'b0, 64'd0, HIT_LATENCY + 1, 1'b1);
      issue(3, shared + 40'd6, 2'd1, 1'b0, 64'd0, HIT_LATENCY + 1, 1'b1);
      settle();
      for (int p = 0; p < PORTS; p++) begin
        check_edge(p, origin + 1);
      end
    end
  endtask

  // a store waits in a port's second slot behind that port's blocked load, and a younger load from another
  // port starts in the store's row at bytes the store does not write and ends in the next row
  // the two do not clash, so the load returns at the hit latency
  task automatic disjoint_row_probes();
    line_t line;
    address_t blocked;
    address_t row;
    longint origin;
    line = {27'h382_0000, 7'd52};
    blocked = {line, 6'd0};
    row = {line, 6'd16};
    load_line(line, 3);
    drain();
    for (int older = 1; older < PORTS; older++) begin
      for (int younger = 0; younger < PORTS; younger++) begin
        if (younger == older) begin
          continue;
        end
        origin = cycle + 4;
        issue_at(origin, 0, blocked, 2'd3, 1'b1, random64());
        issue(older, blocked, 2'd2, 1'b0, 64'd0, HIT_LATENCY + 1, 1'b1);
        issue_at(origin + 1, older, row, 2'd3, 1'b1, random64());
        issue_at(origin + 2, younger, row + 40'd12, 2'd3, 1'b0, 64'd0, HIT_LATENCY, 1'b1);
        settle();
        if (younger != 0) begin
          check_edge(0, origin);
        end
        check_edge(older, origin + 1);
        check_edge(younger, origin + 2);
      end
    end
  endtask

  // a split load misses its second line, and a load of its first row one edge later is cancelled and held
  // behind it with no missing line, beside a load that misses on a rival line of the first line's set
  // the rival's fill takes the first line's way and is offered while the split load replays, so the
  // cancelled load, then the eligible held head, must replay before that fill and hit
  task automatic cancelled_head_probes();
    line_t first;
    line_t rival;
    address_t split;
    address_t cancelled;
    address_t missed;
    logic [41:0] expected [$];
    int ports [3];
    longint origin;
    for (int round = 0; round < 2; round++) begin
      first = {27'h390_0000 + 27'(round), 7'(61 + 4 * round)};
      rival = {27'h391_0000 + 27'(round), 7'(61 + 4 * round)};
      split = {first, 6'd60};
      cancelled = {first, 6'd48};
      missed = {rival, 6'd8};
      if (round == 0) begin
        ports = '{0, 1, 2};
      end else begin
        ports = '{3, 0, 2};
      end
      load_line(first, 2 * round);
      drain();
      way_hint[first + line_t'(1)] = 1;
      way_hint[rival] = 2 * round;
      expected_lines[split] = 2'b10;

      miss_trace.delete();
      origin = cycle + 4;
      issue_at(origin, ports[0], split, 2'd3, 1'b0);
      issue_at(origin + 1, ports[1], cancelled, 2'd3, 1'b0);
      issue(ports[2], missed, 2'd3, 1'b0);
      drain();
      check_edge(ports[0], origin);
      check_edge(ports[1], origin + 1);
      check_edge(ports[2], origin + 1);
      expected.delete();
      expected.push_back({2'(ports[0]), split});
      expected.push_back({2'(ports[2]), missed});
      check_miss_trace(expected, $sformatf("cancelled head round %0d", round));
      if (expected_lines.exists(split)) begin
        fail($sformatf("cancelled head round %0d: the split load at %010h gave no replay request", round, split));
        expected_lines.delete(split);
      end
    end
  endtask

  // a load that misses stops releasing, and loads accepted meanwhile wait in first and second slots
  // once it has been replayed, loads that share one row in each bank go together, each port's older first
  // every port first waits with two loads, port 1's second crossing into the row of the others' second
  // loads, and then port 3's only load shares its row with port 1's second, so it goes one cycle before it
  task automatic pile_up_probes();
    line_t line;
    line_t missed;
    address_t rows [BANKS];
    longint origin;
    for (int round = 0; round < 2; round++) begin
      line = {27'h3A0_0000 + 27'(round), 7'(70 + round)};
      load_line(line, 1);
      drain();
      for (int b = 0; b < BANKS; b++) begin
        rows[b] = {line, 6'(16 * b)};
      end

      missed = {27'h3A1_0000 + 27'(round), 7'(74 + round)};
      fills_allowed = 0;
      origin = cycle + 4;
      issue_at(origin, 2, {missed, 6'd0}, 2'd3, 1'b0);
      before_edge(origin + 10);
      for (int p = 0; p < PORTS; p++) begin
        issue(p, rows[3] + 40'(4 * p), 2'd2, 1'b0);
      end
      before_edge(origin + 11);
      issue(0, rows[2], 2'd3, 1'b0);
      issue(1, rows[1] + 40'd12, 2'd3, 1'b0);
      issue(2, rows[2] + 40'd8, 2'd3, 1'b0);
      issue(3, rows[2] + 40'd4, 2'd2, 1'b0);
      wait_ports_idle();
      cycles(8);
      fills_allowed = -1;
      drain();
      for (int p = 0; p < PORTS; p++) begin
        check_edge(p, origin + 11);
        if (returned_edge(p, 1) != returned_edge(0, 1) || returned_edge(p, 0) != returned_edge(0, 1) + 1) begin
          fail($sformatf("pile up round %0d: port %0d returned its loads at edges %0d and %0d, port 0 its first at %0d",
                         round, p, returned_edge(p, 1), returned_edge(p, 0), returned_edge(0, 1)));
        end
      end

      missed = {27'h3A2_0000 + 27'(round), 7'(74 + round)};
      fills_allowed = 0;
      origin = cycle + 4;
      issue_at(origin, 0, {missed, 6'd0}, 2'd3, 1'b0);
      issue_at(origin + 10, 1, rows[0], 2'd3, 1'b0);
      issue_at(origin + 11, 1, rows[3] + 40'd8, 2'd3, 1'b0);
      issue(3, rows[3], 2'd3, 1'b0);
      wait_ports_idle();
      cycles(8);
      fills_allowed = -1;
      drain();
      check_edge(1, origin + 11);
      check_edge(3, origin + 11);
      if (returned_edge(3, 0) != returned_edge(1, 1) || returned_edge(1, 0) != returned_edge(1, 1) + 1) begin
        fail($sformatf("pile up round %0d: port 1 returned its loads at edges %0d and %0d, port 3 at %0d with the first",
                       round, returned_edge(1, 1), returned_edge(1, 0), returned_edge(3, 0)));
      end
    end
  endtask

  // port 1 load misses, its fill is taken at a chosen edge, and a port 0 request is accepted at a chosen
  // offset from that edge; the result edge of the replayed load is returned
  task automatic slot_probe(input line_t line, input int offset, input int kind, input address_t hit,
                            output int window);
    address_t target;
    logic [1:0] size;
    logic store;
    longint origin;
    longint fills_before;
    case (kind)
      0: begin
        target = hit;
        size = 2'd3;
        store = 1'b0;
      end
      1: begin
        target = hit;
        size = 2'd3;
        store = 1'b1;
      end
      2: begin
        target = {line, 6'h20};
        size = 2'd3;
        store = 1'b0;
      end
      default: begin
        target = {line, 6'h28};
        size = 2'd2;
        store = 1'b1;
      end
    endcase

    fills_allowed = 0;
    miss_trace.delete();
    issue(1, {line, 6'h24}, 2'd3, 1'b0);
    wait_fills_queued(1);
    fills_before = fills_accepted;
    origin = cycle + 4;
    before_edge(origin);
    fills_allowed = 1;
    if (kind >= 0) begin
      issue_at(origin + offset, 0, target, size, store, random64());
    end
    drain();
    fills_allowed = -1;
    if (fills_accepted != fills_before + 1 || fill_accept_edge != origin) begin
      fail($sformatf("slot probe line %09h: fill accepted at edge %0d, meant for %0d", line, fill_accept_edge, origin));
    end
    if (kind >= 0) begin
      check_edge(0, origin + offset);
      issue(2, target, size, 1'b0);
      drain();
    end
    if (miss_trace.size() != 1) begin
      fail($sformatf("slot probe line %09h: %0d replay requests, expected 1", line, miss_trace.size()));
    end
    window = int'(last_result_edge[1] - origin);
  endtask

  // requests that enter slot 0 in each cycle around a replay, to another line or to the replayed row
  task automatic replay_slot_probes();
    address_t hit;
    line_t line;
    int window;
    int first_offset;
    int shortest;
    int longest;
    int index;
    hit = {27'h371_0000, 7'd20, 6'd0};
    load_line(line_of(hit), 1);
    drain();

    slot_probe({27'h370_0000, 7'd121}, 0, -1, hit, window);
    if (window < 8 || window > 60) begin
      fail($sformatf("replayed load returned %0d cycles after its fill", window));
    end
    first_offset = (window > 15) ? window - 14 : 1;

    shortest = window;
    longest = window;
    index = 0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = first_offset; offset < first_offset + 14; offset++) begin
        line = {27'h370_0001 + 27'(index), 7'(index % 128)};
        way_hint[line] = index % WAYS;
        slot_probe(line, offset, kind, hit + 40'(8 * (index % 8)), window);
        shortest = (window < shortest) ? window : shortest;
        longest = (window > longest) ? window : longest;
        index++;
      end
    end
    $display("replay slot probes: offsets %0d to %0d, replayed load returned %0d to %0d cycles after its fill",
             first_offset, first_offset + 13, shortest, longest);
  endtask

  initial begin
    init_state();
    started = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "apb": test_apb();
      "reset_core": begin
        test_reset_core();
        test_reset_stale_fill();
        test_reset_owed_count();
      end
      "reset_apb": begin
        test_reset_apb();
        test_reset_apb_read();
      end
      "reset_stale_fill": test_reset_stale_fill();
      "reset_owed_count": test_reset_owed_count();
      "reset_apb_read": test_reset_apb_read();
      "miss": test_miss();
      "fill_race": test_fill_race();
      "evict": test_evict();
      "clash": test_clash();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (board.outstanding_loads() != 0) begin
      fail($sformatf("%0d loads never returned", board.outstanding_loads()));
    end
    if (measured_loads == 0) begin
      fail("no load was measured for latency");
    end
    $display("%0d cycles, %0d accesses, %0d loads returned, %0d replay requests, %0d fills (%0d of present lines), %0d evictions",
             cycle, accepted_total, board.load_results, misses_seen, fills_accepted, redundant_fills, evictions_seen);
    if (owed_gap_shortest >= 0) begin
      $display("replay requests rose at least %0d cycles after the last fill they waited for", owed_gap_shortest);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE load_latency_cycles %0d", max_latency);
    if (rate_measured) begin
      $display("FIGURE stream_accesses_per_cycle %0.3f", lowest_rate);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
