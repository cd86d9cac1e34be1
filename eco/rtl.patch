diff -ruN a/rtl/lsu_apb.sv b/rtl/lsu_apb.sv
--- a/rtl/lsu_apb.sv
+++ b/rtl/lsu_apb.sv
@@ -15,7 +15,8 @@
   output logic             apb_pslverr,
   input  logic             core_ready,
   input  logic [PORTS-1:0] completed,
-  input  logic             miss_sent
+  input  logic             miss_sent,
+  output logic             one_slot
 );
 
   // resets and status into pclk
@@ -58,6 +59,7 @@
 
   // register access
   logic count_enable_reg;
+  logic one_slot_reg;
   logic ask;
   logic ask_misses;
   logic [31:0] snapshot;
@@ -72,7 +74,7 @@
 
   always_comb begin
     case (word[1:0])
-      2'd0: read_value = {31'd0, count_enable_reg};
+      2'd0: read_value = {30'd0, one_slot_reg, count_enable_reg};
       2'd1: read_value = {30'd0, !core_alive, ready_seen};
       default: read_value = 32'd0;
     endcase
@@ -83,6 +85,7 @@
   always_ff @(posedge pclk) begin
     if (!apb_rst_n) begin
       count_enable_reg <= 1'b1;
+      one_slot_reg <= 1'b0;
       ask <= 1'b0;
       ask_misses <= 1'b0;
       apb_pready <= 1'b0;
@@ -109,6 +112,7 @@
           apb_pready <= 1'b1;
           if (word[1:0] == 2'd0) begin
             count_enable_reg <= apb_pwdata[0];
+            one_slot_reg <= apb_pwdata[1];
           end
         end else if (!word[1]) begin
           apb_pready <= 1'b1;
@@ -176,6 +180,14 @@
     .q    (count_enable)
   );
 
+  // one bank access for each slot
+  lsu_sync u_one_slot_sync (
+    .clk  (clk),
+    .rst_n(rst_n),
+    .d    (one_slot_reg),
+    .q    (one_slot)
+  );
+
   // The completions reach the counter a cycle late, since they come from the
   // lanes at the far end of the partition.
   logic [2:0] completed_count;
diff -ruN a/rtl/lsu_release.sv b/rtl/lsu_release.sv
--- a/rtl/lsu_release.sv
+++ b/rtl/lsu_release.sv
@@ -6,12 +6,14 @@
   input  logic [SLOTS-1:0]                       store,
   input  logic [PORTS-1:0]                       port_ok,
   input  logic                                   halt,
+  input  logic                                   store_turn,
   input  logic [SLOTS-1:0][BANKS-1:0]            banks,
   input  logic [SLOTS-1:0][BANKS-1:0]            first_bank,
   input  logic [SLOTS-1:0][SLOTS-1:0]            older,
   input  logic [SLOTS-1:0][SLOTS-1:0][2:0]       equal,
   output logic [SLOTS-1:0]                       rel,
-  output logic [PORTS-1:0]                       port_rel
+  output logic [PORTS-1:0]                       port_rel,
+  output logic                                   store_passed
 );
 
   function automatic logic [SLOTS-1:0] other_own_slots(int slot);
@@ -24,14 +26,18 @@
 
   logic [SLOTS-1:0] ready;
   logic any_load;
+  logic any_store;
 
+  // In a store turn no load is ready, so the stores are released.
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
-      ready[s] = valid[s] & !blocked[s] & port_ok[s % PORTS];
+      ready[s] = valid[s] & !blocked[s] & port_ok[s % PORTS] & (store[s] | !store_turn);
     end
   end
 
   assign any_load = |(ready & ~store);
+  assign any_store = |(ready & store);
+  assign store_passed = any_load & any_store;
 
   // same row in a bank
   // Both slots have a row in the bank wherever this is read, so the bank only
