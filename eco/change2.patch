# ============================================================================
# change2.patch
# Revision B event merge grants from four credits
# ============================================================================

--- a/rtl/gusto_event_merge.sv
+++ b/rtl/gusto_event_merge.sv
@@ -68,7 +68,7 @@
   (* keep *)
   gusto_credit_select u_credit_select (
     .credits      (credits),
-    .change_input (1'b0),
+    .change_input (1'b1),
     .allowed      (allowed)
   );
 
