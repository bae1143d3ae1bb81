// Chien search, Forney error values and in-place correction

module chien_forney
  import rsd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               result_valid,
  output logic               result_take,
  input  logic [263:0]       result_lambda,
  input  logic [263:0]       result_omega,
  input  logic [5:0]         result_degree,
  input  logic [5:0]         result_length,
  input  logic [5:0]         result_erasures,
  input  logic               pass_start,
  input  logic               pass_restore,
  input  logic [1:0]         pass_buffer,
  input  logic [2:0]         pass_codeword,
  input  logic               pass_flags,
  output logic               pass_busy,
  output logic               pass_done,
  output logic [5:0]         pass_roots,
  output logic [5:0]         pass_changed,
  output logic [5:0]         pass_degree,
  output logic [5:0]         pass_length,
  output logic [5:0]         pass_erasures,
  output logic               cor_req,
  output logic               cor_write,
  output logic [1:0]         cor_buffer,
  output logic [8:0]         cor_addr,
  output logic [31:0]        cor_wdata,
  input  logic [31:0]        cor_rdata,
  output logic               flag_req,
  output logic [7:0]         flag_row,
  output logic [2:0]         flag_codeword,
  output logic               flag_value,
  input  logic               flag_grant,
  output logic [8*LANES-1:0] lane_latency
);

  localparam int STEPS = (CODE_LENGTH + LANES - 1) / LANES;
  localparam int RETURN_LANE = CODE_LENGTH - LANES * (STEPS - 1) - 1;
  localparam int ENTRIES = 4;
  localparam int STAMP_BITS = 4;

  // Reject lane counts other than 4. With 3 lanes a step can touch two words and consecutive steps
  // can touch one word, which needs a second read-modify-write slot to keep the latency equal.
  if (LANES != 4) begin : g_lanes_check
    $fatal(1, "chien_forney supports LANES = 4 only");
  end

  logic                  front_clk;
  logic                  back_clk;
  logic                  bank_load;
  logic                  front_enable;
  logic                  back_enable;

  logic                  pass_active;
  logic                  starting;
  logic                  restore;
  logic                  flags;
  logic [1:0]            buffer;
  logic [2:0]            codeword;

  logic                  fetching;
  logic [5:0]            fetch_step;
  logic                  fetch;
  logic                  fetch_last;
  logic                  sum_valid;
  logic [5:0]            sum_step;
  logic                  dispatch;
  logic                  hold;
  logic                  queue_hold;
  logic                  drained;

  logic [8*LOCATOR_COEFFICIENTS-1:0] locator_term [LANES];
  logic [8*PARITY_SYMBOLS-1:0]       evaluator_term [LANES];
  logic [LANES-1:0]      lane_masked;
  logic [LANES-1:0]      candidate;
  logic [LANES-1:0]      root;
  logic [LANES-1:0]      inverse_root;
  logic [LANES-1:0]      error_root;
  logic [2:0]            root_count;
  logic [2:0]            changed_count;
  logic [7:0]            latency [LANES];
  logic [7:0]            error_value [LANES];
  logic [LANES-1:0]      changed;
  logic [8*LANES-1:0]    error_word;

  logic [STAMP_BITS-1:0] timestamp;
  logic [5:0]            flag_step;
  logic [STAMP_BITS-1:0] flag_stamp;
  logic [5:0]            inverse_step;
  logic [STAMP_BITS-1:0] inverse_stamp;
  logic [5:0]            error_step;
  logic [STAMP_BITS-1:0] error_stamp;

  logic                  read_valid;
  logic [5:0]            read_step;
  logic [8*LANES-1:0]    read_error;
  logic [LANES-1:0]      read_changed;
  logic [STAMP_BITS-1:0] read_stamp;
  logic [2:0]            write_valid;
  logic [5:0]            write_step [3];
  logic [8*LANES-1:0]    write_error [3];
  logic [LANES-1:0]      write_changed [3];
  logic [STAMP_BITS-1:0] write_stamp [3];
  logic [STAMP_BITS-1:0] elapsed;
  logic [STAMP_BITS:0]   measured;

  logic [5:0]            queue_step [ENTRIES];
  logic [LANES-1:0]      queue_mask [ENTRIES];
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [2:0]            queue_count;
  logic [2:0]            queue_pending;
  logic                  queue_push;
  logic                  queue_pop;
  logic [1:0]            head_lane;
  logic [LANES-1:0]      head_remaining;
  logic                  flag_done;

  // clock gates
  assign front_enable = fetch || bank_load;
  assign back_enable = pass_active || pass_start;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_enable),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // Take the solver result with a correction pass and load the bank one edge later from a register,
  // which can be duplicated for the fanout of the bank. The solver keeps the result in its
  // registers up to the edge that takes the next job's first syndrome beat, which is no earlier.
  assign result_take = pass_start && !pass_restore;

  // pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_done <= 1'b0;
      starting <= 1'b0;
      bank_load <= 1'b0;
      fetching <= 1'b0;
      fetch_step <= '0;
      sum_valid <= 1'b0;
    end else begin
      pass_done <= pass_active && drained;
      if (pass_start) begin
        pass_active <= 1'b1;
      end else if (drained) begin
        pass_active <= 1'b0;
      end
      starting <= pass_start;
      bank_load <= pass_start && !pass_restore;
      if (starting) begin
        fetching <= 1'b1;
        fetch_step <= '0;
      end else if (fetch) begin
        fetching <= !fetch_last;
        fetch_step <= fetch_step + 6'd1;
      end
      if (fetch) begin
        sum_valid <= 1'b1;
      end else if (dispatch) begin
        sum_valid <= 1'b0;
      end
    end
  end

  assign pass_busy = pass_active;

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      restore <= 1'b0;
      flags <= 1'b0;
      buffer <= '0;
      codeword <= '0;
    end else if (pass_start) begin
      restore <= pass_restore;
      flags <= pass_flags;
      buffer <= pass_buffer;
      codeword <= pass_codeword;
    end
  end

  // fetch the next step from the bank
  assign fetch_last = fetch_step == 6'(STEPS - 1);
  assign fetch = fetching && (!sum_valid || dispatch);

  always_ff @(posedge front_clk) begin
    sum_step <= fetch_step;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_mask
    assign lane_masked[l] = (LANES * int'(sum_step) + l) >= CODE_LENGTH;
  end

  // Hold a step with a root before its flags are registered when its read would meet the write of
  // the step registered three edges earlier, or when the flag queue could not take its flags. A
  // stall therefore never falls inside the correction latency.
  always_comb begin
    queue_pending = queue_count;
    queue_pending = queue_pending + 3'(|root);
    queue_pending = queue_pending + 3'(|inverse_root);
    queue_pending = queue_pending + 3'(|changed);
  end

  assign queue_hold = flags && (queue_pending >= 3'(ENTRIES));
  assign hold = (|candidate) && ((|changed) || queue_hold);
  assign dispatch = sum_valid && !hold;

  // Coefficient bank. The evaluator has 32 coefficients, and coefficient 32 of the result is zero.
  for (genvar j = 0; j < LOCATOR_COEFFICIENTS; j++) begin : g_locator
    logic [8*LANES-1:0] lane_term;

    chien_coefficient #(
      .EXPONENT    (j),
      .LANES       (LANES),
      .RETURN_LANE (RETURN_LANE)
    ) u_coefficient (
      .clk        (front_clk),
      .load       (bank_load),
      .last       (fetch_last),
      .load_value (result_lambda[8*j +: 8]),
      .lane_term  (lane_term)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_route
      assign locator_term[l][8*j +: 8] = lane_term[8*l +: 8];
    end
  end

  for (genvar j = 0; j < PARITY_SYMBOLS; j++) begin : g_evaluator
    logic [8*LANES-1:0] lane_term;

    chien_coefficient #(
      .EXPONENT    (j + FORNEY_EXPONENT),
      .LANES       (LANES),
      .RETURN_LANE (RETURN_LANE)
    ) u_coefficient (
      .clk        (front_clk),
      .load       (bank_load),
      .last       (fetch_last),
      .load_value (result_omega[8*j +: 8]),
      .lane_term  (lane_term)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_route
      assign evaluator_term[l][8*j +: 8] = lane_term[8*l +: 8];
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    chien_lane u_lane (
      .front_clk      (front_clk),
      .back_clk       (back_clk),
      .rst_n          (rst_n),
      .locator_term   (locator_term[l]),
      .evaluator_term (evaluator_term[l]),
      .masked         (lane_masked[l]),
      .dispatch       (dispatch),
      .candidate      (candidate[l]),
      .root           (root[l]),
      .inverse_root   (inverse_root[l]),
      .error_root     (error_root[l]),
      .error_value    (error_value[l])
    );

    assign changed[l] = error_root[l] && (error_value[l] != 8'h00);
    assign error_word[8*l +: 8] = error_value[l];
  end

  // carry the step and its time stamp along the error pipeline
  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 1'b1;
    end
  end

  always_ff @(posedge back_clk) begin
    flag_step <= sum_step;
    flag_stamp <= timestamp;
    inverse_step <= flag_step;
    inverse_stamp <= flag_stamp;
    error_step <= inverse_step;
    error_stamp <= inverse_stamp;
  end

  // Register the read request (edge 3). The address and error registers are reset because they
  // drive the port outputs while no request is made.
  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_step <= '0;
      read_error <= '0;
      write_valid <= '0;
      for (int s = 0; s < 3; s++) begin
        write_step[s] <= '0;
        write_error[s] <= '0;
      end
    end else begin
      read_valid <= |changed;
      read_step <= error_step;
      read_error <= error_word;
      write_valid <= {write_valid[1:0], read_valid};
      write_step[0] <= read_step;
      write_error[0] <= read_error;
      for (int s = 1; s < 3; s++) begin
        write_step[s] <= write_step[s-1];
        write_error[s] <= write_error[s-1];
      end
    end
  end

  always_ff @(posedge back_clk) begin
    read_changed <= changed;
    read_stamp <= error_stamp;
    write_changed[0] <= read_changed;
    write_stamp[0] <= read_stamp;
    for (int s = 1; s < 3; s++) begin
      write_changed[s] <= write_changed[s-1];
      write_stamp[s] <= write_stamp[s-1];
    end
  end

  // Drive the read three cycles after the root flag and the merged write three cycles later. The
  // captured word is XORed with the error values on its way back to the wrapper input register.
  assign cor_req = read_valid || write_valid[2];
  assign cor_write = write_valid[2];
  assign cor_buffer = buffer;
  assign cor_addr = {codeword, write_valid[2] ? write_step[2] : read_step};
  assign cor_wdata = cor_rdata ^ write_error[2];

  // measure the latency up to the macro write, one edge after the wrapper takes the word
  assign elapsed = timestamp - write_stamp[2];
  assign measured = {1'b0, elapsed} + 1'b1;

  for (genvar l = 0; l < LANES; l++) begin : g_latency
    always_ff @(posedge back_clk or negedge rst_n) begin
      if (!rst_n) begin
        latency[l] <= '0;
      end else if (write_valid[2] && write_changed[2][l] && (8'(measured) > latency[l])) begin
        latency[l] <= 8'(measured);
      end
    end

    assign lane_latency[8*l +: 8] = latency[l];
  end

  // count roots and changed bytes of the pass
  always_comb begin
    root_count = '0;
    changed_count = '0;
    for (int l = 0; l < LANES; l++) begin
      root_count = root_count + 3'(root[l]);
      changed_count = changed_count + 3'(changed[l]);
    end
  end

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_roots <= '0;
      pass_changed <= '0;
    end else if (pass_start) begin
      pass_roots <= '0;
      pass_changed <= '0;
    end else begin
      pass_roots <= pass_roots + 6'(root_count);
      pass_changed <= pass_changed + 6'(changed_count);
    end
  end

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_degree <= '0;
      pass_length <= '0;
      pass_erasures <= '0;
    end else if (bank_load) begin
      pass_degree <= result_degree;
      pass_length <= result_length;
      pass_erasures <= result_erasures;
    end
  end

  // queue map flags by step, one entry holding every lane of a step
  assign queue_push = flags && (|changed);

  always_comb begin
    head_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (queue_mask[queue_head][l]) begin
        head_lane = 2'(l);
      end
    end
  end

  always_comb begin
    head_remaining = queue_mask[queue_head];
    head_remaining[head_lane] = 1'b0;
  end

  assign flag_req = queue_count != 3'd0;
  assign flag_row = 8'(LANES * int'(queue_step[queue_head]) + int'(head_lane));
  assign flag_codeword = codeword;
  assign flag_value = !restore;
  assign flag_done = flag_req && flag_grant;
  assign queue_pop = flag_done && (head_remaining == '0);

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        queue_step[e] <= '0;
        queue_mask[e] <= '0;
      end
    end else begin
      if (flag_done) begin
        queue_mask[queue_head] <= head_remaining;
      end
      if (queue_push) begin
        queue_step[queue_tail] <= error_step;
        queue_mask[queue_tail] <= changed;
      end
    end
  end

  // Finish when every flag is granted and the last write has entered the wrapper. The done pulse
  // follows one edge later, with the macro write.
  assign drained = !starting && !fetching && !sum_valid && !(|root) && !(|inverse_root) && !(|error_root)
                && !read_valid && (write_valid == '0) && (queue_count == 3'd0);

  // equal latency: a read never meets a write on the port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && write_valid[2]));
      assert (!(queue_push && (queue_count == 3'(ENTRIES))));
      assert (!(result_take && !result_valid));
    end
  end

endmodule