diff -ruN a/rtl/lsu_req.sv b/rtl/lsu_req.sv
--- a/rtl/lsu_req.sv
+++ b/rtl/lsu_req.sv
@@ -142,6 +142,7 @@
   logic replay_fire;
   logic [SLOTS*SLOT_W-1:0] slot_bus;
   logic [SLOTS-1:0] slot_new;
+  logic one_slot;
 
   lsu_slots u_slots (
     .clk            (clk),
@@ -157,6 +158,7 @@
     .pop            (pop),
     .port_ok        (port_ok),
     .halt           (halt),
+    .one_slot       (one_slot),
     .released       (released),
     .released_row   (released_row),
     .released_offset(released_offset),
@@ -240,7 +242,8 @@
     .apb_pslverr(apb_pslverr),
     .core_ready (core_ready),
     .completed  (completed),
-    .miss_sent  (miss_sent)
+    .miss_sent  (miss_sent),
+    .one_slot   (one_slot)
   );
 
 endmodule
diff -ruN a/rtl/lsu_slots.sv b/rtl/lsu_slots.sv
--- a/rtl/lsu_slots.sv
+++ b/rtl/lsu_slots.sv
@@ -14,6 +14,7 @@
   output logic [PORTS-1:0]                  pop,
   input  logic [PORTS-1:0]                  port_ok,
   input  logic                              halt,
+  input  logic                              one_slot,
   output logic [PORTS-1:0]                  released,
   output logic [PORTS-1:0][ROW_BITS-1:0]    released_row,
   output logic [PORTS-1:0][3:0]             released_offset,
@@ -62,6 +63,9 @@
   logic [SLOTS-1:0] store;
   logic [SLOTS-1:0] rel;
   logic [PORTS-1:0] port_rel;
+  logic store_passed;
+  logic store_turn;
+  logic [3:0] store_wait;
 
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
@@ -82,19 +86,34 @@
 
   // release loop
   lsu_release u_release (
-    .valid     (valid),
-    .blocked   (blocked),
-    .store     (store),
-    .port_ok   (port_ok),
-    .halt      (halt),
-    .banks     (banks),
-    .first_bank(first_bank),
-    .older     (older),
-    .equal     (equal),
-    .rel       (rel),
-    .port_rel  (port_rel)
+    .valid       (valid),
+    .blocked     (blocked),
+    .store       (store),
+    .port_ok     (port_ok),
+    .halt        (halt),
+    .store_turn  (store_turn),
+    .banks       (banks),
+    .first_bank  (first_bank),
+    .older       (older),
+    .equal       (equal),
+    .rel         (rel),
+    .port_rel    (port_rel),
+    .store_passed(store_passed)
   );
 
+  // store priority
+  // After 16 cycles in a row in which loads were chosen over ready stores, the
+  // next cycle is a store turn.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      store_wait <= '0;
+      store_turn <= 1'b0;
+    end else begin
+      store_wait <= store_passed ? store_wait + 4'd1 : 4'd0;
+      store_turn <= store_passed && store_wait == 4'd15;
+    end
+  end
+
   // heads against slots and against lower heads
   logic [SLOTS-1:0] slot_conflict [PORTS];
   logic [SLOTS-1:0][2:0] slot_equal [PORTS];
@@ -262,7 +281,7 @@
       stored_size <= head_size[s % PORTS];
       stored_offset <= head_offset[s % PORTS];
       stored_banks <= head_banks[s % PORTS];
-      stored_equal <= slot_equal[s % PORTS];
+      stored_equal <= one_slot ? '0 : slot_equal[s % PORTS];
     end
 
     assign record[s] = stored;
@@ -274,7 +293,7 @@
     for (genvar q = 0; q < PORTS; q++) begin : g_head
       if (q < s % PORTS) begin : g_lower
         always_ff @(posedge gated_clk) begin
-          stored_head_equal[q] <= head_equal[s % PORTS][q];
+          stored_head_equal[q] <= one_slot ? '0 : head_equal[s % PORTS][q];
         end
       end else begin : g_not_older
         assign stored_head_equal[q] = '0;
