--- a/rtl/ni_tile_depacketizer.sv
+++ b/rtl/ni_tile_depacketizer.sv
@@ -235,13 +235,24 @@
   assign answer_data    = head_payload;
   assign answer_status  = head_status;
 
+  // tile errors
+  // A store acknowledgment with status error still completes its store, and is
+  // counted with the dropped responses. A matched head that is neither a load,
+  // an acquire nor a release is a store, and a release acknowledgment with
+  // error is counted at the handler instead.
+  logic head_store;
+  logic store_error;
+
+  assign head_store  = !head_load && !head_acquire && !(|head_release_done);
+  assign store_error = head_fire && head_store && head_status == STATUS_ERROR;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ej_credit <= 1'b0;
       cfg_error <= 1'b0;
     end else begin
       ej_credit <= incoming_valid;
-      cfg_error <= head_valid && head_free && !head_match;
+      cfg_error <= (head_valid && head_free && !head_match) || store_error;
     end
   end
 
--- a/rtl/ni_top_sync_handler.sv
+++ b/rtl/ni_top_sync_handler.sv
@@ -177,8 +177,10 @@
     answer.status = STATUS_ERROR;
     grant = 1'b0;
     table_write = 1'b0;
+    // An acquire of a lock that the requester already holds is an error, and the
+    // owner is compared as for a release. The table keeps its entry.
     if (stage.msg == MSG_ACQUIRE && stage_in_region) begin
-      answer.status = current.held ? STATUS_FAIL : STATUS_OK;
+      answer.status = !current.held ? STATUS_OK : owner_match ? STATUS_ERROR : STATUS_FAIL;
       grant = !current.held;
       table_write = respond & !current.held;
     end
