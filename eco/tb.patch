diff -ru a/tb/kourou_rsd_tb.sv b/tb/kourou_rsd_tb.sv
--- a/tb/kourou_rsd_tb.sv
+++ b/tb/kourou_rsd_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [7:0] ADDRESS_RETRIES = 8'h20;
   localparam logic [7:0] ADDRESS_LENGTH_ERRORS = 8'h24;
   localparam logic [7:0] ADDRESS_LANE_LATENCY = 8'h28;
+  localparam logic [7:0] ADDRESS_FAILED_BLOCKS = 8'h2C;
   localparam logic [31:0] ID_VALUE = 32'h4B52_5344;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_4818;
 
@@ -26,6 +27,7 @@
   localparam int LATENCY_LIMIT = 10;
   localparam int LOCAL_ACK_LIMIT = 3;
   localparam int REG_TIMEOUT = 5000;
+  localparam int TAIL_TRIALS = 18;
 
   // ports
   logic        clk;
@@ -106,6 +108,7 @@
   int block_corrected_symbols [MAX_BLOCKS];
   int block_retries [MAX_BLOCKS];
   int block_length_errors [MAX_BLOCKS];
+  int block_failed_blocks [MAX_BLOCKS];
   int block_rounds [MAX_BLOCKS];
   logic [3:0] block_lanes [MAX_BLOCKS];
 
@@ -122,6 +125,7 @@
   longint sum_corrected_symbols;
   longint sum_retries;
   longint sum_length_errors;
+  longint sum_failed_blocks;
   logic [3:0] lanes_corrected;
 
   // reset and configuration state
@@ -215,6 +219,12 @@
     return int'(value[3:0]);
   endfunction
 
+  function automatic logic is_register(input logic [7:0] address);
+    return address inside {ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_BLOCKS, ADDRESS_FAILED,
+                           ADDRESS_CORRECTED_CODEWORDS, ADDRESS_CORRECTED_SYMBOLS, ADDRESS_RETRIES,
+                           ADDRESS_LENGTH_ERRORS, ADDRESS_LANE_LATENCY, ADDRESS_FAILED_BLOCKS};
+  endfunction
+
   function automatic logic config_valid(input logic [31:0] value);
     return (value[3:0] inside {4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd8}) && value[5:4] != 2'd0 &&
            value[11:6] <= 6'd32 && value[15:12] != 4'd0;
@@ -246,6 +256,7 @@
     offset = 1;
     for (int b = block_total; b < block_total + count; b++) begin
       int depth;
+      logic [31:0] last_beat;
       block_file[b] = file;
       block_config[b] = scenario_word(file, offset);
       depth = config_depth(block_config[b]);
