// Key-equation solver, reformulated inversionless Berlekamp-Massey with erasures

module key_equation_solver
  import rsd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  output logic          ready,
  input  logic          load_valid,
  input  logic [1:0]    load_index,
  input  logic [63:0]   load_data,
  input  logic          erasure_valid,
  input  logic [7:0]    erasure_position,
  input  logic          start,
  output logic          result_valid,
  input  logic          result_take,
  output logic [263:0]  result_lambda,
  output logic [263:0]  result_omega,
  output logic [5:0]    result_degree,
  output logic [5:0]    result_length,
  output logic [5:0]    result_erasures
);

  localparam int ELEMENTS = 2 * PARITY_SYMBOLS + 1;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = ELEMENTS / GROUP_SIZE;
  localparam int LOAD_GROUPS = PARITY_SYMBOLS / GROUP_SIZE;

  logic                 job;
  logic                 running;
  logic                 finishing;
  logic                 control_clk;
  logic                 control_enable;

  logic                 position_valid;
  logic [7:0]           position;
  logic                 start_delayed;
  logic                 erasure_step;
  logic                 iteration;
  logic                 array_step;
  logic [5:0]           step_count;
  logic [5:0]           erasure_count;
  logic                 steps_done;

  logic [6:0]           k;
  logic [6:0]           k_next;
  logic                 beat_valid;
  logic [1:0]           beat_index;
  logic [63:0]          beat_data;
  logic                 load_first;

  logic [7:0]           first_discrepancy;
  logic [7:0]           first_gamma;
  logic                 first_swap;
  logic [7:0]           discrepancy_next;
  logic [7:0]           gamma_next;
  logic                 swap_next;

  logic [7:0]           delta [ELEMENTS+1];
  logic [7:0]           delta_next [ELEMENTS];

  logic [5:0]           degree;
  logic [7:0]           length_twice;

  // job sequence
  assign ready = !job && !result_valid;
  assign steps_done = step_count == 6'(PARITY_SYMBOLS);
  assign iteration = running && !steps_done;
  assign array_step = erasure_step || iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= 1'b0;
      running <= 1'b0;
      finishing <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (load_valid) begin
        job <= 1'b1;
      end else if (finishing) begin
        job <= 1'b0;
      end
      if (start_delayed) begin
        running <= 1'b1;
      end else if (steps_done) begin
        running <= 1'b0;
      end
      finishing <= running && steps_done;
      if (finishing) begin
        result_valid <= 1'b1;
      end else if (result_take) begin
        result_valid <= 1'b0;
      end
    end
  end

  assign control_enable = job || load_valid;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Delay erasures and start by one register, so the position lookup has a cycle of its own. The
  // start follows the last erasure through the same stages and cannot overtake it.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      start_delayed <= 1'b0;
      erasure_step <= 1'b0;
    end else begin
      position_valid <= erasure_valid;
      start_delayed <= start;
      erasure_step <= position_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    position <= erasure_position;
  end

  // Register each syndrome beat before it fans out to the array and the broadcast copies.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= load_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    beat_index <= load_index;
    beat_data <= load_data;
  end

  // count steps and erasures
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
      erasure_count <= '0;
      k <= '0;
    end else if (beat_valid) begin
      step_count <= '0;
      erasure_count <= '0;
      k <= '0;
    end else begin
      if (array_step) begin
        step_count <= step_count + 6'd1;
      end
      if (erasure_step) begin
        erasure_count <= erasure_count + 6'd1;
      end
      k <= k_next;
    end
  end

  // A swap sets k to -k-1, which is its bitwise complement.
  assign k_next = !iteration ? k : (first_swap ? ~k : k + 7'd1);

  // Broadcast registers, one copy for each group of elements. An erasure step takes the locator of
  // its position in place of the discrepancy. After any step the copies take the new delta 0.
  assign load_first = beat_valid && (beat_index == 2'd0);

  always_comb begin
    discrepancy_next = first_discrepancy;
    if (position_valid) begin
      discrepancy_next = gf_position_locator(position);
    end else if (array_step) begin
      discrepancy_next = delta_next[0];
    end else if (load_first) begin
      discrepancy_next = beat_data[7:0];
    end
  end

  always_comb begin
    gamma_next = first_gamma;
    if (beat_valid) begin
      gamma_next = 8'h01;
    end else if (iteration && first_swap) begin
      gamma_next = first_discrepancy;
    end
  end

  always_comb begin
    swap_next = first_swap;
    if (array_step) begin
      swap_next = (delta_next[0] != 8'h00) && !k_next[6];
    end else if (load_first) begin
      swap_next = beat_data[7:0] != 8'h00;
    end
  end

  // The copies of group 0 also serve the common control.
  assign first_discrepancy = g_group[0].discrepancy;
  assign first_gamma = g_group[0].gamma;
  assign first_swap = g_group[0].swap;

  // element array, delta 65 reads as zero
  assign delta[ELEMENTS] = 8'h00;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int LAST = (g == GROUPS - 1) ? ELEMENTS - 1 : FIRST + GROUP_SIZE - 1;
    logic [7:0]  discrepancy;
    logic [7:0]  gamma;
    logic        swap;
    logic        erasure;
    logic        load_select;
    logic        load;
    logic        delta_clk;
    logic        theta_clk;

    // Keep every copy, because synthesis would otherwise merge registers with the same input. The
    // control copies are reset, because they enable the theta clock.
    (* keep *)
    always_ff @(posedge control_clk) begin
      discrepancy <= discrepancy_next;
      gamma <= gamma_next;
    end

    (* keep *)
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        swap <= 1'b0;
        erasure <= 1'b0;
      end else begin
        swap <= swap_next;
        erasure <= position_valid;
      end
    end

    // Register the group's own load select, so the element multiplexers hang on a register.
    if (g < LOAD_GROUPS) begin : g_syndrome
      assign load_select = load_valid && (load_index == 2'(g));
    end else begin : g_initial
      assign load_select = load_valid;
    end

    (* keep *)
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        load <= 1'b0;
      end else begin
        load <= load_select;
      end
    end

    // Gate the delta registers for the load beat and every step, and the theta registers for the
    // load beat, every erasure step and every swap.
    clock_gate u_delta_gate (
      .clk         (clk),
      .enable      (load || array_step),
      .test_enable (scan_en),
      .gated_clk   (delta_clk)
    );

    clock_gate u_theta_gate (
      .clk         (clk),
      .enable      (load || erasure || (iteration && swap)),
      .test_enable (scan_en),
      .gated_clk   (theta_clk)
    );

    for (genvar i = FIRST; i <= LAST; i++) begin : g_element
      logic [7:0] load_value;

      if (i < PARITY_SYMBOLS) begin : g_syndrome
        assign load_value = beat_data[8*(i%GROUP_SIZE) +: 8];
      end else if (i == ELEMENTS - 1) begin : g_top
        assign load_value = 8'h01;
      end else begin : g_zero
        assign load_value = 8'h00;
      end

      ribm_element u_element (
        .delta_clk            (delta_clk),
        .theta_clk            (theta_clk),
        .load                 (load),
        .load_value           (load_value),
        .erasure              (erasure),
        .gamma                (gamma),
        .discrepancy          (discrepancy),
        .delta_above          (delta[i+1]),
        .delta                (delta[i]),
        .delta_next           (delta_next[i])
      );
    end
  end

  // locator and high-part evaluator
  for (genvar j = 0; j < LOCATOR_COEFFICIENTS; j++) begin : g_locator
    assign result_lambda[8*j +: 8] = delta[PARITY_SYMBOLS + j];
  end

  for (genvar j = 0; j < PARITY_SYMBOLS; j++) begin : g_evaluator
    assign result_omega[8*j +: 8] = delta[j];
  end

  assign result_omega[263:256] = 8'h00;

  // degree and length, registered as the result becomes valid
  always_comb begin
    degree = '0;
    for (int j = 1; j < LOCATOR_COEFFICIENTS; j++) begin
      if (delta[PARITY_SYMBOLS + j] != 8'h00) begin
        degree = 6'(j);
      end
    end
  end

  assign length_twice = 8'(PARITY_SYMBOLS) + 8'(erasure_count) - {k[6], k};

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_degree <= '0;
      result_length <= '0;
    end else if (finishing) begin
      result_degree <= degree;
      result_length <= length_twice[6:1];
    end
  end

  assign result_erasures = erasure_count;

  // erasures come after the loads and before the start, at most 32
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(erasure_valid && (start || running || start_delayed)));
      assert (!(erasure_step && (step_count == 6'(PARITY_SYMBOLS))));
      assert (!(load_valid && (running || result_valid)));
    end
  end

endmodule
