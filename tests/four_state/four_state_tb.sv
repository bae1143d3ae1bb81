// Four-state bench of the top level

`timescale 1ns / 1ps

module four_state_tb;

  localparam int CHECK_CYCLES = 3000;
  localparam int CASE_WORDS = 65536;
  localparam int ACK_LIMIT = 200;
  localparam int STATUS_POLLS = 100;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h10;

  // every input starts known, both resets released
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [7:0]  s_axis_tdata = 8'h00;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [7:0]  m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0000_0000;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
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

  // clocks
  // The core clock alternates 4.348 ns and 4.347 ns phases, so its period is exactly 8.695 ns on
  // the 1 ps grid. The register clock starts 3 ns late to keep its edges off the core edges.
  initial begin
    forever begin
      #4.348 clk = 1'b1;
      #4.347 clk = 1'b0;
    end
  end

  initial begin
    #3.0;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // bench state
  logic [31:0] case_words [0:CASE_WORDS-1];
  int          block_start = -1;
  int          in_count = 0;
  int          out_count = 0;
  int          out_first = 0;
  logic [31:0] block_config;

  logic        checking = 1'b0;
  logic        released = 1'b0;
  int          cycle = 0;
  int          samples = 0;
  int          unknowns = 0;
  string       first_unknown = "";
  string       problem = "";

  // In a netlist scan_out is the last flop of each chain, and a chain may end on a datapath flop
  // that has no reset. +scan_chains counts its unknown samples apart and leaves them unjudged.
  logic        scan_chains = 1'b0;
  int          scan_unknowns = 0;
  logic [7:0]  scan_unknown_bits = 8'h00;
  realtime     scan_last_unknown = 0.0;

  int          beats_in = 0;
  int          beats_out = 0;
  int          mismatches = 0;
  logic        block_sent = 1'b0;
  logic        block_received = 1'b0;
  logic        counter_read = 1'b0;

  // record a problem, keeping the first
  task automatic note_problem(input string what);
    if (problem == "") begin
      problem = what;
    end
    $display("%0.3f ns: %s", $realtime, what);
  endtask

  // record an unknown output, printing the first few
  task automatic note_unknown(input string what);
    unknowns++;
    if (first_unknown == "") begin
      first_unknown = $sformatf("%s at %0.3f ns", what, $realtime);
    end
    if (unknowns <= 10) begin
      $display("%0.3f ns: %s", $realtime, what);
    end
  endtask

  // check scan_out, apart in a netlist
  task automatic check_scan_out();
    if (!$isunknown(scan_out)) begin
      return;
    end
    if (!scan_chains) begin
      note_unknown($sformatf("scan_out is %b", scan_out));
      return;
    end
    scan_unknowns++;
    scan_last_unknown = $realtime;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if ($isunknown(scan_out[bit_index])) scan_unknown_bits[bit_index] = 1'b1;
    end
  endtask

  // count core cycles after the release
  always @(posedge clk) begin
    if (released) begin
      cycle <= cycle + 1;
    end
  end

  // check the core outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(s_axis_tready)) note_unknown($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) note_unknown($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) note_unknown($sformatf("m_axis_tlast is %b", m_axis_tlast));
      if ($isunknown(m_axis_tuser)) note_unknown($sformatf("m_axis_tuser is %b", m_axis_tuser));
      check_scan_out();
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        note_unknown($sformatf("m_axis_tdata is %b while m_axis_tvalid is high", m_axis_tdata));
      end
    end
  end

  // check the register outputs in the middle of every reg_clk cycle
  always @(negedge reg_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(reg_ack)) note_unknown($sformatf("reg_ack is %b", reg_ack));
      check_scan_out();
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        note_unknown($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
      end
    end
  end

  // hold off the output one cycle in seven
  always @(posedge clk) begin
    m_axis_tready <= (cycle % 7 != 6);
  end

  // take the output block and compare it with the case file
  always @(posedge clk) begin
    if (released && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (beats_out < out_count) begin
        logic [31:0] expected;
        expected = case_words[out_first + beats_out];
        if (m_axis_tdata !== expected[7:0] || m_axis_tlast !== expected[8]) begin
          mismatches++;
        end
      end
      beats_out++;
      if (m_axis_tlast === 1'b1 && !block_received) begin
        block_received = 1'b1;
        $display("%0.3f ns: output block of %0d bytes received, TUSER %h, %0d differ from the case file",
                 $realtime, beats_out, m_axis_tuser, mismatches);
      end
    end
  end

  // one register transfer, held until acknowledged
  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    waited = 0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    reg_addr <= 8'h00;
    reg_wdata <= 32'h0000_0000;
    if (reg_ack !== 1'b1) begin
      note_problem($sformatf("no reg_ack within %0d reg_clk cycles for address %h", ACK_LIMIT, address));
    end
  endtask

  // send the block, holding each byte until it is taken
  task automatic send_block();
    for (int beat = 0; beat < in_count; beat++) begin
      logic [31:0] word;
      word = case_words[block_start + 2 + beat];
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= word[7:0];
      s_axis_tlast <= word[8];
      do begin
        @(posedge clk);
      end while (s_axis_tready !== 1'b1 && cycle < CHECK_CYCLES);
      if (s_axis_tready !== 1'b1) begin
        note_problem($sformatf("input byte %0d not taken in the window", beat));
        break;
      end
      beats_in++;
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= 8'h00;
    s_axis_tlast <= 1'b0;
    if (beats_in == in_count) begin
      block_sent = 1'b1;
      $display("%0.3f ns: input block of %0d bytes sent", $realtime, beats_in);
    end
  endtask

  // configure, send the block and read a counter
  task automatic traffic();
    logic [31:0] read_data;
    int polls;

    register_access(1'b1, ADDRESS_CONFIG, block_config, read_data);
    $display("%0.3f ns: CONFIG written with %h", $realtime, block_config);

    polls = 0;
    do begin
      register_access(1'b0, ADDRESS_STATUS, 32'h0, read_data);
      polls++;
    end while (read_data[1] !== 1'b0 && polls < STATUS_POLLS);
    if (read_data[1] !== 1'b0) begin
      note_problem($sformatf("STATUS bit 1 still set after %0d reads", polls));
    end else begin
      $display("%0.3f ns: STATUS reads %h, configuration loaded", $realtime, read_data);
    end

    @(posedge clk);
    send_block();

    wait (block_received || cycle >= CHECK_CYCLES);
    if (block_received) begin
      register_access(1'b0, ADDRESS_BLOCKS, 32'h0, read_data);
      counter_read = (reg_ack === 1'b1);
      $display("%0.3f ns: BLOCKS reads %0d", $realtime, read_data);
    end
  endtask

  // read the case file and find its first depth-2 block
  task automatic load_case();
    string path;
    string line;
    int file;
    int count;
    logic [31:0] value;
    int blocks;
    int index;

    if (!$value$plusargs("case=%s", path)) begin
      path = "tests/cases/smoke.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      note_problem($sformatf("cannot open %s", path));
      return;
    end

    // skip the comment line, keep every hex word
    count = 0;
    while (count < CASE_WORDS && $fgets(line, file) != 0) begin
      if ($sscanf(line, "%h", value) == 1) begin
        case_words[count] = value;
        count++;
      end
    end
    $fclose(file);

    blocks = (count > 0) ? int'(case_words[0]) : 0;
    index = 1;
    for (int block = 0; block < blocks && block_start < 0; block++) begin
      int n_in;
      int n_out;
      if (index + 2 >= count) break;
      n_in = case_words[index + 1];
      if (index + 2 + n_in >= count) break;
      n_out = case_words[index + 2 + n_in];
      if (index + 3 + n_in + n_out > count) break;
      if (case_words[index][3:0] == 4'd2) begin
        block_start = index;
        block_config = case_words[index];
        in_count = n_in;
        out_count = n_out;
        out_first = index + 3 + n_in;
      end
      index += 3 + n_in + n_out + 7;
    end
    if (block_start < 0) begin
      note_problem($sformatf("no complete depth-2 block in %s (%0d words)", path, count));
    end else begin
      $display("case %s: depth-2 block at word %0d, CONFIG %h, %0d bytes in, %0d out",
               path, block_start, block_config, in_count, out_count);
    end
  endtask

  initial begin
    scan_chains = $test$plusargs("scan_chains");
    load_case();
    if (problem != "") begin
      $display("FOUR-STATE FAIL: %s", problem);
      $fatal(1, "four-state check failed");
    end

    // assert both resets, then check once each clock has seen two edges in reset
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("%0.3f ns: resets asserted", $realtime);
    repeat (2) @(posedge reg_clk);
    repeat (2) @(posedge clk);
    checking = 1'b1;
    $display("%0.3f ns: checking outputs", $realtime);

    // release both resets between clock edges
    #60.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
    $display("%0.3f ns: resets released after %0.3f ns", $realtime, $realtime - 1.0);

    if (block_start >= 0) begin
      fork
        traffic();
      join_none
    end

    // check for the whole window
    wait (cycle >= CHECK_CYCLES);
    @(negedge clk);
    @(negedge reg_clk);
    checking = 1'b0;
    $display("%0.3f ns: %0d clk cycles after the release, %0d output samples, %0d unknown",
             $realtime, cycle, samples, unknowns);
    if (scan_chains) begin
      $display("scan_out not judged: unknown in %0d samples, bits %b, the last at %0.3f ns",
               scan_unknowns, scan_unknown_bits, scan_last_unknown);
    end

    // judge the run
    if (unknowns > 0) begin
      problem = $sformatf("%s (%0d unknown samples)", first_unknown, unknowns);
    end else if (problem == "" && !block_sent) begin
      problem = "the block was not sent in the window";
    end else if (problem == "" && !block_received) begin
      problem = "the block did not leave in the window";
    end else if (problem == "" && !counter_read) begin
      problem = "the counter read was not acknowledged";
    end
    if (problem != "") begin
      $display("FOUR-STATE FAIL: %s", problem);
      $fatal(1, "four-state check failed");
    end
    $display("FOUR-STATE PASS");
    $finish(0);
  end

endmodule
