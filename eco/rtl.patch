diff -ru a/rtl/counter_bank.sv b/rtl/counter_bank.sv
--- a/rtl/counter_bank.sv
+++ b/rtl/counter_bank.sv
@@ -27,6 +27,7 @@
   logic [31:0] corrected_symbols;
   logic [31:0] retries;
   logic [31:0] length_errors;
+  logic [31:0] failed_blocks;
   logic [31:0] lane_latency_word;
   logic [31:0] selected;
   logic        request_sync;
@@ -40,12 +41,16 @@
       corrected_codewords <= 32'd0;
       corrected_symbols <= 32'd0;
       retries <= 32'd0;
+      failed_blocks <= 32'd0;
     end else if (done_valid) begin
       blocks <= blocks + 32'd1;
       failed_codewords <= failed_codewords + 32'(done_failed);
       corrected_codewords <= corrected_codewords + 32'(done_corrected_codewords);
       corrected_symbols <= corrected_symbols + 32'(done_corrected_symbols);
       retries <= retries + 32'(done_retries);
+      if (done_failed != 4'd0) begin
+        failed_blocks <= failed_blocks + 32'd1;
+      end
     end
   end
 
@@ -70,7 +75,7 @@
       3'd4: selected = retries;
       3'd5: selected = length_errors;
       3'd6: selected = lane_latency_word;
-      default: selected = 32'd0;
+      default: selected = failed_blocks;
     endcase
   end
 
diff -ru a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -29,7 +29,7 @@
   localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
   localparam logic [7:0] ADDRESS_STATUS = 8'h08;
   localparam logic [7:0] ADDRESS_FIRST_CORE = 8'h10;
-  localparam logic [7:0] ADDRESS_LAST_CORE = 8'h28;
+  localparam logic [7:0] ADDRESS_LAST_CORE = 8'h2C;
 
   localparam logic [3:0] DEFAULT_DEPTH = 4'd8;
   localparam logic [1:0] DEFAULT_SPAN = 2'd1;
