// Decode control unit testbench

`timescale 1ns / 1ps

module tb_decode_control;

  localparam int MaxBlocks = 16;
  localparam int MaxAttempts = 256;
  int SolverLatency = 40;
  int ChienTail = 10;
  localparam int FlagQueueSize = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // device ports
  logic          block_valid;
  logic          block_ready;
  logic [1:0]    block_buffer;
  logic [3:0]    block_depth;
  logic [1:0]    block_span;
  logic [5:0]    block_cap;
  logic [3:0]    block_round_limit;
  logic          block_short;
  logic          done_valid;
  logic [1:0]    done_buffer;
  logic [7:0]    done_flags;
  logic [3:0]    done_failed;
  logic [3:0]    done_corrected_codewords;
  logic [11:0]   done_corrected_symbols;
  logic [7:0]    done_retries;
  logic          syn_req;
  logic [1:0]    syn_buffer;
  logic [8:0]    syn_addr;
  logic          syn_grant;
  logic [31:0]   syn_rdata;
  logic          solver_ready;
  logic          solver_load_valid;
  logic [1:0]    solver_load_index;
  logic [63:0]   solver_load_data;
  logic          solver_erasure_valid;
  logic [7:0]    solver_erasure_position;
  logic          solver_start;
  logic          solver_result_valid;
  logic [5:0]    solver_result_length;
  logic          pass_start;
  logic          pass_restore;
  logic [1:0]    pass_buffer;
  logic [2:0]    pass_codeword;
  logic          pass_flags;
  logic          pass_busy;
  logic          pass_done;
  logic [5:0]    pass_roots;
  logic [5:0]    pass_changed;
  logic [5:0]    pass_degree;
  logic [5:0]    pass_length;
  logic [5:0]    pass_erasures;
  logic          flag_req;
  logic [7:0]    flag_row;
  logic [2:0]    flag_codeword;
  logic          flag_value;
  logic          flag_grant;
  logic          cor_req;
  logic          cor_write;
  logic [1:0]    cor_buffer;
  logic [8:0]    cor_addr;
  logic [31:0]   cor_wdata;

  decode_control #(.LANES(4)) dut (.*);

  // scenario
  int          block_count;
  int          block_depth_of [MaxBlocks];
  int          block_span_of [MaxBlocks];
  int          block_cap_of [MaxBlocks];
  int          block_limit_of [MaxBlocks];
  int          block_short_of [MaxBlocks];
  int          block_arrival [MaxBlocks];
  logic [31:0] block_words [MaxBlocks][512];
  logic [63:0] block_syndromes [MaxBlocks][32];
  logic [15:0] block_map [MaxBlocks][256];
  int          expect_flags [MaxBlocks];
  int          expect_failed [MaxBlocks];
  int          expect_corrected_codewords [MaxBlocks];
  int          expect_corrected_symbols [MaxBlocks];
  int          expect_retries [MaxBlocks];
  int          expect_scans [MaxBlocks];

  int          attempt_count;
  int          attempt_block [MaxAttempts];
  int          attempt_round [MaxAttempts];
  bit          attempt_used [MaxAttempts];
  int          attempt_codeword [MaxAttempts];
  int          attempt_erasure_count [MaxAttempts];
  int          attempt_erasures [MaxAttempts][32];
  int          attempt_roots [MaxAttempts];
  int          attempt_changed [MaxAttempts];
  int          attempt_degree [MaxAttempts];
  int          attempt_length [MaxAttempts];
  int          attempt_e [MaxAttempts];
  int          attempt_success [MaxAttempts];
  int          attempt_fix_count [MaxAttempts];
  int          attempt_fix_position [MaxAttempts][64];
  int          attempt_fix_value [MaxAttempts][64];

  int          errors = 0;
  int          cycle = 0;
  string       scenario;
  int          saturate = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // read the scenario file
  task automatic load_scenario(input string path);
    int file;
    int status;
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", path);
      $finish;
    end
    status = $fscanf(file, "%d", block_count);
    for (int b = 0; b < block_count; b++) begin
      status = $fscanf(file, "%d %d %d %d %d %d", block_depth_of[b], block_span_of[b], block_cap_of[b],
                       block_limit_of[b], block_short_of[b], block_arrival[b]);
      for (int w = 0; w < 512; w++) begin
        status = $fscanf(file, "%h", block_words[b][w]);
      end
      for (int r = 0; r < 32; r++) begin
        status = $fscanf(file, "%h", block_syndromes[b][r]);
      end
      for (int r = 0; r < 256; r++) begin
        status = $fscanf(file, "%h", block_map[b][r]);
      end
      status = $fscanf(file, "%d %d %d %d %d %d", expect_flags[b], expect_failed[b],
                       expect_corrected_codewords[b], expect_corrected_symbols[b], expect_retries[b],
                       expect_scans[b]);
    end
    status = $fscanf(file, "%d", attempt_count);
    for (int a = 0; a < attempt_count; a++) begin
      status = $fscanf(file, "%d %d %d %d", attempt_block[a], attempt_round[a], attempt_codeword[a],
                       attempt_erasure_count[a]);
      for (int i = 0; i < attempt_erasure_count[a]; i++) begin
        status = $fscanf(file, "%d", attempt_erasures[a][i]);
      end
      status = $fscanf(file, "%d %d %d %d %d %d %d", attempt_roots[a], attempt_changed[a], attempt_degree[a],
                       attempt_length[a], attempt_e[a], attempt_success[a], attempt_fix_count[a]);
      for (int i = 0; i < attempt_fix_count[a]; i++) begin
        status = $fscanf(file, "%d %d", attempt_fix_position[a][i], attempt_fix_value[a][i]);
      end
    end
    value = status;
    $fclose(file);
    $display("scenario %s: %0d blocks, %0d attempts", path, block_count, attempt_count);
  endtask

  // frame buffers, one port each, 3-cycle read latency
  logic [31:0] frame [3][512];
  logic [31:0] frame_capture [3];
  logic        port_request [3];
  logic        port_write [3];
  logic [8:0]  port_address [3];
  logic [31:0] port_data [3];
  logic [31:0] macro_out [3];

  assign syn_grant = !(cor_req && (cor_buffer == syn_buffer));
  assign syn_rdata = frame_capture[syn_buffer_q3];
  logic [1:0] syn_buffer_q1;
  logic [1:0] syn_buffer_q2;
  logic [1:0] syn_buffer_q3;
  logic [1:0] cor_buffer_q1;
  logic [1:0] cor_buffer_q2;
  logic [1:0] cor_buffer_q3;

  always @(posedge clk) begin
    syn_buffer_q1 <= syn_buffer;
    syn_buffer_q2 <= syn_buffer_q1;
    syn_buffer_q3 <= syn_buffer_q2;
    cor_buffer_q1 <= cor_buffer;
    cor_buffer_q2 <= cor_buffer_q1;
    cor_buffer_q3 <= cor_buffer_q2;
    for (int b = 0; b < 3; b++) begin
      port_request[b] <= (cor_req && cor_buffer == 2'(b)) || (syn_req && syn_grant && syn_buffer == 2'(b));
      port_write[b] <= cor_req && cor_write && cor_buffer == 2'(b);
      port_address[b] <= (cor_req && cor_buffer == 2'(b)) ? cor_addr : syn_addr;
      port_data[b] <= cor_wdata;
      if (port_request[b]) begin
        if (port_write[b]) begin
          frame[b][port_address[b]] <= port_data[b];
        end else begin
          macro_out[b] <= frame[b][port_address[b]];
        end
      end
      frame_capture[b] <= macro_out[b];
    end
  end

  logic [31:0] cor_rdata;
  assign cor_rdata = frame_capture[cor_buffer_q3];

  // block source and completion checks
  int  next_block = 0;
  int  done_block = 0;
  int  buffer_free [3];
  int  buffer_block [3];
  int  accept_cycle [MaxBlocks];
  int  start_cycle [MaxBlocks];
  int  done_cycle [MaxBlocks];
  int  sweep_end_cycle [MaxBlocks];
  int  pending_buffer = -1;
  int  scans_started = 0;

  initial begin
    for (int b = 0; b < 3; b++) begin
      buffer_free[b] = 1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      if (block_valid && block_ready) begin
        accept_cycle[next_block] = cycle;
        next_block++;
        block_valid <= 1'b0;
      end else if (!block_valid && next_block < block_count && cycle >= block_arrival[next_block]) begin
        for (int b = 0; b < 3; b++) begin
          if (buffer_free[b] && !block_valid) begin
            buffer_free[b] = 0;
            buffer_block[b] = next_block;
            for (int w = 0; w < 512; w++) begin
              frame[b][w] = block_words[next_block][w];
            end
            block_valid <= 1'b1;
            block_buffer <= 2'(b);
            block_depth <= 4'(block_depth_of[next_block]);
            block_span <= 2'(block_span_of[next_block]);
            block_cap <= 6'(block_cap_of[next_block]);
            block_round_limit <= 4'(block_limit_of[next_block]);
            block_short <= block_short_of[next_block] != 0;
            break;
          end
        end
      end

      if (done_valid) begin
        if (done_block >= block_count) begin
          fail("done without a block");
        end else begin
          done_cycle[done_block] = cycle;
          if (buffer_block[done_buffer] != done_block) begin
            fail($sformatf("block %0d done on buffer %0d", done_block, done_buffer));
          end
          if (done_flags != 8'(expect_flags[done_block]) || done_failed != 4'(expect_failed[done_block])
              || done_corrected_codewords != 4'(expect_corrected_codewords[done_block])
              || done_corrected_symbols != 12'(expect_corrected_symbols[done_block])
              || done_retries != 8'(expect_retries[done_block])) begin
            fail($sformatf("block %0d done: flags %02h failed %0d corrected %0d symbols %0d retries %0d, expected %02h %0d %0d %0d %0d",
                           done_block, done_flags, done_failed, done_corrected_codewords, done_corrected_symbols,
                           done_retries, expect_flags[done_block], expect_failed[done_block],
                           expect_corrected_codewords[done_block], expect_corrected_symbols[done_block],
                           expect_retries[done_block]));
          end else begin
            $display("block %0d done at cycle %0d: flags %02h, failed %0d, corrected %0d codewords %0d symbols, retries %0d",
                     done_block, cycle, done_flags, done_failed, done_corrected_codewords, done_corrected_symbols,
                     done_retries);
          end
          if (scans_started != expect_scans[done_block]) begin
            fail($sformatf("block %0d with %0d scans, expected %0d", done_block, scans_started,
                           expect_scans[done_block]));
          end
          scans_started = 0;
          buffer_free[done_buffer] = 1;
          done_block++;
        end
      end
    end
  end

  // compare the error map with the model when the sweep starts
  // A restore can still be clearing the flags of the last failed attempt, so that codeword's
  // corrected bits are left out.
  task automatic check_map(input int b, input logic [15:0] ignore);
    int mismatches;
    logic [15:0] row;
    mismatches = 0;
    for (int r = 0; r < 256; r++) begin
      row = dut.u_error_map.u_sram.memory_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
      if ((row & ~ignore) != (block_map[b][r] & ~ignore)) begin
        if (mismatches < 5) begin
          fail($sformatf("block %0d map row %0d %04h, expected %04h", b, r, row, block_map[b][r]));
        end
        mismatches++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && dut.u_retry_controller.sweep_start) begin
      if (lane_restore_job >= 0) begin
        check_map(done_block, 16'd1 << attempt_codeword[lane_restore_job]);
      end else if (lane_running && lane_restoring) begin
        check_map(done_block, 16'd1 << lane_codeword);
      end else begin
        check_map(done_block, 16'd0);
      end
    end
  end

  // the map is clear after every sweep
  always @(posedge clk) begin
    if (rst_n && sweep_busy_q && !dut.u_error_map.sweep_busy) begin
      repeat (3) @(posedge clk);
      for (int r = 0; r < 256; r++) begin
        if (dut.u_error_map.u_sram.memory_macro.i_SRAM_1P_behavioral_bm_bist.memory[r] != 16'h0000) begin
          fail($sformatf("map row %0d not clear after the sweep", r));
          break;
        end
      end
    end
  end

  // scans, seen inside the device
  always @(posedge clk) begin
    if (rst_n && dut.u_retry_controller.scan_start) begin
      scans_started++;
      $display("scan of codeword %0d at cycle %0d", dut.u_retry_controller.scan_codeword, cycle);
    end
    if (rst_n && dut.u_retry_controller.scan_release) begin
      if (dut.u_erasure_scan.done) begin
        $display("scan ends at cycle %0d, %0d erasures, %0s", cycle, dut.u_erasure_scan.count,
                 dut.u_erasure_scan.changed ? "changed" : "same set");
      end
    end
  end

  // Check the window and the saved mask of every scan against the rules. The mask of a round is
  // the set of codewords with a successful attempt in an earlier round of the block.
  function automatic logic [7:0] round_mask(input int b, input int round_number);
    logic [7:0] mask;
    mask = '0;
    for (int a = 0; a < attempt_count; a++) begin
      if (attempt_block[a] == b && attempt_round[a] < round_number && attempt_success[a] != 0) begin
        mask[attempt_codeword[a]] = 1'b1;
      end
    end
    return mask;
  endfunction

  int scan_check_codeword = -1;
  logic [7:0] scan_check_mask;
  logic [7:0] scan_check_neighbours;

  always @(posedge clk) begin
    int depth;
    int span;
    int c;
    int target;
    int row;
    int column;
    logic [39:0] expected;
    logic [7:0] mask;
    logic [7:0] neighbours;
    if (scan_check_codeword >= 0) begin
      if ((dut.u_retry_controller.saved[scan_check_codeword] & scan_check_neighbours)
          != (scan_check_mask & scan_check_neighbours)) begin
        fail($sformatf("saved mask of codeword %0d is %02h, expected %02h on neighbours %02h", scan_check_codeword,
                       dut.u_retry_controller.saved[scan_check_codeword], scan_check_mask, scan_check_neighbours));
      end
      scan_check_codeword = -1;
    end
    if (rst_n && dut.u_retry_controller.scan_start) begin
      depth = block_depth_of[done_block];
      span = block_span_of[done_block];
      c = int'(dut.u_retry_controller.scan_codeword);
      mask = round_mask(done_block, int'(dut.u_retry_controller.round));
      expected = '0;
      neighbours = '0;
      for (int d = -span; d <= span; d++) begin
        if (d != 0) begin
          target = c + d;
          row = 2;
          while (target < 0) begin
            target += depth;
            row--;
          end
          while (target >= depth) begin
            target -= depth;
            row++;
          end
          column = target;
          if (column != c) begin
            neighbours[column] = 1'b1;
          end
          if (mask[column]) begin
            expected[8 * row + column] = 1'b1;
          end
        end
      end
      if (dut.u_retry_controller.scan_window != expected) begin
        fail($sformatf("scan of codeword %0d with window %010h, expected %010h", c,
                       dut.u_retry_controller.scan_window, expected));
      end
      scan_check_codeword = c;
      scan_check_mask = mask;
      scan_check_neighbours = neighbours;
    end
  end

  // block start and sweep end, seen inside the device
  int started_blocks = 0;
  int swept_blocks = 0;
  logic sweep_busy_q;
  always @(posedge clk) begin
    sweep_busy_q <= dut.u_error_map.sweep_busy;
    if (rst_n && sweep_busy_q && !dut.u_error_map.sweep_busy) begin
      if (swept_blocks < started_blocks) begin
        sweep_end_cycle[swept_blocks] = cycle;
        swept_blocks++;
      end
    end
    if (rst_n && dut.u_retry_controller.block_start) begin
      start_cycle[started_blocks] = cycle;
      started_blocks++;
    end
    if (rst_n && dut.u_retry_controller.short_done) begin
      start_cycle[started_blocks] = cycle;
      sweep_end_cycle[started_blocks] = cycle;
      started_blocks++;
      swept_blocks = started_blocks;
    end
    if (rst_n && done_valid && block_depth_of[done_block] == 1) begin
      sweep_end_cycle[done_block] = cycle;
      swept_blocks = done_block + 1;
    end
  end

  // solver model
  int          solver_attempt = 0;
  int          solver_job = -1;
  int          solver_loads;
  int          solver_erasures;
  int          solver_timer;
  logic        solver_loaded;
  logic        solver_holding;
  logic [63:0] solver_rows [4];
  int          solver_positions [32];

  assign solver_ready = !solver_loaded && !solver_holding;
  assign solver_result_valid = solver_holding;
  assign solver_result_length = solver_job >= 0 ? 6'(attempt_length[solver_job]) : 6'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      solver_loaded <= 1'b0;
      solver_holding <= 1'b0;
      solver_loads = 0;
      solver_erasures = 0;
      solver_timer = 0;
    end else begin
      if (solver_load_valid) begin
        if (solver_holding) begin
          fail("solver load while a result is held");
        end
        solver_loaded <= 1'b1;
        solver_rows[solver_load_index] = solver_load_data;
        solver_loads++;
      end
      if (solver_erasure_valid) begin
        if (solver_loads != 4) begin
          fail("erasure before the four loads");
        end
        if (solver_erasures < 32) begin
          solver_positions[solver_erasures] = int'(solver_erasure_position);
        end
        solver_erasures++;
      end
      if (solver_start) begin
        solver_job = find_attempt(int'(dut.u_solver_feeder.codeword));
        if (solver_job < 0) begin
          fail($sformatf("unexpected attempt on codeword %0d of block %0d", dut.u_solver_feeder.codeword,
                         done_block));
        end else begin
          check_attempt(solver_job);
          attempt_used[solver_job] = 1'b1;
        end
        solver_attempt++;
        solver_timer = SolverLatency + solver_erasures;
        solver_loads = 0;
        solver_erasures = 0;
      end else if (solver_loaded && solver_timer > 0) begin
        solver_timer--;
        if (solver_timer == 0) begin
          solver_loaded <= 1'b0;
          solver_holding <= 1'b1;
        end
      end
      if (pass_start && !pass_restore) begin
        if (!solver_holding) begin
          fail("correction pass without a solver result");
        end
        solver_holding <= 1'b0;
      end
    end
  end

  // Attempts of one round may come in any order, because each one uses the mask of the round
  // start. Rounds come in order, and so do blocks.
  function automatic int find_attempt(input int codeword);
    int round_now;
    round_now = -1;
    for (int a = 0; a < attempt_count; a++) begin
      if (!attempt_used[a] && attempt_block[a] == done_block) begin
        round_now = attempt_round[a];
        break;
      end
    end
    for (int a = 0; a < attempt_count; a++) begin
      if (!attempt_used[a] && attempt_block[a] == done_block && attempt_round[a] == round_now
          && attempt_codeword[a] == codeword) begin
        return a;
      end
    end
    return -1;
  endfunction

  task automatic check_attempt(input int a);
    int b;
    int c;
    b = attempt_block[a];
    c = attempt_codeword[a];
    if (solver_loads != 4) begin
      fail($sformatf("attempt %0d started after %0d loads", a, solver_loads));
    end
    for (int q = 0; q < 4; q++) begin
      if (solver_rows[q] != block_syndromes[b][4*c + q]) begin
        fail($sformatf("attempt %0d (block %0d codeword %0d) syndrome row %0d %016h, expected %016h",
                       a, b, c, q, solver_rows[q], block_syndromes[b][4*c + q]));
      end
    end
    if (solver_erasures != attempt_erasure_count[a]) begin
      fail($sformatf("attempt %0d (block %0d codeword %0d) with %0d erasures, expected %0d",
                     a, b, c, solver_erasures, attempt_erasure_count[a]));
    end else begin
      for (int i = 0; i < solver_erasures; i++) begin
        if (solver_positions[i] != attempt_erasures[a][i]) begin
          fail($sformatf("attempt %0d erasure %0d at %0d, expected %0d", a, i, solver_positions[i],
                         attempt_erasures[a][i]));
        end
      end
    end
    $display("attempt %0d: block %0d round %0d codeword %0d, %0d erasures, loaded at cycle %0d", a, b,
             attempt_round[a], c, solver_erasures, cycle);
  endtask

  // lanes model
  int   lane_job = -1;
  int   lane_restore_job = -1;
  int   lane_step;
  int   lane_tail;
  logic lane_running;
  logic lane_restoring;
  int   lane_buffer;
  int   lane_codeword;
  int   write_due [$];
  int   write_word [$];
  int   flag_queue_row [$];
  int   flag_queue_codeword [$];
  int   flag_queue_value [$];
  logic [31:0] word_fix;
  int   word_flags;
  logic pass_flags_q;

  always @(posedge clk) begin
    if (pass_start) begin
      pass_flags_q <= pass_flags;
    end
  end

  assign pass_busy = lane_running;
  assign flag_req = flag_queue_row.size() != 0;
  assign flag_row = flag_req ? 8'(flag_queue_row[0]) : 8'h00;
  assign flag_codeword = flag_req ? 3'(flag_queue_codeword[0]) : 3'h0;
  assign flag_value = flag_req ? flag_queue_value[0] != 0 : 1'b0;

  function automatic logic [31:0] fix_mask(input int job, input int word, output int flags);
    logic [31:0] mask;
    mask = '0;
    flags = 0;
    for (int i = 0; i < attempt_fix_count[job]; i++) begin
      if (attempt_fix_position[job][i] / 4 == word) begin
        mask[8 * (attempt_fix_position[job][i] % 4) +: 8] = 8'(attempt_fix_value[job][i]);
        flags++;
      end
    end
    return mask;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_running <= 1'b0;
      pass_done <= 1'b0;
      cor_req <= 1'b0;
      lane_restore_job = -1;
    end else begin
      pass_done <= 1'b0;
      cor_req <= 1'b0;
      cor_write <= 1'b0;

      if (flag_req && flag_grant) begin
        void'(flag_queue_row.pop_front());
        void'(flag_queue_codeword.pop_front());
        void'(flag_queue_value.pop_front());
      end

      if (pass_start) begin
        if (lane_running) begin
          fail("pass start while busy");
        end
        if (!pass_restore) begin
          lane_job = solver_job;
          if (lane_restore_job >= 0) begin
            fail($sformatf("correction pass before the restore of attempt %0d", lane_restore_job));
          end
          if (int'(pass_codeword) != attempt_codeword[lane_job]) begin
            fail($sformatf("pass on codeword %0d, expected %0d", pass_codeword, attempt_codeword[lane_job]));
          end
          if (attempt_success[lane_job] == 0) begin
            lane_restore_job = lane_job;
          end
        end else begin
          if (lane_restore_job < 0) begin
            fail("restore pass without a failed attempt");
          end else if (int'(pass_codeword) != attempt_codeword[lane_restore_job]) begin
            fail($sformatf("restore of codeword %0d, expected %0d", pass_codeword,
                           attempt_codeword[lane_restore_job]));
          end else begin
            $display("restore of attempt %0d (codeword %0d) at cycle %0d", lane_restore_job, pass_codeword, cycle);
          end
          lane_job = lane_restore_job;
          lane_restore_job = -1;
        end
        if (int'(pass_buffer) != lane_buffer_expected()) begin
          fail($sformatf("pass on buffer %0d", pass_buffer));
        end
        if (pass_flags != (block_depth_of[attempt_block[lane_job]] > 1)) begin
          fail("pass flags do not follow the depth");
        end
        if (pass_flags && !pass_restore && dut.u_error_map.sweep_busy) begin
          fail("correction pass started during the map sweep");
        end
        lane_running <= 1'b1;
        lane_restoring <= pass_restore;
        lane_buffer = int'(pass_buffer);
        lane_codeword = int'(pass_codeword);
        lane_step = 0;
        lane_tail = ChienTail;
      end else if (lane_running) begin
        if (write_due.size() != 0 && write_due[0] <= cycle) begin
          cor_req <= 1'b1;
          cor_write <= 1'b1;
          cor_buffer <= 2'(lane_buffer);
          cor_addr <= 9'(64 * lane_codeword + write_word[0]);
          cor_wdata <= frame[lane_buffer][64 * lane_codeword + write_word[0]]
                       ^ fix_mask(lane_job, write_word[0], word_flags);
          void'(write_due.pop_front());
          void'(write_word.pop_front());
        end else if (lane_step < 64) begin
          word_fix = fix_mask(lane_job, lane_step, word_flags);
          if (flag_queue_row.size() + word_flags <= FlagQueueSize) begin
            cor_req <= 1'b1;
            cor_write <= 1'b0;
            cor_buffer <= 2'(lane_buffer);
            cor_addr <= 9'(64 * lane_codeword + lane_step);
            if (word_fix != 0) begin
              write_due.push_back(cycle + 4);
              write_word.push_back(lane_step);
            end
            if (pass_flags_q) begin
              for (int i = 0; i < attempt_fix_count[lane_job]; i++) begin
                if (attempt_fix_position[lane_job][i] / 4 == lane_step) begin
                  flag_queue_row.push_back(attempt_fix_position[lane_job][i]);
                  flag_queue_codeword.push_back(lane_codeword);
                  flag_queue_value.push_back(lane_restoring ? 0 : 1);
                end
              end
            end
            lane_step++;
          end
        end else if (lane_tail > 0) begin
          lane_tail--;
        end else if (write_due.size() == 0 && flag_queue_row.size() == 0) begin
          lane_running <= 1'b0;
          pass_done <= 1'b1;
          pass_roots <= 6'(attempt_roots[lane_job]);
          pass_changed <= 6'(attempt_changed[lane_job]);
          pass_degree <= 6'(attempt_degree[lane_job]);
          pass_length <= 6'(attempt_length[lane_job]);
          pass_erasures <= 6'(attempt_e[lane_job]);
        end
      end
    end
  end

  function automatic int lane_buffer_expected();
    for (int b = 0; b < 3; b++) begin
      if (!buffer_free[b] && buffer_block[b] == done_block) begin
        return b;
      end
    end
    return -1;
  endfunction

  // A core reset loses every block taken so far and not finished. A block offered but not taken
  // is offered again.
  int reset_at = -1;
  int spacing = 0;

  task automatic lose_blocks();
    $display("reset at cycle %0d: blocks %0d to %0d lost", cycle, done_block, next_block - 1);
    done_block = next_block;
    for (int b = 0; b < 3; b++) begin
      buffer_free[b] = 1;
    end
    solver_attempt = 0;
    for (int a = 0; a < attempt_count; a++) begin
      if (attempt_block[a] < next_block) begin
        attempt_used[a] = 1'b1;
      end
      if (attempt_used[a]) begin
        solver_attempt++;
      end
    end
    solver_job = -1;
    lane_restore_job = -1;
    scans_started = 0;
    started_blocks = next_block;
    swept_blocks = next_block;
    write_due.delete();
    write_word.delete();
    flag_queue_row.delete();
    flag_queue_codeword.delete();
    flag_queue_value.delete();
  endtask

  // drive the reset from the clock, once at reset_at
  int reset_hold = 0;
  always @(posedge clk) begin
    if (reset_at >= 0 && cycle == reset_at) begin
      rst_n <= 1'b0;
      lose_blocks();
      reset_hold = 4;
    end else if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) begin
        rst_n <= 1'b1;
      end
    end
  end

  // run
  initial begin
    void'($value$plusargs("solver_latency=%d", SolverLatency));
    void'($value$plusargs("chien_tail=%d", ChienTail));
    void'($value$plusargs("reset_at=%d", reset_at));
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "build/unit/decode/basic.txt";
    end
    load_scenario(scenario);
    if ($value$plusargs("spacing=%d", spacing)) begin
      for (int b = 0; b < block_count; b++) begin
        block_arrival[b] = b * spacing;
      end
    end
    block_valid = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (done_block == block_count);
        repeat (300) @(posedge clk);
      end
      begin
        repeat (40000 * block_count + 5000) @(posedge clk);
        fail("timeout");
      end
    join_any
    if (solver_attempt != attempt_count) begin
      fail($sformatf("%0d attempts seen, %0d expected", solver_attempt, attempt_count));
    end
    if (lane_restore_job >= 0) begin
      fail("restore still pending at the end");
    end
    for (int b = 0; b < done_block; b++) begin
      $display("timing block %0d: accepted %0d, started %0d, done %0d, swept %0d, start to sweep end %0d",
               b, accept_cycle[b], start_cycle[b], done_cycle[b], sweep_end_cycle[b],
               sweep_end_cycle[b] - start_cycle[b]);
    end
    if (done_block >= 2) begin
      $display("timing: %0d cycles per block from the first done to the last",
               (done_cycle[done_block - 1] - done_cycle[0]) / (done_block - 1));
    end
    if (errors == 0) begin
      $display("PASS %s", scenario);
    end else begin
      $display("FAIL %s: %0d errors", scenario, errors);
    end
    $finish;
  end

endmodule
