# ============================================================================
#  metal_model.patch               ID version of the metal revision
# ============================================================================

--- a/model/rse_model.sv
+++ b/model/rse_model.sv
@@ -42,7 +42,7 @@
   endfunction
 
   function automatic logic [31:0] id_value(int unsigned drives);
-    return {16'h5253, 8'h01, drives[7:0]};
+    return {16'h5253, 8'h02, drives[7:0]};
   endfunction
 
   function automatic string unit_name(stored_unit_t entry);
