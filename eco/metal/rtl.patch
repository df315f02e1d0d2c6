--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -43,6 +43,7 @@
   input  logic [1:0] process_descriptor,
   input  logic process_valid,
   input  logic process_no_pilots,
+  input  logic process_bypass,
   input  logic [1:0] buffered_descriptor,
   input  logic buffered_valid,
   input  logic [31:0] frame_count,
@@ -262,7 +263,8 @@
 
   // Select the read data
   assign status_value = {
-    21'd0,
+    20'd0,
+    process_bypass,
     buffered_valid,
     buffered_descriptor,
     process_no_pilots,
--- a/rtl/crozon.sv
+++ b/rtl/crozon.sv
@@ -136,6 +136,7 @@
   logic process_valid;
   logic [1:0] process_descriptor;
   logic process_no_pilots;
+  logic process_bypass;
   logic buffered_valid;
   logic [1:0] buffered_descriptor;
   logic passes_idle;
@@ -241,6 +242,7 @@
     .process_valid(process_valid),
     .process_descriptor(process_descriptor),
     .process_no_pilots(process_no_pilots),
+    .process_bypass(process_bypass),
     .buffered_valid(buffered_valid),
     .buffered_descriptor(buffered_descriptor),
     .idle(passes_idle),
@@ -525,6 +527,7 @@
     .process_descriptor(process_descriptor),
     .process_valid(process_valid),
     .process_no_pilots(process_no_pilots),
+    .process_bypass(process_bypass),
     .buffered_descriptor(buffered_descriptor),
     .buffered_valid(buffered_valid),
     .frame_count(frame_count),
--- a/rtl/pass_control.sv
+++ b/rtl/pass_control.sv
@@ -56,6 +56,7 @@
   output logic process_valid,
   output logic [1:0] process_descriptor,
   output logic process_no_pilots,
+  output logic process_bypass,
   output logic buffered_valid,
   output logic [1:0] buffered_descriptor,
   output logic idle,
@@ -642,6 +643,11 @@
     end
   end
 
+  // Bypass status from the copy
+  // The copy loads at the edge at which process_valid rises, so a register
+  // here would show the frame before's bit for one cycle.
+  assign process_bypass = process_valid && frame_bypass;
+
   // A frame that becomes valid must clear idle in the same cycle, or the BIST
   // could start on a buffer that holds it.
   assign idle = !busy && frame_valid == 2'b00;
