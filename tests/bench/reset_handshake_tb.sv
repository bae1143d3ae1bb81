// Reset and CONFIG handshake bench
module reset_handshake_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h10;
  localparam logic [7:0] ADDRESS_FAILED_CODEWORDS = 8'h14;
  localparam logic [7:0] ADDRESS_LENGTH_ERRORS = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h4B52_5344;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_4818;

  // bench limits
  localparam real REG_PERIOD = 20.0;
  localparam real RESET_MINIMUM = 80.0;
  localparam int REG_TIMEOUT = 2000;
  localparam int STATUS_POLLS = 100;
  localparam int COUNT_POLLS = 400;
  localparam int DRAIN_LIMIT = 60000;
  localparam int QUEUE_SIZE = 1 << 15;

  // trial kinds, release orders and first-cycle accesses
  localparam int KIND_CORE = 0;
  localparam int KIND_REGISTER = 1;
  localparam int KIND_BOTH = 2;
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_CORE_FIRST = 1;
  localparam int ORDER_REGISTER_FIRST = 2;
  localparam int ACCESS_CONFIG_READ = 0;
  localparam int ACCESS_BLOCKS_READ = 1;
  localparam int ACCESS_CONFIG_WRITE = 2;

  // ports
  logic        clk;
  logic        rst_n;
  logic [7:0]  s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [7:0]  m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tready;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  kourou_rsd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings and results
  real clk_period;
  int unsigned random_state;
  int error_count;
  int trial_count;
  string trial_name;
  logic monitor_armed;

  // reset state
  real core_reset_time;
  real reg_reset_time;
  int core_reset_count;
  int core_releases;
  int register_releases;
  int reg_edges_after_release;

  // register port state
  logic [31:0] config_value;
  int transfers_done;
  int acks_seen;
  logic reg_ack_previous;
  int ack_edges;
  real ack_time;

  // counters expected since the last core reset
  longint sum_blocks;
  longint sum_failed;
  longint sum_length_errors;

  // test block
  logic [7:0] block_bytes [256];
  int block_length;
  int block_depth;

  // expected output beats: data in [7:0], TLAST in [8], TUSER in [16:9]
  logic [16:0] expected_beat [QUEUE_SIZE];
  int unsigned expected_head;
  int unsigned expected_tail;
  int blocks_out;

  // messages and end of run
  function automatic string stamp();
    return $sformatf("[%0.1f ns]", $realtime);
  endfunction

  task automatic finish_run();
    $display("%s reset_handshake: %0d trials, %0d errors, %0d register transfers, %0d blocks out", stamp(),
             trial_count, error_count, transfers_done, blocks_out);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("%s %s: ERROR %s", stamp(), trial_name, message);
    if (error_count == 100)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("%s %s", stamp(), message);
  endtask

  // draw pseudo-random numbers (xorshift, seeded from +seed)
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // a legal CONFIG word whose depth differs from the reset depth and from the one held
  function automatic logic [31:0] other_config(input logic [31:0] held);
    logic [3:0] depth;
    logic [1:0] span;
    logic [5:0] cap;
    logic [3:0] round_limit;
    do
      depth = 4'(random_range(1, 5));
    while (depth == held[3:0]);
    span = 2'(random_range(1, 3));
    cap = 6'(random_range(0, 32));
    round_limit = 4'(random_range(1, 15));
    return {16'd0, round_limit, cap, span, depth};
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    clk_period = 8.695;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  initial begin
    real phase;
    reg_clk = 1'b0;
    #0.001;
    phase = real'(random_next() % 20000) / 1000.0;
    #(phase);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = !reg_clk;
    end
  end

  // ports idle while their reset is asserted
  always @(negedge clk)
    if (monitor_armed && !rst_n && $realtime - core_reset_time > 1.0) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high while rst_n is asserted");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high while rst_n is asserted");
    end

  always @(negedge reg_clk)
    if (monitor_armed && !reg_rst_n && $realtime - reg_reset_time > 1.0 && reg_ack !== 1'b0)
      fail("reg_ack high while reg_rst_n is asserted");

  // count acknowledges and reg_clk edges since the register reset ended
  always @(posedge reg_clk)
    reg_edges_after_release++;

  always @(negedge reg_clk) begin
    if (monitor_armed && reg_rst_n && reg_ack) begin
      acks_seen++;
      if (reg_ack_previous)
        fail("reg_ack high for two cycles in a row");
    end
    reg_ack_previous = reg_ack && reg_rst_n;
  end

  // output sink and checker
  always @(negedge clk) begin
    m_axis_tready = 1'b1;
    if (monitor_armed && rst_n && m_axis_tvalid) begin
      logic [16:0] seen;
      seen = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (expected_head == expected_tail)
        fail($sformatf("unexpected output beat %h", seen));
      else begin
        logic [16:0] expected;
        expected = expected_beat[expected_head % QUEUE_SIZE];
        if (seen != expected)
          fail($sformatf("output beat: got data %h tlast %b tuser %h, expected data %h tlast %b tuser %h",
                         m_axis_tdata, m_axis_tlast, m_axis_tuser, expected[7:0], expected[8], expected[16:9]));

        // drop the rest of a block that ends early, so that the next block lines up
        if (m_axis_tlast && !expected[8]) begin
          fail("TLAST early: the block was taken at another depth");
          while (expected_head != expected_tail && !expected_beat[expected_head % QUEUE_SIZE][8])
            expected_head++;
        end
        expected_head++;
        if (m_axis_tlast)
          blocks_out++;
      end
    end
  end

  // register port: one transfer, request raised now and dropped after the acknowledge cycle
  task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] value);
    int cycles;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles == REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %h within %0d cycles", address, REG_TIMEOUT));
        finish_run();
      end
    end while (!(reg_ack && reg_rst_n));
    value = reg_rdata;
    ack_time = $realtime;
    ack_edges = reg_edges_after_release;
    transfers_done++;
    if (write && address == ADDRESS_CONFIG)
      config_value = {16'd0, data[15:0]};
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    @(negedge reg_clk);
    reg_transfer(1'b0, address, 32'd0, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    reg_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, seen, value));
  endtask

  // wait for STATUS bit 1 to clear, then check CONFIG and STATUS
  task automatic wait_config_loaded(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[1] && polls < STATUS_POLLS);
    if (status != 32'd0)
      fail($sformatf("%s: STATUS %h after %0d reads", what, status, polls));
    expect_register(ADDRESS_CONFIG, config_value, what);
  endtask

  task automatic write_config(input logic [31:0] value, input logic wait_loaded);
    logic [31:0] unused;
    @(negedge reg_clk);
    reg_transfer(1'b1, ADDRESS_CONFIG, value, unused);
    if (wait_loaded)
      wait_config_loaded($sformatf("CONFIG %h", value));
  endtask

  // resets: assert together, release each after the minimum length plus its own extra
  task automatic pulse_resets(input logic core, input logic register, input real core_extra, input real register_extra);
    if (core) begin
      rst_n = 1'b0;
      core_reset_time = $realtime;
      core_reset_count++;
      expected_head = expected_tail;
      sum_blocks = 0;
      sum_failed = 0;
      sum_length_errors = 0;
    end
    if (register) begin
      reg_rst_n = 1'b0;
      reg_reset_time = $realtime;
      config_value = CONFIG_RESET;
    end
    fork
      if (core) begin
        #(RESET_MINIMUM + core_extra);
        rst_n = 1'b1;
        core_releases++;
      end
      if (register) begin
        #(RESET_MINIMUM + register_extra);
        reg_rst_n = 1'b1;
        reg_edges_after_release = 0;
        register_releases++;
      end
    join
  endtask

  // stream source: the test block, held offered from the call until each byte is taken
  task automatic send_block();
    int beat;
    int epoch;
    int waiting;
    logic taken;
    epoch = core_reset_count;
    beat = 0;
    waiting = 0;
    @(negedge clk);
    while (beat < block_length) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = block_bytes[beat];
      s_axis_tlast = beat == block_length - 1;
      taken = s_axis_tready && rst_n;
      @(negedge clk);
      if (core_reset_count != epoch) begin
        fail("core reset while the test block was being sent");
        break;
      end
      if (taken) begin
        beat++;
        waiting = 0;
      end else begin
        waiting++;
        if (waiting == 20000) begin
          fail($sformatf("s_axis_tready low for %0d cycles at byte %0d", waiting, beat));
          finish_run();
        end
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // draw a short test block and queue its output at the given depth
  task automatic prepare_block(input int depth);
    block_length = random_range(16, 200);
    for (int k = 0; k < block_length; k++)
      block_bytes[k] = 8'(random_next());
    block_depth = depth;
    for (int k = 0; k < 255 * depth; k++) begin
      logic last;
      last = k == 255 * depth - 1;
      expected_beat[expected_tail % QUEUE_SIZE] = {last ? 8'((1 << depth) - 1) : 8'd0, last,
                                                   (k < block_length) ? block_bytes[k] : 8'd0};
      expected_tail++;
    end
    sum_blocks += 1;
    sum_failed += depth;
    sum_length_errors += 1;
  endtask

  // wait until the counters show the test block, then check them exactly
  task automatic check_counters(input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDRESS_BLOCKS, value);
      polls++;
    end while (value < 32'(sum_blocks) && polls < COUNT_POLLS);
    if (value != 32'(sum_blocks))
      fail($sformatf("%s: BLOCKS %0d, expected %0d", what, value, sum_blocks));
    reg_read(ADDRESS_FAILED_CODEWORDS, value);
    if (value != 32'(sum_failed))
      fail($sformatf("%s: FAILED_CODEWORDS %0d, expected %0d (depth %0d block)", what, value, sum_failed,
                     block_depth));
    reg_read(ADDRESS_LENGTH_ERRORS, value);
    if (value != 32'(sum_length_errors))
      fail($sformatf("%s: LENGTH_ERRORS %0d, expected %0d", what, value, sum_length_errors));
  endtask

  task automatic drain_output(input string what);
    int cycles;
    cycles = 0;
    while (expected_head != expected_tail && cycles < DRAIN_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (expected_head != expected_tail) begin
      fail($sformatf("%s: %0d output beats missing", what, expected_tail - expected_head));
      expected_head = expected_tail;
    end
  endtask

  // access in the first cycle after the release it follows
  task automatic first_cycle_access(input int kind, input int access, input logic [31:0] written);
    logic [31:0] value;
    string what;
    int releases;

    // Wait on the release counts, not on the reset pins. A bench process that waits on a reset pin
    // makes Verilator 5.046 miss the design's asynchronous reset edge on that pin.
    if (kind == KIND_CORE) begin
      releases = core_releases;
      wait (core_releases > releases);
    end else begin
      releases = register_releases;
      wait (register_releases > releases);
    end
    case (access)
      ACCESS_CONFIG_WRITE: begin
        what = "CONFIG write in the first cycle after the reset";
        reg_transfer(1'b1, ADDRESS_CONFIG, written, value);
      end
      ACCESS_BLOCKS_READ: begin
        what = "BLOCKS read in the first cycle after the reset";
        reg_transfer(1'b0, ADDRESS_BLOCKS, 32'd0, value);
        if (value > 32'(sum_blocks))
          fail($sformatf("%s returned %0d, at most %0d expected", what, value, sum_blocks));
      end
      default: begin
        what = "CONFIG read in the first cycle after the reset";
        reg_transfer(1'b0, ADDRESS_CONFIG, 32'd0, value);
        if (value != config_value)
          fail($sformatf("%s returned %h, expected %h", what, value, config_value));
      end
    endcase
    if (kind != KIND_CORE && ack_edges < 3)
      fail($sformatf("%s acknowledged %0d reg_clk edges after the release", what, ack_edges));
  endtask

  function automatic string reset_name(input int kind, input int order);
    if (kind == KIND_CORE)
      return "core reset";
    if (kind == KIND_REGISTER)
      return "register reset";
    if (order == ORDER_CORE_FIRST)
      return "both resets, core released first";
    if (order == ORDER_REGISTER_FIRST)
      return "both resets, register port released first";
    return "both resets, released together";
  endfunction

  function automatic string access_name(input int access);
    if (access == ACCESS_CONFIG_WRITE)
      return "CONFIG write";
    if (access == ACCESS_BLOCKS_READ)
      return "BLOCKS read";
    return "CONFIG read";
  endfunction

  // pulse the resets, access the register port in the first cycle after the release, and offer
  // the test block from the assertion on
  task automatic reset_and_offer(input int kind, input int access, input logic [31:0] written, input real core_extra,
                                 input real register_extra, input logic offer, input int depth);
    fork
      pulse_resets(kind != KIND_REGISTER, kind != KIND_CORE, core_extra, register_extra);
      first_cycle_access(kind, access, written);
      if (offer) begin
        #0.5;
        prepare_block(depth);
        send_block();
      end
    join
  endtask

  // one trial
  // One or two CONFIG writes leave the handshake in either toggle state. The resets are then pulsed
  // at the minimum length, with the handshake idle (offset < 0) or offset clk cycles after the
  // acknowledge of the last write, while its transfer crosses. The test block's first byte waits for
  // s_axis_tready, and the depth of its output shows which configuration the core had loaded.
  task automatic run_trial(input int kind, input int order, input int writes, input int access, input int offset);
    logic [31:0] written;
    logic [31:0] last;
    logic in_flight;
    logic offer_at_reset;
    logic block_after;
    real core_extra;
    real register_extra;
    int expected_depth;

    trial_count++;
    trial_name = $sformatf("trial %0d", trial_count);
    note($sformatf("%s: %s, %s, %s in the first cycle, %s", trial_name, reset_name(kind, order),
                   (writes == 1) ? string'("one CONFIG write") : string'("two CONFIG writes"), access_name(access),
                   (offset < 0) ? "handshake idle" : $sformatf("at clk cycle %0d of the transfer", offset)));

    // leave the handshake in either toggle state
    for (int w = 0; w < writes - 1; w++)
      write_config(other_config(config_value), 1'b1);
    last = other_config(config_value);
    written = other_config(last);

    // release order
    core_extra = 0.0;
    register_extra = 0.0;
    if (kind == KIND_BOTH && order == ORDER_CORE_FIRST)
      register_extra = real'(random_range(1, 60));
    if (kind == KIND_BOTH && order == ORDER_REGISTER_FIRST)
      core_extra = real'(random_range(1, 60));

    // choose what the test block checks
    in_flight = kind == KIND_REGISTER && offset < 0;
    offer_at_reset = kind != KIND_REGISTER && access != ACCESS_CONFIG_WRITE;
    block_after = kind == KIND_REGISTER || access == ACCESS_CONFIG_WRITE;
    expected_depth = (kind == KIND_CORE) ? int'(last[3:0]) : 8;

    if (offset >= 0) begin
      int transfers_before;
      transfers_before = transfers_done;
      fork
        write_config(last, 1'b0);
        begin
          wait (transfers_done > transfers_before);
          #(real'(offset) * clk_period + real'(random_next() % int'(clk_period * 1000.0)) / 1000.0);
          reset_and_offer(kind, access, written, core_extra, register_extra, offer_at_reset, expected_depth);
        end
      join
    end else if (in_flight) begin
      write_config(last, 1'b1);
      prepare_block(int'(last[3:0]));
      fork
        send_block();
        begin
          @(negedge clk);
          repeat (random_range(1, block_length)) @(negedge clk);
          #(real'(random_next() % 20000) / 1000.0);
          reset_and_offer(kind, access, written, 0.0, 0.0, 1'b0, 0);
        end
      join
      drain_output("block across a register reset");
    end else begin
      write_config(last, 1'b1);
      #(real'(random_next() % 20000) / 1000.0);
      reset_and_offer(kind, access, written, core_extra, register_extra, offer_at_reset, expected_depth);
      if (offer_at_reset)
        drain_output("block offered from the reset");
    end
    if (offer_at_reset || in_flight)
      check_counters("test block");

    // the core ends with the configuration that CONFIG holds
    wait_config_loaded("after the reset");
    if (block_after) begin
      prepare_block(int'(config_value[3:0]));
      send_block();
      check_counters("block after the reset");
      if (offset < 0)
        drain_output("block after the reset");
    end
  endtask

  // STATUS bit 1 after a CONFIG write, at the ports
  // With +status_edge=N, each of 16 CONFIG writes at drifting phases of the two clocks is followed
  // by one STATUS read whose request is first sampled at reg_clk edge N - 1 or N after the edge that
  // acknowledges the write: bit 1 must read 1 at the first and 0 at the second. A configuration
  // names N for the RTL it signs off (6 with the configuration crossing of release 1.4).
  int status_edge;

  task automatic status_after_write(input int offset, output logic [31:0] status);
    logic [31:0] word;
    word = other_config(config_value);
    @(negedge reg_clk);
    #(real'(random_next() % 5000) / 1000.0);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDRESS_CONFIG;
    reg_wdata = word;
    @(negedge reg_clk);
    if (!reg_ack)
      fail("CONFIG write for the STATUS timing not acknowledged at the first edge");
    config_value = word;
    transfers_done++;
    reg_req = 1'b0;
    reg_we = 1'b0;
    repeat (offset - 1) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_addr = ADDRESS_STATUS;
    @(negedge reg_clk);
    if (!reg_ack)
      fail("STATUS read for the STATUS timing not acknowledged at the first edge");
    status = reg_rdata;
    transfers_done++;
    reg_req = 1'b0;
  endtask

  task automatic check_status_edge();
    logic [31:0] status;
    for (int trial = 0; trial < 16; trial++) begin
      repeat (random_range(0, 3)) @(negedge clk);
      status_after_write(status_edge - 1, status);
      if (!status[1])
        fail($sformatf("STATUS bit 1 reads 0 at reg_clk edge %0d after the acknowledging edge, expected 1",
                       status_edge - 1));
      wait_config_loaded("STATUS timing");
      repeat (random_range(0, 3)) @(negedge clk);
      status_after_write(status_edge, status);
      if (status[1])
        fail($sformatf("STATUS bit 1 reads 1 at reg_clk edge %0d after the acknowledging edge, expected 0",
                       status_edge));
      wait_config_loaded("STATUS timing");
    end
    note($sformatf("reset_handshake: STATUS bit 1 checked at reg_clk edges %0d and %0d after 32 CONFIG writes",
                   status_edge - 1, status_edge));
  endtask

  // watchdog
  real watchdog_limit;

  initial begin
    watchdog_limit = 3.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_limit));
    while ($realtime < watchdog_limit)
      #(1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_limit));
    finish_run();
  end

  // main
  initial begin
    int unsigned seed;
    int transfer_cycles;
    int sweep;
    error_count = 0;
    trial_count = 0;
    trial_name = "start";
    monitor_armed = 1'b0;
    core_reset_count = 0;
    core_releases = 0;
    register_releases = 0;
    core_reset_time = 0.0;
    reg_reset_time = 0.0;
    reg_edges_after_release = 0;
    config_value = CONFIG_RESET;
    transfers_done = 0;
    acks_seen = 0;
    reg_ack_previous = 1'b0;
    sum_blocks = 0;
    sum_failed = 0;
    sum_length_errors = 0;
    expected_head = 0;
    expected_tail = 0;
    blocks_out = 0;

    // inputs at rest
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    s_axis_tdata = 8'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0)
      random_state = 1;

    // Assert both resets with an edge, so that they act on a random start state before the first
    // clock edge.
    #0.001;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.001;
    note($sformatf("reset_handshake: seed %0d, clk period %0.3f ns", seed, clk_period));

    // release the power-up resets in a random order
    #(RESET_MINIMUM + real'(random_next() % 100000) / 1000.0);
    if (random_next() % 2 == 0) begin
      rst_n = 1'b1;
      #(real'(random_next() % 40000) / 1000.0);
      reg_rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b1;
      #(real'(random_next() % 40000) / 1000.0);
      rst_n = 1'b1;
    end
    reg_edges_after_release = 0;
    monitor_armed = 1'b1;
    wait_config_loaded("after the power-up reset");
    expect_register(ADDRESS_ID, ID_VALUE, "ID");

    // measure one configuration transfer
    begin
      logic [31:0] status;
      real start;
      write_config(other_config(config_value), 1'b0);
      start = ack_time;
      do
        reg_read(ADDRESS_STATUS, status);
      while (status[1] && $realtime - start < 20000.0);
      transfer_cycles = int'(($realtime - start) / clk_period);
      wait_config_loaded("transfer measurement");
    end
    sweep = transfer_cycles + 4;
    note($sformatf("a configuration transfer takes about %0d clk cycles; sweeping %0d offsets", transfer_cycles,
                   sweep));
    status_edge = 0;
    void'($value$plusargs("status_edge=%d", status_edge));
    if (status_edge > 0)
      check_status_edge();

    // handshake idle, both toggle states, each release order
    for (int order = 0; order < 3; order++)
      for (int writes = 1; writes <= 2; writes++)
        run_trial(KIND_BOTH, order, writes, (writes == 1) ? ACCESS_CONFIG_READ : ACCESS_BLOCKS_READ, -1);
    run_trial(KIND_BOTH, random_range(0, 2), 1, ACCESS_CONFIG_WRITE, -1);
    for (int writes = 1; writes <= 2; writes++)
      run_trial(KIND_CORE, ORDER_TOGETHER, writes, (writes == 1) ? ACCESS_BLOCKS_READ : ACCESS_CONFIG_READ, -1);
    for (int writes = 1; writes <= 2; writes++)
      run_trial(KIND_REGISTER, ORDER_TOGETHER, writes, ACCESS_CONFIG_READ, -1);
    run_trial(KIND_REGISTER, ORDER_TOGETHER, 1, ACCESS_CONFIG_WRITE, -1);

    // each clk cycle of a transfer, both toggle states
    for (int offset = 0; offset < sweep; offset++)
      for (int kind = 0; kind < 3; kind++)
        for (int writes = 1; writes <= 2; writes++)
          run_trial(kind, random_range(0, 2), writes, ACCESS_CONFIG_READ, offset);

    // settle and check the totals
    drain_output("end of run");
    repeat (10) @(negedge reg_clk);
    if (acks_seen != transfers_done)
      fail($sformatf("%0d acknowledges seen for %0d register transfers", acks_seen, transfers_done));
    finish_run();
  end
endmodule
