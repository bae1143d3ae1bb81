// Statistics counters and core state reads

module counter_bank #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               register_active,
  // per-block statistics
  input  logic               done_valid,
  input  logic [3:0]         done_failed,
  input  logic [3:0]         done_corrected_codewords,
  input  logic [11:0]        done_corrected_symbols,
  input  logic [7:0]         done_retries,
  input  logic               length_error,
  input  logic [8*LANES-1:0] lane_latency,
  // core state reads
  input  logic               read_request,
  input  logic [2:0]         read_select,
  output logic               read_acknowledge,
  output logic [31:0]        read_holding
);

  logic [31:0] blocks;
  logic [31:0] failed_codewords;
  logic [31:0] corrected_codewords;
  logic [31:0] corrected_symbols;
  logic [31:0] retries;
  logic [31:0] length_errors;
  logic [31:0] lane_latency_word;
  logic [31:0] selected;
  logic        request_sync;
  logic        capture;

  // count blocks as they leave decoding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= 32'd0;
      failed_codewords <= 32'd0;
      corrected_codewords <= 32'd0;
      corrected_symbols <= 32'd0;
      retries <= 32'd0;
    end else if (done_valid) begin
      blocks <= blocks + 32'd1;
      failed_codewords <= failed_codewords + 32'(done_failed);
      corrected_codewords <= corrected_codewords + 32'(done_corrected_codewords);
      corrected_symbols <= corrected_symbols + 32'(done_corrected_symbols);
      retries <= retries + 32'(done_retries);
    end
  end

  // count short and long blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_errors <= 32'd0;
    end else if (length_error) begin
      length_errors <= length_errors + 32'd1;
    end
  end

  // select the register a read names
  assign lane_latency_word = 32'(lane_latency);

  always_comb begin
    case (read_select)
      3'd0: selected = blocks;
      3'd1: selected = failed_codewords;
      3'd2: selected = corrected_codewords;
      3'd3: selected = corrected_symbols;
      3'd4: selected = retries;
      3'd5: selected = length_errors;
      3'd6: selected = lane_latency_word;
      default: selected = 32'd0;
    endcase
  end

  sync_bit #(.RESET_VALUE(1'b0)) request_sync_bit (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (read_request),
    .q    (request_sync)
  );

  // capture on each request edge and acknowledge
  // The holding register has no reset, so a core reset never changes it while the register port
  // samples it.
  assign capture = register_active && (request_sync != read_acknowledge);

  always_ff @(posedge clk) begin
    if (capture) begin
      read_holding <= selected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_acknowledge <= 1'b0;
    end else if (!register_active) begin
      read_acknowledge <= 1'b0;
    end else begin
      read_acknowledge <= request_sync;
    end
  end

endmodule
