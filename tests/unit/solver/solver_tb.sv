// Key-equation solver unit testbench

module solver_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ready;
  logic         load_valid = 1'b0;
  logic [1:0]   load_index = '0;
  logic [63:0]  load_data = '0;
  logic         erasure_valid = 1'b0;
  logic [7:0]   erasure_position = '0;
  logic         start = 1'b0;
  logic         result_valid;
  logic         result_take = 1'b0;
  logic [263:0] result_lambda;
  logic [263:0] result_omega;
  logic [5:0]   result_degree;
  logic [5:0]   result_length;
  logic [5:0]   result_erasures;

  key_equation_solver dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .ready            (ready),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .load_data        (load_data),
    .erasure_valid    (erasure_valid),
    .erasure_position (erasure_position),
    .start            (start),
    .result_valid     (result_valid),
    .result_take      (result_take),
    .result_lambda    (result_lambda),
    .result_omega     (result_omega),
    .result_degree    (result_degree),
    .result_length    (result_length),
    .result_erasures  (result_erasures)
  );

  always #5 clk = !clk;

  int          file;
  int          cases;
  int          failures;
  int          erasures;
  int          value;
  int          order [4];
  logic [7:0]  syndrome [32];
  logic [7:0]  position [32];
  logic [7:0]  lambda [33];
  logic [7:0]  omega [33];
  int          degree;
  int          length;
  int          erasure_count;
  int          cycles;
  int          longest;

  // wait a random number of cycles, often none
  task automatic gap(input int limit);
    int n;
    n = ($urandom_range(0, 3) == 0) ? $urandom_range(0, limit) : 0;
    repeat (n) @(negedge clk);
  endtask

  task automatic run_case(input int index);
    int mismatches;
    mismatches = 0;

    // load the four syndrome rows in a random order
    while (!ready) @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      order[b] = b;
    end
    for (int b = 3; b > 0; b--) begin
      int other;
      int swap_value;
      other = $urandom_range(0, b);
      swap_value = order[b];
      order[b] = order[other];
      order[other] = swap_value;
    end
    for (int b = 0; b < 4; b++) begin
      load_valid = 1'b1;
      load_index = 2'(order[b]);
      for (int i = 0; i < 8; i++) begin
        load_data[8*i +: 8] = syndrome[8*order[b] + i];
      end
      @(negedge clk);
      load_valid = 1'b0;
      load_data = 'x;
      gap(3);
    end

    // send the erasures in ascending order, then start
    for (int i = 0; i < erasures; i++) begin
      erasure_valid = 1'b1;
      erasure_position = position[i];
      @(negedge clk);
      erasure_valid = 1'b0;
      erasure_position = 'x;
      gap(2);
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!result_valid) begin
      if (ready) begin
        $display("solver_tb: case %0d: ready while busy", index);
        mismatches++;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 200) begin
        $display("solver_tb: case %0d: no result", index);
        $finish;
      end
    end
    if (cycles > longest) longest = cycles;

    // compare with the model's register image
    for (int j = 0; j < 33; j++) begin
      if (result_lambda[8*j +: 8] !== lambda[j]) mismatches++;
      if (result_omega[8*j +: 8] !== omega[j]) mismatches++;
    end
    if (result_degree !== 6'(degree) || result_length !== 6'(length) || result_erasures !== 6'(erasure_count)) begin
      mismatches++;
    end
    if (mismatches != 0) begin
      failures++;
      $display("solver_tb: case %0d FAIL e=%0d degree %0d/%0d length %0d/%0d erasures %0d/%0d", index, erasures,
               result_degree, degree, result_length, length, result_erasures, erasure_count);
      for (int j = 0; j < 33; j++) begin
        $display("  %2d lambda %02h/%02h omega %02h/%02h", j, result_lambda[8*j +: 8], lambda[j],
                 result_omega[8*j +: 8], omega[j]);
      end
    end

    // hold the result for a while, then take it
    gap(4);
    result_take = 1'b1;
    @(negedge clk);
    result_take = 1'b0;
    if (result_valid || ready !== 1'b1) begin
      $display("solver_tb: case %0d: result not released", index);
      failures++;
    end
    gap(2);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("solver_tb: FAIL cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "%h", cases));
    $display("solver_tb: %0d cases from %s", cases, path);
    failures = 0;
    longest = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int index = 0; index < cases; index++) begin
      void'($fscanf(file, "%h", erasures));
      for (int i = 0; i < 32; i++) begin
        void'($fscanf(file, "%h", value));
        syndrome[i] = 8'(value);
      end
      for (int i = 0; i < erasures; i++) begin
        void'($fscanf(file, "%h", value));
        position[i] = 8'(value);
      end
      for (int j = 0; j < 33; j++) begin
        void'($fscanf(file, "%h", value));
        lambda[j] = 8'(value);
      end
      for (int j = 0; j < 33; j++) begin
        void'($fscanf(file, "%h", value));
        omega[j] = 8'(value);
      end
      void'($fscanf(file, "%h", degree));
      void'($fscanf(file, "%h", length));
      void'($fscanf(file, "%h", erasure_count));
      run_case(index);
      if (index % 100 == 99) $display("solver_tb: %0d cases done, %0d failed", index + 1, failures);
    end

    $display("solver_tb: longest start to result %0d cycles", longest);

    // reset in the middle of a job, then repeat the last case
    $display("solver_tb: core reset during a job");
    load_valid = 1'b1;
    load_index = 2'd0;
    load_data = '1;
    @(negedge clk);
    load_valid = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (ready !== 1'b1 || result_valid !== 1'b0) begin
      $display("solver_tb: not idle in reset");
      failures++;
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    run_case(cases);
    if (failures == 0) begin
      $display("solver_tb: PASS %0d cases", cases);
    end else begin
      $display("solver_tb: FAIL %0d of %0d cases", failures, cases);
    end
    $finish;
  end

endmodule
