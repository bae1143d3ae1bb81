// Chien coefficient register and lane products

module chien_coefficient
  import rsd_pkg::*;
#(
  parameter int EXPONENT = 0,
  parameter int LANES = 4,
  parameter int RETURN_LANE = 2
) (
  input  logic               clk,
  input  logic               load,
  input  logic               last,
  input  logic [7:0]         load_value,
  output logic [8*LANES-1:0] lane_term
);

  logic [7:0] coefficient;

  // multiply by the point of each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam logic [7:0] LANE_CONSTANT = gf_beta_power(EXPONENT * (l + 1));
    assign lane_term[8*l +: 8] = gf_mul(coefficient, LANE_CONSTANT);
  end

  // Advance by the last lane's product. The final step of a pass takes the return lane's product
  // instead, which brings the register back to the loaded coefficient for a restore pass.
  always_ff @(posedge clk) begin
    if (load) begin
      coefficient <= load_value;
    end else if (last) begin
      coefficient <= lane_term[8*RETURN_LANE +: 8];
    end else begin
      coefficient <= lane_term[8*(LANES-1) +: 8];
    end
  end

endmodule
