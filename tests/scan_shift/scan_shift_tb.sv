// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 16384;

  logic       clock = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  int         cycles;
  int         result_file;
  string      pattern_name;
  string      result_name;

  // one tester clock on both clock pins, shift controls held, resets released
  kourou_rsd dut (
    .clk          (clock),
    .rst_n        (1'b1),
    .s_axis_tdata (8'h00),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast (1'b0),
    .s_axis_tready(),
    .m_axis_tdata (),
    .m_axis_tvalid(),
    .m_axis_tlast (),
    .m_axis_tuser (),
    .m_axis_tready(1'b0),
    .reg_clk      (clock),
    .reg_rst_n    (1'b1),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (8'h00),
    .reg_wdata    (32'h0000_0000),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    // read the patterns
    if (!$value$plusargs("patterns=%s", pattern_name) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("results=%s", result_name)) begin
      $display("SCAN-SHIFT ERROR: +patterns, +cycles and +results are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN-SHIFT ERROR: %0d cycles requested, 1 to %0d supported", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_name, pattern, 0, cycles - 1);
    result_file = $fopen(result_name, "w");
    if (result_file == 0) begin
      $display("SCAN-SHIFT ERROR: cannot write %s", result_name);
      $finish;
    end

    // shift one word a cycle
    // The outputs are strobed 5 ns ahead of the rising edge, as a tester
    // does, so a chain of N flops returns word k at strobe k + N.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #15;
      $fwrite(result_file, "%b\n", scan_out);
      #5 clock = 1'b1;
      #20 clock = 1'b0;
      if (cycle % 500 == 499) $display("scan-shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    $fclose(result_file);
    $display("SCAN-SHIFT DONE: %0d cycles", cycles);
    $finish;
  end

endmodule
