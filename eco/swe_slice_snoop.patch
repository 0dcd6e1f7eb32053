--- a/rtl/slice/swe_fill.sv
+++ b/rtl/slice/swe_fill.sv
@@ -29,6 +29,8 @@
   input  logic [SLOTS-1:0]    slot_failed,
   input  logic [SLOTS-1:0]    slot_held,
   input  logic [SLOTS-1:0]    slot_gen,
+  input  logic                held_set_valid,    // responder's set of a held bit
+  input  logic [4:0]          held_set_tag,
   output logic                start_valid,
   output logic [4:0]          start_tag,
   output logic                close_valid,
@@ -92,6 +94,7 @@
   // FILL REGISTER
   // l3_fill_ready reaches the beat and header registers only through their clock gates.
   logic [4:0] fill_tag;
+  logic       filling_held;
   logic       fill_taken;
   logic       beat_clk;
   logic       header_clk;
@@ -127,14 +130,15 @@
   end
 
   // Last and status are control outputs, so they are reset and stay known before the
-  // first fill.
+  // first fill. A fill cancelled by an invalidation goes out as way invalid, so it counts
+  // in neither ECC count.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       l3_fill_last   <= 1'b0;
       l3_fill_status <= CLEAN;
     end else if (candidate_accept) begin
       l3_fill_last <= candidate_last;
-      if (line_failed)
+      if (line_failed || filling_held)
         l3_fill_status <= WAY_INVALID;
       else if (line_poison)
         l3_fill_status <= POISONED;
@@ -166,7 +170,14 @@
   assign close_tag    = fill_tag;
   assign close_gen    = |(slot_gen & fill_slot);
   assign close_addr   = l3_fill_addr;
-  assign release_held = close_valid && |(slot_held & fill_slot);
+  // No answer waits in B0, so nothing is released.
+  assign release_held = 1'b0;
+
+  // An invalidation matched in the last cycle before the fill starts sets the held bit in
+  // the cycle in which beat 1 can first be loaded, so beat 1's status also takes the set
+  // port when its tag is the fill's. The held bits' next values would do the same, but
+  // they carry the allocation and the close, which are too late for the status register.
+  assign filling_held = |(slot_held & fill_slot) || (held_set_valid && held_set_tag == fill_tag);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/slice/swe_slice.sv
+++ b/rtl/slice/swe_slice.sv
@@ -465,6 +465,8 @@
     .slot_failed             (slot_failed),
     .slot_held               (slot_held),
     .slot_gen                (slot_gen),
+    .held_set_valid          (held_set_valid),
+    .held_set_tag            (held_set_tag),
     .start_valid             (start_valid),
     .start_tag               (start_tag),
     .close_valid             (close_valid),
@@ -508,6 +510,10 @@
     .decision_window_hit    (decision_window_hit),
     .decision_window_row    (decision_window_row),
     .decision_addr          (decision_addr),
+    // The hold is tied here and not in the responder, so that synthesis keeps the
+    // response_held flops and the queue state behind them. The metal-only layout keeps
+    // them with D tied low, and the equivalence check must find each of them in both.
+    .hold                   (1'b0),
     .slot_gen               (slot_gen),
     .header_valid           (header_valid),
     .last_alloc_tag         (last_alloc_tag),
--- a/rtl/slice/swe_snoop.sv
+++ b/rtl/slice/swe_snoop.sv
@@ -26,6 +26,7 @@
   input  logic [1:0]       decision_window_hit,
   input  logic [11:0]      decision_window_row,
   input  logic [39:0]      decision_addr,
+  input  logic             hold,               // tied low in this stepping
 
   input  logic [SLOTS-1:0] slot_gen,
   input  logic             header_valid,
@@ -89,7 +90,7 @@
   logic             upper_half;
   logic [13:0]      direct_meta;
   logic [5:0]       table_row;
-  logic             hold;
+  logic             cancel;
   logic             final_decision;
   logic [SLOTS-1:0] moved_slot;
   logic [5:0]       held_row;
@@ -129,17 +130,17 @@
     end
   end
 
-  // An invalidation that finds a hit line whose fill has not started waits for that fill.
-  // A swap in the header register has not started, and when it took its slot in the match
-  // cycle the hold goes to that slot. Only the answer waits: the held snoop reads its record
-  // now and keeps a place in the response order.
-  assign hold = decision_valid && decision_op && state == INBOUND
-                && (header_match || |decision_fresh);
+  // An invalidation that finds a hit line whose fill has not started is answered at once
+  // and cancels that fill: it sets the slot's held bit, and the fill goes out as way
+  // invalid. A swap in the header register has not started, and when it took its slot in
+  // the match cycle the bit goes to that slot. No answer waits.
+  assign cancel = decision_valid && decision_op && state == INBOUND
+                  && (header_match || |decision_fresh);
   assign final_decision = decision_valid && !hold;
 
-  assign held_set_valid  = hold && !(header_match && header_valid);
+  assign held_set_valid  = cancel && !(header_match && header_valid);
   assign held_set_tag    = header_match ? last_alloc_tag : slot_tag;
-  assign held_set_header = hold && header_match && header_valid;
+  assign held_set_header = cancel && header_match && header_valid;
   assign held_row        = header_match ? {|(slot_gen & moved_slot), last_alloc_tag} : {slot_row_gen, slot_tag};
 
   assign owner_read_valid = decision_valid && from_table;
