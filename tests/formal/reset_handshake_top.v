// Register reset proof harness

module reset_handshake_top (
  input         clk,
  input         reg_clk,
  input         rst_n,
  input         reg_rst_n,
  input         scan_mode,
  input         reg_req,
  input         reg_we,
  input  [7:0]  reg_addr,
  input  [31:0] reg_wdata,
  input         read_acknowledge,
  input  [31:0] read_holding
);

  wire core_rst_n;
  wire register_rst_n;
  wire register_reset_first;
  wire active_first;
  wire register_active;
  wire core_active;
  wire config_send;
  wire config_request;
  wire config_acknowledge;
  wire acknowledge_first;
  wire acknowledge_second;
  wire request_first;
  wire request_sync;

  reset_handshake_probe probe (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .scan_mode           (scan_mode),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .read_acknowledge    (read_acknowledge),
    .read_holding        (read_holding),
    .core_rst_n          (core_rst_n),
    .register_rst_n      (register_rst_n),
    .register_reset_first(register_reset_first),
    .active_first        (active_first),
    .register_active     (register_active),
    .core_active         (core_active),
    .config_send         (config_send),
    .config_request      (config_request),
    .config_acknowledge  (config_acknowledge),
    .acknowledge_first   (acknowledge_first),
    .acknowledge_second  (acknowledge_second),
    .request_first       (request_first),
    .request_sync        (request_sync)
  );

  // rising edges in this step, as the flops see them
  reg clk_past = 1'b0;
  reg reg_clk_past = 1'b0;
  reg reg_rst_n_past = 1'b1;
  reg register_rst_n_past = 1'b1;

  always @($global_clock) begin
    clk_past <= clk;
    reg_clk_past <= reg_clk;
    reg_rst_n_past <= reg_rst_n;
    register_rst_n_past <= register_rst_n;
  end

  wire clk_rise = clk && !clk_past;
  wire reg_clk_rise = reg_clk && !reg_clk_past;

  // count clk edges since the last reg_clk edge, reg_clk edges that sample reg_rst_n low, and
  // reg_clk edges that sample the synchronized reset low
  reg [1:0] clk_rises = 2'd2;
  reg [2:0] reset_edges = 3'd0;
  reg [2:0] low_edges = 3'd0;

  always @($global_clock) begin
    if (reg_clk_rise) begin
      clk_rises <= 2'd0;
    end else if (clk_rise && clk_rises != 2'd3) begin
      clk_rises <= clk_rises + 2'd1;
    end
    if (register_rst_n) begin
      reset_edges <= 3'd0;
      low_edges <= 3'd0;
    end else if (reg_clk_rise) begin
      if (!reg_rst_n_past && reset_edges != 3'd7) begin
        reset_edges <= reset_edges + 3'd1;
      end
      if (!register_rst_n_past && low_edges != 3'd7) begin
        low_edges <= low_edges + 3'd1;
      end
    end
  end

  // The clocks run at 8.695 ns (7.692 ns in the 130 MHz grade) and 20 ns, so two clk edges fall
  // strictly between any two reg_clk edges. The register reset lasts at least 80 ns, which spans
  // three reg_clk edges; the bad set-up allows one. Functional mode holds scan_mode at 0, and the
  // core reset and every other input are free.
`ifdef SHORT_RESET
  localparam [2:0] MINIMUM_EDGES = 3'd1;
`else
  localparam [2:0] MINIMUM_EDGES = 3'd3;
`endif

  // Start with the register port out of reset and each copy equal to the flop it copies, since the
  // two designs differ only once a register reset acts.
  initial begin
    assume (reg_rst_n && register_rst_n && register_reset_first);
    assume (free_first == acknowledge_first && free_second == acknowledge_second);
    assume (free_request == config_request);
    assume (free_request_first == request_first && free_request_sync == request_sync);
  end

  always @(*) begin
    assume (!scan_mode);
    if (reg_clk_rise) begin
      assume (clk_rises >= 2'd2);
    end
    if (reg_rst_n && !reg_rst_n_past) begin
      assume (reset_edges >= MINIMUM_EDGES);
    end
  end

  // Survivor 8: the acknowledge synchronizer of the register port without its reset
  reg free_first;
  reg free_second;

  always @(posedge reg_clk) begin
    free_first <= config_acknowledge;
    free_second <= free_first;
  end

  // Survivor 102: the CONFIG request without its reset, and the core's synchronizer that samples it.
  // The request keeps its next-state logic, which clears it while core_active is 0.
  reg free_request;
  reg free_request_first;
  reg free_request_sync;

  always @(posedge reg_clk) begin
    if (!core_active) begin
      free_request <= 1'b0;
    end else if (config_send) begin
      free_request <= !free_request;
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_request_first <= 1'b0;
      free_request_sync <= 1'b0;
    end else begin
      free_request_first <= free_request;
      free_request_sync <= free_request_first;
    end
  end

  // note a difference that a register reset leaves in either copy
  reg acknowledge_differed = 1'b0;
  reg request_differed = 1'b0;

  always @($global_clock) begin
    if (register_rst_n && !register_rst_n_past) begin
      acknowledge_differed <= 1'b0;
      request_differed <= 1'b0;
    end else if (!register_rst_n) begin
      if (free_first != acknowledge_first || free_second != acknowledge_second) begin
        acknowledge_differed <= 1'b1;
      end
      if (free_request != config_request || free_request_sync != request_sync) begin
        request_differed <= 1'b1;
      end
    end
  end

  // Outside the register reset each copy holds what the register port and the configuration
  // receiver hold, wherever they read it: the request and the acknowledge synchronizer in reg_clk,
  // and the core's request synchronizer while register_active lets the core load or acknowledge.
  // Inside it, core_active is 0, so neither copy reaches the send condition or a register.
  always @(*) begin
    if (register_rst_n) begin
      assert (free_first == acknowledge_first && free_second == acknowledge_second);
      assert (free_request == config_request);
    end else begin
      assert (!core_active && !config_send);
    end
    if (register_active) begin
      assert (free_request_sync == request_sync);
    end
    cover (register_rst_n && !register_rst_n_past && acknowledge_differed);
    cover (register_rst_n && !register_rst_n_past && request_differed);
  end

  // Induction needs these auxiliary assertions, which are proved along with the copies. In the synchronized
  // reset the core sees the register port in reset after two clk edges and clears its acknowledge
  // one edge later, and both copies clear in reg_clk edges after that.
  always @(*) begin
    assert (low_edges >= reset_edges);
    if (active_first) begin
      assert (free_request_first == request_first);
    end
    if (register_rst_n) begin
      assert (register_reset_first);
      assert (free_request_first == request_first && free_request_sync == request_sync);
    end else begin
      if (low_edges >= 3'd1 && clk_rises >= 2'd1 || low_edges >= 3'd2) begin
        assert (!active_first && !free_request_first && !request_first);
      end
      if (low_edges >= 3'd1 && clk_rises >= 2'd2 || low_edges >= 3'd2) begin
        assert (!register_active && !free_request_sync && !request_sync);
      end
      if (low_edges >= 3'd2 && clk_rises >= 2'd1 || low_edges >= 3'd3) begin
        assert (!config_acknowledge);
      end
      if (low_edges >= 3'd3) begin
        assert (!free_first);
      end
      if (low_edges >= 3'd4) begin
        assert (!free_second);
      end
      if (low_edges >= 3'd1) begin
        assert (!free_request && !config_request);
      end
      if (reg_rst_n) begin
        assert (reset_edges >= MINIMUM_EDGES);
      end
    end
  end

endmodule
