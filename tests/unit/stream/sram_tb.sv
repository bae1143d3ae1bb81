// SRAM wrapper timing bench

`timescale 1ns / 1ps

module sram_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        request = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;
  logic [31:0] frame_data;
  logic [63:0] syndrome_data;
  logic [15:0] map_data;
  int          errors = 0;

  sram_512x32 frame (
    .clk       (clk),
    .rst_n     (rst_n),
    .request   (request),
    .write     (write),
    .address   (address),
    .write_data(write_data[31:0]),
    .write_mask(write_mask[31:0]),
    .read_data (frame_data)
  );

  sram_64x64 syndrome (
    .clk       (clk),
    .rst_n     (rst_n),
    .request   (request),
    .write     (write),
    .address   (address[5:0]),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data (syndrome_data)
  );

  sram_256x16 map (
    .clk       (clk),
    .rst_n     (rst_n),
    .request   (request),
    .write     (write),
    .address   (address[7:0]),
    .write_data(write_data[15:0]),
    .write_mask(write_mask[15:0]),
    .read_data (map_data)
  );

  initial begin
    forever #4.3475 clk = ~clk;
  end

  // present a request for one cycle
  task automatic access(input logic is_write, input logic [8:0] where, input logic [63:0] data,
                        input logic [63:0] mask);
    @(negedge clk);
    request = 1'b1;
    write = is_write;
    address = where;
    write_data = data;
    write_mask = mask;
    @(negedge clk);
    request = 1'b0;
    write = 1'b0;
    address = 9'h1FF;
    write_data = {64{1'b1}};
    write_mask = {64{1'b1}};
  endtask

  task automatic check(input string what, input logic [63:0] want64);
    if (frame_data !== want64[31:0] || syndrome_data !== want64 || map_data !== want64[15:0]) begin
      errors++;
      $display("%0t ERROR %s: read %08x %016x %04x, expected %016x", $time, what, frame_data,
               syndrome_data, map_data, want64);
    end
  endtask

  initial begin
    logic [63:0] pattern;
    #20;
    rst_n = 1'b1;
    $display("writes, masked writes and read timing");
    pattern = 64'h0123_4567_89AB_CDEF;
    access(1'b1, 9'd5, pattern, {64{1'b1}});
    access(1'b1, 9'd6, ~pattern, {64{1'b1}});
    access(1'b1, 9'd5, 64'hFFFF_FFFF_FFFF_FFFF, 64'h00FF_0000_FF00_00F0);
    // read requested in cycle t is usable in cycle t+3
    @(negedge clk);
    request = 1'b1;
    write = 1'b0;
    address = 9'd5;
    @(negedge clk);
    request = 1'b0;
    address = 9'd6;
    @(negedge clk);
    @(negedge clk);
    check("read at t+3", 64'h01FF_4567_FFAB_CDFF);
    // the data holds over idle cycles and writes until the next read's capture
    access(1'b1, 9'd6, 64'h0, {64{1'b1}});
    repeat (4) @(negedge clk);
    check("held over a write", 64'h01FF_4567_FFAB_CDFF);
    @(negedge clk);
    request = 1'b1;
    address = 9'd6;
    @(negedge clk);
    request = 1'b0;
    check("held one cycle after the next read", 64'h01FF_4567_FFAB_CDFF);
    @(negedge clk);
    check("held two cycles after the next read", 64'h01FF_4567_FFAB_CDFF);
    @(negedge clk);
    check("next read", 64'h0);
    // back-to-back reads, one a cycle
    $display("reads one a cycle");
    for (int a = 0; a < 8; a++) begin
      access(1'b1, 9'(16 + a), {8{8'(a * 17 + 3)}}, {64{1'b1}});
    end
    fork
      begin
        for (int a = 0; a < 8; a++) begin
          @(negedge clk);
          request = 1'b1;
          address = 9'(16 + a);
        end
        @(negedge clk);
        request = 1'b0;
      end
      begin
        repeat (4) @(negedge clk);
        for (int a = 0; a < 8; a++) begin
          check($sformatf("stream read %0d", a), {8{8'(a * 17 + 3)}});
          @(negedge clk);
        end
      end
    join
    if (errors == 0) begin
      $display("PASS sram bench");
    end else begin
      $display("FAIL sram bench, %0d errors", errors);
    end
    $finish;
  end

endmodule
