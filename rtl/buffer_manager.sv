// Frame buffers, roles and block descriptors

module buffer_manager (
  input  logic        clk,
  input  logic        rst_n,
  // core configuration
  input  logic [1:0]  config_span,
  input  logic [5:0]  config_cap,
  input  logic [3:0]  config_round_limit,
  // input writer
  output logic        write_available,
  output logic        next_write_available,
  input  logic        write_request,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  input  logic        close_valid,
  input  logic [3:0]  close_depth,
  input  logic        close_short,
  input  logic [7:0]  close_end_position,
  input  logic [2:0]  close_end_codeword,
  // output reader
  output logic        read_available,
  output logic [3:0]  read_depth,
  output logic        read_short,
  output logic [7:0]  read_end_position,
  output logic [2:0]  read_end_codeword,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  input  logic        read_advance,
  output logic [31:0] read_data,
  input  logic        read_release,
  output logic [7:0]  output_flags,
  // closed blocks, in arrival order
  output logic        block_valid,
  input  logic        block_ready,
  output logic [1:0]  block_buffer,
  output logic [3:0]  block_depth,
  output logic [1:0]  block_span,
  output logic [5:0]  block_cap,
  output logic [3:0]  block_round_limit,
  output logic        block_short,
  // finished blocks, in order
  input  logic        done_valid,
  input  logic [1:0]  done_buffer,
  input  logic [7:0]  done_flags,
  // syndrome reads
  input  logic        syn_req,
  input  logic [1:0]  syn_buffer,
  input  logic [8:0]  syn_addr,
  output logic        syn_grant,
  output logic [31:0] syn_rdata,
  // correction read-modify-write
  input  logic        cor_req,
  input  logic        cor_write,
  input  logic [1:0]  cor_buffer,
  input  logic [8:0]  cor_addr,
  input  logic [31:0] cor_wdata,
  output logic [31:0] cor_rdata
);

  typedef enum logic [2:0] {
    ROLE_FREE,
    ROLE_WRITE,
    ROLE_CLOSED,
    ROLE_DECODE,
    ROLE_READ
  } role_t;

  localparam int BUFFERS = 3;

  role_t      role [BUFFERS];
  role_t      role_next [BUFFERS];
  logic [1:0] write_pointer;
  logic [1:0] write_pointer_next;
  logic [1:0] handoff_pointer;
  logic [1:0] issue_pointer;
  logic [1:0] output_pointer;

  // descriptors
  logic [3:0] depth [BUFFERS];
  logic [1:0] span [BUFFERS];
  logic [5:0] cap [BUFFERS];
  logic [3:0] round_limit [BUFFERS];
  logic       short_block [BUFFERS];
  logic [7:0] end_position [BUFFERS];
  logic [2:0] end_codeword [BUFFERS];
  logic [7:0] flags [BUFFERS];
  logic [10:0] release_wait [BUFFERS];
  logic [10:0] close_wait;

  // buffer ports
  logic        port_request [BUFFERS];
  logic        port_write [BUFFERS];
  logic [8:0]  port_address [BUFFERS];
  logic [31:0] port_write_data [BUFFERS];
  logic [31:0] port_write_mask [BUFFERS];
  logic [31:0] port_read_data [BUFFERS];

  // read data return selects, one stage per wrapper cycle
  logic [1:0] read_select [2];
  logic [1:0] syn_select [2];
  logic [1:0] cor_select [2];
  logic       read_hit [BUFFERS];
  logic       syn_hit [BUFFERS];
  logic       cor_hit [BUFFERS];

  logic       handoff;
  logic       syn_blocked;

  // step a buffer index around the ring
  function automatic logic [1:0] next_buffer(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // offer the writer its buffer
  assign write_available = (role[write_pointer] == ROLE_FREE) || (role[write_pointer] == ROLE_WRITE);
  assign next_write_available = (role[next_buffer(write_pointer)] == ROLE_FREE);
  assign write_pointer_next = close_valid ? next_buffer(write_pointer) : write_pointer;

  // offer closed blocks in arrival order
  assign block_valid = (role[handoff_pointer] == ROLE_CLOSED);
  assign handoff = block_valid & block_ready;
  assign block_buffer = handoff_pointer;
  assign block_depth = depth[handoff_pointer];
  assign block_span = span[handoff_pointer];
  assign block_cap = cap[handoff_pointer];
  assign block_round_limit = round_limit[handoff_pointer];
  assign block_short = short_block[handoff_pointer];

  // offer the reader its buffers
  assign read_available = (role[issue_pointer] == ROLE_READ) && (release_wait[issue_pointer] == 11'd0);
  assign read_depth = depth[issue_pointer];
  assign read_short = short_block[issue_pointer];
  assign read_end_position = end_position[issue_pointer];
  assign read_end_codeword = end_codeword[issue_pointer];
  assign output_flags = flags[output_pointer];

  // rotate the roles
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      role_next[b] = role[b];
      if (close_valid && write_pointer == 2'(b)) begin
        role_next[b] = ROLE_CLOSED;
      end
      if (handoff && handoff_pointer == 2'(b)) begin
        role_next[b] = ROLE_DECODE;
      end
      if (done_valid && done_buffer == 2'(b)) begin
        role_next[b] = ROLE_READ;
      end
      if (read_release && output_pointer == 2'(b)) begin
        role_next[b] = ROLE_FREE;
      end
      if (write_pointer_next == 2'(b) && role_next[b] == ROLE_FREE) begin
        role_next[b] = ROLE_WRITE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        role[b] <= ROLE_FREE;
      end
      write_pointer <= 2'd0;
      handoff_pointer <= 2'd0;
      issue_pointer <= 2'd0;
      output_pointer <= 2'd0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        role[b] <= role_next[b];
      end
      write_pointer <= write_pointer_next;
      if (handoff) begin
        handoff_pointer <= next_buffer(handoff_pointer);
      end
      if (read_advance) begin
        issue_pointer <= next_buffer(issue_pointer);
      end
      if (read_release) begin
        output_pointer <= next_buffer(output_pointer);
      end
    end
  end

  // record the descriptor at close and the flags when decoding ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        depth[b] <= 4'd8;
        span[b] <= 2'd1;
        cap[b] <= 6'd32;
        round_limit[b] <= 4'd4;
        short_block[b] <= 1'b0;
        end_position[b] <= 8'd0;
        end_codeword[b] <= 3'd0;
        flags[b] <= 8'h00;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (close_valid && write_pointer == 2'(b)) begin
          depth[b] <= close_depth;
          span[b] <= config_span;
          cap[b] <= config_cap;
          round_limit[b] <= config_round_limit;
          short_block[b] <= close_short;
          end_position[b] <= close_end_position;
          end_codeword[b] <= close_end_codeword;
        end
        if (done_valid && done_buffer == 2'(b)) begin
          flags[b] <= done_flags;
        end
      end
    end
  end

  // pace the output by the input
  // A block is released to the reader no earlier than 255*I - 256 cycles after it
  // closed. Under sustained input the output then keeps the input's pace, whatever
  // each block's decode time, as long as every decode ends within that wait.
  always_comb begin
    case (close_depth)
      4'd2: close_wait = 11'd254;
      4'd3: close_wait = 11'd509;
      4'd4: close_wait = 11'd764;
      4'd5: close_wait = 11'd1019;
      4'd8: close_wait = 11'd1784;
      default: close_wait = 11'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        release_wait[b] <= 11'd0;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (close_valid && write_pointer == 2'(b)) begin
          release_wait[b] <= close_wait;
        end else if (release_wait[b] != 11'd0) begin
          release_wait[b] <= release_wait[b] - 11'd1;
        end
      end
    end
  end

  // grant syndrome reads where no correction names the buffer
  assign syn_blocked = cor_req && (cor_buffer == syn_buffer);
  assign syn_grant = syn_req & ~syn_blocked;

  // select each buffer's port by role and request
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      port_request[b] = 1'b0;
      port_write[b] = 1'b0;
      port_address[b] = syn_addr;
      port_write_mask[b] = '1;
      port_write_data[b] = cor_wdata;
      if (role[b] == ROLE_WRITE) begin
        port_request[b] = write_request;
        port_write[b] = 1'b1;
        port_address[b] = write_address;
        port_write_mask[b] = write_mask;
        port_write_data[b] = write_data;
      end else if (role[b] == ROLE_READ && issue_pointer == 2'(b)) begin
        port_request[b] = read_request;
        port_address[b] = read_address;
      end else if (cor_req && cor_buffer == 2'(b)) begin
        port_request[b] = 1'b1;
        port_write[b] = cor_write;
        port_address[b] = cor_addr;
      end else if (syn_req && syn_buffer == 2'(b)) begin
        port_request[b] = 1'b1;
      end
    end
  end

  // frame buffers
  for (genvar b = 0; b < BUFFERS; b++) begin : frame_buffer
    sram_512x32 memory (
      .clk       (clk),
      .rst_n     (rst_n),
      .request   (port_request[b]),
      .write     (port_write[b]),
      .address   (port_address[b]),
      .write_data(port_write_data[b]),
      .write_mask(port_write_mask[b]),
      .read_data (port_read_data[b])
    );
  end

  // follow each read to its capture register
  // The last stage is one-hot, so the capture-to-correction path through the select is one AND-OR.
  always_ff @(posedge clk) begin
    read_select[0] <= issue_pointer;
    syn_select[0] <= syn_buffer;
    cor_select[0] <= cor_buffer;
    read_select[1] <= read_select[0];
    syn_select[1] <= syn_select[0];
    cor_select[1] <= cor_select[0];
    for (int b = 0; b < BUFFERS; b++) begin
      read_hit[b] <= (read_select[1] == 2'(b));
      syn_hit[b] <= (syn_select[1] == 2'(b));
      cor_hit[b] <= (cor_select[1] == 2'(b));
    end
  end

  always_comb begin
    read_data = '0;
    syn_rdata = '0;
    cor_rdata = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      read_data = read_data | ({32{read_hit[b]}} & port_read_data[b]);
      syn_rdata = syn_rdata | ({32{syn_hit[b]}} & port_read_data[b]);
      cor_rdata = cor_rdata | ({32{cor_hit[b]}} & port_read_data[b]);
    end
  end

endmodule
