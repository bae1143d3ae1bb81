// Port dump of the four-state bench

module four_state_port_dump;

  string path;

  initial begin
    if (!$value$plusargs("port_dump=%s", path)) path = "ports.vcd";
    $dumpfile(path);
    $dumpvars(0, four_state_tb.dut.clk, four_state_tb.dut.rst_n, four_state_tb.dut.reg_clk,
              four_state_tb.dut.reg_rst_n, four_state_tb.dut.s_axis_tdata, four_state_tb.dut.s_axis_tvalid,
              four_state_tb.dut.s_axis_tlast, four_state_tb.dut.s_axis_tready, four_state_tb.dut.m_axis_tdata,
              four_state_tb.dut.m_axis_tvalid, four_state_tb.dut.m_axis_tlast, four_state_tb.dut.m_axis_tuser,
              four_state_tb.dut.m_axis_tready, four_state_tb.dut.reg_req, four_state_tb.dut.reg_we,
              four_state_tb.dut.reg_addr, four_state_tb.dut.reg_wdata, four_state_tb.dut.reg_ack,
              four_state_tb.dut.reg_rdata, four_state_tb.dut.scan_en, four_state_tb.dut.scan_mode,
              four_state_tb.dut.scan_in, four_state_tb.dut.scan_out);
  end

endmodule