@@ -263,6 +274,13 @@
       block_rounds[b] = int'(scenario_word(file, offset + 6));
       if (int'(scenario_word(file, offset + 5)) != block_retries[b])
         fail($sformatf("%s block %0d: the two retry words differ", name, b - first));
+
+      // a block counts as failed when its TLAST beat carries a flag
+      last_beat = scenario_word(file, offset - 1);
+      block_failed_blocks[b] = (last_beat[16:9] != 8'd0) ? 1 : 0;
+      if ((block_failed[b] != 0) != (block_failed_blocks[b] != 0))
+        fail($sformatf("%s block %0d: TUSER %h with %0d failed codewords", name, b - first, last_beat[16:9],
+                       block_failed[b]));
       offset = offset + 7;
       if (!config_valid(block_config[b]) || block_input_count[b] < 1 || block_input_count[b] > 8192 ||
           block_output_count[b] != 255 * depth || offset >= MEMORY_WORDS) begin
@@ -408,6 +426,7 @@
     sum_corrected_symbols += block_corrected_symbols[b];
     sum_retries += block_retries[b];
     sum_length_errors += block_length_errors[b];
+    sum_failed_blocks += block_failed_blocks[b];
     lanes_corrected |= block_lanes[b];
   endtask
 
@@ -538,6 +557,13 @@
       fail($sformatf("%s: register %h reads %h, expected %h", what, address, seen, value));
   endtask
 
+  // an unused address reads 0 and is acknowledged as a local access
+  task automatic expect_unused(input logic [7:0] address, input string what);
+    expect_register(address, 32'd0, what);
+    if (reg_ack_cycles > LOCAL_ACK_LIMIT)
+      fail($sformatf("%s: acknowledged after %0d cycles", what, reg_ack_cycles));
+  endtask
+
   // wait until the core has loaded the configuration
   task automatic wait_config_loaded(input string what);
     logic [31:0] status;
@@ -567,6 +593,7 @@
       sum_corrected_symbols = 0;
       sum_retries = 0;
       sum_length_errors = 0;
+      sum_failed_blocks = 0;
       lanes_corrected = 4'd0;
     end
     if (register) begin
@@ -601,8 +628,9 @@
     return core ? "core reset" : "register reset";
   endfunction
 
-  // stream source: one block; returns early when a core reset interrupts it
-  task automatic send_block(input int b, output logic aborted);
+  // stream source: one block; returns early when a core reset interrupts it, and leaves out the last
+  // beats when held is set
+  task automatic send_block(input int b, output logic aborted, input int held = 0);
     int beat;
     int epoch;
     int waiting;
@@ -613,7 +641,7 @@
     if ($realtime != source_time)
       @(negedge clk);
     beat = 0;
-    while (beat < block_input_count[b]) begin
+    while (beat < block_input_count[b] - held) begin
       logic [31:0] word;
       word = scenario_word(block_file[b], block_input_offset[b] + beat);
       if (!s_axis_tvalid && random_percent() < valid_percent)
@@ -759,6 +787,9 @@
       reg_read(ADDRESS_LENGTH_ERRORS, value);
       if (value != 32'(sum_length_errors))
         fail($sformatf("%s: LENGTH_ERRORS %0d, expected %0d", check_job_what, value, sum_length_errors));
+      reg_read(ADDRESS_FAILED_BLOCKS, value);
+      if (value != 32'(sum_failed_blocks))
+        fail($sformatf("%s: FAILED_BLOCKS %0d, expected %0d", check_job_what, value, sum_failed_blocks));
       check_lane_latency(check_job_what, value);
       check_jobs_done++;
     end
@@ -1211,7 +1242,10 @@
     logic [31:0] other_config;
     logic [3:0] bad_depths [10];
     logic [3:0] good_depths [6];
+    int failures_first;
+    int failures_count;
     load_scenario(0, "smoke.hex", first, count);
+    load_scenario(1, "failures.hex", failures_first, failures_count);
     smoke_config = block_config[first];
     other_config = {smoke_config[31:4], (smoke_config[3:0] == 4'd1) ? 4'd2 : 4'd1};
     initial_reset();
@@ -1225,7 +1259,7 @@
     expect_register(ADDRESS_ID, ID_VALUE, "ID");
     expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after reset");
     expect_register(ADDRESS_STATUS, 32'd0, "STATUS after reset");
-    for (logic [7:0] address = ADDRESS_BLOCKS; address <= ADDRESS_LANE_LATENCY; address += 4)
+    for (logic [7:0] address = ADDRESS_BLOCKS; address <= ADDRESS_FAILED_BLOCKS; address += 4)
       expect_register(address, 32'd0, "counter after reset");
 
     // local acknowledge latency
@@ -1320,10 +1354,10 @@
     // unused addresses read 0 and ignore writes
     note("unused addresses");
     for (int address = 0; address < 256; address++)
-      if (!(address inside {8'h00, 8'h04, 8'h08, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h28})) begin
-        if (address % 4 == 0 || address < 8'h2C || random_percent() < 10) begin
+      if (!is_register(8'(address))) begin
+        if (address % 4 == 0 || address < 8'h30 || random_percent() < 10) begin
           reg_write(8'(address), 32'h0000_4822);
-          expect_register(8'(address), 32'd0, $sformatf("unused address %h", address));
+          expect_unused(8'(address), $sformatf("unused address %h", address));
         end
       end
     expect_register(ADDRESS_CONFIG, kept, "CONFIG after writes to unused addresses");
@@ -1336,13 +1370,27 @@
     reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
     expect_register(ADDRESS_STATUS, 32'd0, "STATUS after a write");
 
+    // failed, short and clean blocks from cleared counters
+    run_failures(failures_first, failures_count);
+
+    // a counter read as the tail of a long block ends
+    run_tail_reads(failures_first, failures_count);
+
+    // unused addresses once more, now that the counters hold values
+    note("unused addresses with the counters set");
+    for (int address = 0; address < 256; address++)
+      if (!is_register(8'(address)))
+        expect_unused(8'(address), $sformatf("unused address %h with the counters set", address));
+
     // decode once so the counters hold values, then write them
     note("counters");
     decode_blocks(first, count, "smoke");
     check_counters("smoke");
-    for (logic [7:0] address = ADDRESS_BLOCKS; address <= ADDRESS_LANE_LATENCY; address += 4) begin
+    for (logic [7:0] address = ADDRESS_BLOCKS; address <= ADDRESS_FAILED_BLOCKS; address += 4) begin
       reg_read(address, kept);
       reg_write(address, ~kept);
+      if (reg_ack_cycles > LOCAL_ACK_LIMIT)
+        fail($sformatf("write to counter %h acknowledged after %0d cycles", address, reg_ack_cycles));
       expect_register(address, kept, $sformatf("counter %h after a write", address));
     end
 
@@ -1351,7 +1399,9 @@
     begin
       int acks_before;
       logic [31:0] blocks_value;
+      logic [31:0] failed_blocks_value;
       reg_read(ADDRESS_BLOCKS, blocks_value);
+      reg_read(ADDRESS_FAILED_BLOCKS, failed_blocks_value);
       acks_before = reg_acks_seen;
       reg_read(ADDRESS_ID, value, 1'b1);
       if (value != ID_VALUE) fail($sformatf("back-to-back ID read %h", value));
@@ -1362,6 +1412,8 @@
       if (value != blocks_value) fail($sformatf("back-to-back BLOCKS read %h", value));
       reg_read(ADDRESS_BLOCKS, value, 1'b1);
       if (value != blocks_value) fail($sformatf("second back-to-back BLOCKS read %h", value));
+      reg_read(ADDRESS_FAILED_BLOCKS, value, 1'b1);
+      if (value != failed_blocks_value) fail($sformatf("back-to-back FAILED_BLOCKS read %h", value));
       reg_write(8'h40, 32'hFFFF_FFFF, 1'b1);
       reg_read(ADDRESS_STATUS, status, 1'b1);
       reg_write(ADDRESS_CONFIG, smoke_config, 1'b1);
@@ -1369,8 +1421,8 @@
       if (value != ID_VALUE) fail($sformatf("back-to-back ID read %h", value));
       reg_read(ADDRESS_CONFIG, value);
       if (value != smoke_config) fail($sformatf("back-to-back CONFIG read %h", value));
-      if (reg_acks_seen - acks_before != 10)
-        fail($sformatf("%0d acknowledges for 10 back-to-back transfers", reg_acks_seen - acks_before));
+      if (reg_acks_seen - acks_before != 11)
+        fail($sformatf("%0d acknowledges for 11 back-to-back transfers", reg_acks_seen - acks_before));
     end
 
     // a CONFIG write during a transfer goes to the core after it
@@ -1395,11 +1447,28 @@
     repeat (10) @(negedge reg_clk);
     expect_register(ADDRESS_STATUS, 32'd3, "STATUS with the core still in reset");
     expect_register(ADDRESS_CONFIG, other_config, "CONFIG written with the core in reset");
-    release_resets(1'b1, 1'b0);
+
+    // write FAILED_BLOCKS as a local access, then hold a read of it until the release
+    reg_write(ADDRESS_FAILED_BLOCKS, 32'hFFFF_FFFF);
+    if (reg_ack_cycles > LOCAL_ACK_LIMIT)
+      fail($sformatf("write to FAILED_BLOCKS with the core in reset acknowledged after %0d cycles", reg_ack_cycles));
+    fork
+      begin
+        reg_read(ADDRESS_FAILED_BLOCKS, value);
+        if (reg_ack_time < core_release_time || rst_n == 1'b0)
+          fail("FAILED_BLOCKS read acknowledged while the core was in reset");
+        if (value != 32'd0)
+          fail($sformatf("FAILED_BLOCKS %0d read across a core reset, expected 0", value));
+      end
+      begin
+        repeat (20) @(negedge reg_clk);
+        release_resets(1'b1, 1'b0);
+      end
+    join
     repeat (6) @(negedge reg_clk);
     wait_config_loaded("after the core reset");
     expect_register(ADDRESS_STATUS, 32'd0, "STATUS after the core reset");
-    for (logic [7:0] address = ADDRESS_BLOCKS; address <= ADDRESS_LANE_LATENCY; address += 4)
+    for (logic [7:0] address = ADDRESS_BLOCKS; address <= ADDRESS_FAILED_BLOCKS; address += 4)
       expect_register(address, 32'd0, "counter after a core reset");
     decode_blocks(first, count, "smoke after the core reset");
     check_counters("smoke after the core reset");
@@ -1428,6 +1497,216 @@
     check_counters("smoke after scan_mode");
   endtask
 
+  // Stream failures.hex from cleared counters and compare the counters with the model's record at the
+  // end of the file. BLOCKS, FAILED_BLOCKS and FAILED_CODEWORDS are polled in that order throughout.
+  // A block adds its counts at one edge, so the reads of each poll must fit block counts that never
+  // fall from one read to the next. A poll whose BLOCKS reads differ has met a count in progress.
+  task automatic run_failures(input int first, input int count);
+    int file;
+    int record;
+    int decoded_failed;
+    int short_blocks;
+    int clean_blocks;
+    int polls;
+    int misfits;
+    int across;
+    int before_count;
+    logic polling;
+    logic [31:0] value;
+    int failed_blocks_upto [MAX_BLOCKS + 1];
+    int failed_upto [MAX_BLOCKS + 1];
+    logic [7:0] record_address [7];
+    string record_name [7];
+    file = block_file[first];
+    record = block_output_offset[first + count - 1] + block_output_count[first + count - 1] + 7;
+    if (scenario_word(file, record) !== 32'(count)) begin
+      fail("failures.hex does not end in a counter record");
+      finish_run();
+    end
+    if (sum_blocks != 0) begin
+      fail("failures.hex needs cleared counters");
+      return;
+    end
+
+    // count the designed blocks and the expected values after each block
+    failed_blocks_upto[0] = 0;
+    failed_upto[0] = 0;
+    decoded_failed = 0;
+    short_blocks = 0;
+    clean_blocks = 0;
+    for (int b = 0; b < count; b++) begin
+      failed_blocks_upto[b + 1] = failed_blocks_upto[b] + block_failed_blocks[first + b];
+      failed_upto[b + 1] = failed_upto[b] + block_failed[first + b];
+      if (block_input_count[first + b] < block_output_count[first + b])
+        short_blocks++;
+      else if (block_failed_blocks[first + b] != 0)
+        decoded_failed++;
+      else
+        clean_blocks++;
+    end
+    note($sformatf("failures.hex: %0d blocks, %0d failed in decode, %0d short and %0d clean, which the model counts as %0d failed blocks",
+                   count, decoded_failed, short_blocks, clean_blocks, scenario_word(file, record + 6)));
+    if (scenario_word(file, record + 6) != 32'(failed_blocks_upto[count]))
+      fail($sformatf("failures.hex: the model counts %0d failed blocks, the TUSER flags %0d",
+                     scenario_word(file, record + 6), failed_blocks_upto[count]));
+
+    // stream and poll
+    polls = 0;
+    misfits = 0;
+    across = 0;
+    before_count = 0;
+    polling = 1'b1;
+    fork
+      begin
+        decode_blocks(first, count, "failures.hex");
+        polling = 1'b0;
+      end
+      while (polling) begin
+        logic [31:0] blocks_first;
+        logic [31:0] failed_blocks;
+        logic [31:0] failed;
+        logic [31:0] blocks_second;
+        int low;
+        int high;
+        int fit;
+        reg_read(ADDRESS_BLOCKS, blocks_first);
+        reg_read(ADDRESS_FAILED_BLOCKS, failed_blocks);
+        reg_read(ADDRESS_FAILED, failed);
+        reg_read(ADDRESS_BLOCKS, blocks_second);
+        polls++;
+        low = int'(blocks_first);
+        high = int'(blocks_second);
+        if (blocks_first > blocks_second || blocks_second > 32'(count))
+          fail($sformatf("failures.hex: BLOCKS read %0d and then %0d, of %0d blocks", blocks_first, blocks_second, count));
+        else begin
+          // take the fewest blocks that each read allows, in the order of the reads
+          fit = low;
+          while (fit <= high && failed_blocks != 32'(failed_blocks_upto[fit]))
+            fit++;
+          if (fit > high) begin
+            misfits++;
+            if (misfits == 1)
+              fail($sformatf("FAILED_BLOCKS %0d read between BLOCKS %0d and %0d, where the model gives %0d to %0d",
+                             failed_blocks, low, high, failed_blocks_upto[low], failed_blocks_upto[high]));
+          end else begin
+            while (fit <= high && failed != 32'(failed_upto[fit]))
+              fit++;
+            if (fit > high) begin
+              misfits++;
+              if (misfits == 1)
+                fail($sformatf("FAILED_CODEWORDS %0d read after FAILED_BLOCKS %0d fits no count up to BLOCKS %0d",
+                               failed, failed_blocks, high));
+            end else if (failed_blocks_upto[high] > failed_blocks_upto[low]) begin
+              across++;
+              if (failed_blocks == 32'(failed_blocks_upto[low]))
+                before_count++;
+            end
+          end
+        end
+      end
+    join
+    note($sformatf("failures.hex: %0d polls, %0d met a failed block's count, FAILED_BLOCKS read before it in %0d and after it in %0d",
+                   polls, across, before_count, across - before_count));
+    if (misfits > 0)
+      fail($sformatf("failures.hex: %0d of %0d polls fit no block count", misfits, polls));
+    if (across == 0)
+      fail("failures.hex: no poll met a failed block's count, so no FAILED_BLOCKS read fell while it counted");
+
+    // compare every counter with the model's record
+    record_address = '{ADDRESS_BLOCKS, ADDRESS_FAILED, ADDRESS_CORRECTED_CODEWORDS, ADDRESS_CORRECTED_SYMBOLS,
+                       ADDRESS_RETRIES, ADDRESS_LENGTH_ERRORS, ADDRESS_FAILED_BLOCKS};
+    record_name = '{"BLOCKS", "FAILED_CODEWORDS", "CORRECTED_CODEWORDS", "CORRECTED_SYMBOLS", "RETRIES",
+                    "LENGTH_ERRORS", "FAILED_BLOCKS"};
+    for (int k = 0; k < 7; k++) begin
+      reg_read(record_address[k], value);
+      if (value != scenario_word(file, record + k))
+        fail($sformatf("failures.hex: %s %0d, the model counts %0d", record_name[k], value,
+                       scenario_word(file, record + k)));
+    end
+    note($sformatf("failures.hex: FAILED_BLOCKS reads %0d, the model counts %0d", value, scenario_word(file, record + 6)));
+    check_counters("failures.hex");
+  endtask
+
+  // A long block counts in LENGTH_ERRORS when its tail's TLAST is transferred, an edge the bench sets.
+  // Each trial holds that beat back, starts a LENGTH_ERRORS read and sends the beat one more clk cycle
+  // later than the trial before, so the count moves from before the capture to after it. A value
+  // that holds the count was captured in a clk cycle after the TLAST edge, the holding register
+  // is loaded before the acknowledge toggles, the toggle crosses two reg_clk flops and reg_ack
+  // comes from a flop after them. reg_ack is therefore seen more than one clk period and two and a
+  // half reg_clk periods after the TLAST edge. A value read sooner after the TLAST that holds the
+  // count was loaded after its capture.
+  task automatic run_tail_reads(input int first, input int count);
+    int b;
+    int counted;
+    int late;
+    real crossing;
+    b = -1;
+    for (int k = first; k < first + count && b < 0; k++)
+      if (block_input_count[k] > block_output_count[k] + 1)
+        b = k;
+    if (b < 0) begin
+      fail("failures.hex has no long block with a tail of two beats or more");
+      return;
+    end
+    note($sformatf("LENGTH_ERRORS read as a long tail ends, %0d trials on scenario block %0d", TAIL_TRIALS, b));
+    if (config_value != block_config[b])
+      write_config(block_config[b]);
+    counted = 0;
+    late = 0;
+    crossing = clk_period + 2.5 * REG_PERIOD;
+    for (int delay = 0; delay < TAIL_TRIALS; delay++) begin
+      logic aborted;
+      logic [31:0] previous;
+      logic [31:0] value;
+      real tlast_time;
+      push_expected(b);
+      previous = 32'(sum_length_errors - block_length_errors[b]);
+      send_block(b, aborted, 1);
+      fork
+        reg_read(ADDRESS_LENGTH_ERRORS, value);
+        begin
+          logic [31:0] word;
+          logic taken;
+          @(posedge reg_req);
+          repeat (delay + 1) @(negedge clk);
+          word = scenario_word(block_file[b], block_input_offset[b] + block_input_count[b] - 1);
+          s_axis_tdata = word[7:0];
+          s_axis_tlast = word[8];
+          s_axis_tvalid = 1'b1;
+          do begin
+            taken = s_axis_tready && rst_n;
+            tlast_time = $realtime + clk_period / 2.0;
+            @(negedge clk);
+          end while (!taken);
+          s_axis_tvalid = 1'b0;
+          beats_accepted++;
+          source_time = $realtime;
+        end
+      join
+
+      note($sformatf("trial %0d: TLAST %0.1f ns %s reg_ack, LENGTH_ERRORS %0d", delay,
+                     (tlast_time < reg_ack_time) ? reg_ack_time - tlast_time : tlast_time - reg_ack_time,
+                     (tlast_time < reg_ack_time) ? "before" : "after", value));
+
+      // judge the value by where the TLAST fell against the acknowledge
+      if (reg_ack_time - tlast_time < crossing)
+        late++;
+      if (value == previous + 32'd1) begin
+        counted++;
+        if (reg_ack_time - tlast_time < crossing)
+          fail($sformatf("LENGTH_ERRORS %0d includes a tail TLAST transferred %0.1f ns before reg_ack, less than the %0.1f ns of the crossing",
+                         value, reg_ack_time - tlast_time, crossing));
+      end else if (value != previous)
+        fail($sformatf("LENGTH_ERRORS %0d read as a tail ends, expected %0d or %0d", value, previous, previous + 32'd1));
+    end
+    drain_output("long blocks under LENGTH_ERRORS reads");
+    note($sformatf("LENGTH_ERRORS included the count in %0d of %0d trials, %0d had the TLAST less than %0.1f ns before reg_ack",
+                   counted, TAIL_TRIALS, late, crossing));
+    if (counted == 0 || counted == TAIL_TRIALS || late == 0)
+      fail("the tail trials did not place the count on both sides of the capture and near the acknowledge");
+    check_counters("long blocks under LENGTH_ERRORS reads");
+  endtask
+
   // blocks used by the reset runs
   int smoke_first;
   int smoke_count;
@@ -1889,6 +2168,7 @@
     sum_corrected_symbols = 0;
     sum_retries = 0;
     sum_length_errors = 0;
+    sum_failed_blocks = 0;
     lanes_corrected = 4'd0;
     core_reset_count = 0;
     config_value = CONFIG_RESET;
