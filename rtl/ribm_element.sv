// Processing element of the key-equation array

module ribm_element
  import rsd_pkg::*;
(
  input  logic       delta_clk,
  input  logic       theta_clk,
  input  logic       load,
  input  logic [7:0] load_value,
  input  logic       erasure,
  input  logic [7:0] gamma,
  input  logic [7:0] discrepancy,
  input  logic [7:0] delta_above,
  output logic [7:0] delta,
  output logic [7:0] delta_next
);

  logic [7:0] theta;

  // Multiply gamma by the element above and the broadcast operand by theta. The broadcast registers
  // drive the mask input of each multiplier, because their fanout tree is the slow side of the loop.
  assign delta_next = gf_mul(delta_above, gamma) ^ gf_mul(theta, discrepancy);

  always_ff @(posedge delta_clk) begin
    if (load) begin
      delta <= load_value;
    end else begin
      delta <= delta_next;
    end
  end

  // Load theta from the new delta during erasure steps and from the element above on a swap. The
  // theta clock runs only for loads, erasure steps and swaps.
  always_ff @(posedge theta_clk) begin
    if (load) begin
      theta <= load_value;
    end else if (erasure) begin
      theta <= delta_next;
    end else begin
      theta <= delta_above;
    end
  end

endmodule
