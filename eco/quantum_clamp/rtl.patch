--- a/rtl/shard/sch_drr.sv
+++ b/rtl/shard/sch_drr.sv
@@ -20,12 +20,14 @@
   output logic [NUM_CLASSES-1:0]  pointer
 );
 
-  logic quantum_valid;
+  logic                    quantum_valid;
+  logic [QUANTUM_BITS-1:0] quantum_raised;
 
-  // Ignore writes to absent classes and below the minimum
-  assign quantum_valid = quantum_we
-                       && (quantum_class < CLASS_BITS'(NUM_CLASSES))
-                       && (quantum_value >= QUANTUM_MIN);
+  // Ignore writes to absent classes
+  assign quantum_valid = quantum_we && (quantum_class < CLASS_BITS'(NUM_CLASSES));
+
+  // Raise a quantum below the minimum to the minimum
+  assign quantum_raised = (quantum_value < QUANTUM_MIN) ? QUANTUM_MIN : quantum_value;
 
   // Move the pointer to the picked class
   always_ff @(posedge clk) begin
@@ -60,7 +62,7 @@
       if (!rst_n) begin
         quantum <= QUANTUM_RESET;
       end else begin
-        quantum <= quantum_value;
+        quantum <= quantum_raised;
       end
     end
 
