--- a/rtl/cce_bank.sv
+++ b/rtl/cce_bank.sv
@@ -124,7 +124,9 @@
   // arbitration
   // retires and lookups use the state port beside host reads and writes to dirty lines. a retire goes after a
   // write to a clean line until half the log waits for the retire walk (retire_first) and ahead of it from then
-  // on, so that a run of clean writes to one bank neither fills the log nor empties the dirty queue.
+  // on, so that a run of clean writes to one bank neither fills the log nor empties the dirty queue. only a
+  // write to a clean line takes a state slot and a buffer entry, so only such a write waits on a nearly full
+  // buffer or an urgent retire.
   logic retire_go;
   logic lookup_go;
   logic retire_urgent;
@@ -134,7 +136,7 @@
   assign host_state = host_valid & host_clean & ~retire_urgent;
 
   assign stream_ready = sweep_done;
-  assign host_ready = sweep_done & ~stream_valid & ~(host_write & (nearly_full | retire_urgent));
+  assign host_ready = sweep_done & ~stream_valid & ~(host_clean & (nearly_full | retire_urgent));
   assign retire_ready = sweep_done & ~stream_valid & ~nearly_full & ~host_state;
   assign lookup_ready = sweep_done & ~stream_valid & ~retire_valid & ~host_state & ~nearly_full;
 
