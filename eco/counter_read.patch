--- a/rtl/counter_bank.sv
+++ b/rtl/counter_bank.sv
@@ -31,6 +31,7 @@
   logic [31:0] lane_latency_word;
   logic [31:0] selected;
   logic        request_sync;
+  logic        request_edge;
   logic        capture;
 
   // count blocks as they leave decoding
@@ -86,10 +87,22 @@
     .q    (request_sync)
   );
 
-  // capture on each request edge and acknowledge
-  // The holding register has no reset, so a core reset never changes it while the register port
-  // samples it.
-  assign capture = register_active && (request_sync != read_acknowledge);
+  // capture on each request edge, a cycle after it is seen, and acknowledge
+  // A core reset clears the synchronized request, the acknowledge and register_active in no set
+  // order, so their comparison can rise as the reset asserts. capture, a flop that the core reset
+  // can only clear, is therefore the holding register's sole load enable, and the edge that loads
+  // the holding register also toggles the acknowledge. The holding register has no reset and
+  // changes at no other edge, so from the edge that toggles the acknowledge until the next request
+  // it holds what the core captured, also when a core reset asserts.
+  assign request_edge = register_active && (request_sync != read_acknowledge) && !capture;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      capture <= 1'b0;
+    end else begin
+      capture <= request_edge;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (capture) begin
@@ -102,7 +115,7 @@
       read_acknowledge <= 1'b0;
     end else if (!register_active) begin
       read_acknowledge <= 1'b0;
-    end else begin
+    end else if (capture) begin
       read_acknowledge <= request_sync;
     end
   end
