// Input stream writer

module input_writer (
  input  logic        clk,
  input  logic        rst_n,
  // input stream
  input  logic [7:0]  s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  // core configuration
  input  logic        config_loaded,
  input  logic [3:0]  config_depth,
  // buffer in WRITE role
  input  logic        write_available,
  input  logic        next_write_available,
  output logic        write_request,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic [31:0] write_mask,
  // block close
  output logic        close_valid,
  output logic [3:0]  close_depth,
  output logic        close_short,
  output logic [7:0]  close_end_position,
  output logic [2:0]  close_end_codeword,
  output logic        length_error
);

  logic       ready;
  logic       dropping;
  logic       dropping_next;
  logic [3:0] depth;
  logic [3:0] block_depth;
  logic [2:0] codeword;
  logic [7:0] position;
  logic [2:0] next_codeword;
  logic [7:0] next_position;
  logic       first_byte;
  logic       last_codeword;
  logic       last_byte;
  logic       accept;
  logic       store;

  assign s_axis_tready = ready;
  assign accept = s_axis_tvalid & ready;
  assign store = accept & ~dropping;

  // take the depth at the first byte of a block
  assign first_byte = (codeword == 3'd0) && (position == 8'd0);
  assign depth = first_byte ? config_depth : block_depth;
  assign last_codeword = ({1'b0, codeword} == depth - 4'd1);
  assign last_byte = last_codeword && (position == 8'd254);

  // step to the next byte in transmission order
  always_comb begin
    if (last_codeword) begin
      next_codeword = 3'd0;
      next_position = position + 8'd1;
    end else begin
      next_codeword = codeword + 3'd1;
      next_position = position;
    end
  end

  // write one byte lane of the word
  assign write_request = store;
  assign write_address = {codeword, position[7:2]};
  assign write_data = {4{s_axis_tdata}};
  assign write_mask = {{8{position[1:0] == 2'd3}},
                       {8{position[1:0] == 2'd2}},
                       {8{position[1:0] == 2'd1}},
                       {8{position[1:0] == 2'd0}}};

  // close at TLAST or at the last byte of the block
  assign close_valid = store & (s_axis_tlast | last_byte);
  assign close_depth = depth;
  assign close_short = ~last_byte;
  assign close_end_position = next_position;
  assign close_end_codeword = next_codeword;

  // count short blocks at their close and long blocks at the TLAST of their tail
  // The pulse is registered, so the input port does not reach the counter's carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_error <= 1'b0;
    end else begin
      length_error <= (store & s_axis_tlast & ~last_byte) | (accept & dropping & s_axis_tlast);
    end
  end

  // drop the tail of a long block up to its TLAST
  always_comb begin
    if (dropping) begin
      dropping_next = ~(accept & s_axis_tlast);
    end else begin
      dropping_next = store & last_byte & ~s_axis_tlast;
    end
  end

  // track the position of the next byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword <= 3'd0;
      position <= 8'd0;
      block_depth <= 4'd8;
      dropping <= 1'b0;
    end else begin
      dropping <= dropping_next;
      if (store) begin
        block_depth <= depth;
        if (close_valid) begin
          codeword <= 3'd0;
          position <= 8'd0;
        end else begin
          codeword <= next_codeword;
          position <= next_position;
        end
      end
    end
  end

  // accept while a buffer can take the next byte or a tail is being dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!config_loaded) begin
      ready <= 1'b0;
    end else if (dropping_next) begin
      ready <= 1'b1;
    end else if (close_valid) begin
      ready <= next_write_available;
    end else begin
      ready <= write_available;
    end
  end

endmodule
