// Kourou-RSD top-level testbench
module kourou_rsd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h10;
  localparam logic [7:0] ADDRESS_FAILED = 8'h14;
  localparam logic [7:0] ADDRESS_CORRECTED_CODEWORDS = 8'h18;
  localparam logic [7:0] ADDRESS_CORRECTED_SYMBOLS = 8'h1C;
  localparam logic [7:0] ADDRESS_RETRIES = 8'h20;
  localparam logic [7:0] ADDRESS_LENGTH_ERRORS = 8'h24;
  localparam logic [7:0] ADDRESS_LANE_LATENCY = 8'h28;
  localparam logic [31:0] ID_VALUE = 32'h4B52_5344;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_4818;

  // bench limits
  localparam real REG_PERIOD = 20.0;
  localparam real RESET_MINIMUM = 80.0;
  localparam int MEMORY_WORDS = 1 << 18;
  localparam int MAX_BLOCKS = 512;
  localparam int QUEUE_SIZE = 1 << 16;
  localparam int LATENCY_LIMIT = 10;
  localparam int LOCAL_ACK_LIMIT = 3;
  localparam int REG_TIMEOUT = 5000;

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

  // run settings
  string test_name;
  string cases_directory;
  real clk_period;
  int unsigned random_state;
  int valid_percent;
  int ready_percent;
  logic drain_on_config;

  // results
  int error_count;
  logic monitor_armed;

  // scenario storage
  logic [31:0] primary_words [MEMORY_WORDS];
  logic [31:0] auxiliary_words [MEMORY_WORDS];
  int block_total;
  int block_file [MAX_BLOCKS];
  logic [31:0] block_config [MAX_BLOCKS];
  int block_input_offset [MAX_BLOCKS];
  int block_input_count [MAX_BLOCKS];
  int block_output_offset [MAX_BLOCKS];
  int block_output_count [MAX_BLOCKS];
  int block_failed [MAX_BLOCKS];
  int block_corrected_codewords [MAX_BLOCKS];
  int block_corrected_symbols [MAX_BLOCKS];
  int block_retries [MAX_BLOCKS];
  int block_length_errors [MAX_BLOCKS];
  int block_rounds [MAX_BLOCKS];
  logic [3:0] block_lanes [MAX_BLOCKS];

  // expected output beats
  logic [31:0] expected_beat [QUEUE_SIZE];
  int expected_block [QUEUE_SIZE];
  int unsigned expected_head;
  int unsigned expected_tail;

  // expected counters since the last core reset
  longint sum_blocks;
  longint sum_failed;
  longint sum_corrected_codewords;
  longint sum_corrected_symbols;
  longint sum_retries;
  longint sum_length_errors;
  logic [3:0] lanes_corrected;

  // reset and configuration state
  int core_reset_count;
  real core_reset_time;
  real core_release_time;
  real reg_reset_time;
  real reg_release_time;
  logic [31:0] config_value;

  // output observation
  longint clk_cycle;
  int blocks_out;
  longint tlast_cycle [MAX_BLOCKS];
  logic stall_pending;
  int stall_epoch;
  logic [16:0] stall_beat;

  // input observation
  real source_time;
  logic source_busy;
  longint beats_accepted;
  logic tready_watch;
  int tready_drops;
  longint tready_first_drop;

  // register port observation
  logic reg_req_at_edge;
  logic reg_ack_previous;
  int reg_acks_seen;
  int reg_transfers_done;
  real reg_ack_time;
  int reg_ack_cycles;

  // retry polling in the workload
  logic poll_stop;
  logic retries_seen [MAX_BLOCKS];
  longint retries_at [MAX_BLOCKS];

  // messages and end of run
  function automatic string stamp();
    return $sformatf("[%0.1f ns]", $realtime);
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("%s %s: ERROR %s", stamp(), test_name, message);
    if (error_count == 200)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("%s %s: %s", stamp(), test_name, message);
  endtask

  task automatic finish_run();
    $display("%s %s: %0d errors, %0d register transfers, %0d blocks out", stamp(), test_name,
             error_count, reg_transfers_done, blocks_out);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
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

  function automatic int random_percent();
    return int'(random_next() % 100);
  endfunction

  // read scenario words
  function automatic logic [31:0] scenario_word(input int file, input int address);
    if (address < 0 || address >= MEMORY_WORDS)
      return 32'd0;
    return (file == 0) ? primary_words[address] : auxiliary_words[address];
  endfunction

  function automatic int config_depth(input logic [31:0] value);
    return int'(value[3:0]);
  endfunction

  function automatic logic config_valid(input logic [31:0] value);
    return (value[3:0] inside {4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd8}) && value[5:4] != 2'd0 &&
           value[11:6] <= 6'd32 && value[15:12] != 4'd0;
  endfunction

  // load one scenario file and index its blocks
  task automatic load_scenario(input int file, input string name, output int first, output int count);
    string path;
    int handle;
    int offset;
    path = {cases_directory, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(handle);
    if (file == 0)
      $readmemh(path, primary_words);
    else
      $readmemh(path, auxiliary_words);

    first = block_total;
    count = int'(scenario_word(file, 0));
    if (count < 1 || block_total + count > MAX_BLOCKS) begin
      fail($sformatf("%s: block count %0d out of range", name, count));
      finish_run();
    end
    offset = 1;
    for (int b = block_total; b < block_total + count; b++) begin
      int depth;
      block_file[b] = file;
      block_config[b] = scenario_word(file, offset);
      depth = config_depth(block_config[b]);
      block_input_count[b] = int'(scenario_word(file, offset + 1));
      block_input_offset[b] = offset + 2;
      offset = block_input_offset[b] + block_input_count[b];
      block_output_count[b] = int'(scenario_word(file, offset));
      block_output_offset[b] = offset + 1;
      offset = block_output_offset[b] + block_output_count[b];
      block_failed[b] = int'(scenario_word(file, offset));
      block_corrected_codewords[b] = int'(scenario_word(file, offset + 1));
      block_corrected_symbols[b] = int'(scenario_word(file, offset + 2));
      block_retries[b] = int'(scenario_word(file, offset + 3));
      block_length_errors[b] = int'(scenario_word(file, offset + 4));
      block_rounds[b] = int'(scenario_word(file, offset + 6));
      if (int'(scenario_word(file, offset + 5)) != block_retries[b])
        fail($sformatf("%s block %0d: the two retry words differ", name, b - first));
      offset = offset + 7;
      if (!config_valid(block_config[b]) || block_input_count[b] < 1 || block_input_count[b] > 8192 ||
          block_output_count[b] != 255 * depth || offset >= MEMORY_WORDS) begin
        fail($sformatf("%s block %0d is malformed (config %h, %0d in, %0d out)", name, b - first,
                       block_config[b], block_input_count[b], block_output_count[b]));
        finish_run();
      end

      // lanes that a successful decode of this block must use
      block_lanes[b] = 4'd0;
      if (block_length_errors[b] == 0 || block_input_count[b] > 255 * depth)
        for (int k = 0; k < 255 * depth; k++)
          if (scenario_word(file, block_input_offset[b] + k) % 256 != scenario_word(file, block_output_offset[b] + k) % 256)
            block_lanes[b][(k / depth) % 4] = 1'b1;
    end
    block_total = block_total + count;
    note($sformatf("loaded %s: %0d blocks", path, count));
  endtask

  // find blocks by configuration
  function automatic int find_block(input int from, input int count, input logic [31:0] value, input logic equal);
    for (int b = from; b < from + count; b++)
      if ((block_config[b] == value) == equal && block_length_errors[b] == 0)
        return b;
    return -1;
  endfunction

  function automatic int find_depth_change(input int from, input int count);
    for (int b = from; b < from + count; b++)
      if (config_depth(block_config[b]) != config_depth(CONFIG_RESET) && block_length_errors[b] == 0)
        return b;
    return -1;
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

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // check outputs for unknown values
  always @(negedge clk)
    if (monitor_armed && rst_n && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tuser, scan_out}))
      fail("unknown value on a stream output");

  always @(negedge reg_clk)
    if (monitor_armed && reg_rst_n && $isunknown({reg_ack, reg_rdata}))
      fail("unknown value on a register port output");

  // check that a port is idle while its reset is asserted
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

  // output sink and checker
  always @(negedge clk) begin
    logic ready;
    ready = random_percent() < ready_percent;
    if (monitor_armed) begin
      if (stall_pending && stall_epoch == core_reset_count && rst_n &&
          (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != stall_beat))
        fail("m_axis changed while m_axis_tvalid was high and m_axis_tready low");
      if (m_axis_tvalid && !m_axis_tlast && m_axis_tuser != 8'd0)
        fail($sformatf("m_axis_tuser %h on a beat without TLAST", m_axis_tuser));
      if (m_axis_tvalid && ready && rst_n)
        check_output_beat();
    end
    stall_pending = monitor_armed && m_axis_tvalid && !ready;
    stall_epoch = core_reset_count;
    stall_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    m_axis_tready = ready;
  end

  task automatic check_output_beat();
    logic [31:0] expected;
    logic [16:0] seen;
    seen = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (expected_head == expected_tail) begin
      fail($sformatf("unexpected output beat %h", seen));
      return;
    end
    expected = expected_beat[expected_head % QUEUE_SIZE];
    if (seen != expected[16:0])
      fail($sformatf("output beat %0d of block %0d: got data %h tlast %b tuser %h, expected data %h tlast %b tuser %h",
                     expected_head - block_start_index(expected_block[expected_head % QUEUE_SIZE]),
                     expected_block[expected_head % QUEUE_SIZE], m_axis_tdata, m_axis_tlast, m_axis_tuser,
                     expected[7:0], expected[8], expected[16:9]));
    expected_head++;
    if (m_axis_tlast) begin
      if (blocks_out < MAX_BLOCKS)
        tlast_cycle[blocks_out] = clk_cycle;
      blocks_out++;
      note($sformatf("block %0d out (scenario block %0d), tuser %h", blocks_out,
                     expected_block[(expected_head - 1) % QUEUE_SIZE], m_axis_tuser));
    end
  endtask

  int unsigned block_start [MAX_BLOCKS];

  function automatic int unsigned block_start_index(input int b);
    return block_start[b];
  endfunction

  // queue the expected output of one block
  task automatic push_expected(input int b);
    block_start[b] = expected_tail;
    for (int k = 0; k < block_output_count[b]; k++) begin
      expected_beat[expected_tail % QUEUE_SIZE] = scenario_word(block_file[b], block_output_offset[b] + k);
      expected_block[expected_tail % QUEUE_SIZE] = b;
      expected_tail++;
    end
    sum_blocks += 1;
    sum_failed += block_failed[b];
    sum_corrected_codewords += block_corrected_codewords[b];
    sum_corrected_symbols += block_corrected_symbols[b];
    sum_retries += block_retries[b];
    sum_length_errors += block_length_errors[b];
    lanes_corrected |= block_lanes[b];
  endtask

  // register port: acknowledge checks
  always @(posedge reg_clk)
    reg_req_at_edge <= reg_req;

  always @(negedge reg_clk) begin
    if (monitor_armed && reg_rst_n && reg_ack) begin
      reg_acks_seen++;
      if (!reg_req_at_edge)
        fail("reg_ack without a request");
      if (reg_ack_previous)
        fail("reg_ack high for two cycles in a row");
    end
    reg_ack_previous = reg_ack && reg_rst_n;
  end

  // Transfers, streams and counter checks run in server processes below, and the tasks that tests call
  // only post a job and wait for it. This keeps each body in one place, because Verilator inlines every
  // task call and a direct call at each site multiplies the build time.
  localparam int SLOTS = 16;
  int reg_jobs_posted = 0;
  int reg_jobs_done = 0;
  logic reg_job_write [SLOTS];
  logic [7:0] reg_job_address [SLOTS];
  logic [31:0] reg_job_data [SLOTS];
  logic reg_job_hold [SLOTS];
  real reg_job_phase [SLOTS];
  logic [31:0] reg_job_result [SLOTS];

  // phase window of the next transfer's sampling edge after a clk edge, none when negative
  real reg_phase_start = -1.0;
  real reg_phase_width = 1.0;
  real reg_phase_seen;
  real clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  // register port: one transfer (hold keeps reg_req high into the next transfer)
  task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input logic hold = 1'b0);
    int ticket;
    ticket = reg_jobs_posted;
    reg_jobs_posted++;
    reg_job_write[ticket % SLOTS] = write;
    reg_job_address[ticket % SLOTS] = address;
    reg_job_data[ticket % SLOTS] = data;
    reg_job_hold[ticket % SLOTS] = hold;
    reg_job_phase[ticket % SLOTS] = reg_phase_start;
    wait (reg_jobs_done > ticket);
    read_data = reg_job_result[ticket % SLOTS];
  endtask

  // register master
  initial begin
    #0.5;
    forever begin
      int slot;
      int cycles;
      wait (reg_jobs_done != reg_jobs_posted);
      slot = reg_jobs_done % SLOTS;
      @(negedge reg_clk);
      if (reg_job_phase[slot] >= 0.0)
        align_reg_phase(reg_job_phase[slot]);
      reg_req = 1'b1;
      reg_we = reg_job_write[slot];
      reg_addr = reg_job_address[slot];
      reg_wdata = reg_job_data[slot];
      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles++;
        if (cycles == REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for address %h within %0d cycles", reg_addr, REG_TIMEOUT));
          finish_run();
        end
      end while (!(reg_ack && reg_rst_n));
      reg_job_result[slot] = reg_rdata;
      reg_ack_time = $realtime;
      reg_ack_cycles = cycles;
      reg_transfers_done++;
      if (reg_we && reg_addr == ADDRESS_CONFIG && config_valid(reg_wdata))
        config_value = {16'd0, reg_wdata[15:0]};

      // keep the request for the acknowledge cycle, as a master clocked by reg_clk would
      if (!reg_job_hold[slot]) begin
        reg_jobs_done++;
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_we = 1'b0;
      end else
        reg_jobs_done++;
    end
  end

  // Wait for a falling reg_clk edge whose next rising edge falls in the phase window after a clk
  // rising edge. The two periods nearly repeat every 10 reg_clk cycles, on a grid of about 0.87 ns.
  task automatic align_reg_phase(input real start);
    real offset;
    for (int cycles = 0; cycles < 40; cycles++) begin
      offset = $realtime + REG_PERIOD / 2.0 - clk_rise_time;
      while (offset >= clk_period)
        offset -= clk_period;
      if (offset >= start && offset < start + reg_phase_width) begin
        reg_phase_seen = offset;
        return;
      end
      @(negedge reg_clk);
    end
    fail($sformatf("no reg_clk edge within %0.2f ns of %0.2f ns after a clk edge", reg_phase_width, start));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value, input logic hold = 1'b0);
    reg_transfer(1'b0, address, 32'd0, value, hold);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value, input logic hold = 1'b0);
    logic [31:0] unused;
    reg_transfer(1'b1, address, value, unused, hold);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    reg_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, seen, value));
  endtask

  // wait until the core has loaded the configuration
  task automatic wait_config_loaded(input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(ADDRESS_STATUS, status);
      if (!status[1])
        return;
    end
    fail($sformatf("%s: STATUS[1] stays set", what));
  endtask

  task automatic write_config(input logic [31:0] value);
    reg_write(ADDRESS_CONFIG, value);
    wait_config_loaded($sformatf("CONFIG %h", value));
  endtask

  // resets
  task automatic assert_resets(input logic core, input logic register);
    if (core) begin
      rst_n = 1'b0;
      core_reset_count++;
      core_reset_time = $realtime;
      expected_head = expected_tail;
      sum_blocks = 0;
      sum_failed = 0;
      sum_corrected_codewords = 0;
      sum_corrected_symbols = 0;
      sum_retries = 0;
      sum_length_errors = 0;
      lanes_corrected = 4'd0;
    end
    if (register) begin
      reg_rst_n = 1'b0;
      reg_reset_time = $realtime;
      config_value = CONFIG_RESET;
    end
  endtask

  task automatic release_resets(input logic core, input logic register);
    if (core) begin
      rst_n = 1'b1;
      core_release_time = $realtime;
    end
    if (register) begin
      reg_rst_n = 1'b1;
      reg_release_time = $realtime;
    end
  endtask

  // assert after a random fraction of a register cycle, so the edge falls anywhere
  task automatic pulse_resets(input logic core, input logic register, input real length);
    #(real'(random_next() % 20000) / 1000.0);
    assert_resets(core, register);
    #(length);
    release_resets(core, register);
  endtask

  function automatic string reset_name(input logic core, input logic register);
    if (core && register)
      return "both resets";
    return core ? "core reset" : "register reset";
  endfunction

  // stream source: one block; returns early when a core reset interrupts it
  task automatic send_block(input int b, output logic aborted);
    int beat;
    int epoch;
    int waiting;
    logic taken;
    epoch = core_reset_count;
    waiting = 0;
    aborted = 1'b0;
    if ($realtime != source_time)
      @(negedge clk);
    beat = 0;
    while (beat < block_input_count[b]) begin
      logic [31:0] word;
      word = scenario_word(block_file[b], block_input_offset[b] + beat);
      if (!s_axis_tvalid && random_percent() < valid_percent)
        s_axis_tvalid = 1'b1;
      s_axis_tdata = word[7:0];
      s_axis_tlast = word[8];
      taken = s_axis_tvalid && s_axis_tready && rst_n;
      if (tready_watch && s_axis_tvalid && !s_axis_tready) begin
        if (tready_drops == 0)
          tready_first_drop = clk_cycle;
        tready_drops++;
      end
      @(negedge clk);
      source_time = $realtime;
      if (core_reset_count != epoch) begin
        s_axis_tvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (taken) begin
        beat++;
        beats_accepted++;
        waiting = 0;
        s_axis_tvalid = 1'b0;
      end else if (s_axis_tvalid && rst_n) begin
        waiting++;
        if (waiting == 40000) begin
          fail($sformatf("s_axis_tready low for %0d cycles at beat %0d of block %0d", waiting, beat, b));
          finish_run();
        end
      end
    end
  endtask

  // present the first beat of a block without waiting for acceptance
  task automatic offer_first_beat(input int b);
    logic [31:0] word;
    word = scenario_word(block_file[b], block_input_offset[b]);
    s_axis_tdata = word[7:0];
    s_axis_tlast = word[8];
    s_axis_tvalid = 1'b1;
  endtask

  // wait until every expected output beat has arrived
  task automatic drain_output(input string what);
    longint start;
    start = clk_cycle;
    while (expected_head != expected_tail) begin
      @(negedge clk);
      if (clk_cycle - start > 40000) begin
        fail($sformatf("%s: %0d output beats missing", what, expected_tail - expected_head));
        expected_head = expected_tail;
        return;
      end
    end
  endtask

  // send blocks in order, writing CONFIG between blocks where it changes
  int stream_jobs_posted = 0;
  int stream_jobs_done = 0;
  int stream_job_first;
  int stream_job_count;
  logic stream_job_aborted;

  task automatic stream_blocks(input int first, input int count, output logic aborted);
    int ticket;
    ticket = stream_jobs_posted;
    stream_jobs_posted++;
    stream_job_first = first;
    stream_job_count = count;
    wait (stream_jobs_done > ticket);
    aborted = stream_job_aborted;
  endtask

  // stream source
  initial begin
    #0.5;
    forever begin
      wait (stream_jobs_done != stream_jobs_posted);
      stream_job_aborted = 1'b0;
      source_busy = 1'b1;
      for (int b = stream_job_first; b < stream_job_first + stream_job_count && !stream_job_aborted; b++) begin
        if (block_config[b] != config_value) begin
          s_axis_tvalid = 1'b0;
          if (drain_on_config)
            drain_output("before a CONFIG change");
          else
            repeat (4) @(negedge clk);
          write_config(block_config[b]);
        end
        push_expected(b);
        send_block(b, stream_job_aborted);
      end
      if (!stream_job_aborted)
        s_axis_tvalid = 1'b0;
      source_busy = 1'b0;
      stream_jobs_done++;
    end
  end

  task automatic decode_blocks(input int first, input int count, input string what);
    logic aborted;
    stream_blocks(first, count, aborted);
    if (aborted)
      fail($sformatf("%s: stream interrupted", what));
    drain_output(what);
  endtask

  // counters against the scenario sums
  int check_jobs_posted = 0;
  int check_jobs_done = 0;
  string check_job_what;

  task automatic check_counters(input string what);
    int ticket;
    ticket = check_jobs_posted;
    check_jobs_posted++;
    check_job_what = what;
    wait (check_jobs_done > ticket);
  endtask

  initial begin
    #0.5;
    forever begin
      logic [31:0] value;
      wait (check_jobs_done != check_jobs_posted);
      repeat (40) @(negedge clk);
      reg_read(ADDRESS_BLOCKS, value);
      if (value != 32'(sum_blocks))
        fail($sformatf("%s: BLOCKS %0d, expected %0d", check_job_what, value, sum_blocks));
      reg_read(ADDRESS_FAILED, value);
      if (value != 32'(sum_failed))
        fail($sformatf("%s: FAILED_CODEWORDS %0d, expected %0d", check_job_what, value, sum_failed));
      reg_read(ADDRESS_CORRECTED_CODEWORDS, value);
      if (value != 32'(sum_corrected_codewords))
        fail($sformatf("%s: CORRECTED_CODEWORDS %0d, expected %0d", check_job_what, value, sum_corrected_codewords));
      reg_read(ADDRESS_CORRECTED_SYMBOLS, value);
      if (value != 32'(sum_corrected_symbols))
        fail($sformatf("%s: CORRECTED_SYMBOLS %0d, expected %0d", check_job_what, value, sum_corrected_symbols));
      reg_read(ADDRESS_RETRIES, value);
      if (value != 32'(sum_retries))
        fail($sformatf("%s: RETRIES %0d, expected %0d", check_job_what, value, sum_retries));
      reg_read(ADDRESS_LENGTH_ERRORS, value);
      if (value != 32'(sum_length_errors))
        fail($sformatf("%s: LENGTH_ERRORS %0d, expected %0d", check_job_what, value, sum_length_errors));
      check_lane_latency(check_job_what, value);
      check_jobs_done++;
    end
  end

  // lane latency: lanes that corrected a byte are set, all set lanes agree, within the limit
  task automatic check_lane_latency(input string what, output logic [31:0] value);
    int largest;
    reg_read(ADDRESS_LANE_LATENCY, value);
    largest = 0;
    for (int lane = 0; lane < 4; lane++)
      if (int'(value[8 * lane +: 8]) > largest)
        largest = int'(value[8 * lane +: 8]);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes_corrected[lane] && value[8 * lane +: 8] == 8'd0)
        fail($sformatf("%s: LANE_LATENCY %h shows no correction on lane %0d", what, value, lane));
      if (value[8 * lane +: 8] != 8'd0 && int'(value[8 * lane +: 8]) != largest)
        fail($sformatf("%s: LANE_LATENCY %h differs between lanes", what, value));
    end
    if (largest > LATENCY_LIMIT)
      fail($sformatf("%s: correction latency %0d cycles exceeds %0d", what, largest, LATENCY_LIMIT));
  endtask


  // reset at the start of every run
  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_time = 0.0;
    reg_reset_time = 0.0;
    #(200.0 + real'(random_next() % 20000) / 1000.0);
    if (random_next() % 2 == 0) begin
      rst_n = 1'b1;
      #(real'(random_next() % 40000) / 1000.0);
      reg_rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b1;
      #(real'(random_next() % 40000) / 1000.0);
      rst_n = 1'b1;
    end
    core_release_time = $realtime;
    reg_release_time = $realtime;
    repeat (4) @(negedge reg_clk);
    monitor_armed = 1'b1;
    wait_config_loaded("after the initial reset");
  endtask

  // workload: sustained depth-8 stream, throughput and retries
  task automatic run_workload();
    int first;
    int count;
    logic aborted;
    longint longest;
    longint fewest;
    logic [31:0] value;
    load_scenario(0, "workload.hex", first, count);
    initial_reset();
    if (block_config[first] != config_value)
      write_config(block_config[first]);
    for (int b = first; b < first + count; b++)
      if (block_config[b] != block_config[first])
        fail("workload.hex changes CONFIG between blocks");
    valid_percent = 100;
    ready_percent = 100;
    poll_stop = 1'b0;
    for (int b = 0; b < MAX_BLOCKS; b++)
      retries_seen[b] = 1'b0;
    fork
      begin
        for (int b = first; b < first + count; b++) begin
          push_expected(b);
          if (b == first + 2)
            tready_watch = 1'b1;
          send_block(b, aborted);
          note($sformatf("block %0d sent", b - first + 1));
        end
        tready_watch = 1'b0;
        s_axis_tvalid = 1'b0;
        drain_output("workload");
        poll_stop = 1'b1;
      end
      poll_retries();
    join

    // throughput
    longest = 0;
    for (int b = 1; b < blocks_out && b < MAX_BLOCKS; b++) begin
      if (b >= 2)
        note($sformatf("block %0d: %0d cycles since the previous TLAST", b + 1, tlast_cycle[b] - tlast_cycle[b - 1]));
      else
        note($sformatf("block %0d: %0d cycles since the previous TLAST (not steady state)", b + 1,
                       tlast_cycle[b] - tlast_cycle[b - 1]));
      if (b >= 2 && tlast_cycle[b] - tlast_cycle[b - 1] > longest)
        longest = tlast_cycle[b] - tlast_cycle[b - 1];
    end
    if (blocks_out < 4)
      fail("workload too short for a steady-state figure");
    if (tready_drops != 0)
      fail($sformatf("s_axis_tready dropped in steady state: %0d cycles, first at cycle %0d", tready_drops,
                     tready_first_drop));
    $display("FIGURE cycles_per_codeblock %0d", longest);

    // retries per block, from the counter
    fewest = -1;
    for (int b = 0; b < count; b++)
      if (retries_seen[b] && retries_seen[b + 1]) begin
        longint measured;
        measured = retries_at[b + 1] - retries_at[b];
        note($sformatf("block %0d: %0d retries by the counter", b + 1, measured));
        if (measured != block_retries[first + b])
          fail($sformatf("block %0d: RETRIES rose by %0d, expected %0d", b + 1, measured, block_retries[first + b]));
        if (b >= 2 && (fewest < 0 || measured < fewest))
          fewest = measured;
      end else
        note($sformatf("block %0d: retries not isolated by the counter polls", b + 1));
    if (fewest < 0) begin
      fail("no steady-state block had its retries measured");
      fewest = 0;
    end
    $display("FIGURE retries_per_codeblock %0d", fewest);
    check_counters("workload");
  endtask

  // poll BLOCKS and RETRIES together, keeping readings where BLOCKS did not move
  task automatic poll_retries();
    logic [31:0] blocks_first;
    logic [31:0] retries;
    logic [31:0] blocks_second;
    while (!poll_stop) begin
      reg_read(ADDRESS_BLOCKS, blocks_first);
      reg_read(ADDRESS_RETRIES, retries);
      reg_read(ADDRESS_BLOCKS, blocks_second);
      if (blocks_first == blocks_second && blocks_first < MAX_BLOCKS - 1) begin
        if (retries_seen[blocks_first] && retries_at[blocks_first] != longint'(retries))
          fail($sformatf("RETRIES changed from %0d to %0d while BLOCKS stayed %0d", retries_at[blocks_first], retries,
                         blocks_first));
        retries_seen[blocks_first] = 1'b1;
        retries_at[blocks_first] = longint'(retries);
      end
    end
  endtask

  // latency: corrections on every lane
  task automatic run_latency();
    int first;
    int count;
    logic [31:0] value;
    int largest;
    load_scenario(0, "latency.hex", first, count);
    initial_reset();
    valid_percent = 100;
    ready_percent = 100;
    decode_blocks(first, count, "latency");
    check_counters("latency");
    reg_read(ADDRESS_LANE_LATENCY, value);
    largest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes_corrected[lane])
        note($sformatf("lane %0d latency %0d cycles", lane, value[8 * lane +: 8]));
      else
        note($sformatf("lane %0d latency %0d cycles (no correction expected)", lane, value[8 * lane +: 8]));
      if (int'(value[8 * lane +: 8]) > largest)
        largest = int'(value[8 * lane +: 8]);
    end
    if (lanes_corrected != 4'hF)
      note("latency.hex does not correct a byte on every lane");
    if (largest == 0)
      fail("LANE_LATENCY reads 0 after corrections");
    $display("FIGURE correction_latency %0d", largest);
  endtask

  // scenario runs with backpressure and gaps
  task automatic run_scenario(input string file_name, input int valid, input int ready, input logic drain);
    int first;
    int count;
    load_scenario(0, file_name, first, count);
    initial_reset();
    valid_percent = valid;
    ready_percent = ready;
    drain_on_config = drain;
    note($sformatf("source valid %0d%%, sink ready %0d%%, %s", valid, ready,
                   drain ? "output drained before each CONFIG change" : "CONFIG changed behind the closed blocks"));
    decode_blocks(first, count, file_name);
    check_counters(file_name);
  endtask

  // review: the review cases with stalls, then the syndrome half hazard under continuous input
  task automatic run_review();
    int first;
    int count;
    int halves_first;
    int halves_count;
    load_scenario(0, "review.hex", first, count);
    load_scenario(1, "halves.hex", halves_first, halves_count);
    initial_reset();
    valid_percent = 85;
    ready_percent = 80;
    drain_on_config = 1'b0;
    note("review.hex: source valid 85%, sink ready 80%, CONFIG changed behind the closed blocks");
    decode_blocks(first, count, "review.hex");
    check_counters("review.hex");
    run_halves(halves_first, halves_count);
  endtask

  // Review row 2. A depth-8 block retries into round 4 while two depth-1 blocks close behind it. The
  // second of them has the parity of the older block's syndrome half and must wait until that
  // block's last round ends. BLOCKS, polled throughout, shows the older block still in DECODE after
  // the block after next has closed. An overwritten half would show as wrong data or flags of the
  // older block's later attempts, which the output check compares with the model.
  task automatic run_halves(input int first, input int count);
    logic aborted;
    logic polling;
    longint base;
    int expected;
    int reached;
    longint closed_at [MAX_BLOCKS];
    longint busy_until [MAX_BLOCKS];
    longint done_by [MAX_BLOCKS];
    valid_percent = 100;
    ready_percent = 100;
    drain_on_config = 1'b0;
    base = sum_blocks;
    for (int b = 0; b < count; b++) begin
      closed_at[b] = -1;
      busy_until[b] = -1;
      done_by[b] = -1;
    end
    note($sformatf("halves.hex: %0d blocks from BLOCKS %0d, source always valid, sink always ready", count, base));
    polling = 1'b1;
    fork
      begin
        stream_blocks(first, count, aborted);
        if (aborted)
          fail("halves.hex: stream interrupted");
        drain_output("halves.hex");
        polling = 1'b0;
      end

      // note each block's close
      begin
        int next_block;
        longint boundary;
        next_block = first;
        boundary = beats_accepted + block_input_count[first];
        while (next_block < first + count) begin
          @(negedge clk);
          #0.1;
          if (beats_accepted >= boundary) begin
            closed_at[next_block - first] = clk_cycle;
            next_block++;
            if (next_block < first + count)
              boundary += block_input_count[next_block];
          end
        end
      end

      // poll BLOCKS, keeping for each block the last read started while it was in DECODE
      while (polling) begin
        longint started;
        logic [31:0] value;
        started = clk_cycle;
        reg_read(ADDRESS_BLOCKS, value);
        for (int b = 0; b < count; b++)
          if (longint'(value) <= base + b)
            busy_until[b] = started;
          else if (done_by[b] < 0)
            done_by[b] = clk_cycle;
      end
    join

    // the older block of each hazard must still be in DECODE when the block after next closes
    expected = 0;
    reached = 0;
    for (int b = 0; b + 2 < count; b++) begin
      logic designed;
      designed = config_depth(block_config[first + b]) > 1 && config_depth(block_config[first + b + 1]) == 1 &&
                 config_depth(block_config[first + b + 2]) == 1;
      if (designed)
        expected++;
      if (closed_at[b + 2] >= 0 && busy_until[b] >= closed_at[b + 2]) begin
        reached++;
        note($sformatf("block %0d closed at cycle %0d with block %0d in DECODE for %0d to %0d more cycles (rounds %0d)",
                       b + 3, closed_at[b + 2], b + 1, busy_until[b] - closed_at[b + 2],
                       done_by[b] - closed_at[b + 2], block_rounds[first + b]));
      end else if (designed)
        note($sformatf("block %0d closed at cycle %0d after block %0d left DECODE by cycle %0d", b + 3,
                       closed_at[b + 2], b + 1, done_by[b]));
    end
    note($sformatf("syndrome half hazard reached %0d times, %0d designed", reached, expected));
    if (reached < expected)
      fail($sformatf("halves.hex reached the syndrome half hazard %0d times, expected %0d", reached, expected));
    check_counters("halves.hex");
  endtask

  // stress: long retries under continuous input, a run of depth-8 blocks and then one of depth-4 blocks
  task automatic run_stress();
    int first;
    int count;
    int split;
    logic aborted;
    longint low_cycles [2];
    longint low_spells [2];
    longint longest_spell [2];
    longint first_low [2];
    longint closed_at [MAX_BLOCKS];
    longint started_at [MAX_BLOCKS];
    int overlaps;
    load_scenario(0, "stress.hex", first, count);
    initial_reset();
    valid_percent = 100;
    ready_percent = 100;
    drain_on_config = 1'b0;

    // part (a) is the leading run of depth-8 blocks, part (b) the rest
    split = first;
    while (split < first + count && config_depth(block_config[split]) == 8)
      split++;
    if (split == first || split == first + count) begin
      fail("stress.hex does not hold a depth-8 part followed by another part");
      finish_run();
    end
    for (int b = first; b < first + count; b++)
      if (block_config[b] != block_config[(b < split) ? first : split] || block_length_errors[b] != 0)
        fail($sformatf("stress.hex block %0d breaks the continuous stream of its part", b - first));
    for (int b = first; b < first + count; b++)
      note($sformatf("block %0d: config %h, expected retries %0d, rounds %0d, failed %0d", b - first + 1,
                     block_config[b], block_retries[b], block_rounds[b], block_failed[b]));

    if (config_value != block_config[first])
      write_config(block_config[first]);
    poll_stop = 1'b0;
    for (int b = 0; b < MAX_BLOCKS; b++)
      retries_seen[b] = 1'b0;
    for (int part = 0; part < 2; part++) begin
      low_cycles[part] = 0;
      low_spells[part] = 0;
      longest_spell[part] = 0;
      first_low[part] = -1;
    end
    fork
      begin
        note($sformatf("part (a): %0d blocks at depth 8, source always valid, sink always ready", split - first));
        stream_blocks(first, split - first, aborted);
        note($sformatf("part (b): %0d blocks at depth %0d, CONFIG %h written behind part (a)", first + count - split,
                       config_depth(block_config[split]), block_config[split]));
        stream_blocks(split, first + count - split, aborted);
        if (aborted)
          fail("stress stream interrupted");
        drain_output("stress");
        poll_stop = 1'b1;
      end
      poll_retries();

      // watch the handshake between the source's edge and the next rising edge
      begin
        int next_block;
        longint boundary;
        longint spell;
        int next_output;
        int beats_out;
        next_block = first;
        boundary = beats_accepted + block_input_count[first];
        spell = 0;
        next_output = 0;
        beats_out = 0;
        while (!poll_stop) begin
          int part;
          @(negedge clk);
          #0.1;
          part = (next_block < split) ? 0 : 1;
          if (s_axis_tvalid && !s_axis_tready && rst_n) begin
            if (spell == 0)
              low_spells[part]++;
            if (first_low[part] < 0)
              first_low[part] = clk_cycle;
            spell++;
            low_cycles[part]++;
            if (spell > longest_spell[part])
              longest_spell[part] = spell;
          end else
            spell = 0;
          if (m_axis_tvalid && m_axis_tready && rst_n && next_output < count) begin
            if (beats_out == 0)
              started_at[next_output] = clk_cycle;
            beats_out++;
            if (beats_out == block_output_count[first + next_output]) begin
              beats_out = 0;
              next_output++;
            end
          end
          if (next_block < first + count && beats_accepted >= boundary) begin
            closed_at[next_block - first] = clk_cycle;
            note($sformatf("block %0d in, s_axis_tready low for %0d cycles so far", next_block - first + 1,
                           low_cycles[0] + low_cycles[1]));
            next_block++;
            if (next_block < first + count)
              boundary += block_input_count[next_block];
          end
        end
      end
    join

    // stalls of the input
    for (int part = 0; part < 2; part++)
      note($sformatf("part (%s): s_axis_tready low for %0d cycles in %0d spells, longest %0d, first at cycle %0d",
                     part ? "b" : "a", low_cycles[part], low_spells[part], longest_spell[part], first_low[part]));
    if (low_cycles[0] == 0)
      fail("s_axis_tready never dropped during part (a), so no block waited for a syndrome half");

    // output pace and completeness
    for (int b = 1; b < blocks_out && b < MAX_BLOCKS; b++)
      note($sformatf("block %0d: %0d cycles since the previous TLAST", b + 1, tlast_cycle[b] - tlast_cycle[b - 1]));
    if (blocks_out != count)
      fail($sformatf("%0d of %0d blocks came out", blocks_out, count));

    // A block sent later than its fixed wait was sent when its decode ended. When the block after next
    // closed before that, two closed blocks queued behind one still in DECODE.
    overlaps = 0;
    for (int b = 0; b + 2 < count && b + 2 < blocks_out; b++) begin
      longint wait_end;
      wait_end = closed_at[b] + 255 * config_depth(block_config[first + b]) - 256;
      note($sformatf("block %0d: closed at cycle %0d, output from cycle %0d (%0d after its wait), block %0d closed at %0d",
                     b + 1, closed_at[b], started_at[b], started_at[b] - wait_end, b + 3, closed_at[b + 2]));
      if (started_at[b] > wait_end + 8 && closed_at[b + 2] < started_at[b])
        overlaps++;
    end
    note($sformatf("%0d blocks were still in DECODE when the block after next closed", overlaps));

    // retries of each block, from the counter
    for (int b = 0; b < count; b++)
      if (retries_seen[b] && retries_seen[b + 1]) begin
        longint measured;
        measured = retries_at[b + 1] - retries_at[b];
        note($sformatf("block %0d: %0d retries by the counter, %0d expected", b + 1, measured, block_retries[first + b]));
        if (measured != block_retries[first + b])
          fail($sformatf("block %0d: RETRIES rose by %0d, expected %0d", b + 1, measured, block_retries[first + b]));
      end else
        note($sformatf("block %0d: retries not isolated by the counter polls", b + 1));
    check_counters("stress");
  endtask

  // registers: values, field checks, unused addresses, status, back-to-back transfers
  task automatic run_registers();
    int first;
    int count;
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] status;
    logic [31:0] smoke_config;
    logic [31:0] other_config;
    logic [3:0] bad_depths [10];
    logic [3:0] good_depths [6];
    load_scenario(0, "smoke.hex", first, count);
    smoke_config = block_config[first];
    other_config = {smoke_config[31:4], (smoke_config[3:0] == 4'd1) ? 4'd2 : 4'd1};
    initial_reset();
    valid_percent = 100;
    ready_percent = 100;

    good_depths = '{4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd8};

    // reset values
    note("reset values");
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after reset");
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after reset");
    for (logic [7:0] address = ADDRESS_BLOCKS; address <= ADDRESS_LANE_LATENCY; address += 4)
      expect_register(address, 32'd0, "counter after reset");

    // local acknowledge latency
    reg_read(ADDRESS_ID, value);
    if (reg_ack_cycles > LOCAL_ACK_LIMIT)
      fail($sformatf("local register acknowledged after %0d cycles", reg_ack_cycles));

    // valid CONFIG writes, other bits read 0
    note("CONFIG fields");
    for (int trial = 0; trial < 24; trial++) begin
      logic [31:0] written;
      written = random_next();
      written[3:0] = good_depths[random_range(0, 5)];
      written[5:4] = 2'(random_range(1, 3));
      written[11:6] = 6'(random_range(0, 32));
      written[15:12] = 4'(random_range(1, 15));
      if (trial < 4)
        written[31:16] = 16'd0;
      reg_write(ADDRESS_CONFIG, written, 1'b1);
      reg_read(ADDRESS_STATUS, status);
      if (!status[1])
        fail($sformatf("STATUS[1] clear right after writing CONFIG %h", written));
      expect_register(ADDRESS_CONFIG, {16'd0, written[15:0]}, "CONFIG after a valid write");
      wait_config_loaded("valid CONFIG write");
    end

    // Poll STATUS back to back after each write. Bit 1 must clear once and then stay clear until
    // the next write. A toggle back from the core can be short, so whether a poll sees it depends on
    // the phase of reg_clk against clk. The writes therefore sweep that phase in eight windows of
    // an eighth of the clk period, each with and without the request held, so the polls fall on
    // both reg_clk phases at every clock phase whatever the seed.
    note("STATUS bit 1 after CONFIG writes, swept over the clock phase");
    reg_phase_width = clk_period / 8.0;
    for (int trial = 0; trial < 16; trial++) begin
      logic cleared;
      int rises;
      string request;
      request = (trial % 2 == 0) ? "held" : "dropped";
      reg_phase_start = real'(trial / 2) * reg_phase_width;
      reg_write(ADDRESS_CONFIG, (trial % 2 == 0) ? other_config : smoke_config, trial % 2 == 0);
      reg_phase_start = -1.0;
      cleared = 1'b0;
      rises = 0;
      for (int poll = 0; poll < 14; poll++) begin
        reg_read(ADDRESS_STATUS, status, poll < 13);
        if (cleared && status[1]) begin
          fail($sformatf("STATUS[1] set again %0d reads after it cleared, with no new CONFIG write", poll));
          rises++;
        end
        cleared = cleared || !status[1];
      end
      note($sformatf("trial %0d: write sampled %0.2f ns after a clk edge, request %s, %0d rises after the clear",
                     trial, reg_phase_seen, request, rises));
      if (!cleared)
        wait_config_loaded("STATUS polled after a CONFIG write");
    end
    expect_register(ADDRESS_CONFIG, smoke_config, "CONFIG after the STATUS polls");

    // field limits, including the edges
    write_config(CONFIG_RESET);
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG edge");
    write_config(32'h0000_F838);
    expect_register(ADDRESS_CONFIG, 32'h0000_F838, "CONFIG with every field at its top");
    write_config(32'h0000_1011);
    expect_register(ADDRESS_CONFIG, 32'h0000_1011, "CONFIG with every field at its bottom");

    // out-of-range writes are ignored whole
    note("CONFIG out-of-range writes");
    kept = 32'h0000_1011;
    bad_depths = '{4'd0, 4'd6, 4'd7, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    for (int trial = 0; trial < 40; trial++) begin
      logic [31:0] written;
      written = {16'd0, 4'(random_range(1, 15)), 6'(random_range(0, 32)), 2'(random_range(1, 3)), 4'd5};
      case (trial % 4)
        0: written[3:0] = bad_depths[random_range(0, 9)];
        1: written[5:4] = 2'd0;
        2: written[11:6] = 6'(random_range(33, 63));
        default: written[15:12] = 4'd0;
      endcase
      if (trial >= 20)
        written[31:16] = 16'(random_next());
      reg_write(ADDRESS_CONFIG, written);
      expect_register(ADDRESS_CONFIG, kept, $sformatf("CONFIG after ignored write %h", written));
    end
    for (int depth = 0; depth < 16; depth++)
      if (!(depth inside {1, 2, 3, 4, 5, 8})) begin
        reg_write(ADDRESS_CONFIG, {kept[31:4], 4'(depth)});
        expect_register(ADDRESS_CONFIG, kept, $sformatf("CONFIG after depth %0d", depth));
      end
    wait_config_loaded("after ignored writes");

    // unused addresses read 0 and ignore writes
    note("unused addresses");
    for (int address = 0; address < 256; address++)
      if (!(address inside {8'h00, 8'h04, 8'h08, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h28})) begin
        if (address % 4 == 0 || address < 8'h2C || random_percent() < 10) begin
          reg_write(8'(address), 32'h0000_4822);
          expect_register(8'(address), 32'd0, $sformatf("unused address %h", address));
        end
      end
    expect_register(ADDRESS_CONFIG, kept, "CONFIG after writes to unused addresses");
    expect_register(ADDRESS_ID, ID_VALUE, "ID after writes to unused addresses");

    // read-only registers ignore writes
    note("read-only registers");
    reg_write(ADDRESS_ID, 32'h1234_5678);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after a write");

    // decode once so the counters hold values, then write them
    note("counters");
    decode_blocks(first, count, "smoke");
    check_counters("smoke");
    for (logic [7:0] address = ADDRESS_BLOCKS; address <= ADDRESS_LANE_LATENCY; address += 4) begin
      reg_read(address, kept);
      reg_write(address, ~kept);
      expect_register(address, kept, $sformatf("counter %h after a write", address));
    end

    // back-to-back transfers with reg_req held high
    note("back-to-back transfers");
    begin
      int acks_before;
      logic [31:0] blocks_value;
      reg_read(ADDRESS_BLOCKS, blocks_value);
      acks_before = reg_acks_seen;
      reg_read(ADDRESS_ID, value, 1'b1);
      if (value != ID_VALUE) fail($sformatf("back-to-back ID read %h", value));
      reg_write(ADDRESS_CONFIG, other_config, 1'b1);
      reg_read(ADDRESS_CONFIG, value, 1'b1);
      if (value != other_config) fail($sformatf("back-to-back CONFIG read %h", value));
      reg_read(ADDRESS_BLOCKS, value, 1'b1);
      if (value != blocks_value) fail($sformatf("back-to-back BLOCKS read %h", value));
      reg_read(ADDRESS_BLOCKS, value, 1'b1);
      if (value != blocks_value) fail($sformatf("second back-to-back BLOCKS read %h", value));
      reg_write(8'h40, 32'hFFFF_FFFF, 1'b1);
      reg_read(ADDRESS_STATUS, status, 1'b1);
      reg_write(ADDRESS_CONFIG, smoke_config, 1'b1);
      reg_read(ADDRESS_ID, value, 1'b1);
      if (value != ID_VALUE) fail($sformatf("back-to-back ID read %h", value));
      reg_read(ADDRESS_CONFIG, value);
      if (value != smoke_config) fail($sformatf("back-to-back CONFIG read %h", value));
      if (reg_acks_seen - acks_before != 10)
        fail($sformatf("%0d acknowledges for 10 back-to-back transfers", reg_acks_seen - acks_before));
    end

    // a CONFIG write during a transfer goes to the core after it
    note("CONFIG written twice in a row");
    wait_config_loaded("before two writes");
    reg_write(ADDRESS_CONFIG, other_config, 1'b1);
    reg_write(ADDRESS_CONFIG, smoke_config);
    wait_config_loaded("two writes");
    expect_register(ADDRESS_CONFIG, smoke_config, "CONFIG after two writes");
    decode_blocks(first, count, "smoke after two CONFIG writes");
    check_counters("smoke after two CONFIG writes");

    // STATUS while the core is in reset
    note("STATUS during a core reset");
    assert_resets(1'b1, 1'b0);
    repeat (4) @(negedge reg_clk);
    reg_read(ADDRESS_STATUS, status);
    if (status[0] != 1'b1 || status[31:2] != 30'd0)
      fail($sformatf("STATUS %h with the core in reset", status));
    reg_write(ADDRESS_CONFIG, other_config);
    expect_register(ADDRESS_STATUS, 32'd3, "STATUS after a CONFIG write with the core in reset");
    repeat (10) @(negedge reg_clk);
    expect_register(ADDRESS_STATUS, 32'd3, "STATUS with the core still in reset");
    expect_register(ADDRESS_CONFIG, other_config, "CONFIG written with the core in reset");
    release_resets(1'b1, 1'b0);
    repeat (6) @(negedge reg_clk);
    wait_config_loaded("after the core reset");
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after the core reset");
    for (logic [7:0] address = ADDRESS_BLOCKS; address <= ADDRESS_LANE_LATENCY; address += 4)
      expect_register(address, 32'd0, "counter after a core reset");
    decode_blocks(first, count, "smoke after the core reset");
    check_counters("smoke after the core reset");

    // normal operation with the reset synchronizers bypassed
    note("scan_mode high");
    @(negedge clk);
    assert_resets(1'b1, 1'b1);
    repeat (4) @(negedge reg_clk);
    scan_mode = 1'b1;
    repeat (4) @(negedge reg_clk);
    @(negedge clk);
    release_resets(1'b1, 1'b1);
    wait_config_loaded("with scan_mode high");
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG with scan_mode high");
    decode_blocks(first, count, "smoke with scan_mode high");
    check_counters("smoke with scan_mode high");
    @(negedge clk);
    assert_resets(1'b1, 1'b1);
    repeat (4) @(negedge reg_clk);
    scan_mode = 1'b0;
    repeat (4) @(negedge reg_clk);
    release_resets(1'b1, 1'b1);
    wait_config_loaded("after scan_mode returns low");
    decode_blocks(first, count, "smoke after scan_mode");
    check_counters("smoke after scan_mode");
  endtask

  // blocks used by the reset runs
  int smoke_first;
  int smoke_count;
  int aux_first;
  int aux_count;
  int resend_block;
  int default_block;

  task automatic load_reset_scenarios();
    load_scenario(0, "smoke.hex", smoke_first, smoke_count);
    load_scenario(1, "review.hex", aux_first, aux_count);
    resend_block = find_depth_change(smoke_first, smoke_count);
    if (resend_block < 0)
      resend_block = find_depth_change(aux_first, aux_count);
    default_block = find_block(smoke_first, smoke_count, CONFIG_RESET, 1'b1);
    if (default_block < 0)
      default_block = find_block(aux_first, aux_count, CONFIG_RESET, 1'b1);
    if (resend_block < 0)
      fail("no block with a depth other than the reset value, so the configuration resend is not tested");
    note($sformatf("resend check block %0d, default-configuration block %0d", resend_block, default_block));
  endtask

  task automatic smoke_after(input string what);
    decode_blocks(smoke_first, smoke_count, {"smoke after ", what});
    check_counters({"smoke after ", what});
  endtask

  // wait a random number of clk cycles inside the traffic of a block
  task automatic wait_into_traffic(input int b);
    repeat (random_range(20, block_input_count[b] + block_output_count[b])) @(negedge clk);
  endtask

  // resets_core: core reset alone
  task automatic run_resets_core();
    logic aborted;
    logic [31:0] value;
    real release_at;
    load_reset_scenarios();
    initial_reset();
    valid_percent = 100;
    ready_percent = 100;

    // mid-traffic, with the first beat of the next block held across the release
    for (int trial = 0; trial < 3; trial++) begin
      int b;
      b = (resend_block >= 0) ? resend_block : smoke_first;
      note($sformatf("core reset in traffic, trial %0d", trial));
      ready_percent = (trial == 1) ? 60 : 100;
      if (config_value != block_config[b])
        write_config(block_config[b]);
      fork
        stream_blocks(b, 1, aborted);
        begin
          wait_into_traffic(b);
          pulse_core_holding(b);
        end
      join
      if (!aborted)
        drain_output("before the core reset");
      decode_blocks(b, 1, "block held across the core reset");
      expect_register(ADDRESS_CONFIG, block_config[b], "CONFIG kept over a core reset");
      check_counters("block held across the core reset");
      smoke_after("a core reset in traffic");
    end
    ready_percent = 100;

    // first-cycle accesses after the release
    note("accesses in the first cycle after a core reset");
    if (config_value != block_config[smoke_first])
      write_config(block_config[smoke_first]);
    pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
    fork
      begin
        @(negedge clk);
        source_time = $realtime;
        decode_blocks(smoke_first, smoke_count, "smoke started in the first cycle");
      end
      begin
        reg_read(ADDRESS_BLOCKS, value);
        if (value != 32'd0)
          fail($sformatf("BLOCKS %0d in the first cycle after a core reset", value));
      end
    join
    check_counters("smoke started in the first cycle");

    // a long core reset: CONFIG written and a counter read held inside it
    note("CONFIG write and counter read during a core reset");
    begin
      int b;
      b = (resend_block >= 0) ? resend_block : smoke_first;
      assert_resets(1'b1, 1'b0);
      repeat (6) @(negedge reg_clk);
      reg_read(ADDRESS_STATUS, value);
      if (value[0] != 1'b1)
        fail($sformatf("STATUS %h with the core in reset", value));
      reg_write(ADDRESS_CONFIG, block_config[b]);
      fork
        begin
          reg_read(ADDRESS_RETRIES, value);
          if (reg_ack_time < core_release_time || rst_n == 1'b0)
            fail("counter read acknowledged while the core was in reset");
          if (value != 32'd0)
            fail($sformatf("RETRIES %0d read after a core reset", value));
        end
        begin
          #(600.0 + real'(random_next() % 20000) / 1000.0);
          release_resets(1'b1, 1'b0);
        end
      join
      wait_config_loaded("CONFIG written during a core reset");
      decode_blocks(b, 1, "block after a CONFIG write during a core reset");
      check_counters("block after a CONFIG write during a core reset");
      smoke_after("a long core reset");
    end

    // short core resets at random moments
    for (int trial = 0; trial < 3; trial++) begin
      note($sformatf("minimum-length core reset, trial %0d", trial));
      fork
        stream_blocks(smoke_first, smoke_count, aborted);
        begin
          wait_into_traffic(smoke_first);
          pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
        end
      join
      if (!aborted)
        drain_output("smoke before a core reset");
      smoke_after("a minimum-length core reset");
    end
  endtask

  // core reset with the next block's first beat offered throughout
  task automatic pulse_core_holding(input int b);
    #(real'(random_next() % 20000) / 1000.0);
    assert_resets(1'b1, 1'b0);
    @(negedge clk);
    @(negedge clk);
    offer_first_beat(b);
    source_time = $realtime;
    #(RESET_MINIMUM - ($realtime - core_reset_time));
    release_resets(1'b1, 1'b0);
  endtask

  // resets_register: register reset alone
  task automatic run_resets_register();
    logic aborted;
    logic [31:0] value;
    load_reset_scenarios();
    initial_reset();
    valid_percent = 100;

    // mid-traffic, with a read held across the release
    for (int trial = 0; trial < 3; trial++) begin
      int b;
      logic in_input;
      b = (default_block >= 0 && trial != 2) ? default_block : smoke_first;
      in_input = b == default_block;
      ready_percent = (trial == 0) ? 100 : 70;
      note($sformatf("register reset in traffic, trial %0d (%s)", trial,
                     in_input ? "during input" : "after input"));
      if (config_value != block_config[b])
        write_config(block_config[b]);
      fork
        begin
          stream_blocks(b, 2, aborted);
          drain_output("stream across a register reset");
        end
        begin
          if (in_input)
            wait_into_traffic(b);
          else begin
            @(negedge clk);
            wait (!source_busy);
            repeat (random_range(10, 400)) @(negedge clk);
          end
          fork
            pulse_resets(1'b0, 1'b1, RESET_MINIMUM);
            begin
              #(RESET_MINIMUM / 2.0 + 25.0);
              reg_read(ADDRESS_ID, value);
              if (value != ID_VALUE)
                fail($sformatf("ID read across a register reset returned %h", value));
              if (reg_ack_time < reg_release_time)
                fail("read acknowledged during the register reset");
            end
          join
        end
      join
      if (aborted)
        fail("stream interrupted by a register reset");
      expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after a register reset");
      wait_config_loaded("after a register reset");
      check_counters("stream across a register reset");
      smoke_after("a register reset in traffic");
    end
    ready_percent = 100;

    // stream and read in the first cycle after the release
    if (default_block >= 0) begin
      note("stream and register read in the first cycle after a register reset");
      if (config_value != CONFIG_RESET)
        write_config(CONFIG_RESET);
      pulse_resets(1'b0, 1'b1, RESET_MINIMUM);
      fork
        begin
          @(negedge clk);
          source_time = $realtime;
          decode_blocks(default_block, 1, "block started in the first cycle after a register reset");
        end
        begin
          reg_read(ADDRESS_ID, value);
          if (value != ID_VALUE)
            fail($sformatf("ID read in the first cycle after a register reset returned %h", value));
        end
      join
      check_counters("block started in the first cycle after a register reset");
    end

    // CONFIG write in the first cycle after the release
    note("CONFIG write in the first cycle after a register reset");
    pulse_resets(1'b0, 1'b1, RESET_MINIMUM);
    reg_write(ADDRESS_CONFIG, block_config[smoke_first]);
    wait_config_loaded("CONFIG written in the first cycle after a register reset");
    expect_register(ADDRESS_CONFIG, block_config[smoke_first], "CONFIG written in the first cycle");
    decode_blocks(smoke_first, smoke_count, "smoke after a CONFIG write in the first cycle");
    check_counters("smoke after a CONFIG write in the first cycle");

    // reset with a CONFIG write held across the release
    note("CONFIG write held across a register reset");
    fork
      pulse_resets(1'b0, 1'b1, RESET_MINIMUM);
      begin
        #(25.0);
        reg_write(ADDRESS_CONFIG, block_config[smoke_first]);
        if (reg_ack_time < reg_release_time)
          fail("CONFIG write acknowledged during the register reset");
      end
    join
    wait_config_loaded("CONFIG write held across a register reset");
    expect_register(ADDRESS_CONFIG, block_config[smoke_first],
                    "CONFIG held across a register reset");
    smoke_after("a CONFIG write held across a register reset");
  endtask

  // resets_both: both resets together
  task automatic run_resets_both();
    logic aborted;
    logic [31:0] value;
    load_reset_scenarios();
    initial_reset();
    valid_percent = 100;
    ready_percent = 100;

    for (int trial = 0; trial < 3; trial++) begin
      note($sformatf("both resets in traffic, trial %0d", trial));
      ready_percent = (trial == 2) ? 60 : 100;
      fork
        stream_blocks(smoke_first, smoke_count, aborted);
        begin
          wait_into_traffic(smoke_first);
          fork
            begin
              #(real'(random_next() % 20000) / 1000.0);
              assert_resets(1'b1, 1'b1);
              @(negedge clk);
              @(negedge clk);
              if (default_block >= 0) begin
                offer_first_beat(default_block);
                source_time = $realtime;
              end
              #(RESET_MINIMUM - ($realtime - core_reset_time));
              release_resets(1'b1, 1'b1);

              // keep the source running from the release on
              if (default_block >= 0)
                decode_blocks(default_block, 1, "block held across both resets");
              else
                s_axis_tvalid = 1'b0;
            end
            begin
              #(45.0);
              reg_read(ADDRESS_ID, value);
              if (value != ID_VALUE)
                fail($sformatf("ID read across both resets returned %h", value));
              if (reg_ack_time < reg_release_time)
                fail("read acknowledged during the register reset");
            end
          join
        end
      join
      if (!aborted)
        drain_output("smoke before both resets");
      expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after both resets");
      check_counters("block held across both resets");
      smoke_after("both resets in traffic");
    end
    ready_percent = 100;

    // first-cycle accesses after the release
    note("accesses in the first cycle after both resets");
    pulse_resets(1'b1, 1'b1, RESET_MINIMUM);
    fork
      begin
        reg_read(ADDRESS_BLOCKS, value);
        if (value != 32'd0)
          fail($sformatf("BLOCKS %0d in the first cycle after both resets", value));
      end
      begin
        if (default_block >= 0) begin
          @(negedge clk);
          source_time = $realtime;
          decode_blocks(default_block, 1, "block started in the first cycle after both resets");
        end
      end
    join
    check_counters("first cycle after both resets");
    smoke_after("both resets");
  endtask

  // resets_transfer: minimum-length resets in each cycle of a configuration transfer
  task automatic run_resets_transfer();
    logic [31:0] smoke_config;
    logic [31:0] other_config;
    logic [31:0] status;
    int transfer_cycles;
    int sweep;
    load_reset_scenarios();
    initial_reset();
    valid_percent = 100;
    ready_percent = 100;
    smoke_config = block_config[smoke_first];
    other_config = {smoke_config[31:4], (smoke_config[3:0] == 4'd1) ? 4'd2 : 4'd1};

    // measure one transfer
    write_config(other_config);
    begin
      real start;
      start = $realtime;
      reg_write(ADDRESS_CONFIG, smoke_config, 1'b1);
      do
        reg_read(ADDRESS_STATUS, status, 1'b1);
      while (status[1] && $realtime - start < 20000.0);
      reg_read(ADDRESS_ID, status);
      transfer_cycles = int'(($realtime - start) / clk_period);
    end
    sweep = transfer_cycles + 3;
    note($sformatf("a configuration transfer takes about %0d clk cycles; sweeping %0d offsets", transfer_cycles,
                   sweep));

    for (int kind = 0; kind < 3; kind++) begin
      logic core;
      logic register;
      core = kind != 1;
      register = kind != 0;
      for (int offset = 0; offset < sweep; offset++) begin
        logic [31:0] expected;
        real write_time;
        note($sformatf("%s at clk cycle %0d of a CONFIG transfer", reset_name(core, register), offset));
        if (config_value != other_config)
          write_config(other_config);
        fork
          begin
            reg_write(ADDRESS_CONFIG, smoke_config);
            write_time = reg_ack_time;
          end
          begin
            repeat (offset) @(negedge clk);
            #(real'(random_next() % 8000) / 1000.0);
            assert_resets(core, register);
            #(RESET_MINIMUM);
            release_resets(core, register);
          end
        join
        wait_config_loaded("transfer sweep");
        expected = (register && write_time < reg_reset_time) ? CONFIG_RESET : smoke_config;
        expect_register(ADDRESS_CONFIG, expected, $sformatf("CONFIG after a reset at cycle %0d", offset));
        config_value = expected;
        smoke_after($sformatf("a reset at cycle %0d of a transfer", offset));
      end
    end
  endtask

  // resets_read: minimum-length resets in each cycle of a counter read
  task automatic run_resets_read();
    logic [31:0] value;
    int read_cycles;
    int sweep;
    load_reset_scenarios();
    initial_reset();
    valid_percent = 100;
    ready_percent = 100;
    smoke_after("the initial reset");

    // measure one read
    begin
      real start;
      start = $realtime;
      reg_read(ADDRESS_BLOCKS, value);
      read_cycles = int'(($realtime - start) / clk_period);
    end
    sweep = read_cycles + 3;
    note($sformatf("a counter read takes about %0d clk cycles; sweeping %0d offsets", read_cycles, sweep));

    for (int kind = 0; kind < 3; kind++) begin
      logic core;
      logic register;
      core = kind != 1;
      register = kind != 0;
      for (int offset = 0; offset < sweep; offset++) begin
        longint blocks_earlier;
        note($sformatf("%s at clk cycle %0d of a counter read", reset_name(core, register), offset));
        blocks_earlier = sum_blocks;
        fork
          begin
            reg_read(ADDRESS_BLOCKS, value);
            if (register && !core && value != 32'(blocks_earlier))
              fail($sformatf("BLOCKS read across a register reset returned %0d, expected %0d", value, blocks_earlier));
            if (core && value != 32'(blocks_earlier) && value != 32'd0)
              fail($sformatf("BLOCKS read across a core reset returned %0d, expected %0d or 0", value, blocks_earlier));
          end
          begin
            repeat (offset) @(negedge clk);
            #(real'(random_next() % 8000) / 1000.0);
            assert_resets(core, register);
            #(RESET_MINIMUM);
            release_resets(core, register);
          end
        join
        expect_register(ADDRESS_BLOCKS, 32'(sum_blocks), $sformatf("BLOCKS after a reset at cycle %0d", offset));
        wait_config_loaded("read sweep");
        smoke_after($sformatf("a reset at cycle %0d of a read", offset));
      end
    end
  endtask

  // watchdog
  real watchdog_limit;

  initial begin
    #1.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_limit));
    while ($realtime < watchdog_limit)
      #(1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_limit));
    finish_run();
  end

  // main
  initial begin
    int unsigned seed;
    error_count = 0;
    monitor_armed = 1'b0;
    block_total = 0;
    expected_head = 0;
    expected_tail = 0;
    sum_blocks = 0;
    sum_failed = 0;
    sum_corrected_codewords = 0;
    sum_corrected_symbols = 0;
    sum_retries = 0;
    sum_length_errors = 0;
    lanes_corrected = 4'd0;
    core_reset_count = 0;
    config_value = CONFIG_RESET;
    clk_cycle = 0;
    blocks_out = 0;
    stall_pending = 1'b0;
    stall_epoch = 0;
    stall_beat = '0;
    source_time = -1.0;
    source_busy = 1'b0;
    beats_accepted = 0;
    tready_watch = 1'b0;
    tready_drops = 0;
    tready_first_drop = 0;
    reg_req_at_edge = 1'b0;
    reg_ack_previous = 1'b0;
    reg_acks_seen = 0;
    reg_transfers_done = 0;
    reg_ack_time = 0.0;
    reg_ack_cycles = 0;
    poll_stop = 1'b0;
    valid_percent = 100;
    ready_percent = 100;
    drain_on_config = 1'b1;

    // inputs at rest, both resets asserted
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    s_axis_tdata = 8'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_directory))
      cases_directory = "tests/cases";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0)
      random_state = 1;
    note($sformatf("seed %0d, clk period %0.3f ns", seed, clk_period));
    watchdog_limit = (test_name == "resets_transfer" || test_name == "resets_read") ? 20.0e6 : 5.0e6;

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "depths": run_scenario("depths.hex", 100, 70, 1'b0);
      "lengths": run_scenario("lengths.hex", 75, 100, 1'b1);
      "review": run_review();
      "registers": run_registers();
      "resets_core": run_resets_core();
      "resets_register": run_resets_register();
      "resets_both": run_resets_both();
      "resets_transfer": run_resets_transfer();
      "resets_read": run_resets_read();
      "stress": run_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // final protocol totals
    repeat (10) @(negedge reg_clk);
    if (reg_acks_seen != reg_transfers_done)
      fail($sformatf("%0d acknowledges seen for %0d register transfers", reg_acks_seen, reg_transfers_done));
    if (expected_head != expected_tail)
      fail($sformatf("%0d output beats never arrived", expected_tail - expected_head));
    finish_run();
  end
endmodule
