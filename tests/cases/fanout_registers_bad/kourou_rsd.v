// Bank load register with loads the placed design does not hold

module kourou_rsd(clk, rst_n, bank_load_next);
  input clk;
  input rst_n;
  input bank_load_next;
  wire bank_load;

  sg13g2_dfrbpq_1 \lanes.bank_load_reg  (
    .CLK(clk),
    .D(bank_load_next),
    .Q(bank_load),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 spare_load_00 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_01 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_02 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_03 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_04 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_05 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_06 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_07 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_08 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_09 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_10 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_11 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_12 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_13 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_14 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_15 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_16 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_17 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_18 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_19 (
    .A(bank_load)
  );
  sg13g2_inv_1 spare_load_20 (
    .A(bank_load)
  );
endmodule
