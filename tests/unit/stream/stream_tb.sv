// Stream, register port and reset bench

`timescale 1ns / 1ps

module stream_tb;

  localparam real CLK_HALF = 4.3475;
  localparam real REG_HALF = 10.0;
  localparam real MIN_RESET = 80.0;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h10;
  localparam logic [7:0] ADDRESS_FAILED = 8'h14;
  localparam logic [7:0] ADDRESS_CORRECTED = 8'h18;
  localparam logic [7:0] ADDRESS_SYMBOLS = 8'h1C;
  localparam logic [7:0] ADDRESS_RETRIES = 8'h20;
  localparam logic [7:0] ADDRESS_LENGTH = 8'h24;
  localparam logic [7:0] ADDRESS_LATENCY = 8'h28;
  localparam logic [31:0] DEFAULT_CONFIG = 32'h0000_4818;

  localparam int NORMAL = 0;
  localparam int SHORT = 1;
  localparam int LONG = 2;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [7:0]  s_axis_tdata = 8'h00;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [7:0]  m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  kourou_rsd kourou_rsd (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // clocks with no common period
  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // bench state
  typedef struct {
    logic [7:0] data;
    logic       last;
  } in_beat_t;

  typedef struct {
    logic [7:0] data;
    logic       last;
    logic [7:0] user;
  } out_beat_t;

  typedef struct {
    logic [3:0] depth;
    logic       short_block;
    logic [1:0] span;
    logic [5:0] cap;
    logic [3:0] round_limit;
  } descriptor_t;

  in_beat_t    in_queue [$];
  out_beat_t   expected [$];
  descriptor_t expected_descriptors [$];
  int          errors = 0;
  int          input_gap = 0;
  int          output_ready = 100;
  longint      beats_in = 0;
  longint      beats_out = 0;
  longint      first_in_cycle = -1;
  longint      last_in_cycle = 0;
  longint      first_out_cycle = -1;
  longint      last_out_cycle = 0;
  longint      cycle = 0;
  logic        hold_valid = 1'b0;
  int          restart_count = 0;
  int          restart_seen = 0;
  realtime     last_ack_time = 0;

  // model of the counters
  longint      model_blocks = 0;
  longint      model_failed = 0;
  longint      model_corrected = 0;
  longint      model_symbols = 0;
  longint      model_retries = 0;
  longint      model_length = 0;

  // configuration in effect at the core
  logic [3:0]  depth_now = 4'd8;
  logic [1:0]  span_now = 2'd1;
  logic [5:0]  cap_now = 6'd32;
  logic [3:0]  limit_now = 4'd4;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 20) begin
      $display("too many errors");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // drive the input stream, holding each byte until it is taken
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (in_queue.size() == 0) begin
        fail("input byte taken with nothing queued");
      end else begin
        in_queue.pop_front();
      end
      beats_in++;
      if (first_in_cycle < 0) begin
        first_in_cycle = cycle;
      end
      last_in_cycle = cycle;
    end
  end

  always @(negedge clk) begin
    logic restart;
    restart = (restart_seen != restart_count);
    restart_seen = restart_count;
    if (restart || !(s_axis_tvalid && !s_axis_tready) || in_queue.size() == 0) begin
      if (in_queue.size() > 0 && (hold_valid || $urandom_range(99) >= input_gap)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= in_queue[0].data;
        s_axis_tlast <= in_queue[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // take and check the output stream
  always @(negedge clk) begin
    m_axis_tready <= ($urandom_range(99) < output_ready);
  end

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      beats_out++;
      if (first_out_cycle < 0) begin
        first_out_cycle = cycle;
      end
      last_out_cycle = cycle;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected output byte %02x", m_axis_tdata));
      end else begin
        out_beat_t want;
        want = expected.pop_front();
        if (m_axis_tdata !== want.data || m_axis_tlast !== want.last || m_axis_tuser !== want.user) begin
          fail($sformatf("output %02x last %0d user %02x, expected %02x last %0d user %02x (%0d left)",
                         m_axis_tdata, m_axis_tlast, m_axis_tuser, want.data, want.last, want.user,
                         expected.size()));
        end
      end
    end
  end

  // check each block taken by decode control against its configuration
  int taken_checked = 0;
  always @(posedge clk) begin
    while (kourou_rsd.control.taken.size() > 0) begin
      descriptor_t want;
      if (expected_descriptors.size() == 0) begin
        fail("block taken that was not sent");
        kourou_rsd.control.taken.pop_front();
      end else begin
        want = expected_descriptors.pop_front();
        if (kourou_rsd.control.taken[0].depth !== want.depth ||
            kourou_rsd.control.taken[0].short_block !== want.short_block ||
            kourou_rsd.control.taken[0].span !== want.span ||
            kourou_rsd.control.taken[0].cap !== want.cap ||
            kourou_rsd.control.taken[0].round_limit !== want.round_limit) begin
          fail($sformatf("descriptor depth %0d short %0d span %0d cap %0d limit %0d, expected %0d %0d %0d %0d %0d",
                         kourou_rsd.control.taken[0].depth, kourou_rsd.control.taken[0].short_block,
                         kourou_rsd.control.taken[0].span, kourou_rsd.control.taken[0].cap,
                         kourou_rsd.control.taken[0].round_limit, want.depth, want.short_block,
                         want.span, want.cap, want.round_limit));
        end
        kourou_rsd.control.taken.pop_front();
        taken_checked++;
      end
    end
  end

  // register port protocol
  logic reg_ack_previous = 1'b0;
  always @(posedge reg_clk) begin
    if (reg_ack && !reg_req && reg_rst_n) begin
      fail("reg_ack without reg_req");
    end
    if (reg_ack && reg_ack_previous) begin
      fail("reg_ack high for two cycles");
    end
    reg_ack_previous <= reg_ack;
  end

  // one register transfer
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_value);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no acknowledge at address %02x", address));
        break;
      end
    end
    read_value = reg_rdata;
    @(posedge reg_clk);
    last_ack_time = $realtime;
    #0.5;
    reg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want) begin
      fail($sformatf("%s: register %02x read %08x, expected %08x", what, address, value, want));
    end
  endtask

  // wait until the core holds the configuration of the register port
  task automatic wait_config_sent();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(ADDRESS_STATUS, status);
      tries++;
    end while (status[1:0] != 2'b00 && tries < 200);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("configuration still pending, status %08x", status));
    end
  endtask

  task automatic set_config(input logic [3:0] depth, input logic [1:0] span, input logic [5:0] cap,
                            input logic [3:0] limit);
    reg_write(ADDRESS_CONFIG, {16'h0, limit, cap, span, depth});
    wait_config_sent();
    depth_now = depth;
    span_now = span;
    cap_now = cap;
    limit_now = limit;
    check_core_config("set");
  endtask

  task automatic check_core_config(input string what);
    if (kourou_rsd.config_depth !== depth_now || kourou_rsd.config_span !== span_now ||
        kourou_rsd.config_cap !== cap_now || kourou_rsd.config_round_limit !== limit_now) begin
      fail($sformatf("%s: core configuration %0d %0d %0d %0d, expected %0d %0d %0d %0d", what,
                     kourou_rsd.config_depth, kourou_rsd.config_span, kourou_rsd.config_cap,
                     kourou_rsd.config_round_limit, depth_now, span_now, cap_now, limit_now));
    end
  endtask

  // queue one block and what must come out of it
  task automatic send_block(input int kind, input int count);
    int          length;
    int          sent;
    logic [7:0]  data [];
    logic [7:0]  checksum;
    in_beat_t    beat;
    out_beat_t   result;
    descriptor_t descriptor;
    length = 255 * int'(depth_now);
    sent = (kind == SHORT) ? count : ((kind == LONG) ? length + count : length);
    data = new[sent];
    checksum = 8'h00;
    for (int k = 0; k < sent; k++) begin
      data[k] = 8'($urandom);
      beat.data = data[k];
      beat.last = (k == sent - 1);
      in_queue.push_back(beat);
      if (k < length) begin
        checksum ^= data[k];
      end
    end
    for (int k = 0; k < length; k++) begin
      result.data = (k < sent) ? data[k] : 8'h00;
      if (kind != SHORT && k == int'(depth_now)) begin
        result.data ^= 8'h5A;
      end
      result.last = (k == length - 1);
      result.user = (k == length - 1 && kind == SHORT) ? 8'(8'hFF >> (4'd8 - depth_now)) : 8'h00;
      expected.push_back(result);
    end
    descriptor.depth = depth_now;
    descriptor.short_block = (kind == SHORT);
    descriptor.span = span_now;
    descriptor.cap = cap_now;
    descriptor.round_limit = limit_now;
    expected_descriptors.push_back(descriptor);
    model_blocks++;
    if (kind == SHORT) begin
      model_failed += depth_now;
      model_length++;
    end else begin
      model_corrected++;
      model_symbols++;
      model_retries += checksum;
      if (kind == LONG) begin
        model_length++;
      end
    end
  endtask

  task automatic wait_drained(input string what);
    longint limit;
    limit = cycle + 200000;
    while ((in_queue.size() > 0 || expected.size() > 0) && cycle < limit) begin
      @(posedge clk);
    end
    if (in_queue.size() > 0 || expected.size() > 0) begin
      fail($sformatf("%s: not drained, %0d in, %0d out left", what, in_queue.size(), expected.size()));
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic check_counters(input string what);
    reg_expect(ADDRESS_BLOCKS, 32'(model_blocks), {what, " BLOCKS"});
    reg_expect(ADDRESS_FAILED, 32'(model_failed), {what, " FAILED_CODEWORDS"});
    reg_expect(ADDRESS_CORRECTED, 32'(model_corrected), {what, " CORRECTED_CODEWORDS"});
    reg_expect(ADDRESS_SYMBOLS, 32'(model_symbols), {what, " CORRECTED_SYMBOLS"});
    reg_expect(ADDRESS_RETRIES, 32'(model_retries), {what, " RETRIES"});
    reg_expect(ADDRESS_LENGTH, 32'(model_length), {what, " LENGTH_ERRORS"});
  endtask

  // drop everything in flight, as a core reset does
  task automatic forget_streams();
    restart_count++;
    in_queue.delete();
    expected.delete();
    expected_descriptors.delete();
    model_blocks = 0;
    model_failed = 0;
    model_corrected = 0;
    model_symbols = 0;
    model_retries = 0;
    model_length = 0;
  endtask

  task automatic random_traffic(input int blocks);
    for (int b = 0; b < blocks; b++) begin
      int kind;
      kind = $urandom_range(2);
      if (kind == SHORT) begin
        send_block(SHORT, $urandom_range(255 * int'(depth_now) - 1, 1));
      end else if (kind == LONG) begin
        send_block(LONG, $urandom_range(300, 1));
      end else begin
        send_block(NORMAL, 0);
      end
    end
  endtask

  // core reset of a given length
  task automatic pulse_core_reset(input real length);
    rst_n = 1'b0;
    #0.2;
    if (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0) begin
      fail("stream handshakes not dropped at core reset");
    end
    #(length - 0.2);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset(input real length);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] value;
    $display("%0t registers", $time);
    reg_expect(ADDRESS_ID, 32'h4B525344, "ID");
    reg_expect(ADDRESS_CONFIG, DEFAULT_CONFIG, "CONFIG reset value");
    wait_config_sent();
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS idle");
    for (int a = 0; a < 256; a++) begin
      if (a == 0 || a == 4 || a == 8 || (a >= 16 && a <= 40 && a % 4 == 0)) begin
        continue;
      end
      reg_expect(8'(a), 32'h0, "unused address");
    end
    reg_write(ADDRESS_ID, 32'hFFFF_FFFF);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDRESS_BLOCKS, 32'hFFFF_FFFF);
    reg_write(8'h0C, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_ID, 32'h4B525344, "ID after write");
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after write");
    reg_expect(ADDRESS_BLOCKS, 32'h0, "BLOCKS after write");
    reg_expect(ADDRESS_CONFIG, DEFAULT_CONFIG, "CONFIG after other writes");
    // every out-of-range field
    for (int depth = 0; depth < 16; depth++) begin
      logic [31:0] word;
      logic        good;
      word = {16'h0, 4'd5, 6'd10, 2'd2, 4'(depth)};
      good = (depth >= 1 && depth <= 5) || depth == 8;
      reg_write(ADDRESS_CONFIG, word);
      reg_expect(ADDRESS_CONFIG, good ? word : DEFAULT_CONFIG, $sformatf("CONFIG depth %0d", depth));
      reg_write(ADDRESS_CONFIG, DEFAULT_CONFIG);
    end
    reg_write(ADDRESS_CONFIG, {16'h0, 4'd5, 6'd10, 2'd0, 4'd3});
    reg_expect(ADDRESS_CONFIG, DEFAULT_CONFIG, "CONFIG span 0");
    reg_write(ADDRESS_CONFIG, {16'h0, 4'd5, 6'd33, 2'd3, 4'd3});
    reg_expect(ADDRESS_CONFIG, DEFAULT_CONFIG, "CONFIG cap 33");
    reg_write(ADDRESS_CONFIG, {16'h0, 4'd5, 6'd63, 2'd3, 4'd3});
    reg_expect(ADDRESS_CONFIG, DEFAULT_CONFIG, "CONFIG cap 63");
    reg_write(ADDRESS_CONFIG, {16'h0, 4'd0, 6'd3, 2'd3, 4'd3});
    reg_expect(ADDRESS_CONFIG, DEFAULT_CONFIG, "CONFIG limit 0");
    reg_write(ADDRESS_CONFIG, {16'hFFFF, 4'd15, 6'd32, 2'd3, 4'd3});
    reg_expect(ADDRESS_CONFIG, {16'h0, 4'd15, 6'd32, 2'd3, 4'd3}, "CONFIG upper bits");
    reg_write(ADDRESS_CONFIG, {16'h0, 4'd1, 6'd0, 2'd1, 4'd1});
    reg_expect(ADDRESS_CONFIG, {16'h0, 4'd1, 6'd0, 2'd1, 4'd1}, "CONFIG lowest");
    wait_config_sent();
    depth_now = 4'd1;
    span_now = 2'd1;
    cap_now = 6'd0;
    limit_now = 4'd1;
    check_core_config("lowest");
    // back-to-back transfers with reg_req held high
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDRESS_ID;
    for (int n = 0; n < 3; n++) begin
      do @(negedge reg_clk); while (!reg_ack);
      if (reg_rdata !== 32'h4B525344) begin
        fail("back-to-back ID read");
      end
    end
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b0;
    reg_expect(ADDRESS_LATENCY, 32'h0, "LANE_LATENCY at zero");
    kourou_rsd.lanes.latency_value = 32'h0807_0605;
    reg_expect(ADDRESS_LATENCY, 32'h0807_0605, "LANE_LATENCY");
    kourou_rsd.lanes.latency_value = 32'h0;
  endtask

  task automatic test_framing();
    $display("%0t framing at every depth, with backpressure", $time);
    input_gap = 30;
    output_ready = 60;
    for (int d = 0; d < 6; d++) begin
      logic [3:0] depth;
      depth = (d == 5) ? 4'd8 : 4'(d + 1);
      set_config(depth, 2'(1 + d % 3), 6'(d * 6), 4'(1 + d * 2));
      send_block(NORMAL, 0);
      send_block(SHORT, 1);
      send_block(SHORT, $urandom_range(255 * int'(depth) - 1, 2));
      send_block(SHORT, 255 * int'(depth) - 1);
      send_block(LONG, 1);
      send_block(LONG, $urandom_range(400, 2));
      send_block(NORMAL, 0);
      wait_drained($sformatf("depth %0d", depth));
    end
    check_counters("framing");
  endtask

  task automatic test_throughput();
    longint cycles_in;
    longint cycles_out;
    longint count;
    $display("%0t continuous input at depth 8", $time);
    input_gap = 0;
    output_ready = 100;
    kourou_rsd.control.hold_cycles = 100;
    set_config(4'd8, 2'd1, 6'd32, 4'd4);
    repeat (20) @(posedge clk);
    beats_in = 0;
    beats_out = 0;
    first_in_cycle = -1;
    first_out_cycle = -1;
    for (int b = 0; b < 8; b++) begin
      send_block(NORMAL, 0);
    end
    wait_drained("continuous");
    count = 8 * 2040;
    cycles_in = last_in_cycle - first_in_cycle + 1;
    cycles_out = last_out_cycle - first_out_cycle + 1;
    $display("  %0d bytes in %0d cycles in, %0d cycles out", beats_in, cycles_in, cycles_out);
    if (beats_in != count || cycles_in != count || cycles_out != count) begin
      fail("not one byte a cycle");
    end
    $display("%0t continuous input with a slow decode side, depth 1", $time);
    kourou_rsd.control.hold_cycles = 700;
    set_config(4'd1, 2'd1, 6'd32, 4'd4);
    for (int b = 0; b < 10; b++) begin
      send_block(NORMAL, 0);
    end
    wait_drained("slow decode");
    kourou_rsd.control.hold_cycles = 300;
    check_counters("throughput");
  endtask

  task automatic test_backpressure();
    $display("%0t output stalls and bursts", $time);
    set_config(4'd3, 2'd2, 6'd16, 4'd3);
    input_gap = 0;
    for (int round = 0; round < 4; round++) begin
      output_ready = (round % 2 == 0) ? 5 : 95;
      random_traffic(4);
      wait_drained("backpressure");
    end
    output_ready = 100;
    check_counters("backpressure");
  endtask

  // core reset in mid-traffic, with s_axis_tvalid held high across its release
  task automatic test_core_reset();
    logic [31:0] config_word;
    $display("%0t core reset in mid-traffic", $time);
    set_config(4'd2, 2'd3, 6'd20, 4'd6);
    reg_read(ADDRESS_CONFIG, config_word);
    input_gap = 10;
    output_ready = 80;
    random_traffic(6);
    repeat ($urandom_range(3000, 1500)) @(posedge clk);
    #1.7;
    forget_streams();
    hold_valid = 1'b1;
    fork
      pulse_core_reset(MIN_RESET);
      begin
        #1.0;
        send_block(NORMAL, 0);
      end
    join
    wait_drained("after core reset");
    hold_valid = 1'b0;
    reg_expect(ADDRESS_CONFIG, config_word, "CONFIG kept over core reset");
    check_core_config("after core reset");
    check_counters("after core reset");
  endtask

  // register port reset in mid-traffic: the streams go on
  // The block being written keeps the depth taken at its first byte and takes span, cap and round
  // limit at its close, long after the default configuration has arrived.
  task automatic test_register_reset();
    $display("%0t register port reset in mid-traffic", $time);
    set_config(4'd3, 2'd3, 6'd8, 4'd2);
    input_gap = 5;
    output_ready = 90;
    for (int b = 0; b < 4; b++) begin
      send_block(NORMAL, 0);
    end
    while (in_queue.size() > 765 - 100) begin
      @(posedge clk);
    end
    expected_descriptors[expected_descriptors.size() - 1].span = 2'd1;
    expected_descriptors[expected_descriptors.size() - 1].cap = 6'd32;
    expected_descriptors[expected_descriptors.size() - 1].round_limit = 4'd4;
    #2.9;
    pulse_register_reset(MIN_RESET);
    reg_expect(ADDRESS_CONFIG, DEFAULT_CONFIG, "CONFIG after register reset");
    wait_config_sent();
    depth_now = 4'd8;
    span_now = 2'd1;
    cap_now = 6'd32;
    limit_now = 4'd4;
    check_core_config("default after register reset");
    if (in_queue.size() == 0) begin
      fail("block closed before the default configuration arrived");
    end
    random_traffic(2);
    wait_drained("register reset");
    check_counters("over register reset");
  endtask

  task automatic test_both_resets();
    $display("%0t both resets in mid-traffic", $time);
    set_config(4'd5, 2'd2, 6'd32, 4'd15);
    random_traffic(4);
    repeat ($urandom_range(3000, 500)) @(posedge clk);
    #0.9;
    forget_streams();
    fork
      pulse_core_reset(MIN_RESET);
      begin
        #7.3;
        pulse_register_reset(MIN_RESET);
      end
    join
    reg_expect(ADDRESS_CONFIG, DEFAULT_CONFIG, "CONFIG after both resets");
    wait_config_sent();
    depth_now = 4'd8;
    span_now = 2'd1;
    cap_now = 6'd32;
    limit_now = 4'd4;
    check_core_config("after both resets");
    random_traffic(3);
    wait_drained("both resets");
    check_counters("after both resets");
    // release in either order, far apart
    for (int order = 0; order < 2; order++) begin
      if (order == 0) begin
        $display("%0t both resets, core released first", $time);
      end else begin
        $display("%0t both resets, register port released first", $time);
      end
      set_config(4'd4, 2'd1, 6'd3, 4'd2);
      random_traffic(3);
      repeat ($urandom_range(2000, 300)) @(posedge clk);
      #3.1;
      forget_streams();
      hold_valid = 1'b1;
      depth_now = 4'd8;
      span_now = 2'd1;
      cap_now = 6'd32;
      limit_now = 4'd4;
      fork
        pulse_core_reset(order == 0 ? MIN_RESET : 5.0 * MIN_RESET);
        pulse_register_reset(order == 0 ? 5.0 * MIN_RESET : MIN_RESET);
        begin
          #1.0;
          send_block(NORMAL, 0);
        end
      join
      wait_config_sent();
      check_core_config("after both resets in order");
      wait_drained("both resets in order");
      hold_valid = 1'b0;
      check_counters("after both resets in order");
    end
  endtask

  // accesses waiting in the first cycle after each reset
  task automatic test_first_cycle();
    logic [31:0] value;
    $display("%0t accesses in the first cycle after each reset", $time);
    set_config(4'd4, 2'd1, 6'd32, 4'd4);
    send_block(NORMAL, 0);
    wait_drained("before first cycle");
    // register reset with a read of ID waiting
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDRESS_ID;
    #(MIN_RESET);
    reg_rst_n = 1'b1;
    do @(negedge reg_clk); while (!reg_ack);
    if (reg_rdata !== 32'h4B525344) begin
      fail("ID read in the first cycle after register reset");
    end
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b0;
    // register reset with a counter read waiting
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b1;
    reg_addr = ADDRESS_BLOCKS;
    #(MIN_RESET);
    reg_rst_n = 1'b1;
    do @(negedge reg_clk); while (!reg_ack);
    if (reg_rdata !== 32'(model_blocks)) begin
      fail($sformatf("BLOCKS read in the first cycle after register reset: %0d", reg_rdata));
    end
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b0;
    // register reset with a configuration write waiting
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDRESS_CONFIG;
    reg_wdata = {16'h0, 4'd3, 6'd5, 2'd2, 4'd2};
    #(MIN_RESET);
    reg_rst_n = 1'b1;
    do @(negedge reg_clk); while (!reg_ack);
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_expect(ADDRESS_CONFIG, {16'h0, 4'd3, 6'd5, 2'd2, 4'd2}, "CONFIG written in the first cycle");
    wait_config_sent();
    depth_now = 4'd2;
    span_now = 2'd2;
    cap_now = 6'd5;
    limit_now = 4'd3;
    check_core_config("written in the first cycle");
    // core reset with a counter read waiting: held until the core is out of reset
    send_block(NORMAL, 0);
    wait_drained("before core reset read");
    @(negedge reg_clk);
    rst_n = 1'b0;
    forget_streams();
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDRESS_BLOCKS;
    repeat (8) begin
      @(negedge reg_clk);
      if (reg_ack) begin
        fail("counter read completed while the core is in reset");
      end
    end
    rst_n = 1'b1;
    do @(negedge reg_clk); while (!reg_ack);
    if (reg_rdata !== 32'h0) begin
      fail("BLOCKS after core reset not zero");
    end
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b0;
    // core reset with a byte waiting on the input
    hold_valid = 1'b1;
    rst_n = 1'b0;
    forget_streams();
    send_block(NORMAL, 0);
    #(MIN_RESET);
    rst_n = 1'b1;
    wait_drained("byte waiting over core reset");
    hold_valid = 1'b0;
    check_core_config("after byte waiting");
    check_counters("after byte waiting");
  endtask

  // minimum-length resets at every phase of a crossing
  task automatic sweep_resets(input int which, input int access);
    string names [3] = '{"core", "register", "both"};
    string accesses [2] = '{"configuration write", "counter read"};
    $display("%0t %s reset at every phase of a %s", $time, names[which], accesses[access]);
    for (int step = 0; step < 64; step++) begin
      logic [3:0]  depth;
      logic [31:0] value;
      logic [31:0] written;
      realtime     reset_start;
      realtime     reset_end;
      realtime     write_done;
      longint      blocks_before;
      depth = (step % 2 == 0) ? 4'd2 : 4'd3;
      written = {16'h0, 4'd7, 6'd12, 2'd1, depth};
      blocks_before = model_blocks;
      fork
        begin
          if (access == 0) begin
            reg_write(ADDRESS_CONFIG, written);
            write_done = last_ack_time;
          end else begin
            reg_read(ADDRESS_BLOCKS, value);
          end
        end
        begin
          @(posedge reg_clk);
          #(3.7 * step + 0.4);
          reset_start = $realtime;
          if (which != 1) begin
            rst_n = 1'b0;
          end
          if (which != 0) begin
            reg_rst_n = 1'b0;
          end
          #(MIN_RESET);
          rst_n = 1'b1;
          reg_rst_n = 1'b1;
          reset_end = $realtime;
        end
      join
      if (access == 1 && value !== 32'(blocks_before) && value !== 32'h0) begin
        fail($sformatf("step %0d: BLOCKS read %0d around a reset, expected %0d or 0", step, value, blocks_before));
      end
      if (which != 1) begin
        forget_streams();
      end
      wait_config_sent();
      reg_read(ADDRESS_CONFIG, value);
      depth_now = value[3:0];
      span_now = value[5:4];
      cap_now = value[11:6];
      limit_now = value[15:12];
      check_core_config($sformatf("step %0d", step));
      if (access == 0 && which == 0 && value !== written) begin
        fail($sformatf("step %0d: CONFIG %08x lost over core reset", step, value));
      end
      if (access == 0 && which != 0 && write_done < reset_start && value !== DEFAULT_CONFIG) begin
        fail($sformatf("step %0d: CONFIG %08x after register reset", step, value));
      end
      if (access == 0 && which != 0 && write_done > reset_end && value !== written) begin
        fail($sformatf("step %0d: CONFIG %08x written after register reset", step, value));
      end
      // a block through, and the counters
      send_block(step % 3 == 0 ? SHORT : NORMAL, 17);
      wait_drained($sformatf("step %0d", step));
      check_counters($sformatf("step %0d", step));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("stream bench, seed %0d", seed);
    #(MIN_RESET);
    rst_n = 1'b1;
    #13.1;
    reg_rst_n = 1'b1;
    test_registers();
    test_framing();
    test_throughput();
    test_backpressure();
    test_core_reset();
    test_register_reset();
    test_both_resets();
    test_first_cycle();
    for (int which = 0; which < 3; which++) begin
      for (int access = 0; access < 2; access++) begin
        sweep_resets(which, access);
      end
    end
    $display("%0d blocks checked by descriptor", taken_checked);
    if (errors == 0) begin
      $display("PASS stream bench");
    end else begin
      $display("FAIL stream bench, %0d errors", errors);
    end
    $finish;
  end

  // give up on a hung run
  initial begin
    #50ms;
    $display("FAIL stream bench, time-out");
    $finish;
  end

endmodule
