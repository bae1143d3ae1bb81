// Flag queue proof harness

module queue_bound_top (
  input          rst_n,
  input          result_valid,
  input  [263:0] result_lambda,
  input  [263:0] result_omega,
  input  [5:0]   result_degree,
  input  [5:0]   result_length,
  input  [5:0]   result_erasures,
  input          pass_start,
  input          pass_restore,
  input  [1:0]   pass_buffer,
  input  [2:0]   pass_codeword,
  input          pass_flags,
  input  [31:0]  cor_rdata,
  input          late_grant
);

  wire        pass_busy;
  wire        flag_req;
  wire        flag_grant;
  wire        result_take;

  // clock toggling on every step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // The error map grants flag writes ahead of everything else. The bad set-up lets a grant wait.
`ifdef LATE_GRANT
  assign flag_grant = flag_req && !late_grant;
`else
  assign flag_grant = flag_req;
`endif

  chien_forney lanes (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .result_valid   (result_valid),
    .result_take    (result_take),
    .result_lambda  (result_lambda),
    .result_omega   (result_omega),
    .result_degree  (result_degree),
    .result_length  (result_length),
    .result_erasures(result_erasures),
    .pass_start     (pass_start),
    .pass_restore   (pass_restore),
    .pass_buffer    (pass_buffer),
    .pass_codeword  (pass_codeword),
    .pass_flags     (pass_flags),
    .pass_busy      (pass_busy),
    .pass_done      (),
    .pass_roots     (),
    .pass_changed   (),
    .pass_degree    (),
    .pass_length    (),
    .pass_erasures  (),
    .cor_req        (),
    .cor_write      (),
    .cor_buffer     (),
    .cor_addr       (),
    .cor_wdata      (),
    .cor_rdata      (cor_rdata),
    .flag_req       (flag_req),
    .flag_row       (),
    .flag_codeword  (),
    .flag_value     (),
    .flag_grant     (flag_grant),
    .lane_latency   ()
  );

  // start from reset
  initial assume (!rst_n);

  // Inputs from clk flops change only at a rising edge.
  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable({result_valid, result_lambda, result_omega, result_degree, result_length,
                       result_erasures, pass_start, pass_restore, pass_buffer, pass_codeword, pass_flags,
                       cor_rdata, late_grant}));
    end
  end

  // The retry controller starts a pass only on idle lanes, and a correction pass only on a result.
  always @(*) begin
    if (pass_start) begin
      assume (!pass_busy);
    end
    if (pass_start && !pass_restore) begin
      assume (result_valid);
    end
  end

  // reach a full pass with flags
  always @(*) begin
    if (rst_n) begin
      cover (flag_req && flag_grant && pass_flags);
    end
  end

endmodule
