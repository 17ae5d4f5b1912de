Release 1.4 (ECO 2): the expectations of the locked benches, the reference model and the protocol
model that ECO 2 changes. Written with diff -ru against release 1.3's files, and applied with
patch -p1 --fuzz=0 after eco/rtl.patch to copies of tb/, tests/, model/ and formal/.

--- a/formal/ni_messages.m
+++ b/formal/ni_messages.m
@@ -683,6 +683,8 @@
       case MSG_ACQUIRE:
         if flit.address != ADDRESS_LOCK then
           response_flit(response, flit, MSG_ACQUIRE_RESULT, STATUS_ERROR);
+        elsif lock_held & owner_matches(flit.tile) then
+          response_flit(response, flit, MSG_ACQUIRE_RESULT, STATUS_ERROR);
         elsif lock_held then
           response_flit(response, flit, MSG_ACQUIRE_RESULT, STATUS_FAIL);
         else
--- a/model/ni_ref_pkg.sv
+++ b/model/ni_ref_pkg.sv
@@ -132,6 +132,10 @@
       index = int'(request.payload[7:3]);
       who = {request.src_node, request.src_tile, request.thread};
       if (request.msg == MSG_ACQUIRE && in_region(request.payload[ADDR_W-1:0])) begin
+        if (held[index] && owner[index] == who) begin
+          errors++;
+          return STATUS_ERROR;
+        end
         if (held[index])
           return STATUS_FAIL;
         held[index] = 1;
@@ -359,6 +363,11 @@
       access.status = flit.status;
       access.result = flit.payload;
 
+      // A store acknowledgment with status error completes the store and pulses cfg_error as a
+      // dropped response does.
+      if (access.op == OP_STORE && flit.status == STATUS_ERROR)
+        drops_expected++;
+
       // A store or release entry is freed at once. An acquire's entry may be freed before its result
       // reaches the core, so its tag is let go here too.
       if (access.op != OP_LOAD)
--- a/tb/amethyst_ni_eco_tb.sv
+++ b/tb/amethyst_ni_eco_tb.sv
@@ -363,8 +363,9 @@
         store_head_flit[port] = request;
       end
       OP_ACQUIRE: begin
+        // A lock word carries its tile and thread, so a held lock is the requester's own.
         if (lock_held.exists(access.addr)) begin
-          answer(request, id, STATUS_FAIL, '0);
+          answer(request, id, STATUS_ERROR, '0);
         end else begin
           lock_held[access.addr] = 1'b1;
           answer(request, id, STATUS_OK, '0);
--- a/tb/amethyst_ni_tb.sv
+++ b/tb/amethyst_ni_tb.sv
@@ -894,7 +894,7 @@
     owner  = lock_held[index] && lock_node[index] == request.src_node && lock_tile[index] == request.src_tile
              && lock_thread[index] == request.thread;
     case (request.msg)
-      MSG_ACQUIRE: expected = !region ? STATUS_ERROR : lock_held[index] ? STATUS_FAIL : STATUS_OK;
+      MSG_ACQUIRE: expected = (!region || owner) ? STATUS_ERROR : lock_held[index] ? STATUS_FAIL : STATUS_OK;
       MSG_RELEASE: expected = (region && owner) ? STATUS_OK : STATUS_ERROR;
       default:     expected = STATUS_ERROR;
     endcase
@@ -1049,6 +1049,7 @@
       ITEM_STORE_ACK: begin
         complete_order(i, t, item.order);
         tag_busy[i][item.flit.tag] = 1'b0;
+        if (item.flit.status == STATUS_ERROR) expected_tile_errors++;
         if (measuring) ack_count++;
       end
       ITEM_RELEASE_ACK: begin
@@ -2396,14 +2397,14 @@
     end
     wait_idle();
 
-    // an owner that acquires its own lock again gets fail
+    // an owner that acquires its own lock again gets error
     core_log.delete();
     push_op(4, 4, OP_ACQUIRE, lock_address(1));
     push_op(4, 4, OP_ACQUIRE, lock_address(1));
     push_op(4, 4, OP_RELEASE, lock_address(1));
     wait_idle();
-    if (count_core(4, 4, OP_ACQUIRE, STATUS_OK) != 1 || count_core(4, 4, OP_ACQUIRE, STATUS_FAIL) != 1)
-      fail("second acquire of a lock by its owner: expected fail");
+    if (count_core(4, 4, OP_ACQUIRE, STATUS_OK) != 1 || count_core(4, 4, OP_ACQUIRE, STATUS_ERROR) != 1)
+      fail("second acquire of a lock by its owner: expected error");
 
     // acquire and release outside the lock region
     core_log.delete();
--- a/tests/amethyst_ni_order_tb.sv
+++ b/tests/amethyst_ni_order_tb.sv
@@ -583,8 +583,9 @@
         store_head_flit[port] = request;
       end
       OP_ACQUIRE: begin
+        // A lock word carries its tile and thread, so a held lock is the requester's own.
         if (lock_held.exists(access.addr)) begin
-          answer(request, id, STATUS_FAIL, '0);
+          answer(request, id, STATUS_ERROR, '0);
         end else begin
           lock_held[access.addr] = 1'b1;
           answer(request, id, STATUS_OK, '0);
--- a/tests/ni_tile_fields_tb.sv
+++ b/tests/ni_tile_fields_tb.sv
@@ -195,8 +195,9 @@
         head_waiting = 1'b1;
       end
       MSG_ACQUIRE: begin
+        // Each lock word is drawn for one thread, so a held lock is the requester's own.
         if (lock_held.exists(addr)) begin
-          answer(request, STATUS_FAIL, '0);
+          answer(request, STATUS_ERROR, '0);
         end else begin
           lock_held[addr] = 1'b1;
           answer(request, STATUS_OK, '0);
