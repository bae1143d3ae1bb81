// Decode control

module decode_control #(parameter int LANES = 4) (
  input  logic          clk,
  input  logic          rst_n,
  // blocks
  input  logic          block_valid,
  output logic          block_ready,
  input  logic [1:0]    block_buffer,
  input  logic [3:0]    block_depth,
  input  logic [1:0]    block_span,
  input  logic [5:0]    block_cap,
  input  logic [3:0]    block_round_limit,
  input  logic          block_short,
  output logic          done_valid,
  output logic [1:0]    done_buffer,
  output logic [7:0]    done_flags,
  output logic [3:0]    done_failed,
  output logic [3:0]    done_corrected_codewords,
  output logic [11:0]   done_corrected_symbols,
  output logic [7:0]    done_retries,
  // syndrome reads
  output logic          syn_req,
  output logic [1:0]    syn_buffer,
  output logic [8:0]    syn_addr,
  input  logic          syn_grant,
  input  logic [31:0]   syn_rdata,
  // solver
  input  logic          solver_ready,
  output logic          solver_load_valid,
  output logic [1:0]    solver_load_index,
  output logic [63:0]   solver_load_data,
  output logic          solver_erasure_valid,
  output logic [7:0]    solver_erasure_position,
  output logic          solver_start,
  input  logic          solver_result_valid,
  input  logic [5:0]    solver_result_length,
  // lanes
  output logic          pass_start,
  output logic          pass_restore,
  output logic [1:0]    pass_buffer,
  output logic [2:0]    pass_codeword,
  output logic          pass_flags,
  input  logic          pass_busy,
  input  logic          pass_done,
  input  logic [5:0]    pass_roots,
  input  logic [5:0]    pass_changed,
  input  logic [5:0]    pass_degree,
  input  logic [5:0]    pass_length,
  input  logic [5:0]    pass_erasures,
  input  logic          flag_req,
  input  logic [7:0]    flag_row,
  input  logic [2:0]    flag_codeword,
  input  logic          flag_value,
  output logic          flag_grant
);

  // syndrome unit and store
  logic        syndrome_start;
  logic        syndrome_half;
  logic        syndrome_busy;
  logic [3:0]  syndrome_codewords;
  logic        store_write;
  logic [5:0]  store_write_row;
  logic [63:0] store_write_data;
  logic        store_read;
  logic [5:0]  store_read_row;
  logic        store_grant;
  logic [63:0] store_read_data;

  // solver jobs
  logic        job_valid;
  logic [2:0]  job_codeword;
  logic        job_half;
  logic [5:0]  job_erasures;
  logic        job_taken;
  logic        job_done;
  logic [2:0]  solver_codeword;

  // scan and map
  logic        scan_start;
  logic [2:0]  scan_codeword;
  logic [39:0] scan_window;
  logic [5:0]  scan_cap;
  logic        scan_idle;
  logic        scan_done;
  logic        scan_changed;
  logic [5:0]  scan_count;
  logic        scan_release;
  logic [4:0]  list_index;
  logic [7:0]  list_position;
  logic        map_req;
  logic        map_write;
  logic [7:0]  map_row;
  logic [2:0]  map_codeword;
  logic        map_value;
  logic        map_grant;
  logic [15:0] map_rdata;
  logic        sweep_start;
  logic        sweep_busy;

  retry_controller u_retry_controller (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .block_valid              (block_valid),
    .block_ready              (block_ready),
    .block_buffer             (block_buffer),
    .block_depth              (block_depth),
    .block_span               (block_span),
    .block_cap                (block_cap),
    .block_round_limit        (block_round_limit),
    .block_short              (block_short),
    .done_valid               (done_valid),
    .done_buffer              (done_buffer),
    .done_flags               (done_flags),
    .done_failed              (done_failed),
    .done_corrected_codewords (done_corrected_codewords),
    .done_corrected_symbols   (done_corrected_symbols),
    .done_retries             (done_retries),
    .syndrome_start           (syndrome_start),
    .syndrome_half            (syndrome_half),
    .syndrome_busy            (syndrome_busy),
    .syndrome_codewords       (syndrome_codewords),
    .job_valid                (job_valid),
    .job_codeword             (job_codeword),
    .job_half                 (job_half),
    .job_erasures             (job_erasures),
    .job_taken                (job_taken),
    .job_done                 (job_done),
    .solver_codeword          (solver_codeword),
    .solver_result_valid      (solver_result_valid),
    .scan_start               (scan_start),
    .scan_codeword            (scan_codeword),
    .scan_window              (scan_window),
    .scan_cap                 (scan_cap),
    .scan_idle                (scan_idle),
    .scan_done                (scan_done),
    .scan_changed             (scan_changed),
    .scan_count               (scan_count),
    .scan_release             (scan_release),
    .sweep_start              (sweep_start),
    .sweep_busy               (sweep_busy),
    .pass_start               (pass_start),
    .pass_restore             (pass_restore),
    .pass_buffer              (pass_buffer),
    .pass_codeword            (pass_codeword),
    .pass_flags               (pass_flags),
    .pass_busy                (pass_busy),
    .pass_done                (pass_done),
    .pass_roots               (pass_roots),
    .pass_changed             (pass_changed),
    .pass_degree              (pass_degree),
    .pass_length              (pass_length),
    .pass_erasures            (pass_erasures)
  );

  syndrome_unit u_syndrome_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (syndrome_start),
    .start_buffer    (block_buffer),
    .start_depth     (block_depth),
    .start_half      (syndrome_half),
    .busy            (syndrome_busy),
    .codewords_ready (syndrome_codewords),
    .syn_req         (syn_req),
    .syn_buffer      (syn_buffer),
    .syn_addr        (syn_addr),
    .syn_grant       (syn_grant),
    .syn_rdata       (syn_rdata),
    .store_write     (store_write),
    .store_row       (store_write_row),
    .store_data      (store_write_data)
  );

  syndrome_store u_syndrome_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_request (store_write),
    .write_row     (store_write_row),
    .write_data    (store_write_data),
    .read_request  (store_read),
    .read_row      (store_read_row),
    .read_grant    (store_grant),
    .read_data     (store_read_data)
  );

  solver_feeder u_solver_feeder (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .job_valid               (job_valid),
    .job_codeword            (job_codeword),
    .job_half                (job_half),
    .job_erasures            (job_erasures),
    .job_taken               (job_taken),
    .job_done                (job_done),
    .solver_codeword         (solver_codeword),
    .store_read              (store_read),
    .store_row               (store_read_row),
    .store_grant             (store_grant),
    .store_rdata             (store_read_data),
    .list_index              (list_index),
    .list_position           (list_position),
    .solver_ready            (solver_ready),
    .solver_load_valid       (solver_load_valid),
    .solver_load_index       (solver_load_index),
    .solver_load_data        (solver_load_data),
    .solver_erasure_valid    (solver_erasure_valid),
    .solver_erasure_position (solver_erasure_position),
    .solver_start            (solver_start)
  );

  erasure_scan u_erasure_scan (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (scan_start),
    .start_codeword (scan_codeword),
    .start_window   (scan_window),
    .start_cap      (scan_cap),
    .idle           (scan_idle),
    .done           (scan_done),
    .changed        (scan_changed),
    .count          (scan_count),
    .release_list   (scan_release),
    .list_index     (list_index),
    .list_position  (list_position),
    .map_req        (map_req),
    .map_write      (map_write),
    .map_row        (map_row),
    .map_codeword   (map_codeword),
    .map_value      (map_value),
    .map_grant      (map_grant),
    .map_rdata      (map_rdata)
  );

  error_map u_error_map (
    .clk           (clk),
    .rst_n         (rst_n),
    .flag_req      (flag_req),
    .flag_row      (flag_row),
    .flag_codeword (flag_codeword),
    .flag_value    (flag_value),
    .flag_grant    (flag_grant),
    .scan_req      (map_req),
    .scan_write    (map_write),
    .scan_row      (map_row),
    .scan_codeword (map_codeword),
    .scan_value    (map_value),
    .scan_grant    (map_grant),
    .scan_rdata    (map_rdata),
    .sweep_start   (sweep_start),
    .sweep_busy    (sweep_busy)
  );

endmodule
