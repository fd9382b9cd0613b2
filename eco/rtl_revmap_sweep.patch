--- a/rtl/pdc_top_revmap.sv
+++ b/rtl/pdc_top_revmap.sv
@@ -59,6 +59,10 @@
     return result;
   endfunction
 
+  // The sweep also clears the location, because after power-up it is
+  // whatever the macro came up with, and steering reads it for any index.
+  localparam logic [16:0] SWEEP_KEEP = 17'h1_000f;   // valid and generation
+
   // OPERATION QUEUE
   logic [2:0][OP_W-1:0]                 push_data;
   logic [0:0][OP_W-1:0]                 queue_head;
@@ -196,7 +200,7 @@
     if (op_kind_q == KIND_CLEAR)
       new_entry = retire(old_entry);
     if (op_kind_q == KIND_INIT)
-      macro_write_data = {5'b0, retire(old_high), retire(old_low)};
+      macro_write_data = {5'b0, retire(old_high) & SWEEP_KEEP, retire(old_low) & SWEEP_KEEP};
     else if (op_index_q[0])
       macro_write_data = {5'b0, new_entry, old_low};
     else
