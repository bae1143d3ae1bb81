// Syndrome store row counter proof harness

module row_index_top (
  input         clk,
  input         rst_n,
  input         start,
  input  [1:0]  start_buffer,
  input  [3:0]  start_depth,
  input         start_half,
  input         syn_grant,
  input  [31:0] syn_rdata
);

  wire        busy;
  wire [3:0]  codewords_ready;
  wire        syn_req;
  wire [1:0]  syn_buffer;
  wire [8:0]  syn_addr;
  wire        store_write;
  wire [5:0]  store_row;
  wire [63:0] store_data;

  syndrome_unit u_syndrome_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_buffer   (start_buffer),
    .start_depth    (start_depth),
    .start_half     (start_half),
    .busy           (busy),
    .codewords_ready(codewords_ready),
    .syn_req        (syn_req),
    .syn_buffer     (syn_buffer),
    .syn_addr       (syn_addr),
    .syn_grant      (syn_grant),
    .syn_rdata      (syn_rdata),
    .store_write    (store_write),
    .store_row      (store_row),
    .store_data     (store_data)
  );

  // start from reset
  initial assume (!rst_n);

  // The row bits of store_row are the counter, and store_write is the WRITE state, so the
  // counter is 0 outside WRITE. The bad set-up claims the same outside READ, which is false.
  always @(*) begin
    if (rst_n) begin
`ifdef OUTSIDE_READ
      assert (syn_req || store_row[1:0] == 2'd0);
`else
      assert (store_write || store_row[1:0] == 2'd0);
`endif
      cover (store_write && store_row[1:0] == 2'd3);
    end
  end

endmodule
