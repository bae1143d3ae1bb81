// Kourou-RSD decoder top level

module kourou_rsd #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [7:0]  m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,
  input  logic        m_axis_tready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic register_rst_n;
  logic register_active;

  // configuration
  logic        config_request;
  logic [15:0] config_word;
  logic        config_acknowledge;
  logic [3:0]  config_depth;
  logic [1:0]  config_span;
  logic [5:0]  config_cap;
  logic [3:0]  config_round_limit;
  logic        config_loaded;

  // core state reads
  logic        read_request;
  logic [2:0]  read_select;
  logic        read_acknowledge;
  logic [31:0] read_holding;

  // writer to buffers
  logic        write_available;
  logic        next_write_available;
  logic        write_request;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic        close_valid;
  logic [3:0]  close_depth;
  logic        close_short;
  logic [7:0]  close_end_position;
  logic [2:0]  close_end_codeword;
  logic        length_error;

  // buffers to reader
  logic        read_available;
  logic [3:0]  read_depth;
  logic        read_short;
  logic [7:0]  read_end_position;
  logic [2:0]  read_end_codeword;
  logic        buffer_read_request;
  logic [8:0]  buffer_read_address;
  logic        read_advance;
  logic [31:0] buffer_read_data;
  logic        read_release;
  logic [7:0]  output_flags;

  // blocks
  logic        block_valid;
  logic        block_ready;
  logic [1:0]  block_buffer;
  logic [3:0]  block_depth;
  logic [1:0]  block_span;
  logic [5:0]  block_cap;
  logic [3:0]  block_round_limit;
  logic        block_short;
  logic        done_valid;
  logic [1:0]  done_buffer;
  logic [7:0]  done_flags;
  logic [3:0]  done_failed;
  logic [3:0]  done_corrected_codewords;
  logic [11:0] done_corrected_symbols;
  logic [7:0]  done_retries;

  // frame buffer ports of the decode side
  logic        syn_req;
  logic [1:0]  syn_buffer;
  logic [8:0]  syn_addr;
  logic        syn_grant;
  logic [31:0] syn_rdata;
  logic        cor_req;
  logic        cor_write;
  logic [1:0]  cor_buffer;
  logic [8:0]  cor_addr;
  logic [31:0] cor_wdata;
  logic [31:0] cor_rdata;

  // solver
  logic          solver_ready;
  logic          solver_load_valid;
  logic [1:0]    solver_load_index;
  logic [63:0]   solver_load_data;
  logic          solver_erasure_valid;
  logic [7:0]    solver_erasure_position;
  logic          solver_start;
  logic          result_valid;
  logic          result_take;
  logic [263:0]  result_lambda;
  logic [263:0]  result_omega;
  logic [5:0]    result_degree;
  logic [5:0]    result_length;
  logic [5:0]    result_erasures;

  // lanes
  logic              pass_start;
  logic              pass_restore;
  logic [1:0]        pass_buffer;
  logic [2:0]        pass_codeword;
  logic              pass_flags;
  logic              pass_busy;
  logic              pass_done;
  logic [5:0]        pass_roots;
  logic [5:0]        pass_changed;
  logic [5:0]        pass_degree;
  logic [5:0]        pass_length;
  logic [5:0]        pass_erasures;
  logic              flag_req;
  logic [7:0]        flag_row;
  logic [2:0]        flag_codeword;
  logic              flag_value;
  logic              flag_grant;
  logic [8*LANES-1:0] lane_latency;

  // tie off the scan outputs until the chains are stitched
  assign scan_out = 8'h00;

  // synchronize each reset in its own domain
  reset_sync core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync register_reset (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(register_rst_n)
  );

  // see the register port reset from the core
  sync_bit #(.RESET_VALUE(1'b0)) register_reset_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (register_rst_n),
    .q    (register_active)
  );

  register_port registers (
    .reg_clk           (reg_clk),
    .reg_rst_n         (register_rst_n),
    .core_rst_n        (core_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .config_request    (config_request),
    .config_word       (config_word),
    .config_acknowledge(config_acknowledge),
    .read_request      (read_request),
    .read_select       (read_select),
    .read_acknowledge  (read_acknowledge),
    .read_holding      (read_holding)
  );

  config_receiver configuration (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .register_active   (register_active),
    .config_request    (config_request),
    .config_word       (config_word),
    .config_acknowledge(config_acknowledge),
    .config_depth      (config_depth),
    .config_span       (config_span),
    .config_cap        (config_cap),
    .config_round_limit(config_round_limit),
    .config_loaded     (config_loaded)
  );

  counter_bank #(.LANES(LANES)) counters (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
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

  input_writer writer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .config_loaded       (config_loaded),
    .config_depth        (config_depth),
    .write_available     (write_available),
    .next_write_available(next_write_available),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_mask          (write_mask),
    .close_valid         (close_valid),
    .close_depth         (close_depth),
    .close_short         (close_short),
    .close_end_position  (close_end_position),
    .close_end_codeword  (close_end_codeword),
    .length_error        (length_error)
  );

  buffer_manager buffers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .config_span         (config_span),
    .config_cap          (config_cap),
    .config_round_limit  (config_round_limit),
    .write_available     (write_available),
    .next_write_available(next_write_available),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_mask          (write_mask),
    .close_valid         (close_valid),
    .close_depth         (close_depth),
    .close_short         (close_short),
    .close_end_position  (close_end_position),
    .close_end_codeword  (close_end_codeword),
    .read_available      (read_available),
    .read_depth          (read_depth),
    .read_short          (read_short),
    .read_end_position   (read_end_position),
    .read_end_codeword   (read_end_codeword),
    .read_request        (buffer_read_request),
    .read_address        (buffer_read_address),
    .read_advance        (read_advance),
    .read_data           (buffer_read_data),
    .read_release        (read_release),
    .output_flags        (output_flags),
    .block_valid         (block_valid),
    .block_ready         (block_ready),
    .block_buffer        (block_buffer),
    .block_depth         (block_depth),
    .block_span          (block_span),
    .block_cap           (block_cap),
    .block_round_limit   (block_round_limit),
    .block_short         (block_short),
    .done_valid          (done_valid),
    .done_buffer         (done_buffer),
    .done_flags          (done_flags),
    .syn_req             (syn_req),
    .syn_buffer          (syn_buffer),
    .syn_addr            (syn_addr),
    .syn_grant           (syn_grant),
    .syn_rdata           (syn_rdata),
    .cor_req             (cor_req),
    .cor_write           (cor_write),
    .cor_buffer          (cor_buffer),
    .cor_addr            (cor_addr),
    .cor_wdata           (cor_wdata),
    .cor_rdata           (cor_rdata)
  );

  output_reader reader (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .read_available   (read_available),
    .read_depth       (read_depth),
    .read_short       (read_short),
    .read_end_position(read_end_position),
    .read_end_codeword(read_end_codeword),
    .read_request     (buffer_read_request),
    .read_address     (buffer_read_address),
    .read_advance     (read_advance),
    .read_data        (buffer_read_data),
    .read_release     (read_release),
    .output_flags     (output_flags),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (m_axis_tready)
  );

  decode_control #(.LANES(LANES)) control (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .block_valid             (block_valid),
    .block_ready             (block_ready),
    .block_buffer            (block_buffer),
    .block_depth             (block_depth),
    .block_span              (block_span),
    .block_cap               (block_cap),
    .block_round_limit       (block_round_limit),
    .block_short             (block_short),
    .done_valid              (done_valid),
    .done_buffer             (done_buffer),
    .done_flags              (done_flags),
    .done_failed             (done_failed),
    .done_corrected_codewords(done_corrected_codewords),
    .done_corrected_symbols  (done_corrected_symbols),
    .done_retries            (done_retries),
    .syn_req                 (syn_req),
    .syn_buffer              (syn_buffer),
    .syn_addr                (syn_addr),
    .syn_grant               (syn_grant),
    .syn_rdata               (syn_rdata),
    .solver_ready            (solver_ready),
    .solver_load_valid       (solver_load_valid),
    .solver_load_index       (solver_load_index),
    .solver_load_data        (solver_load_data),
    .solver_erasure_valid    (solver_erasure_valid),
    .solver_erasure_position (solver_erasure_position),
    .solver_start            (solver_start),
    .solver_result_valid     (result_valid),
    .solver_result_length    (result_length),
    .pass_start              (pass_start),
    .pass_restore            (pass_restore),
    .pass_buffer             (pass_buffer),
    .pass_codeword           (pass_codeword),
    .pass_flags              (pass_flags),
    .pass_busy               (pass_busy),
    .pass_done               (pass_done),
    .pass_roots              (pass_roots),
    .pass_changed            (pass_changed),
    .pass_degree             (pass_degree),
    .pass_length             (pass_length),
    .pass_erasures           (pass_erasures),
    .flag_req                (flag_req),
    .flag_row                (flag_row),
    .flag_codeword           (flag_codeword),
    .flag_value              (flag_value),
    .flag_grant              (flag_grant)
  );

  key_equation_solver solver (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ready           (solver_ready),
    .load_valid      (solver_load_valid),
    .load_index      (solver_load_index),
    .load_data       (solver_load_data),
    .erasure_valid   (solver_erasure_valid),
    .erasure_position(solver_erasure_position),
    .start           (solver_start),
    .result_valid    (result_valid),
    .result_take     (result_take),
    .result_lambda   (result_lambda),
    .result_omega    (result_omega),
    .result_degree   (result_degree),
    .result_length   (result_length),
    .result_erasures (result_erasures)
  );

  chien_forney #(.LANES(LANES)) lanes (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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
    .pass_done      (pass_done),
    .pass_roots     (pass_roots),
    .pass_changed   (pass_changed),
    .pass_degree    (pass_degree),
    .pass_length    (pass_length),
    .pass_erasures  (pass_erasures),
    .cor_req        (cor_req),
    .cor_write      (cor_write),
    .cor_buffer     (cor_buffer),
    .cor_addr       (cor_addr),
    .cor_wdata      (cor_wdata),
    .cor_rdata      (cor_rdata),
    .flag_req       (flag_req),
    .flag_row       (flag_row),
    .flag_codeword  (flag_codeword),
    .flag_value     (flag_value),
    .flag_grant     (flag_grant),
    .lane_latency   (lane_latency)
  );

endmodule
