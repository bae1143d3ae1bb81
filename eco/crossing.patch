--- a/rtl/config_receiver.sv
+++ b/rtl/config_receiver.sv
@@ -17,6 +17,7 @@
 );
 
   logic request_sync;
+  logic request_seen;
   logic load;
 
   sync_bit #(.RESET_VALUE(1'b0)) request_sync_bit (
@@ -26,8 +27,20 @@
     .q    (request_sync)
   );
 
-  // load the held word on each request edge
-  assign load = register_active && (request_sync != config_acknowledge);
+  // load the held word on each request edge, a cycle after it arrives
+  // A register-port reset clears the request, and the cleared request can arrive one cycle before
+  // register_active falls. A request edge is therefore loaded only once the synchronized request
+  // has held its value for a cycle and the register port is still seen out of reset, so a cleared
+  // request is never taken for a new one.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_seen <= 1'b0;
+    end else begin
+      request_seen <= request_sync;
+    end
+  end
+
+  assign load = register_active && (request_sync == request_seen) && (request_sync != config_acknowledge);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -45,13 +58,13 @@
     end
   end
 
-  // acknowledge, and return to zero while the register port is in reset
+  // acknowledge each load, and return to zero while the register port is in reset
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       config_acknowledge <= 1'b0;
     end else if (!register_active) begin
       config_acknowledge <= 1'b0;
-    end else begin
+    end else if (load) begin
       config_acknowledge <= request_sync;
     end
   end
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -55,6 +55,7 @@
   logic        send_needed;
   logic        config_busy;
   logic        config_send;
+  logic        config_load;
 
   logic        read_issue;
   logic        transfer;
@@ -137,15 +138,22 @@
   // send the configuration after a write, after either reset, and one transfer at a time
   // A core reset returns the core's acknowledge to zero, so the request is returned to zero with it
   // and the word is sent again once the core is seen out of reset.
-  assign config_busy = (config_request != config_acknowledge_sync);
+  // A send is decided at one edge and made at the next: config_load, a flop that a register-port
+  // reset can only clear, is the held word's sole load enable, and the edge that loads the word
+  // also toggles the request. The word therefore changes at no other edge, in particular not at
+  // a reset's assertion, and a reset that meets a send's edge clears the request in step with
+  // register_active, which the core checks a cycle after the request edge.
+  assign config_busy = (config_request != config_acknowledge_sync) || config_load;
   assign config_send = send_needed && !config_busy && core_active;
 
   always_ff @(posedge reg_clk or negedge reg_rst_n) begin
     if (!reg_rst_n) begin
       send_needed <= 1'b1;
+      config_load <= 1'b0;
       config_request <= 1'b0;
     end else if (!core_active) begin
       send_needed <= 1'b1;
+      config_load <= 1'b0;
       config_request <= 1'b0;
     end else begin
       if (config_write && config_valid) begin
@@ -153,16 +161,18 @@
       end else if (config_send) begin
         send_needed <= 1'b0;
       end
-      if (config_send) begin
+      config_load <= config_send;
+      if (config_load) begin
         config_request <= ~config_request;
       end
     end
   end
 
-  // The held word has no reset. It changes only when a request is sent, so the core never loads
-  // it while it changes, and a register reset cannot make it change under a core that samples it.
+  // The held word has no reset. It changes only at the edge that toggles the request, and the core
+  // loads it only on a request edge that has held for a cycle while the register port is seen out
+  // of reset.
   always_ff @(posedge reg_clk) begin
-    if (config_send) begin
+    if (config_load) begin
       config_word <= {round_limit, cap, span, depth};
     end
   end
