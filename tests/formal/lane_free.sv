// Free lane and clock gate models for proofs

// A lane whose root test and error value are free. The flag pipeline is the lane's own.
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

  // Left undriven, so the proof takes them as free inputs. They pass through the lane's own
  // registers, so they hold for a whole cycle as the real root test and error value do.
  (* anyseq *) logic       free_zero;
  (* anyseq *) logic [7:0] free_value;
  logic                    locator_zero;

  always_ff @(posedge front_clk) begin
    locator_zero <= free_zero;
  end

  assign candidate = locator_zero && !masked;

  always_ff @(posedge back_clk) begin
    error_value <= inverse_root ? free_value : 8'h00;
  end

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

endmodule

// Latch-based gate, as the kit cell: the enable is taken while the clock is low.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable || test_enable;
    end
  end

  assign gated_clk = clk && enable_latch;

endmodule
