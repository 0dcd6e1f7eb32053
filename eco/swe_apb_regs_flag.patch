--- a/rtl/top/swe_apb_regs.sv
+++ b/rtl/top/swe_apb_regs.sv
@@ -40,6 +40,8 @@
   logic [15:0]       corrected_reference [SLICES];
   logic [15:0]       uncorrectable_reference [SLICES];
   (* keep *) logic [SLICES-1:0] irq_status;   // kept for a metal-only change to reach
+  logic [SLICES-1:0] uncorrectable_seen;
+  logic [SLICES-1:0] uncorrectable_flag;
 
   // REGISTER ACCESS
   logic              irq_enable;
@@ -54,6 +56,7 @@
   logic [SLICES-1:0] clear_swaps;
   logic [SLICES-1:0] clear_corrected;
   logic [SLICES-1:0] clear_uncorrectable;
+  logic [SLICES-1:0] clear_flag;
   logic [15:0]       count_gray;
   logic [15:0]       reference_gray;
   logic [31:0]       read_data;
@@ -141,14 +144,24 @@
 
   // INTERRUPT
   // While the marker is seen, the counts and their references change at different
-  // times, so IRQ_STATUS and the count reads show 0 until the marker has ended.
+  // times, so the count reads show 0 and no flag is set until the marker has ended.
+  // The flag keeps a slice's uncorrectable event through a clear of its count and
+  // through a core reset, until its own clear or an APB reset.
   always_comb begin
     for (int s = 0; s < SLICES; s++) begin
-      irq_status[s] = (uncorrectable_sync[s*16 +: 16] != uncorrectable_reference[s]) & ~counts_reset_sync;
+      uncorrectable_seen[s] = (uncorrectable_sync[s*16 +: 16] != uncorrectable_reference[s]) & ~counts_reset_sync;
     end
   end
 
   always_ff @(posedge pclk) begin
+    for (int s = 0; s < SLICES; s++) begin
+      uncorrectable_flag[s] <= (uncorrectable_flag[s] | uncorrectable_seen[s]) & ~(reset | clear_flag[s]);
+    end
+  end
+
+  assign irq_status = uncorrectable_flag;
+
+  always_ff @(posedge pclk) begin
     if (reset) begin
       apb_irq <= 1'b0;
     end else begin
@@ -180,6 +193,7 @@
       clear_swaps[s]         = clear_select[s] & apb_pwdata[0];
       clear_corrected[s]     = clear_select[s] & apb_pwdata[1];
       clear_uncorrectable[s] = clear_select[s] & apb_pwdata[2];
+      clear_flag[s]          = clear_select[s] & apb_pwdata[3];
     end
   end
 
