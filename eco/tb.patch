diff --git a/tb/hudson_lsu_tb.sv b/tb/hudson_lsu_tb.sv
index 87b5906..3f5535f 100644
--- a/tb/hudson_lsu_tb.sv
+++ b/tb/hudson_lsu_tb.sv
@@ -22,6 +22,20 @@ module hudson_lsu_tb;
   localparam int OWED_WAIT_CYCLES = 60;
   localparam realtime PCLK_PERIOD = 10.0;
 
+  // store turns
+  // the bound counts from the store's acceptance edge. The store is first ready in the cycle that ends at
+  // edge 2 and is released at most 17 cycles later. The clashing load goes one cycle after it, or two behind
+  // an older load of its port, and returns HIT_LATENCY - 2 cycles after release
+  localparam int STORE_TURN_CYCLES = 17;
+  localparam int STORE_TURN_BOUND = 2 + STORE_TURN_CYCLES + 1 + 1 + (HIT_LATENCY - 2);
+  localparam int TURN_STREAM_CYCLES = 150;
+  localparam int TURN_LEAD_CYCLES = 20;
+  localparam int TURN_GAP_CYCLES = 4;
+
+  // CTRL fields
+  localparam logic [31:0] CTRL_COUNT_EN = 32'h1;
+  localparam logic [31:0] CTRL_ONE_SLOT = 32'h2;
+
   // A reset at the pin reaches the outputs through synchronizers, so outputs are judged from the edge where it
   // takes effect. At power-up they are judged a few cycles later, since a four-state simulator may count the
   // clock's first step from X to 0 as an edge.
