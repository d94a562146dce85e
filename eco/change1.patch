# ============================================================================
# change1.patch
# Change 1: copy unit's kept enable tied high
# ============================================================================
--- a/rtl/gusto_copy_unit.sv
+++ b/rtl/gusto_copy_unit.sv
@@ -596,7 +596,7 @@
     .flag_request   (source_any_flag),
     .check_request  (check_request),
     .full_request   (full_request),
-    .change_enable  (1'b0),
+    .change_enable  (1'b1),
     .rescan_select  (rescan_select),
     .flag_trigger   (flag_trigger),
     .check_hold     (check_hold),
