// Register-port reset at the edge of a CONFIG send
//
// A directed bench of the configuration crossing. It sends a CONFIG word with the request at 1,
// and at the reg_clk edge that toggles the request it asserts reg_rst_n. A simulation resolves
// that meeting one way; in silicon the held configuration word can settle to a mixture of the
// old word, the word in transfer and the reset value, and the cleared request can reach the core
// a cycle before register_active falls. The bench gives both outcomes by force: it sets the
// register port's held word to such a mixture, one that fails the field check, and holds
// register_active high for one more clk cycle after the cleared request arrives. It then checks
// at every clk edge that the core holds a word that the register port sent and that passes the
// field check, and that the core ends with the reset value.
//
// The bench then takes the counter read across a core reset. It closes three short blocks, so
// that BLOCKS is 3, and reads BLOCKS with the read request toggling to 1. When the register port
// enters its return state it asserts rst_n 20 ps before the next clk edge, which comes before the
// reg_clk edge that returns the read. In silicon the reset can clear the acknowledge before the
// synchronized request and register_active, which nothing in the reset tree prevents; the bench
// gives that order by force, holding both at 1 until 20 ps after the clk edge. It checks that the
// read returns the value that the core captured, and that a read after the core's reset returns
// 0. It also times counter reads over drifting phases of the two clocks.
//
// Unlike the benches of the sign-off configurations, this one reaches inside dut, by the names of
// the RTL, so it runs on RTL alone (make config-reset-bench).
module config_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h10;
  localparam logic [15:0] CONFIG_RESET = 16'h4818;
  // the words of the case: a word sent before, the old word held by the core, the word in transfer
  localparam logic [15:0] CONFIG_BEFORE = 16'h4413;
  localparam logic [15:0] CONFIG_OLD = 16'h4625;
  localparam logic [15:0] CONFIG_NEW = 16'h5194;
  localparam real REG_PERIOD = 20.0;
  localparam real RESET_MINIMUM = 80.0;
  localparam int REG_TIMEOUT = 2000;
  localparam int STATUS_POLLS = 100;
  localparam int SHORT_BLOCKS = 3;
  localparam int SHORT_BYTES = 10;
  localparam int BLOCK_POLLS = 200;
  localparam logic [1:0] BUS_CHECK = 2'd3;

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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  real clk_period;
  real reg_phase;
  int error_count;
  logic checking;
  logic [15:0] mixture;
  logic [15:0] core_word;
  logic [15:0] sent [5];
  int sent_count;
  logic held_old_or_new;

  function automatic string stamp();
    return $sformatf("[%0.1f ns]", $realtime);
  endfunction

  task automatic finish_run();
    $display("%s config_reset: %0d errors", stamp(), error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20)
      $display("%s ERROR %s", stamp(), message);
  endtask

  // the field check of a CONFIG write
  function automatic logic legal(input logic [15:0] word);
    return !(word[3:0] == 4'd0 || word[3:0] == 4'd6 || word[3:0] == 4'd7 || word[3:0] > 4'd8) &&
           word[5:4] != 2'd0 && word[11:6] <= 6'd32 && word[15:12] != 4'd0;
  endfunction

  // clocks, reg_clk at a phase that +phase_ns sets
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
    reg_clk = 1'b0;
    reg_phase = 3.3;
    void'($value$plusargs("phase_ns=%f", reg_phase));
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = !reg_clk;
    end
  end

  // the core's configuration at every clk edge
  always @(posedge clk) begin
    #0.001;
    core_word = {dut.config_round_limit, dut.config_cap, dut.config_span, dut.config_depth};
    if (checking && rst_n) begin
      logic known;
      known = 1'b0;
      for (int k = 0; k < sent_count; k++)
        if (core_word == sent[k])
          known = 1'b1;
      if (!legal(core_word))
        fail($sformatf("the core holds CONFIG %h, which fails the field check", core_word));
      else if (!known)
        fail($sformatf("the core holds CONFIG %h, which the register port never sent", core_word));
    end
  end

  task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] value);
    int cycles;
    @(negedge reg_clk);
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
    end while (!reg_ack);
    value = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic wait_loaded(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_transfer(1'b0, ADDRESS_STATUS, 32'd0, status);
      polls++;
    end while (status[1] && polls < STATUS_POLLS);
    if (status[1])
      fail($sformatf("%s: STATUS bit 1 still 1 after %0d reads", what, polls));
  endtask

  task automatic write_config(input logic [15:0] word, input logic wait_done);
    logic [31:0] unused;
    sent[sent_count] = word;
    sent_count++;
    reg_transfer(1'b1, ADDRESS_CONFIG, {16'd0, word}, unused);
    if (wait_done) begin
      wait_loaded($sformatf("CONFIG %h", word));
      #(4.0 * clk_period);
      if (core_word != word)
        fail($sformatf("the core holds %h after CONFIG %h was loaded", core_word, word));
    end
  endtask

  // one block of a given length, TLAST on its last byte
  task automatic send_block(input int bytes);
    for (int b = 0; b < bytes; b++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 8'(b + 1);
      s_axis_tlast = (b == bytes - 1);
      while (!s_axis_tready)
        @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // the reg_clk edge, counted from the first that samples reg_req high, after which reg_ack is high
  task automatic timed_read(input logic [7:0] address, input real delay, output int edges,
                            output logic [31:0] value);
    @(negedge reg_clk);
    #(delay);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      #0.001;
    end while (!reg_ack && edges < REG_TIMEOUT);
    if (!reg_ack)
      fail($sformatf("no reg_ack for address %h within %0d cycles", address, REG_TIMEOUT));
    value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  // watchdog
  initial begin
    #(200000.0);
    fail("watchdog: run not finished after 200000 ns");
    finish_run();
  end

  initial begin
    error_count = 0;
    checking = 1'b0;
    held_old_or_new = 1'b0;
    sent[0] = CONFIG_RESET;
    sent_count = 1;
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

    // the mixture: depth 13 (reset's bit 3, old bit 2, old bit 0), span 0, cap 62 and limit 5,
    // each bit that of one of the three words
    mixture = {4'b0101, 6'b111110, 2'b00, 4'b1101};
    for (int b = 0; b < 16; b++)
      if (mixture[b] != CONFIG_OLD[b] && mixture[b] != CONFIG_NEW[b] && mixture[b] != CONFIG_RESET[b])
        fail($sformatf("bench: bit %0d of the mixture is in none of the three words", b));
    if (legal(mixture))
      fail("bench: the mixture passes the field check");

    #0.001;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_MINIMUM + 7.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_loaded("after the power-up reset");
    checking = 1'b1;

    // time the transfer: the reg_clk edge, counted from the edge that acknowledges a CONFIG write,
    // from which a STATUS read returns bit 1 at 0, over writes at drifting phases of the two clocks
    begin
      int first;
      int last;
      first = 1000;
      last = 0;
      for (int w = 0; w < 24; w++) begin
        logic [15:0] word;
        int edges;
        word = (w % 2 == 0) ? CONFIG_BEFORE : CONFIG_RESET;
        sent[sent_count] = word;
        sent_count++;
        @(negedge reg_clk);
        repeat (w % 3) @(negedge reg_clk);
        #(real'(w) * 0.37);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = ADDRESS_CONFIG;
        reg_wdata = {16'd0, word};
        @(posedge reg_clk);
        #0.001;
        if (!reg_ack)
          fail("bench: the CONFIG write was not acknowledged at the first edge");
        reg_req = 1'b0;
        reg_we = 1'b0;
        edges = 0;
        do begin
          @(negedge reg_clk);
          edges++;
        end while ((dut.registers.send_needed || dut.registers.config_busy) && edges < 100);
        if (edges < first)
          first = edges;
        if (edges > last)
          last = edges;
      end
      $display("%s config_reset: STATUS bit 1 reads 0 from reg_clk edge %0d to %0d after the acknowledging edge",
               stamp(), first, last);
    end

    // leave the request at 1, with CONFIG_OLD loaded
    write_config(CONFIG_BEFORE, 1'b1);
    write_config(CONFIG_OLD, 1'b1);
    if (dut.registers.config_request !== 1'b1)
      fail("bench: the configuration request is not 1 before the case");
    $display("%s config_reset: phase %0.3f ns, CONFIG %h held, request at 1", stamp(), reg_phase, CONFIG_OLD);

    // send CONFIG_NEW, and assert the register-port reset at the edge that toggles the request
    fork
      write_config(CONFIG_NEW, 1'b0);
      begin
        @(dut.registers.config_request);
        reg_rst_n = 1'b0;
        force dut.registers.config_word = mixture;
        force dut.register_active = 1'b1;
        $display("%s config_reset: reg_rst_n asserted at the request's edge, held word forced to %h", stamp(),
                 mixture);
        #0.001;
        release dut.registers.config_word;
        if (dut.registers.config_word !== mixture)
          fail("bench: the held word did not keep the forced mixture");
      end
    join

    // the cleared request reaches the core's synchronizer output; register_active falls a cycle later
    begin
      int cycles;
      cycles = 0;
      do begin
        @(posedge clk);
        #0.001;
        cycles++;
      end while (dut.configuration.request_sync !== 1'b0 && cycles < 20);
      if (dut.configuration.request_sync !== 1'b0)
        fail("bench: the cleared request did not reach the core");
      $display("%s config_reset: cleared request seen by the core, register_active held for one more cycle",
               stamp());
      @(posedge clk);
      @(negedge clk);
      release dut.register_active;
    end

    // the core keeps the old word or the word in transfer while the reset lasts
    repeat (4) begin
      @(posedge clk);
      #0.002;
      if (core_word == CONFIG_OLD || core_word == CONFIG_NEW)
        held_old_or_new = 1'b1;
      else
        fail($sformatf("the core holds %h during the register-port reset, not %h or %h", core_word, CONFIG_OLD,
                       CONFIG_NEW));
    end
    #(RESET_MINIMUM);
    reg_rst_n = 1'b1;
    wait_loaded("after the register-port reset");
    #(4.0 * clk_period);
    if (core_word != CONFIG_RESET)
      fail($sformatf("the core holds %h after the reset value was loaded, expected %h", core_word, CONFIG_RESET));
    if (!held_old_or_new)
      fail("the core's word was not checked during the reset");

    // three short blocks, so that BLOCKS is 3
    repeat (SHORT_BLOCKS)
      send_block(SHORT_BYTES);
    begin
      logic [31:0] count;
      int polls;
      polls = 0;
      do begin
        reg_transfer(1'b0, ADDRESS_BLOCKS, 32'd0, count);
        polls++;
      end while (count != SHORT_BLOCKS && polls < BLOCK_POLLS);
      if (count != SHORT_BLOCKS) begin
        fail($sformatf("bench: BLOCKS reads %0d after %0d reads, not %0d", count, polls, SHORT_BLOCKS));
        finish_run();
      end
    end

    // time counter reads over drifting phases of the two clocks
    begin
      int first;
      int last;
      first = 1000;
      last = 0;
      for (int r = 0; r < 24; r++) begin
        int edges;
        logic [31:0] count;
        timed_read(ADDRESS_BLOCKS, real'(r) * 0.83, edges, count);
        if (count != SHORT_BLOCKS)
          fail($sformatf("a read of BLOCKS returned %0d, not %0d", count, SHORT_BLOCKS));
        if (edges < first)
          first = edges;
        if (edges > last)
          last = edges;
      end
      $display("%s config_reset: a counter read raises reg_ack at reg_clk edge %0d to %0d, counted from the first that samples reg_req",
               stamp(), first, last);
    end

    // leave the read request at 0, so that the read of the case toggles it to 1
    if (dut.registers.read_request !== 1'b0) begin
      logic [31:0] count;
      reg_transfer(1'b0, ADDRESS_BLOCKS, 32'd0, count);
    end
    if (dut.registers.read_request !== 1'b0)
      fail("bench: the read request is not 0 before the counter read case");

    // read BLOCKS, and assert rst_n 20 ps before the first clk edge after the register port enters
    // its return state, with the acknowledge cleared before the synchronized request and
    // register_active
    begin
      logic [31:0] value;
      logic [31:0] captured;
      fork
        reg_transfer(1'b0, ADDRESS_BLOCKS, 32'd0, value);
        begin
          wait (dut.registers.bus_state == BUS_CHECK);
          captured = dut.counters.read_holding;
          if (dut.registers.read_request !== 1'b1)
            fail("bench: the read request of the case is not 1");
          if (dut.counters.read_acknowledge !== 1'b1)
            fail("bench: the core has not acknowledged the read of the case");
          @(negedge clk);
          #(clk_period / 2.0 - 0.020);
          force dut.counters.request_sync = 1'b1;
          force dut.register_active = 1'b1;
          rst_n = 1'b0;
          $display("%s config_reset: rst_n asserted 20 ps before a clk edge, the register port returning a read of %0d",
                   stamp(), captured);
          @(posedge clk);
          #0.020;
          release dut.counters.request_sync;
          release dut.register_active;
          @(posedge reg_clk);
          #0.001;
          if (!reg_ack)
            fail("bench: reg_ack is not high after the first reg_clk edge after the assertion");
        end
      join
      if (captured != SHORT_BLOCKS)
        fail($sformatf("bench: the core captured %0d for the read of the case, not %0d", captured, SHORT_BLOCKS));
      if (value != captured)
        fail($sformatf("the counter read returned %08h across the core reset, not the captured %08h", value,
                       captured));
    end
    #(RESET_MINIMUM);
    rst_n = 1'b1;
    wait_loaded("after the core reset");
    begin
      logic [31:0] count;
      reg_transfer(1'b0, ADDRESS_BLOCKS, 32'd0, count);
      if (count != 0)
        fail($sformatf("BLOCKS reads %0d after the core reset, not 0", count));
    end
    finish_run();
  end
endmodule
