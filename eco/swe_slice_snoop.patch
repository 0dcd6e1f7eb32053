--- a/rtl/slice/swe_fill.sv
+++ b/rtl/slice/swe_fill.sv
@@ -90,6 +90,7 @@
   // FILL REGISTER
   // l3_fill_ready reaches the beat and header registers only through their clock gates.
   logic [4:0] fill_tag;
+  logic       filling_held;
   logic       fill_taken;
   logic       beat_clk;
   logic       header_clk;
@@ -125,14 +126,16 @@
   end
 
   // Last and status are control outputs, so they are reset and stay known before the
-  // first fill.
+  // first fill. A fill cancelled by an invalidation goes out as way invalid, so it counts
+  // in neither ECC count. Its held bit is set by the cycle in which beat 0 can first be
+  // offered, and beat 1's status, loaded while beat 0 is in the register, sees it.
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
@@ -164,7 +167,8 @@
   assign close_tag    = fill_tag;
   assign close_gen    = |(slot_gen & fill_slot);
   assign close_addr   = l3_fill_addr;
-  assign release_held = close_valid && |(slot_held & fill_slot);
+  assign filling_held = |(slot_held & fill_slot);
+  assign release_held = close_valid && filling_held;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/slice/swe_snoop.sv
+++ b/rtl/slice/swe_snoop.sv
@@ -89,6 +89,7 @@
   logic             upper_half;
   logic [13:0]      direct_meta;
   logic [5:0]       table_row;
+  logic             cancel;
   logic             hold;
   logic             final_decision;
   logic [SLOTS-1:0] moved_slot;
@@ -129,17 +130,18 @@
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
+  assign hold           = 1'b0;
   assign final_decision = decision_valid && !hold;
 
-  assign held_set_valid  = hold && !(header_match && header_valid);
+  assign held_set_valid  = cancel && !(header_match && header_valid);
   assign held_set_tag    = header_match ? last_alloc_tag : slot_tag;
-  assign held_set_header = hold && header_match && header_valid;
+  assign held_set_header = cancel && header_match && header_valid;
   assign held_row        = header_match ? {|(slot_gen & moved_slot), last_alloc_tag} : {slot_row_gen, slot_tag};
 
   assign owner_read_valid = decision_valid && from_table;
