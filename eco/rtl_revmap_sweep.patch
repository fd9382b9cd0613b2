--- a/rtl/pdc_top_revmap.sv
+++ b/rtl/pdc_top_revmap.sv
@@ -59,6 +59,17 @@
     return result;
   endfunction
 
+  // The sweep also clears the location, because after power-up it is
+  // whatever the macro came up with, and steering reads it for any index.
+  function automatic map_entry_t sweep(input map_entry_t old);
+    map_entry_t result;
+    result = retire(old);
+    result.slice = '0;
+    result.set = '0;
+    result.way = '0;
+    return result;
+  endfunction
+
   // OPERATION QUEUE
   logic [2:0][OP_W-1:0]                 push_data;
   logic [0:0][OP_W-1:0]                 queue_head;
@@ -196,7 +207,7 @@
     if (op_kind_q == KIND_CLEAR)
       new_entry = retire(old_entry);
     if (op_kind_q == KIND_INIT)
-      macro_write_data = {5'b0, retire(old_high), retire(old_low)};
+      macro_write_data = {5'b0, sweep(old_high), sweep(old_low)};
     else if (op_index_q[0])
       macro_write_data = {5'b0, new_entry, old_low};
     else
