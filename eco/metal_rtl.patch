# ============================================================================
#  metal_rtl.patch                 Stray count clear and ID version
# ============================================================================

--- a/rtl/rse_playback.sv
+++ b/rtl/rse_playback.sv
@@ -895,9 +895,13 @@
     end
   end
 
+  // The count restarts at each playback start. A stray judged at that edge
+  // belongs to the playback before and is dropped with the clear.
   always_ff @(posedge clk) begin
     if (reset) begin
       cpl_stray <= 32'd0;
+    end else if (start) begin
+      cpl_stray <= 32'd0;
     end else begin
       cpl_stray <= cpl_stray + {31'd0, in_stray[0]} + {31'd0, in_stray[1]};
     end
--- a/rtl/rse_regs.sv
+++ b/rtl/rse_regs.sv
@@ -51,7 +51,7 @@
   localparam logic [11:0] PB_UNITS_OFFSET    = 12'h028;
   localparam logic [11:0] CPL_STRAY_OFFSET   = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h01, 8'(NUM_DRIVES)};
+  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h02, 8'(NUM_DRIVES)};
 
   typedef struct packed {
     logic        pb_done;
