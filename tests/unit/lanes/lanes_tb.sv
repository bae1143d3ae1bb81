// Chien/Forney lanes unit testbench

module lanes_tb;

  localparam int LANES = 4;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               result_valid = 1'b0;
  logic               result_take;
  logic [263:0]       result_lambda = '0;
  logic [263:0]       result_omega = '0;
  logic [5:0]         result_degree = '0;
  logic [5:0]         result_length = '0;
  logic [5:0]         result_erasures = '0;
  logic               pass_start = 1'b0;
  logic               pass_restore = 1'b0;
  logic [1:0]         pass_buffer = '0;
  logic [2:0]         pass_codeword = '0;
  logic               pass_flags = 1'b0;
  logic               pass_busy;
  logic               pass_done;
  logic [5:0]         pass_roots;
  logic [5:0]         pass_changed;
  logic [5:0]         pass_degree;
  logic [5:0]         pass_length;
  logic [5:0]         pass_erasures;
  logic               cor_req;
  logic               cor_write;
  logic [1:0]         cor_buffer;
  logic [8:0]         cor_addr;
  logic [31:0]        cor_wdata;
  logic [31:0]        cor_rdata;
  logic               flag_req;
  logic [7:0]         flag_row;
  logic [2:0]         flag_codeword;
  logic               flag_value;
  logic               flag_grant;
  logic [8*LANES-1:0] lane_latency;

  chien_forney dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .result_valid    (result_valid),
    .result_take     (result_take),
    .result_lambda   (result_lambda),
    .result_omega    (result_omega),
    .result_degree   (result_degree),
    .result_length   (result_length),
    .result_erasures (result_erasures),
    .pass_start      (pass_start),
    .pass_restore    (pass_restore),
    .pass_buffer     (pass_buffer),
    .pass_codeword   (pass_codeword),
    .pass_flags      (pass_flags),
    .pass_busy       (pass_busy),
    .pass_done       (pass_done),
    .pass_roots      (pass_roots),
    .pass_changed    (pass_changed),
    .pass_degree     (pass_degree),
    .pass_length     (pass_length),
    .pass_erasures   (pass_erasures),
    .cor_req         (cor_req),
    .cor_write       (cor_write),
    .cor_buffer      (cor_buffer),
    .cor_addr        (cor_addr),
    .cor_wdata       (cor_wdata),
    .cor_rdata       (cor_rdata),
    .flag_req        (flag_req),
    .flag_row        (flag_row),
    .flag_codeword   (flag_codeword),
    .flag_value      (flag_value),
    .flag_grant      (flag_grant),
    .lane_latency    (lane_latency)
  );

  always #5 clk = !clk;

  // frame buffer port: input register, macro, capture register
  logic [31:0] memory [512];
  logic        input_req = 1'b0;
  logic        input_write = 1'b0;
  logic [8:0]  input_addr;
  logic [31:0] input_wdata;
  logic [31:0] macro_dout;
  int          edge_count = 0;
  int          root_edge [512][LANES];
  int          latency_seen [LANES];
  int          latency_errors = 0;
  int          port_errors = 0;
  logic [1:0]  expected_buffer;

  always_ff @(posedge clk) begin
    edge_count <= edge_count + 1;
    input_req <= cor_req;
    input_write <= cor_write;
    input_addr <= cor_addr;
    input_wdata <= cor_wdata;
    if (cor_req && (cor_buffer !== expected_buffer)) port_errors <= port_errors + 1;
    if (input_req && input_write) begin
      memory[input_addr] <= input_wdata;
      for (int l = 0; l < LANES; l++) begin
        if (input_wdata[8*l +: 8] !== memory[input_addr][8*l +: 8]) begin
          if (edge_count - root_edge[input_addr][l] != 8 && root_edge[input_addr][l] >= 0) begin
            latency_errors <= latency_errors + 1;
          end
          latency_seen[l] <= edge_count - root_edge[input_addr][l];
        end
      end
    end else if (input_req) begin
      macro_dout <= memory[input_addr];
    end
    cor_rdata <= macro_dout;
  end

  // Record the edge that registers each root flag. A netlist run has no internal names and checks
  // the latency register only.
`ifndef NETLIST
  always @(posedge clk) begin
    #1;
    for (int l = 0; l < LANES; l++) begin
      if (dut.root[l]) root_edge[64 * pass_codeword + int'(dut.flag_step)][l] = edge_count - 1;
    end
  end
`else
  initial begin
    for (int a = 0; a < 512; a++) begin
      for (int l = 0; l < LANES; l++) begin
        root_edge[a][l] = -1000;
      end
    end
  end
