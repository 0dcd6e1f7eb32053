--- a/rtl/top/swe_apb_regs.sv
+++ b/rtl/top/swe_apb_regs.sv
@@ -38,6 +38,9 @@
   logic [15:0]       swaps_reference [SLICES];
   logic [15:0]       corrected_reference [SLICES];
   logic [15:0]       uncorrectable_reference [SLICES];
+  logic [SLICES-1:0] uncorrectable_seen;
+  logic [SLICES-1:0] uncorrectable_kept;
+  logic [SLICES-1:0] uncorrectable_flag;
   logic [SLICES-1:0] irq_status;
 
   // REGISTER ACCESS
@@ -52,6 +55,7 @@
   logic [SLICES-1:0] clear_swaps;
   logic [SLICES-1:0] clear_corrected;
   logic [SLICES-1:0] clear_uncorrectable;
+  logic [SLICES-1:0] clear_flag;
   logic [15:0]       count_gray;
   logic [15:0]       reference_gray;
   logic [31:0]       read_data;
@@ -131,13 +135,27 @@
   end
 
   // INTERRUPT
+  // The flag keeps a slice's uncorrectable event through a clear of its count and through
+  // a core reset, until its own clear or an APB reset. A count sets it only in a cycle in
+  // which its reference holds. In the first cycle of a core reset's marker the count has
+  // reached zero and the reference not yet, and the compare must not set the flag then.
   always_comb begin
     for (int s = 0; s < SLICES; s++) begin
-      irq_status[s] = (uncorrectable_sync[s*16 +: 16] != uncorrectable_reference[s]);
+      uncorrectable_seen[s] = (uncorrectable_sync[s*16 +: 16] != uncorrectable_reference[s]);
+      uncorrectable_kept[s] = ~(counts_reset_sync | reset | clear_uncorrectable[s]);
     end
   end
 
   always_ff @(posedge pclk) begin
+    for (int s = 0; s < SLICES; s++) begin
+      uncorrectable_flag[s] <= (uncorrectable_flag[s] & ~(reset | clear_flag[s]))
+                               | (uncorrectable_seen[s] & uncorrectable_kept[s]);
+    end
+  end
+
+  assign irq_status = uncorrectable_flag;
+
+  always_ff @(posedge pclk) begin
     if (reset) begin
       apb_irq <= 1'b0;
     end else begin
@@ -168,6 +186,7 @@
       clear_swaps[s]         = commit & count_page & (slice_index == 3'(s)) & (word_index == 2'd3) & apb_pwdata[0];
       clear_corrected[s]     = commit & count_page & (slice_index == 3'(s)) & (word_index == 2'd3) & apb_pwdata[1];
       clear_uncorrectable[s] = commit & count_page & (slice_index == 3'(s)) & (word_index == 2'd3) & apb_pwdata[2];
+      clear_flag[s]          = commit & count_page & (slice_index == 3'(s)) & (word_index == 2'd3) & apb_pwdata[3];
     end
   end
 
