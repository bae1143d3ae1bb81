// Solver stand-in for the stream bench

module key_equation_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         ready,
  input  logic         load_valid,
  input  logic [1:0]   load_index,
  input  logic [63:0]  load_data,
  input  logic         erasure_valid,
  input  logic [7:0]   erasure_position,
  input  logic         start,
  output logic         result_valid,
  input  logic         result_take,
  output logic [263:0] result_lambda,
  output logic [263:0] result_omega,
  output logic [5:0]   result_degree,
  output logic [5:0]   result_length,
  output logic [5:0]   result_erasures
);

  assign ready = 1'b1;
  assign result_valid = 1'b0;
  assign result_lambda = '0;
  assign result_omega = '0;
  assign result_degree = 6'd0;
  assign result_length = 6'd0;
  assign result_erasures = 6'd0;

endmodule
