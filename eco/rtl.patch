--- a/rtl/cce_regs.sv
+++ b/rtl/cce_regs.sv
@@ -12,6 +12,7 @@
   output logic        access_error,
 
   output logic        stream_enable,
+  output logic        simplex,
   output logic [1:0]  inject_mode,
   output logic [2:0]  inject_word,
   input  logic        inject_taken,
@@ -77,6 +78,15 @@
     end
   end
 
+  // simplex release (release 3.1): at 1 the release gate lets descriptors leave without their acknowledgments
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      simplex <= 1'b0;
+    end else if (write && access_address == ADDRESS_CONTROL) begin
+      simplex <= access_write_data[1];
+    end
+  end
+
   // error injection
   // a write in the same cycle as inject_taken arms the injection again, because the host write
   // that was taken used the earlier setting.
@@ -248,7 +258,7 @@
     unmapped = 1'b0;
     case (access_address)
       ADDRESS_ID:            read_data = IDENTITY;
-      ADDRESS_CONTROL:       read_data = {31'd0, stream_enable};
+      ADDRESS_CONTROL:       read_data = {30'd0, simplex, stream_enable};
       ADDRESS_STATUS:        read_data = {28'd0, resend_active, log_full, start_acked, sweep_done};
       ADDRESS_ECC_INJECT:    read_data = {27'd0, inject_word, inject_mode};
       ADDRESS_CORRECTED:     read_data = {16'd0, corrected_count};
--- a/rtl/cce_release_gate.sv
+++ b/rtl/cce_release_gate.sv
@@ -25,7 +25,8 @@
   input  logic        lookup_rsp_wait,
   input  logic [19:0] lookup_rsp_sequence,
 
-  input  logic [19:0] acked_sequence
+  input  logic [19:0] acked_sequence,
+  input  logic        simplex
 );
 
   localparam int ARRIVALS = 2;
@@ -374,8 +375,9 @@
   end
 
   // head entries
+  // in simplex release (release 3.1) the head's wait flag is ignored, so a waiting head leaves as a clean one
   assign head_push = read_pending;
-  assign head_release = head_present & (~head_wait[0] | reached(acked_sequence[14:0], head_tag[0]));
+  assign head_release = head_present & (~(head_wait[0] & ~simplex) | reached(acked_sequence[14:0], head_tag[0]));
   assign head_pop = head_release & ~output_valid[output_fill];
 
   assign head_count_next = head_count + {1'b0, head_push} - {1'b0, head_pop};
--- a/rtl/maglic_cce.sv
+++ b/rtl/maglic_cce.sv
@@ -310,6 +310,7 @@
 
   // streamer
   logic         stream_enable;
+  logic         simplex;
   logic [7:0]   epoch;
   logic         entry_freed;
   logic         log_full;
@@ -534,7 +535,8 @@
     .lookup_rsp_valid    (lookup_rsp_valid),
     .lookup_rsp_wait     (lookup_rsp_wait),
     .lookup_rsp_sequence (lookup_rsp_sequence),
-    .acked_sequence      (acked_sequence)
+    .acked_sequence      (acked_sequence),
+    .simplex             (simplex)
   );
 
   // register ring
@@ -579,6 +581,7 @@
     .access_read_data     (access_read_data),
     .access_error         (access_error),
     .stream_enable        (stream_enable),
+    .simplex              (simplex),
     .inject_mode          (inject_mode),
     .inject_word          (inject_word),
     .inject_taken         (inject_taken),