@@ -2097,9 +2111,9 @@ module hudson_lsu_tb;
     apb_read_check(MISSES, 32'h0, "MISSES after reset");
 
     apb_write_check(CTRL, 32'hFFFF_FFFE, 1'b0);
-    apb_read_check(CTRL, 32'h0, "CTRL after writing reserved bits");
+    apb_read_check(CTRL, CTRL_ONE_SLOT, "CTRL after writing ONE_SLOT and the reserved bits");
     apb_write_check(CTRL, 32'hFFFF_FFFF, 1'b0);
-    apb_read_check(CTRL, 32'h1, "CTRL with reserved bits written");
+    apb_read_check(CTRL, CTRL_ONE_SLOT | CTRL_COUNT_EN, "CTRL with ONE_SLOT and the reserved bits written");
     apb_write_check(CTRL, 32'h0, 1'b0);
     apb_read_check(CTRL, 32'h0, "CTRL cleared");
     apb_read_check(12'h003, 32'h0, "CTRL with paddr[1:0] set");
@@ -2138,10 +2152,232 @@ module hudson_lsu_tb;
     apb_write_check(CTRL, 32'h1, 1'b0);
     apb_read_check(ACCESSES, 32'(board.accepted - accepted_before), "ACCESSES after a write to CTRL");
     apb_read_check(CTRL, 32'h1, "CTRL after writes elsewhere");
+    one_slot_probes();
     final_check(1'b0);
     check_counters(board.accepted - accepted_before, misses_since_reset - misses_before);
   endtask
 
+  // one row from four ports
+  // with ONE_SLOT set the loads go as in a bank conflict, one a cycle from the lowest port
+  task automatic one_row_loads(input address_t row, input logic one_slot, input string label);
+    int offsets [PORTS];
+    logic [1:0] sizes [PORTS];
+    longint origin;
+    longint expected [PORTS];
+    longint returned [PORTS];
+    logic wrong;
+    offsets = '{0, 6, 8, 3};
+    sizes = '{2'd3, 2'd1, 2'd3, 2'd2};
+    origin = cycle + 4;
+    before_edge(origin);
+    for (int p = 0; p < PORTS; p++) begin
+      issue(p, row + 40'(offsets[p]), sizes[p], 1'b0);
+    end
+    settle();
+    wrong = 1'b0;
+    for (int p = 0; p < PORTS; p++) begin
+      check_edge(p, origin);
+      expected[p] = origin + HIT_LATENCY + (one_slot ? p : 0);
+      returned[p] = returned_edge(p, 0);
+      if (returned[p] != expected[p]) begin
+        wrong = 1'b1;
+      end
+    end
+    if (wrong) begin
+      fail($sformatf("%s: loads of row %010h from ports 0 to 3 accepted at edge %0d returned at edges %0d %0d %0d %0d, expected %0d %0d %0d %0d",
+                     label, row, origin, returned[0], returned[1], returned[2], returned[3], expected[0], expected[1],
+                     expected[2], expected[3]));
+    end
+  endtask
+
+  // four stores to one row, then a load of the last
+  // merged stores leave at the slot write of the load and do not block it. Without merging the last store
+  // leaves three cycles later and holds the load back until then
+  task automatic one_row_stores(input address_t row, input logic one_slot, input string label);
+    int offsets [PORTS];
+    logic [1:0] sizes [PORTS];
+    longint origin;
+    longint expected;
+    offsets = '{0, 4, 8, 10};
+    sizes = '{2'd2, 2'd2, 2'd1, 2'd2};
+    origin = cycle + 4;
+    before_edge(origin);
+    for (int p = 0; p < PORTS; p++) begin
+      issue(p, row + 40'(offsets[p]), sizes[p], 1'b1, random64());
+    end
+    issue_at(origin + 1, 0, row + 40'(offsets[PORTS - 1]), sizes[PORTS - 1], 1'b0);
+    settle();
+    check_edge(0, origin + 1);
+    for (int p = 1; p < PORTS; p++) begin
+      check_edge(p, origin);
+    end
+    expected = origin + 1 + HIT_LATENCY + (one_slot ? PORTS - 1 : 0);
+    if (returned_edge(0, 0) != expected) begin
+      fail($sformatf("%s: the load of the youngest of four stores to row %010h returned at edge %0d, expected %0d",
+                     label, row, returned_edge(0, 0), expected));
+    end
+  endtask
+
+  // ONE_SLOT change around the write
+  // the pclk edge that ends the first access cycle writes CTRL. The first pair enters the slots at the next
+  // clk edge, before the synchronizer can pass the bit, and the second pair is accepted three edges later
+  task automatic one_slot_switch_probe(input logic [31:0] value, input logic old_one_slot, input address_t first_row,
+                                       input address_t second_row, input string label);
+    logic new_one_slot;
+    realtime written;
+    longint early_edge;
+    longint expected [PORTS];
+    longint returned [PORTS];
+    logic wrong;
+    logic [31:0] data;
+    logic error;
+    new_one_slot = value[1];
+    if (old_one_slot == new_one_slot) begin
+      fail($sformatf("bench error: %s: the write of CTRL %08h does not change ONE_SLOT", label, value));
+    end
+    @(negedge pclk);
+    written = $realtime + 1.5 * PCLK_PERIOD;
+    fork
+      apb_transfer(1'b1, CTRL, value, data, error, 1'b1);
+      begin
+        // last clk edge before the write
+        @(negedge clk);
+        early_edge = cycle + longint'($ceil((written - $realtime + clk_high) / period_ns)) - 1;
+        if (trace) begin
+          $display("%0d CTRL write of %08h: first access cycle ends at %0.3f ns, early edge %0d at %0.3f ns", cycle,
+                   value, written, early_edge, $realtime - clk_high + real'(early_edge - cycle) * period_ns);
+        end
+        before_edge(early_edge);
+        issue(0, first_row, 2'd3, 1'b0);
+        issue(1, first_row + 40'd8, 2'd3, 1'b0);
+        before_edge(early_edge + 3);
+        issue(2, second_row + 40'd4, 2'd2, 1'b0);
+        issue(3, second_row + 40'd8, 2'd3, 1'b0);
+      end
+    join
+    if (error) begin
+      fail($sformatf("%s: APB write of CTRL %08h: pslverr", label, value));
+    end
+    settle();
+    wrong = 1'b0;
+    for (int p = 0; p < PORTS; p++) begin
+      check_edge(p, (p < 2) ? early_edge : early_edge + 3);
+      expected[p] = ((p < 2) ? early_edge : early_edge + 3) + HIT_LATENCY;
+      returned[p] = returned_edge(p, 0);
+    end
+    expected[1] += old_one_slot;
+    expected[3] += new_one_slot;
+    for (int p = 0; p < PORTS; p++) begin
+      if (returned[p] != expected[p]) begin
+        wrong = 1'b1;
+      end
+    end
+    if (wrong) begin
+      fail($sformatf("%s: loads accepted at edges %0d and %0d around the CTRL write returned at edges %0d %0d and %0d %0d, expected %0d %0d and %0d %0d",
+                     label, early_edge, early_edge + 3, returned[0], returned[1], returned[2], returned[3], expected[0],
+                     expected[1], expected[2], expected[3]));
+    end
+  endtask
+
+  // ONE_SLOT change while loads wait
+  // the held fill stops releasing, so the first pair is still in the slots when the bit changes. It must keep
+  // the merge it entered with
+  task automatic one_slot_held_probe(input logic [31:0] value, input logic old_one_slot, input line_t missed,
+                                     input address_t first_row, input address_t second_row, input string label);
+    logic new_one_slot;
+    longint origin;
+    longint expected [PORTS];
+    longint returned [PORTS];
+    logic wrong;
+    new_one_slot = value[1];
+    if (old_one_slot == new_one_slot) begin
+      fail($sformatf("bench error: %s: the write of CTRL %08h does not change ONE_SLOT", label, value));
+    end
+    // pairs held behind a miss
+    fills_allowed = 0;
+    origin = cycle + 4;
+    issue_at(origin, 0, {missed, 6'd0}, 2'd3, 1'b0);
+    issue_at(origin + 10, 0, first_row, 2'd3, 1'b0);
+    issue(1, first_row + 40'd8, 2'd3, 1'b0);
+    wait_ports_idle();
+    apb_write_check(CTRL, value, 1'b0);
+    cycles(8);
+    issue(2, second_row + 40'd4, 2'd2, 1'b0);
+    issue(3, second_row + 40'd8, 2'd3, 1'b0);
+    wait_ports_idle();
+    cycles(8);
+    if (board.outstanding_loads() != PORTS + 1) begin
+      fail($sformatf("bench error: %s: %0d loads wait for the fill, meant %0d", label, board.outstanding_loads(),
+                     PORTS + 1));
+    end
+    // release and compare
+    fills_allowed = -1;
+    drain();
+    check_edge(0, origin + 10);
+    check_edge(1, origin + 10);
+    wrong = 1'b0;
+    for (int p = 0; p < PORTS; p++) begin
+      returned[p] = returned_edge(p, 0);
+    end
+    expected[0] = returned[0];
+    expected[1] = returned[0] + old_one_slot;
+    expected[2] = returned[0];
+    expected[3] = returned[0] + new_one_slot;
+    for (int p = 0; p < PORTS; p++) begin
+      if (returned[p] != expected[p]) begin
+        wrong = 1'b1;
+      end
+    end
+    if (wrong) begin
+      fail($sformatf("%s: loads held across the CTRL write returned at edges %0d %0d (entered before it) and %0d %0d (after it), expected %0d %0d and %0d %0d",
+                     label, returned[0], returned[1], returned[2], returned[3], expected[0], expected[1], expected[2],
+                     expected[3]));
+    end
+  endtask
+
+  task automatic one_slot_probes();
+    line_t line;
+    address_t rows [BANKS];
+    line = {27'h3C0_0000, 7'd33};
+    load_line(line, 2);
+    drain();
+    for (int b = 0; b < BANKS; b++) begin
+      rows[b] = {line, 6'(16 * b)};
+    end
+
+    // merged with ONE_SLOT clear
+    one_row_loads(rows[2], 1'b0, "ONE_SLOT 0");
+    one_row_stores(rows[3], 1'b0, "ONE_SLOT 0");
+
+    // one slot per access
+    one_slot_switch_probe(CTRL_ONE_SLOT | CTRL_COUNT_EN, 1'b0, rows[0], rows[1], "ONE_SLOT set");
+    apb_read_check(CTRL, CTRL_ONE_SLOT | CTRL_COUNT_EN, "CTRL with ONE_SLOT set");
+    cycles(8);
+    one_row_loads(rows[2], 1'b1, "ONE_SLOT 1");
+    one_row_loads(rows[0], 1'b1, "ONE_SLOT 1 in bank 0");
+    one_row_stores(rows[3], 1'b1, "ONE_SLOT 1");
+
+    // random traffic with one slot
+    random_traffic(300, 40, 6, 2, 7'd40, 40);
+    drain();
+    apb_read_check(CTRL, CTRL_ONE_SLOT | CTRL_COUNT_EN, "CTRL after traffic with ONE_SLOT set");
+
+    // merged again
+    one_slot_held_probe(CTRL_COUNT_EN, 1'b1, {27'h3C1_0000, 7'd35}, rows[0], rows[1], "ONE_SLOT cleared, loads held");
+    apb_read_check(CTRL, CTRL_COUNT_EN, "CTRL with ONE_SLOT cleared");
+    cycles(8);
+    one_row_loads(rows[2], 1'b0, "ONE_SLOT 0 again");
+    one_row_stores(rows[3], 1'b0, "ONE_SLOT 0 again");
+
+    // both changes once more, the other way round
+    one_slot_held_probe(CTRL_ONE_SLOT | CTRL_COUNT_EN, 1'b0, {27'h3C1_0001, 7'd35}, rows[0], rows[1],
+                        "ONE_SLOT set, loads held");
+    one_slot_switch_probe(CTRL_COUNT_EN, 1'b1, rows[0], rows[1], "ONE_SLOT cleared");
+    apb_read_check(CTRL, CTRL_COUNT_EN, "CTRL with ONE_SLOT cleared again");
+    cycles(8);
+    one_row_loads(rows[2], 1'b0, "ONE_SLOT 0 at the end");
+  endtask
+
   // misses and replays
   task automatic test_miss();
     address_t line_base;
@@ -3172,6 +3408,7 @@ module hudson_lsu_tb;
     cancelled_head_probes();
     pile_up_probes();
     replay_slot_probes();
+    store_turn_probes();
     run_random(300, 50, 2, 1, 70);
     final_check();
   endtask
@@ -3478,6 +3715,98 @@ module hudson_lsu_tb;
     end
   endtask
 
+  // latest access at an address
+  function automatic logic find_access(input int port, input address_t address, input logic store,
+                                       output access_t found);
+    for (int i = board.recent[port].size() - 1; i >= 0; i--) begin
+      if (board.recent[port][i].address == address && board.recent[port][i].store == store) begin
+        found = board.recent[port][i];
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // store behind a stream of hits
+  // each port loads from its bank in every cycle, so a load is always ready. The stream rows differ from the
+  // store row in bits 11:4 to keep false clashes out
+  task automatic store_turn_round(input int round, input int store_port, input int load_port, input line_t stream_line,
+                                  input address_t target);
+    access_t store_access;
+    access_t load_access;
+    logic [63:0] data;
+    longint origin;
+    longint result_edge;
+    longint stream_end;
+    // stream with the store and its load
+    data = random64();
+    origin = cycle + 4;
+    before_edge(origin);
+    for (int j = 0; j < TURN_STREAM_CYCLES; j++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        if (p == store_port && j == TURN_LEAD_CYCLES) begin
+          issue(p, target, 2'd3, 1'b1, data);
+        end
+        if (p == load_port && j == TURN_LEAD_CYCLES + TURN_GAP_CYCLES) begin
+          issue(p, target, 2'd3, 1'b0);
+        end
+        issue(p, {stream_line, 6'(16 * p + 8 * (j % 2))}, 2'd3, 1'b0);
+      end
+    end
+    drain();
+
+    // result edge of the clashing load
+    if (!find_access(store_port, target, 1'b1, store_access)
+        || !find_access(load_port, target, 1'b0, load_access)) begin
+      fail($sformatf("bench error: store turn round %0d: the store or the load at %010h was not accepted", round,
+                     target));
+      return;
+    end
+    if (load_access.accepted <= store_access.accepted || load_access.expected != data) begin
+      fail($sformatf("bench error: store turn round %0d: the load at %010h, accepted at edge %0d, is not a younger load of the store accepted at edge %0d",
+                     round, target, load_access.accepted, store_access.accepted));
+      return;
+    end
+    result_edge = -1;
+    if (returned_at[load_port].exists(load_access.id)) begin
+      result_edge = returned_at[load_port][load_access.id];
+    end
+    if (result_edge <= load_access.accepted) begin
+      fail($sformatf("store turn round %0d: the load at %010h port %0d never returned", round, target, load_port));
+      return;
+    end
+
+    // bound and stream end
+    if (result_edge - store_access.accepted > STORE_TURN_BOUND) begin
+      fail($sformatf("store turn round %0d: the load at %010h port %0d returned at edge %0d, %0d cycles after the store of port %0d was accepted, over the bound of %0d",
+                     round, target, load_port, result_edge, result_edge - store_access.accepted, store_port,
+                     STORE_TURN_BOUND));
+    end
+    stream_end = last_accept_edge[0];
+    for (int p = 1; p < PORTS; p++) begin
+      if (last_accept_edge[p] < stream_end) begin
+        stream_end = last_accept_edge[p];
+      end
+    end
+    if (stream_end <= result_edge) begin
+      fail($sformatf("store turn round %0d: the stream of loads ended at edge %0d, before the clashing load returned at edge %0d",
+                     round, stream_end, result_edge));
+    end
+  endtask
+
+  task automatic store_turn_probes();
+    line_t stream_line;
+    line_t store_lines [2];
+    stream_line = {27'h3B0_0000, 7'd80};
+    store_lines = '{{27'h3B1_0000, 7'd84}, {27'h3B1_0001, 7'd86}};
+    load_line(stream_line, 0);
+    load_line(store_lines[0], 1, 1);
+    load_line(store_lines[1], 2, 2);
+    drain();
+    store_turn_round(0, 0, 1, stream_line, {store_lines[0], 6'd32});
+    store_turn_round(1, 3, 2, stream_line, {store_lines[1], 6'd20});
+  endtask
+
   // port 1 load misses, its fill is taken at a chosen edge, and a port 0 request is accepted at a chosen
   // offset from that edge; the result edge of the replayed load is returned
   task automatic slot_probe(input line_t line, input int offset, input int kind, input address_t hit,