`endif

  // error map port with a random grant
  logic [1:0] map_flag [8][256];
  int         flag_errors = 0;
  int         grant_percent = 100;

  always_ff @(negedge clk) begin
    flag_grant <= ($urandom_range(1, 100) <= grant_percent);
  end

  always_ff @(posedge clk) begin
    if (flag_req && flag_grant) begin
      if (flag_codeword !== pass_codeword) flag_errors <= flag_errors + 1;
      map_flag[flag_codeword][flag_row] <= {map_flag[flag_codeword][flag_row][1] + 1'b1, flag_value};
    end
  end

  int          file;
  int          cases;
  int          value;
  int          failures = 0;
  int          codeword;
  int          flags;
  logic [7:0]  received [256];
  logic [7:0]  corrected [256];
  logic [31:0] image [512];
  logic [263:0] lambda;
  logic [263:0] omega;
  int          degree;
  int          length;
  int          erasures;
  int          roots;
  int          changed;
  int          longest_pass = 0;
  int          stall_total = 0;
  int          full_grant_cases = 0;

  function automatic logic [31:0] word_of(input bit after, input int m);
    if (after) begin
      return {corrected[4*m+3], corrected[4*m+2], corrected[4*m+1], corrected[4*m]};
    end
    return {received[4*m+3], received[4*m+2], received[4*m+1], received[4*m]};
  endfunction

  task automatic run_pass(input logic restore, input int index, output int cycles);
    pass_start = 1'b1;
    pass_restore = restore;
    #1;
    if (result_take !== !restore) begin
      $display("lanes_tb: case %0d: result_take %b in a %s pass", index, result_take, restore ? "restore" : "correction");
      failures++;
    end
    @(negedge clk);
    pass_start = 1'b0;
    result_valid = 1'b0;
    cycles = 1;

    // change the result after the edge that loads the bank, as the solver's next job would
    @(negedge clk);
    cycles++;
    result_lambda = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                     $urandom(), 8'(0)};
    result_omega = ~result_lambda;
    result_degree = 6'($urandom());
    result_length = 6'($urandom());
    result_erasures = 6'($urandom());
    while (!pass_done) begin
      if (!pass_busy) begin
        $display("lanes_tb: case %0d: busy low before done", index);
        failures++;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        $display("lanes_tb: case %0d: no pass_done", index);
        $finish;
      end
    end
    if (pass_busy) begin
      $display("lanes_tb: case %0d: busy with done", index);
      failures++;
    end
  endtask

  task automatic check_memory(input string what, input int index, input bit after);
    int bad;
    bad = 0;
    for (int a = 0; a < 512; a++) begin
      logic [31:0] want;
      want = (a / 64 == codeword) ? word_of(after, a % 64) : image[a];
      if (memory[a] !== want) begin
        if (bad < 4) $display("lanes_tb: case %0d %s: word %0d %08h, expected %08h", index, what, a, memory[a], want);
        bad++;
      end
    end
    if (bad != 0) failures++;
  endtask

  task automatic check_flags(input string what, input int index, input int set);
    int bad;
    bad = 0;
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 256; p++) begin
        logic [1:0] want;
        want = 2'b00;
        if (set != 0 && flags != 0 && c == codeword && received[p] != corrected[p]) want = 2'b11;
        if (set == 0 && flags != 0 && c == codeword && received[p] != corrected[p]) want = 2'b00;
        if (map_flag[c][p] !== want) begin
          if (bad < 4) $display("lanes_tb: case %0d %s: flag c%0d p%0d %b, expected %b", index, what, c, p, map_flag[c][p], want);
          bad++;
        end
      end
    end
    if (bad != 0) failures++;
  endtask

  // place the codeword in its region and clear the map
  task automatic place_case(input int index);
    for (int m = 0; m < 64; m++) begin
      memory[64 * codeword + m] = word_of(1'b0, m);
    end
    for (int a = 0; a < 512; a++) begin
      image[a] = memory[a];
    end
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 256; p++) begin
        map_flag[c][p] = 2'b00;
      end
    end
    grant_percent = (index % 4 == 0) ? 100 : ((index % 4 == 1) ? 60 : ((index % 4 == 2) ? 25 : 5));
    result_lambda = lambda;
    result_omega = omega;
    result_degree = 6'(degree);
    result_length = 6'(length);
    result_erasures = 6'(erasures);
    pass_buffer = expected_buffer;
    pass_codeword = 3'(codeword);
    pass_flags = flags[0];
    result_valid = 1'b1;
    for (int l = 0; l < LANES; l++) latency_seen[l] = 0;
  endtask

  task automatic run_case(input int index);
    int cycles;
    place_case(index);

    // correction pass
    run_pass(1'b0, index, cycles);
    if (grant_percent == 100) begin
      if (cycles > longest_pass) longest_pass = cycles;
      stall_total += cycles;
      full_grant_cases++;
    end
    if (pass_roots !== 6'(roots) || pass_changed !== 6'(changed) || pass_degree !== 6'(degree)
        || pass_length !== 6'(length) || pass_erasures !== 6'(erasures)) begin
      $display("lanes_tb: case %0d: roots %0d/%0d changed %0d/%0d degree %0d/%0d length %0d/%0d erasures %0d/%0d",
               index, pass_roots, roots, pass_changed, changed, pass_degree, degree, pass_length, length,
               pass_erasures, erasures);
      failures++;
    end
    check_memory("correction", index, 1'b1);
    check_flags("correction", index, 1);
    for (int l = 0; l < LANES; l++) begin
      if (latency_seen[l] > 0 && latency_seen[l] < 1000 && lane_latency[8*l +: 8] != 8'(latency_seen[l])) begin
        $display("lanes_tb: case %0d: lane %0d latency register %0d, seen %0d", index, l,
                 lane_latency[8*l +: 8], latency_seen[l]);
        failures++;
      end
    end
    repeat ($urandom_range(0, 3)) @(negedge clk);

    // restore pass with the bank
    run_pass(1'b1, index, cycles);
    if (pass_roots !== 6'(roots) || pass_changed !== 6'(changed)) begin
      $display("lanes_tb: case %0d restore: roots %0d/%0d changed %0d/%0d", index, pass_roots, roots,
               pass_changed, changed);
      failures++;
    end
    check_memory("restore", index, 1'b0);
    check_flags("restore", index, 0);
    repeat ($urandom_range(0, 3)) @(negedge clk);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("lanes_tb: FAIL cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "%h", cases));
    $display("lanes_tb: %0d cases from %s", cases, path);
    for (int a = 0; a < 512; a++) begin
      memory[a] = $urandom();
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < cases; index++) begin
      void'($fscanf(file, "%h", codeword));
      void'($fscanf(file, "%h", value));
      expected_buffer = 2'(value);
      void'($fscanf(file, "%h", flags));
      for (int j = 0; j < 33; j++) begin
        void'($fscanf(file, "%h", value));
        lambda[8*j +: 8] = 8'(value);
      end
      for (int j = 0; j < 33; j++) begin
        void'($fscanf(file, "%h", value));
        omega[8*j +: 8] = 8'(value);
      end
      void'($fscanf(file, "%h", degree));
      void'($fscanf(file, "%h", length));
      void'($fscanf(file, "%h", erasures));
      void'($fscanf(file, "%h", roots));
      void'($fscanf(file, "%h", changed));
      for (int p = 0; p < 256; p++) begin
        void'($fscanf(file, "%h", value));
        received[p] = 8'(value);
      end
      for (int p = 0; p < 256; p++) begin
        void'($fscanf(file, "%h", value));
        corrected[p] = 8'(value);
      end

      run_case(index);
      if (index % 100 == 99) $display("lanes_tb: %0d cases done, %0d failed", index + 1, failures);
    end

    if (latency_errors != 0 || port_errors != 0 || flag_errors != 0) begin
      $display("lanes_tb: %0d latency, %0d buffer and %0d flag codeword errors", latency_errors, port_errors,
               flag_errors);
      failures++;
    end
    $display("lanes_tb: lane latency register %0d %0d %0d %0d", lane_latency[7:0], lane_latency[15:8],
             lane_latency[23:16], lane_latency[31:24]);
    if (lane_latency !== {LANES{8'd8}}) begin
      $display("lanes_tb: latency register is not 8 on every lane");
      failures++;
    end
    $display("lanes_tb: correction pass with every flag granted at once: longest %0d cycles, mean %0d",
             longest_pass, stall_total / full_grant_cases);

    // reset in the middle of a correction pass, then repeat the last case
    $display("lanes_tb: core reset during a pass");
    place_case(cases);
    pass_start = 1'b1;
    pass_restore = 1'b0;
    @(negedge clk);
    pass_start = 1'b0;
    repeat (30) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (pass_busy || pass_done || cor_req || flag_req || lane_latency != '0) begin
      $display("lanes_tb: outputs not idle in reset");
      failures++;
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    run_case(cases);

    if (failures == 0) begin
      $display("lanes_tb: PASS %0d cases", cases);
    end else begin
      $display("lanes_tb: FAIL %0d failures in %0d cases", failures, cases);
    end
    $finish;
  end

endmodule
