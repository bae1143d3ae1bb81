// Error map and its port arbitration

module error_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flag_req,
  input  logic [7:0]  flag_row,
  input  logic [2:0]  flag_codeword,
  input  logic        flag_value,
  output logic        flag_grant,
  input  logic        scan_req,
  input  logic        scan_write,
  input  logic [7:0]  scan_row,
  input  logic [2:0]  scan_codeword,
  input  logic        scan_value,
  output logic        scan_grant,
  output logic [15:0] scan_rdata,
  input  logic        sweep_start,
  output logic        sweep_busy
);

  logic        sweep_grant;
  logic        sweep_skip;
  logic [7:0]  sweep_row;
  logic [31:0] dirty;
  logic        marked;
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic [15:0] write_mask;

  // grant flags first, then the scan, then the sweep
  assign flag_grant = flag_req;
  assign scan_grant = !flag_req;
  assign sweep_grant = sweep_busy && !flag_req && !scan_req;

  // Skip a group of eight rows that nothing wrote since the last sweep, one group a cycle.
  assign sweep_skip = (sweep_row[2:0] == 3'd0) && !dirty[sweep_row[7:3]];
  assign marked = request && write;

  // select the port request
  always_comb begin
    request = 1'b0;
    write = 1'b0;
    address = sweep_row;
    write_data = '0;
    write_mask = '1;
    if (flag_req) begin
      request = 1'b1;
      write = 1'b1;
      address = flag_row;
      write_data = {16{flag_value}};
      write_mask = 16'd1 << flag_codeword;
    end else if (scan_req) begin
      request = 1'b1;
      write = scan_write;
      address = scan_row;
      write_data = {16{scan_value}};
      write_mask = 16'd1 << {1'b1, scan_codeword};
    end else if (sweep_busy && !sweep_skip) begin
      request = 1'b1;
      write = 1'b1;
    end
  end

  // Start in the sweeping state with every group dirty, because the map holds random data after
  // power-up. Writes during a sweep only clear bits, so a group marked again while it is swept
  // costs one more sweep of it and nothing else.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_grant && sweep_skip) begin
      sweep_row <= sweep_row + 8'd8;
      if (sweep_row == 8'd248) begin
        sweep_busy <= 1'b0;
      end
    end else if (sweep_grant) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // groups written since their last sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= '1;
    end else begin
      if (sweep_grant && !sweep_skip && (sweep_row[2:0] == 3'd7)) begin
        dirty[sweep_row[7:3]] <= 1'b0;
      end
      if (marked && !sweep_grant) begin
        dirty[address[7:3]] <= 1'b1;
      end
    end
  end

  sram_256x16 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (scan_rdata)
  );

endmodule
