--- a/rtl/ni_tile_tracking_table.sv
+++ b/rtl/ni_tile_tracking_table.sv
@@ -312,8 +312,11 @@
     assign thread[e] = owner_thread;
     assign op[e]     = owner_op;
 
+    // Release 1.2 (ECO 1): the next tag clears in reset, so that no register of
+    // the table leaves reset unknown. Its readers stay qualified by has_next.
     always_ff @(posedge clk) begin
-      if (link_here) next_tag[e] <= append_tag;
+      if (!rst_n)         next_tag[e] <= '0;
+      else if (link_here) next_tag[e] <= append_tag;
     end
 
     // load data
