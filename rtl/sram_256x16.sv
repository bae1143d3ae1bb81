// Error map SRAM wrapper

module sram_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  input  logic [15:0] write_mask,
  output logic [15:0] read_data
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address_q;
  logic [15:0] write_data_q;
  logic [15:0] write_mask_q;
  logic [15:0] macro_dout;
  logic [15:0] capture;

  // register the enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      memory_enable <= request;
      write_enable <= request & write;
      read_enable <= request & ~write;
    end
  end

  // register address and data
  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
    write_mask_q <= write_mask;
  end

  RM_IHPSG13_1P_256x16_c2_bm_bist memory_macro (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (write_enable),
    .A_REN      (read_enable),
    .A_ADDR     (address_q),
    .A_DIN      (write_data_q),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       (write_mask_q),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // capture the output
  // The capture register loads on every edge with no enable in front of it, because the read
  // access leaves little more than a flop setup of the period. The macro holds DOUT from one read
  // to the next (writes are issued with REN low), so the register still holds each read's data
  // until the next read's capture.
  always_ff @(posedge clk) begin
    capture <= macro_dout;
  end

  assign read_data = capture;

endmodule
