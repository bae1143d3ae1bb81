// Counter bank unit bench
module counter_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 8.695;
  localparam int LANES = 4;
  localparam int READ_TIMEOUT = 50;

  // read selects
  localparam logic [2:0] SELECT_BLOCKS = 3'd0;
  localparam logic [2:0] SELECT_FAILED_CODEWORDS = 3'd1;
  localparam logic [2:0] SELECT_CORRECTED_CODEWORDS = 3'd2;
  localparam logic [2:0] SELECT_CORRECTED_SYMBOLS = 3'd3;
  localparam logic [2:0] SELECT_RETRIES = 3'd4;
  localparam logic [2:0] SELECT_LENGTH_ERRORS = 3'd5;
  localparam logic [2:0] SELECT_LANE_LATENCY = 3'd6;
  localparam logic [2:0] SELECT_FAILED_BLOCKS = 3'd7;

  logic               clk;
  logic               rst_n;
  logic               register_active;
  logic               done_valid;
  logic [3:0]         done_failed;
  logic [3:0]         done_corrected_codewords;
  logic [11:0]        done_corrected_symbols;
  logic [7:0]         done_retries;
  logic               length_error;
  logic [8*LANES-1:0] lane_latency;
  logic               read_request;
  logic [2:0]         read_select;
  logic               read_acknowledge;
  logic [31:0]        read_holding;

  counter_bank #(.LANES(LANES)) dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .register_active         (register_active),
    .done_valid              (done_valid),
    .done_failed             (done_failed),
    .done_corrected_codewords(done_corrected_codewords),
    .done_corrected_symbols  (done_corrected_symbols),
    .done_retries            (done_retries),
    .length_error            (length_error),
    .lane_latency            (lane_latency),
    .read_request            (read_request),
    .read_select             (read_select),
    .read_acknowledge        (read_acknowledge),
    .read_holding            (read_holding)
  );

  // expected counts
  longint blocks;
  longint failed_codewords;
  longint corrected_codewords;
  longint corrected_symbols;
  longint retries;
  longint length_errors;
  longint failed_blocks;

  int unsigned random_state;
  int checks;
  int errors;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic finish_run();
    $display("counter_bank_tb: %0d checks, %0d failed, FAILED_BLOCKS model %0d", checks, errors, failed_blocks);
    if (errors == 0)
      $display("counter_bank_tb: PASS");
    else
      $display("counter_bank_tb: FAIL");
    $finish;
  endtask

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = !clk;
  end

  // watchdog
  initial begin
    #(PERIOD * 400000.0);
    $display("counter_bank_tb: watchdog expired");
    errors++;
    finish_run();
  end

  // read one counter through the request and acknowledge toggles
  task automatic read_counter(input logic [2:0] select, output logic [31:0] value);
    int cycles;
    @(negedge clk);
    read_select = select;
    read_request = !read_request;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (read_acknowledge != read_request && cycles < READ_TIMEOUT);
    if (read_acknowledge != read_request) begin
      $display("counter_bank_tb: no acknowledge for select %0d", select);
      errors++;
      finish_run();
    end
    value = read_holding;
  endtask

  task automatic expect_counter(input logic [2:0] select, input longint expected, input string name);
    logic [31:0] value;
    read_counter(select, value);
    checks++;
    if (value !== 32'(expected)) begin
      errors++;
      $display("counter_bank_tb: ERROR %s reads %0d (%h), expected %0d (%h)", name, value, value, 32'(expected),
               32'(expected));
    end
  endtask

  task automatic expect_all(input string when);
    $display("counter_bank_tb: checking every counter %s, FAILED_BLOCKS %0d", when, failed_blocks);
    expect_counter(SELECT_BLOCKS, blocks, "BLOCKS");
    expect_counter(SELECT_FAILED_CODEWORDS, failed_codewords, "FAILED_CODEWORDS");
    expect_counter(SELECT_CORRECTED_CODEWORDS, corrected_codewords, "CORRECTED_CODEWORDS");
    expect_counter(SELECT_CORRECTED_SYMBOLS, corrected_symbols, "CORRECTED_SYMBOLS");
    expect_counter(SELECT_RETRIES, retries, "RETRIES");
    expect_counter(SELECT_LENGTH_ERRORS, length_errors, "LENGTH_ERRORS");
    expect_counter(SELECT_LANE_LATENCY, longint'(lane_latency), "LANE_LATENCY");
    expect_counter(SELECT_FAILED_BLOCKS, failed_blocks, "FAILED_BLOCKS");
  endtask

  // one cycle of block results; failed is the number of failed codewords of a block that leaves
  task automatic drive_cycle(input logic valid, input logic [3:0] failed, input logic length);
    @(negedge clk);
    done_valid = valid;
    done_failed = failed;
    done_corrected_codewords = valid ? 4'(random_next() % 9) : 4'd0;
    done_corrected_symbols = valid ? 12'(random_next() % 200) : 12'd0;
    done_retries = valid ? 8'(random_next() % 4) : 8'd0;
    length_error = length;
    if (valid) begin
      blocks++;
      failed_codewords += failed;
      corrected_codewords += done_corrected_codewords;
      corrected_symbols += done_corrected_symbols;
      retries += done_retries;
      if (failed != 4'd0)
        failed_blocks++;
    end
    if (length)
      length_errors++;
  endtask

  task automatic idle();
    @(negedge clk);
    done_valid = 1'b0;
    done_failed = 4'd0;
    done_corrected_codewords = 4'd0;
    done_corrected_symbols = 12'd0;
    done_retries = 8'd0;
    length_error = 1'b0;
  endtask

  // count blocks with random results until FAILED_BLOCKS reaches the target
  task automatic count_to(input longint target);
    while (failed_blocks < target) begin
      int draw;
      draw = int'(random_next() % 16);
      if (draw == 0)
        drive_cycle(1'b0, 4'd0, 1'b0);
      else if (draw == 1)
        drive_cycle(1'b1, 4'd0, random_next() % 4 == 0);
      else
        drive_cycle(1'b1, 4'(1 + random_next() % 8), random_next() % 64 == 0);
    end
    idle();
  endtask

  initial begin
    int unsigned seed;
    longint target;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h0100_0193);
    if (random_state == 0)
      random_state = 1;
    target = 65536 + 1000 + longint'(random_next() % 1000);
    void'($value$plusargs("failed_blocks=%d", target));
    checks = 0;
    errors = 0;
    blocks = 0;
    failed_codewords = 0;
    corrected_codewords = 0;
    corrected_symbols = 0;
    retries = 0;
    length_errors = 0;
    failed_blocks = 0;

    // reset
    rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    register_active = 1'b1;
    done_valid = 1'b0;
    done_failed = 4'd0;
    done_corrected_codewords = 4'd0;
    done_corrected_symbols = 12'd0;
    done_retries = 8'd0;
    length_error = 1'b0;
    lane_latency = 32'(random_next());
    read_request = 1'b0;
    read_select = 3'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    $display("counter_bank_tb: seed %0d, counting to %0d failed blocks", seed, target);
    expect_all("after reset");

    // count up to the edge of bit 16
    count_to(65534);
    expect_all("below 2^16");

    // cross 2^16 one failed block at a time, with a block that did not fail in between
    for (int step = 0; step < 3; step++) begin
      drive_cycle(1'b1, 4'(1 + random_next() % 8), 1'b0);
      drive_cycle(1'b1, 4'd0, 1'b0);
      idle();
      $display("counter_bank_tb: reading FAILED_BLOCKS at %0d", failed_blocks);
      expect_counter(SELECT_FAILED_BLOCKS, failed_blocks, "FAILED_BLOCKS");
      expect_counter(SELECT_BLOCKS, blocks, "BLOCKS");
    end

    // count on past 2^16
    count_to(target);
    expect_all("past 2^16");
    finish_run();
  end
endmodule
