// Core configuration receiver

module config_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        register_active,
  // configuration crossing
  input  logic        config_request,
  input  logic [15:0] config_word,
  output logic        config_acknowledge,
  // core configuration
  output logic [3:0]  config_depth,
  output logic [1:0]  config_span,
  output logic [5:0]  config_cap,
  output logic [3:0]  config_round_limit,
  output logic        config_loaded
);

  logic request_sync;
  logic load;

  sync_bit #(.RESET_VALUE(1'b0)) request_sync_bit (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_request),
    .q    (request_sync)
  );

  // load the held word on each request edge
  assign load = register_active && (request_sync != config_acknowledge);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_depth <= 4'd8;
      config_span <= 2'd1;
      config_cap <= 6'd32;
      config_round_limit <= 4'd4;
      config_loaded <= 1'b0;
    end else if (load) begin
      config_depth <= config_word[3:0];
      config_span <= config_word[5:4];
      config_cap <= config_word[11:6];
      config_round_limit <= config_word[15:12];
      config_loaded <= 1'b1;
    end
  end

  // acknowledge, and return to zero while the register port is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
    end else if (!register_active) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= request_sync;
    end
  end

endmodule
