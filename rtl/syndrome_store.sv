// Syndrome store

module syndrome_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_request,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_request,
  input  logic [5:0]  read_row,
  output logic        read_grant,
  output logic [63:0] read_data
);

  // Syndrome writes are never held, because the syndrome unit has no room to wait.
  assign read_grant = !write_request;

  sram_64x64 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (write_request || read_request),
    .write      (write_request),
    .address    (write_request ? write_row : read_row),
    .write_data (write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

endmodule
