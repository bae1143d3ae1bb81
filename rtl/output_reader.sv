// Output stream reader

module output_reader (
  input  logic        clk,
  input  logic        rst_n,
  // buffer in READ role
  input  logic        read_available,
  input  logic [3:0]  read_depth,
  input  logic        read_short,
  input  logic [7:0]  read_end_position,
  input  logic [2:0]  read_end_codeword,
  output logic        read_request,
  output logic [8:0]  read_address,
  output logic        read_advance,
  input  logic [31:0] read_data,
  output logic        read_release,
  input  logic [7:0]  output_flags,
  // output stream
  output logic [7:0]  m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,
  input  logic        m_axis_tready
);

  // Beats in flight from read request to acceptance. The read latency and the output register
  // make a round trip of five cycles, so five credits keep one byte a cycle.
  localparam int CREDITS = 5;
  localparam int SKID_DEPTH = CREDITS - 1;
  localparam int LATENCY = 3;

  logic [2:0] codeword;
  logic [7:0] position;
  logic       last_codeword;
  logic       last_issue;
  logic       zero_fill;
  logic       issue;
  logic [2:0] outstanding;

  // beats in flight to the capture register
  logic       tag_valid [LATENCY];
  logic [1:0] tag_lane [LATENCY];
  logic       tag_last [LATENCY];
  logic       tag_zero [LATENCY];

  logic [7:0] arrive_data;
  logic       arrive_valid;
  logic       arrive_last;

  // skid buffer
  logic [7:0] skid_data [SKID_DEPTH];
  logic       skid_last [SKID_DEPTH];
  logic [1:0] skid_head;
  logic [1:0] skid_tail;
  logic [2:0] skid_count;
  logic       skid_push;
  logic       skid_pop;

  logic       accept;
  logic       output_free;
  logic       load_output;
  logic [7:0] load_data;
  logic       load_last;

  // issue one read per byte in transmission order
  assign last_codeword = ({1'b0, codeword} == read_depth - 4'd1);
  assign last_issue = last_codeword && (position == 8'd254);
  assign zero_fill = read_short && ({position, codeword} >= {read_end_position, read_end_codeword});
  assign issue = read_available && (outstanding != 3'(CREDITS));
  assign read_request = issue & ~zero_fill;
  assign read_address = {codeword, position[7:2]};
  assign read_advance = issue & last_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword <= 3'd0;
      position <= 8'd0;
    end else if (issue) begin
      if (last_issue) begin
        codeword <= 3'd0;
        position <= 8'd0;
      end else if (last_codeword) begin
        codeword <= 3'd0;
        position <= position + 8'd1;
      end else begin
        codeword <= codeword + 3'd1;
      end
    end
  end

  // count credits
  assign accept = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else if (issue && !accept) begin
      outstanding <= outstanding + 3'd1;
    end else if (accept && !issue) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // carry lane and marks alongside the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue;
      for (int s = 1; s < LATENCY; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_lane[0] <= position[1:0];
    tag_last[0] <= last_issue;
    tag_zero[0] <= zero_fill;
    for (int s = 1; s < LATENCY; s++) begin
      tag_lane[s] <= tag_lane[s-1];
      tag_last[s] <= tag_last[s-1];
      tag_zero[s] <= tag_zero[s-1];
    end
  end

  // pick the byte lane from the captured word
  assign arrive_valid = tag_valid[LATENCY-1];
  assign arrive_last = tag_last[LATENCY-1];
  assign arrive_data = tag_zero[LATENCY-1] ? 8'h00 : read_data[8*tag_lane[LATENCY-1] +: 8];

  // fill the output register first, the skid buffer behind it
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign skid_pop = output_free && (skid_count != 3'd0);
  assign skid_push = arrive_valid && !(output_free && skid_count == 3'd0);
  assign load_output = output_free && (skid_count != 3'd0 || arrive_valid);
  assign load_data = (skid_count != 3'd0) ? skid_data[skid_head] : arrive_data;
  assign load_last = (skid_count != 3'd0) ? skid_last[skid_head] : arrive_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (skid_push) begin
        skid_tail <= skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= skid_head + 2'd1;
      end
      if (skid_push && !skid_pop) begin
        skid_count <= skid_count + 3'd1;
      end else if (skid_pop && !skid_push) begin
        skid_count <= skid_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_tail] <= arrive_data;
      skid_last[skid_tail] <= arrive_last;
    end
  end

  // drive the output stream from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 8'h00;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 8'h00;
    end else if (output_free) begin
      m_axis_tvalid <= load_output;
      if (load_output) begin
        m_axis_tdata <= load_data;
        m_axis_tlast <= load_last;
        m_axis_tuser <= load_last ? output_flags : 8'h00;
      end
    end
  end

  // free the buffer when its last byte leaves
  assign read_release = accept & m_axis_tlast;

endmodule
