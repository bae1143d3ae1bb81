// Chien and Forney lane

module chien_lane
  import rsd_pkg::*;
(
  input  logic                              front_clk,
  input  logic                              back_clk,
  input  logic                              rst_n,
  input  logic [8*LOCATOR_COEFFICIENTS-1:0] locator_term,
  input  logic [8*PARITY_SYMBOLS-1:0]       evaluator_term,
  input  logic                              masked,
  input  logic                              dispatch,
  output logic                              candidate,
  output logic                              root,
  output logic                              inverse_root,
  output logic                              error_root,
  output logic [7:0]                        error_value
);

  logic [7:0] even_sum;
  logic [7:0] odd_sum;
  logic [7:0] evaluator_sum;
  logic [7:0] locator_value;
  logic [7:0] odd_value;
  logic [7:0] evaluator_value;
  logic [7:0] flag_odd;
  logic [7:0] flag_evaluator;
  logic [7:0] inverse_odd;
  logic [7:0] inverse_evaluator;
  logic [7:0] product;

  // sum the even and odd terms of the locator and the terms of the evaluator
  always_comb begin
    even_sum = '0;
    odd_sum = '0;
    evaluator_sum = '0;
    for (int j = 0; j < LOCATOR_COEFFICIENTS; j++) begin
      if (j % 2 == 0) begin
        even_sum = even_sum ^ locator_term[8*j +: 8];
      end else begin
        odd_sum = odd_sum ^ locator_term[8*j +: 8];
      end
    end
    for (int j = 0; j < PARITY_SYMBOLS; j++) begin
      evaluator_sum = evaluator_sum ^ evaluator_term[8*j +: 8];
    end
  end

  // register the sums of the fetched step
  always_ff @(posedge front_clk) begin
    locator_value <= even_sum ^ odd_sum;
    odd_value <= odd_sum;
    evaluator_value <= evaluator_sum;
  end

  assign candidate = (locator_value == 8'h00) && !masked;

  // register the root flag (edge 0)
  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      root <= 1'b0;
      inverse_root <= 1'b0;
      error_root <= 1'b0;
    end else begin
      root <= dispatch && candidate;
      inverse_root <= root;
      error_root <= inverse_root;
    end
  end

  always_ff @(posedge back_clk) begin
    flag_odd <= odd_value;
    flag_evaluator <= evaluator_value;
  end

  // invert the odd part (edge 1)
  always_ff @(posedge back_clk) begin
    inverse_odd <= gf_inverse(flag_odd);
    inverse_evaluator <= flag_evaluator;
  end

  // form the error value (edge 2)
  assign product = gf_mul(inverse_odd, inverse_evaluator);

  always_ff @(posedge back_clk) begin
    error_value <= inverse_root ? product : 8'h00;
  end

endmodule
