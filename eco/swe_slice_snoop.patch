--- a/rtl/slice/swe_fill.sv
+++ b/rtl/slice/swe_fill.sv
@@ -27,7 +27,7 @@
   input  logic [SLOTS-1:0]    slot_poison,
   input  logic [SLOTS-1:0]    slot_corrected,
   input  logic [SLOTS-1:0]    slot_failed,
-  input  logic [SLOTS-1:0]    slot_held,
+  input  logic [SLOTS-1:0]    slot_held_next,
   input  logic [SLOTS-1:0]    slot_gen,
   output logic                start_valid,
   output logic [4:0]          start_tag,
@@ -92,6 +92,7 @@
   // FILL REGISTER
   // l3_fill_ready reaches the beat and header registers only through their clock gates.
   logic [4:0] fill_tag;
+  logic       filling_held;
   logic       fill_taken;
   logic       beat_clk;
   logic       header_clk;
@@ -127,14 +128,17 @@
   end
 
   // Last and status are control outputs, so they are reset and stay known before the
-  // first fill.
+  // first fill. A fill cancelled by an invalidation goes out as way invalid, so it counts
+  // in neither ECC count. Beat 1's status reads the held bit's next value, because an
+  // invalidation matched in the last cycle before the fill starts sets the bit in the
+  // cycle in which beat 1 can first be loaded.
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
@@ -166,7 +170,10 @@
   assign close_tag    = fill_tag;
   assign close_gen    = |(slot_gen & fill_slot);
   assign close_addr   = l3_fill_addr;
-  assign release_held = close_valid && |(slot_held & fill_slot);
+  // The release shares the held term, and a close clears the next value, so it stays low.
+  // No snoop waits for it in B0.
+  assign filling_held = |(slot_held_next & fill_slot);
+  assign release_held = close_valid && filling_held;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/slice/swe_slice.sv
+++ b/rtl/slice/swe_slice.sv
@@ -151,6 +151,7 @@
   logic [SLOTS-1:0]    slot_hit_invalid;
   logic [SLOTS-1:0]    slot_started;
   logic [SLOTS-1:0]    slot_held;
+  logic [SLOTS-1:0]    slot_held_next;
   logic [SLOTS-1:0]    slot_poison;
   logic [SLOTS-1:0]    slot_corrected;
   logic [SLOTS-1:0]    slot_failed;
@@ -187,6 +188,7 @@
     .hit_invalid          (slot_hit_invalid),
     .started              (slot_started),
     .held                 (slot_held),
+    .held_next            (slot_held_next),
     .poison               (slot_poison),
     .corrected            (slot_corrected),
     .failed               (slot_failed),
@@ -463,7 +465,7 @@
     .slot_poison             (slot_poison),
     .slot_corrected          (slot_corrected),
     .slot_failed             (slot_failed),
-    .slot_held               (slot_held),
+    .slot_held_next          (slot_held_next),
     .slot_gen                (slot_gen),
     .start_valid             (start_valid),
     .start_tag               (start_tag),
--- a/rtl/slice/swe_slot_table.sv
+++ b/rtl/slice/swe_slot_table.sv
@@ -45,6 +45,7 @@
   output logic [SLOTS-1:0]    hit_invalid,
   output logic [SLOTS-1:0]    started,
   output logic [SLOTS-1:0]    held,
+  output logic [SLOTS-1:0]    held_next,
   output logic [SLOTS-1:0]    poison,
   output logic [SLOTS-1:0]    corrected,
   output logic [SLOTS-1:0]    failed,
@@ -83,11 +84,28 @@
     assign held_here  = held_set_valid && held_set_tag == 5'(slot);
     assign close_here = close_valid && close_tag == 5'(slot);
 
+    always_comb begin
+      if (alloc_onehot[slot])
+        held_next[slot] = alloc_held;
+      else if (held_here)
+        held_next[slot] = 1'b1;
+      else if (close_here)
+        held_next[slot] = 1'b0;
+      else
+        held_next[slot] = held[slot];
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n)
+        held[slot] <= 1'b0;
+      else
+        held[slot] <= held_next[slot];
+    end
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         valid[slot]     <= 1'b0;
         started[slot]   <= 1'b0;
-        held[slot]      <= 1'b0;
         poison[slot]    <= 1'b0;
         corrected[slot] <= 1'b0;
         failed[slot]    <= 1'b0;
@@ -95,7 +113,6 @@
       end else if (alloc_onehot[slot]) begin
         valid[slot]     <= 1'b1;
         started[slot]   <= 1'b0;
-        held[slot]      <= alloc_held;
         poison[slot]    <= 1'b0;
         corrected[slot] <= 1'b0;
         failed[slot]    <= 1'b0;
@@ -105,10 +122,6 @@
           valid[slot] <= 1'b0;
         if (start_here)
           started[slot] <= 1'b1;
-        if (held_here)
-          held[slot] <= 1'b1;
-        else if (close_here)
-          held[slot] <= 1'b0;
         if (flag_here) begin
           poison[slot]    <= poison[slot] || flag_poison;
           corrected[slot] <= corrected[slot] || flag_corrected;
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
