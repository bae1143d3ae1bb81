// Lanes stand-in for the stream bench

// A pass reads word 0 of its buffer and writes it back with byte lane 1 flipped, the write request
// formed from cor_rdata in the cycle it arrives, as the lanes do.
module chien_forney #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               result_valid,
  output logic               result_take,
  input  logic [263:0]       result_lambda,
  input  logic [263:0]       result_omega,
  input  logic [5:0]         result_degree,
  input  logic [5:0]         result_length,
  input  logic [5:0]         result_erasures,
  input  logic               pass_start,
  input  logic               pass_restore,
  input  logic [1:0]         pass_buffer,
  input  logic [2:0]         pass_codeword,
  input  logic               pass_flags,
  output logic               pass_busy,
  output logic               pass_done,
  output logic [5:0]         pass_roots,
  output logic [5:0]         pass_changed,
  output logic [5:0]         pass_degree,
  output logic [5:0]         pass_length,
  output logic [5:0]         pass_erasures,
  output logic               cor_req,
  output logic               cor_write,
  output logic [1:0]         cor_buffer,
  output logic [8:0]         cor_addr,
  output logic [31:0]        cor_wdata,
  input  logic [31:0]        cor_rdata,
  output logic               flag_req,
  output logic [7:0]         flag_row,
  output logic [2:0]         flag_codeword,
  output logic               flag_value,
  input  logic               flag_grant,
  output logic [8*LANES-1:0] lane_latency
);

  localparam logic [31:0] CORRECTION = 32'h0000_5A00;

  logic [8*LANES-1:0] latency_value = '0;
  int                 phase;
  logic [1:0]         buffer;

  assign result_take = 1'b0;
  assign pass_roots = 6'd0;
  assign pass_changed = 6'd0;
  assign pass_degree = 6'd0;
  assign pass_length = 6'd0;
  assign pass_erasures = 6'd0;
  assign flag_req = 1'b0;
  assign flag_row = 8'd0;
  assign flag_codeword = 3'd0;
  assign flag_value = 1'b0;
  assign lane_latency = latency_value;

  assign pass_busy = (phase != 0);
  assign cor_req = (phase == 1) || (phase == 4);
  assign cor_write = (phase == 4);
  assign cor_buffer = buffer;
  assign cor_addr = 9'd0;
  assign cor_wdata = cor_rdata ^ CORRECTION;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 0;
      pass_done <= 1'b0;
      buffer <= 2'd0;
    end else begin
      pass_done <= 1'b0;
      if (phase == 0 && pass_start) begin
        phase <= 1;
        buffer <= pass_buffer;
      end else if (phase == 4) begin
        phase <= 0;
        pass_done <= 1'b1;
      end else if (phase != 0) begin
        phase <= phase + 1;
      end
    end
  end

endmodule
