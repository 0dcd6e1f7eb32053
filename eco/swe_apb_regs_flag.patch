--- a/rtl/top/swe_apb_regs.sv
+++ b/rtl/top/swe_apb_regs.sv
@@ -38,6 +38,8 @@
   logic [15:0]       swaps_reference [SLICES];
   logic [15:0]       corrected_reference [SLICES];
   logic [15:0]       uncorrectable_reference [SLICES];
+  logic [SLICES-1:0] uncorrectable_seen;
+  logic [SLICES-1:0] uncorrectable_flag;
   logic [SLICES-1:0] irq_status;
 
   // REGISTER ACCESS
@@ -52,6 +54,7 @@
   logic [SLICES-1:0] clear_swaps;
   logic [SLICES-1:0] clear_corrected;
   logic [SLICES-1:0] clear_uncorrectable;
+  logic [SLICES-1:0] clear_flag;
   logic [15:0]       count_gray;
   logic [15:0]       reference_gray;
   logic [31:0]       read_data;
@@ -131,13 +134,27 @@
   end
 
   // INTERRUPT
+  // The flag keeps a slice's uncorrectable event through a clear of its count and
+  // through a core reset, until software clears it or presetn falls.
   always_comb begin
     for (int s = 0; s < SLICES; s++) begin
-      irq_status[s] = (uncorrectable_sync[s*16 +: 16] != uncorrectable_reference[s]);
+      uncorrectable_seen[s] = (uncorrectable_sync[s*16 +: 16] != uncorrectable_reference[s]);
     end
   end
 
   always_ff @(posedge pclk) begin
+    for (int s = 0; s < SLICES; s++) begin
+      if (reset | clear_flag[s]) begin
+        uncorrectable_flag[s] <= 1'b0;
+      end else if (uncorrectable_seen[s]) begin
+        uncorrectable_flag[s] <= 1'b1;
+      end
+    end
+  end
+
+  assign irq_status = uncorrectable_flag;
+
+  always_ff @(posedge pclk) begin
     if (reset) begin
       apb_irq <= 1'b0;
     end else begin
@@ -168,6 +185,7 @@
       clear_swaps[s]         = commit & count_page & (slice_index == 3'(s)) & (word_index == 2'd3) & apb_pwdata[0];
       clear_corrected[s]     = commit & count_page & (slice_index == 3'(s)) & (word_index == 2'd3) & apb_pwdata[1];
       clear_uncorrectable[s] = commit & count_page & (slice_index == 3'(s)) & (word_index == 2'd3) & apb_pwdata[2];
+      clear_flag[s]          = commit & count_page & (slice_index == 3'(s)) & (word_index == 2'd3) & apb_pwdata[3];
     end
   end
 
