// Reset and configuration logic of the top, with probes

// The resets, the register port and the configuration receiver, wired as in kourou_rsd. The counter
// bank is left out, so its read acknowledge and holding register are free inputs.
module reset_handshake_probe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        read_acknowledge,
  input  logic [31:0] read_holding,
  output logic        core_rst_n,
  output logic        register_rst_n,
  output logic        register_reset_first,
  output logic        active_first,
  output logic        register_active,
  output logic        core_active,
  output logic        config_send,
  output logic        config_request,
  output logic        config_acknowledge,
  output logic        acknowledge_first,
  output logic        acknowledge_second,
  output logic        request_first,
  output logic        request_sync
);

  logic [15:0] config_word;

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
    .reg_ack           (),
    .reg_rdata         (),
    .config_request    (config_request),
    .config_word       (config_word),
    .config_acknowledge(config_acknowledge),
    .read_request      (),
    .read_select       (),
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
    .config_depth      (),
    .config_span       (),
    .config_cap        (),
    .config_round_limit(),
    .config_loaded     ()
  );

  // probe the synchronizers and the send condition
  assign register_reset_first = register_reset.first_stage;
  assign active_first = register_reset_sync.first_stage;
  assign core_active = registers.core_active;
  assign config_send = registers.config_send;
  assign acknowledge_first = registers.config_acknowledge_sync_bit.first_stage;
  assign acknowledge_second = registers.config_acknowledge_sync_bit.second_stage;
  assign request_first = configuration.request_sync_bit.first_stage;
  assign request_sync = configuration.request_sync;

endmodule
