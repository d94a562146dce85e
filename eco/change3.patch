# ============================================================================
# change3.patch
# Change 3: engine STATUS busy bit read as the top busy
# ============================================================================
--- a/rtl/gusto_core_regs.sv
+++ b/rtl/gusto_core_regs.sv
@@ -209,13 +209,20 @@
   end
 
   // response
+  logic        status_offset;
   logic [31:0] engine_value;
 
+  // An engine's own busy bit drops as its BODY_END enters the merge, so the
+  // STATUS busy bit of an engine read is the top's busy, which also counts
+  // a BODY_END held in the merge.
+  assign status_offset = (access_address[7:0] == 8'h00);
+
   always_comb begin
     engine_value = '0;
     for (int e = 0; e < NUM_ENGINES; e++) begin
       if (cfg_valid[e] & cfg_ready[e]) begin
-        engine_value = cfg_rdata[e];
+        engine_value    = cfg_rdata[e];
+        engine_value[0] = cfg_rdata[e][0] | (status_offset & busy[e]);
       end
     end
   end
