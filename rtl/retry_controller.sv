// Retry controller

module retry_controller (
  input  logic        clk,
  input  logic        rst_n,

  // blocks
  input  logic        block_valid,
  output logic        block_ready,
  input  logic [1:0]  block_buffer,
  input  logic [3:0]  block_depth,
  input  logic [1:0]  block_span,
  input  logic [5:0]  block_cap,
  input  logic [3:0]  block_round_limit,
  input  logic        block_short,
  output logic        done_valid,
  output logic [1:0]  done_buffer,
  output logic [7:0]  done_flags,
  output logic [3:0]  done_failed,
  output logic [3:0]  done_corrected_codewords,
  output logic [11:0] done_corrected_symbols,
  output logic [7:0]  done_retries,

  // syndrome unit
  output logic        syndrome_start,
  output logic        syndrome_half,
  input  logic        syndrome_busy,
  input  logic [3:0]  syndrome_codewords,

  // solver jobs
  output logic        job_valid,
  output logic [2:0]  job_codeword,
  output logic        job_half,
  output logic [5:0]  job_erasures,
  input  logic        job_taken,
  input  logic        job_done,
  input  logic [2:0]  solver_codeword,
  input  logic        solver_result_valid,

  // erasure scan
  output logic        scan_start,
  output logic [2:0]  scan_codeword,
  output logic [39:0] scan_window,
  output logic [5:0]  scan_cap,
  input  logic        scan_idle,
  input  logic        scan_done,
  input  logic        scan_changed,
  input  logic [5:0]  scan_count,
  output logic        scan_release,

  // map sweep
  output logic        sweep_start,
  input  logic        sweep_busy,

  // lanes
  output logic        pass_start,
  output logic        pass_restore,
  output logic [1:0]  pass_buffer,
  output logic [2:0]  pass_codeword,
  output logic        pass_flags,
  input  logic        pass_busy,
  input  logic        pass_done,
  input  logic [5:0]  pass_roots,
  input  logic [5:0]  pass_changed,
  input  logic [5:0]  pass_degree,
  input  logic [5:0]  pass_length,
  input  logic [5:0]  pass_erasures
);

  typedef struct packed {
    logic [1:0] buffer;
    logic [3:0] depth;
    logic [1:0] span;
    logic [5:0] cap;
    logic [3:0] round_limit;
    logic       short_block;
    logic       half;
  } block_t;

  typedef enum logic [2:0] {
    WAIT_BLOCK,
    NEXT_ROUND,
    SCAN_NEXT,
    SCAN_WAIT,
    DRAIN,
    FINISH
  } state_t;

  // block queue, oldest first
  block_t     head;
  block_t     tail;
  block_t     incoming;
  logic [1:0] queue_count;
  logic       next_half;
  logic       accept;
  logic       finish;

  // rounds
  state_t     state;
  logic [3:0] round;
  logic [3:0] first_cursor;
  logic       first_issuing;
  logic       scan_job;
  logic [3:0] cursor;
  logic [3:0] next_cursor;
  logic [2:0] codeword;
  logic [7:0] handled;
  logic       round_passed;
  logic [7:0] success;
  logic [7:0] mask;
  logic [7:0] saved [8];
  logic [7:0] pending;
  logic [7:0] previous_pending;
  logic       attempted;
  logic       list_held;
  logic [5:0] outstanding;
  logic [7:0] depth_mask;
  logic       syndromes_ready;
  logic       short_done;
  logic       block_start;
  logic       last_round;
  logic       undecided;

  // neighbours within span
  logic [39:0] window_next;
  logic [39:0] window;
  logic [3:0]  window_cursor;
  logic        window_ready;
  logic [7:0]  neighbours;
  logic        skip;

  // lanes
  logic       lane_active;
  logic       lane_restore;
  logic [2:0] lane_codeword;
  logic       restore_pending;
  logic [2:0] restore_codeword;
  logic       decide;
  logic       decode_success;

  // block statistics
  logic [7:0]  retries;
  logic [3:0]  corrected_codewords;
  logic [11:0] corrected_symbols;
  logic [3:0]  failed_count;

  // one-hot window bit of the byte at a transmission offset, row offset -2..2 in bits 8*(row+2)
  function automatic logic [39:0] window_bit(input logic [2:0] word_index, input logic [3:0] size,
                                             input logic signed [3:0] offset);
    logic signed [5:0] target;
    logic signed [5:0] depth_signed;
    logic signed [5:0] column;
    logic [2:0]        row;
    depth_signed = signed'({2'b00, size});
    target = signed'({3'b000, word_index}) + 6'(offset);
    if (target < 0) begin
      if (target + depth_signed < 0) begin
        row = 3'd0;
        column = target + 2 * depth_signed;
      end else begin
        row = 3'd1;
        column = target + depth_signed;
      end
    end else if (target >= depth_signed) begin
      if (target - depth_signed >= depth_signed) begin
        row = 3'd4;
        column = target - 2 * depth_signed;
      end else begin
        row = 3'd3;
        column = target - depth_signed;
      end
    end else begin
      row = 3'd2;
      column = target;
    end
    return 40'd1 << {row, column[2:0]};
  endfunction

  assign codeword = cursor[2:0];
  assign depth_mask = ~(8'hFF << head.depth);
  assign next_cursor = (cursor + 4'd1 == head.depth) ? 4'd0 : cursor + 4'd1;
  assign round_passed = (handled == 8'hFF);

  // accept a block into a free syndrome half
  assign incoming = {block_buffer, block_depth, block_span, block_cap, block_round_limit, block_short,
                     next_half};
  assign block_ready = (queue_count != 2'd2) && !syndrome_busy;
  assign accept = block_valid && block_ready;
  assign syndrome_start = accept && !block_short;
  assign syndrome_half = next_half;

  // The syndrome unit works on the newest block, so it holds back the oldest only when alone.
  assign syndromes_ready = !(syndrome_busy && (queue_count == 2'd1))
                           || (syndrome_codewords > first_cursor);

  // neighbour window of the cursor codeword
  always_comb begin
    window_next = '0;
    for (int step = 1; step <= 3; step++) begin
      if (step <= int'(head.span)) begin
        window_next = window_next | window_bit(codeword, head.depth, 4'(step));
        window_next = window_next | window_bit(codeword, head.depth, 4'(-step));
      end
    end
  end

  // Register the window, so that a cursor step waits one cycle for it. This keeps the division by
  // the depth out of the skip decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      window_cursor <= '0;
    end else begin
      window <= window_next;
      window_cursor <= cursor;
    end
  end

  assign window_ready = (window_cursor == cursor);
  assign neighbours = window[7:0] | window[15:8] | window[23:16] | window[31:24] | window[39:32];

  // skip a codeword whose neighbours in the mask were all used by its last scan
  assign skip = ((neighbours & mask & ~saved[codeword]) == 8'h00);

  // A round's scan of a codeword waits only for the previous round's decisions of that codeword
  // and its neighbours, which fix its part of the mask. The cursor passes over a codeword that is
  // not ready and comes back to it, so the order within a round follows the decisions. The order
  // changes no result, because every attempt of a round uses the mask of the round start.
  assign undecided = previous_pending[codeword]
                     || (!mask[codeword] && ((previous_pending & neighbours) != 8'h00));

  // block start and end
  assign short_done = (state == WAIT_BLOCK) && (queue_count != 2'd0) && head.short_block;
  assign block_start = (state == WAIT_BLOCK) && (queue_count != 2'd0) && !head.short_block
                       && ((head.depth == 4'd1) || !sweep_busy);
  assign finish = (state == FINISH) && !restore_pending && !lane_active && !pass_busy;
  assign last_round = (round >= head.round_limit) || (head.depth == 4'd1);

  // Issue round 1 from its own cursor, while the scans of round 2 already run. A scan's job waits
  // until round 1 is issued, so that the jobs of each round leave before those of the next.
  assign job_valid = (first_issuing && syndromes_ready)
                     || (!first_issuing && (state == SCAN_WAIT) && scan_done && scan_changed);
  assign job_codeword = first_issuing ? first_cursor[2:0] : codeword;
  assign job_half = head.half;
  assign job_erasures = first_issuing ? 6'd0 : scan_count;
  assign scan_job = job_taken && !first_issuing;

  // scans
  assign scan_start = (state == SCAN_NEXT) && !round_passed && window_ready && !handled[codeword]
                      && !undecided && !mask[codeword] && !skip && scan_idle;
  assign scan_codeword = codeword;
  assign scan_window = window & {5{mask}};
  assign scan_cap = head.cap;
  // Free the erasure list after an unchanged set, or once the feeder has passed it to the solver.
  // The feeder can still be finishing an earlier job when the scan ends.
  assign scan_release = ((state == SCAN_WAIT) && scan_done && !scan_changed)
                        || (job_done && list_held);

  // Sweep once every decision is in. A restore still running only clears flags, as the sweep does.
  assign sweep_start = (state == DRAIN) && !first_issuing && (outstanding == 6'd0)
                       && (head.depth != 4'd1);

  // passes, a pending restore first
  assign pass_start = !lane_active && !pass_busy && (restore_pending || solver_result_valid);
  assign pass_restore = restore_pending;
  assign pass_buffer = head.buffer;
  assign pass_codeword = restore_pending ? restore_codeword : solver_codeword;
  assign pass_flags = (head.depth != 4'd1);

  // decode success test
  assign decide = pass_done && lane_active && !lane_restore;
  assign decode_success = (pass_roots == pass_degree)
                          && (pass_degree == pass_length)
                          && ({pass_length, 1'b0} <= {1'b0, pass_erasures} + 7'd32);

  // count failed codewords
  always_comb begin
    failed_count = '0;
    for (int i = 0; i < 8; i++) begin
      failed_count = failed_count + {3'b000, depth_mask[i] && !success[i]};
    end
  end

  // block queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
      next_half <= 1'b0;
    end else begin
      if (finish || short_done) begin
        head <= tail;
      end

      if (accept) begin
        next_half <= !next_half;
        if ((queue_count == 2'd0) || ((queue_count == 2'd1) && (finish || short_done))) begin
          head <= incoming;
        end else begin
          tail <= incoming;
        end
      end

      queue_count <= queue_count + {1'b0, accept} - {1'b0, finish || short_done};
    end
  end

  // rounds, decisions and passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_BLOCK;
      round <= '0;
      first_cursor <= '0;
      first_issuing <= 1'b0;
      cursor <= '0;
      handled <= '0;
      success <= '0;
      mask <= '0;
      for (int i = 0; i < 8; i++) begin
        saved[i] <= '0;
      end
      pending <= '0;
      previous_pending <= '0;
      attempted <= 1'b0;
      list_held <= 1'b0;
      outstanding <= '0;
      lane_active <= 1'b0;
      lane_restore <= 1'b0;
      lane_codeword <= '0;
      restore_pending <= 1'b0;
      restore_codeword <= '0;
      retries <= '0;
      corrected_codewords <= '0;
      corrected_symbols <= '0;
      done_valid <= 1'b0;
      done_buffer <= '0;
      done_flags <= '0;
      done_failed <= '0;
      done_corrected_codewords <= '0;
      done_corrected_symbols <= '0;
      done_retries <= '0;
    end else begin
      done_valid <= 1'b0;

      // count attempts
      outstanding <= outstanding + {5'd0, job_taken} - {5'd0, decide};
      if (scan_job) begin
        retries <= retries + 8'd1;
      end

      // round 1
      if (job_taken && first_issuing) begin
        first_cursor <= first_cursor + 4'd1;
        if (first_cursor + 4'd1 == head.depth) begin
          first_issuing <= 1'b0;
        end
      end

      // lanes
      if (pass_start) begin
        lane_active <= 1'b1;
        lane_restore <= restore_pending;
        lane_codeword <= pass_codeword;
        restore_pending <= 1'b0;
      end

      if (pass_done && lane_active) begin
        lane_active <= 1'b0;
      end

      // track undecided attempts per codeword
      if (job_taken) begin
        pending[job_codeword] <= 1'b1;
      end

      if (scan_job) begin
        attempted <= 1'b1;
        list_held <= 1'b1;
      end else if (job_done) begin
        list_held <= 1'b0;
      end

      // decide an attempt, adding a success of the previous round to the mask
      if (decide) begin
        pending[lane_codeword] <= 1'b0;
        previous_pending[lane_codeword] <= 1'b0;
        if (decode_success && previous_pending[lane_codeword]) begin
          mask[lane_codeword] <= 1'b1;
        end
        if (decode_success) begin
          success[lane_codeword] <= 1'b1;
          corrected_symbols <= corrected_symbols + {6'd0, pass_changed};
          if (pass_changed != 6'd0) begin
            corrected_codewords <= corrected_codewords + 4'd1;
          end
        end else begin
          restore_pending <= 1'b1;
          restore_codeword <= lane_codeword;
        end
      end

      case (state)
        WAIT_BLOCK: begin
          if (short_done) begin
            done_valid <= 1'b1;
            done_buffer <= head.buffer;
            done_flags <= depth_mask;
            done_failed <= head.depth;
            done_corrected_codewords <= '0;
            done_corrected_symbols <= '0;
            done_retries <= '0;
          end else if (block_start) begin
            if ((head.round_limit <= 4'd1) || (head.depth == 4'd1)) begin
              state <= DRAIN;
            end else begin
              state <= SCAN_NEXT;
            end
            round <= 4'd2;
            first_cursor <= '0;
            first_issuing <= 1'b1;
            cursor <= '0;
            handled <= ~depth_mask;
            success <= '0;
            mask <= '0;
            previous_pending <= depth_mask;
            attempted <= 1'b0;
            for (int i = 0; i < 8; i++) begin
              saved[i] <= '0;
            end
            retries <= '0;
            corrected_codewords <= '0;
            corrected_symbols <= '0;
          end
        end

        // Start the next round once this one has passed every codeword. A round that issues no job
        // ends the block, because the round after it would find every codeword skipped.
        NEXT_ROUND: begin
          if (last_round) begin
            state <= DRAIN;
          end else begin
            state <= SCAN_NEXT;
            round <= round + 4'd1;
            cursor <= '0;
            handled <= ~depth_mask;
            attempted <= 1'b0;
            if (decide) begin
              previous_pending <= pending & ~(8'd1 << lane_codeword);
            end else begin
              previous_pending <= pending;
            end
            if (decide && decode_success) begin
              mask <= success | (8'd1 << lane_codeword);
            end else begin
              mask <= success;
            end
          end
        end

        SCAN_NEXT: begin
          if (round_passed) begin
            if (attempted) begin
              state <= NEXT_ROUND;
            end else begin
              state <= DRAIN;
            end
          end else if (window_ready) begin
            if (handled[codeword] || undecided) begin
              cursor <= next_cursor;
            end else if (mask[codeword] || skip) begin
              handled[codeword] <= 1'b1;
              cursor <= next_cursor;
            end else if (scan_start) begin
              state <= SCAN_WAIT;
              saved[codeword] <= mask;
            end
          end
        end

        SCAN_WAIT: begin
          if (scan_done && (!scan_changed || scan_job)) begin
            state <= SCAN_NEXT;
            handled[codeword] <= 1'b1;
            cursor <= next_cursor;
          end
        end

        DRAIN: begin
          if (!first_issuing && (outstanding == 6'd0)) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (finish) begin
            state <= WAIT_BLOCK;
            done_valid <= 1'b1;
            done_buffer <= head.buffer;
            done_flags <= depth_mask & ~success;
            done_failed <= failed_count;
            done_corrected_codewords <= corrected_codewords;
            done_corrected_symbols <= corrected_symbols;
            done_retries <= retries;
          end
        end

        default: begin
          state <= WAIT_BLOCK;
        end
      endcase
    end
  end

endmodule
