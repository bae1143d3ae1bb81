// Decode control stand-in for the stream bench

// Takes at most two blocks, reads every word of a block through the syndrome port while it XORs
// the bytes, starts a pass of the lanes stand-in (one read-modify-write of word 0) in the middle of
// those reads, waits hold_cycles and hands the block back. The checksum is reported as done_retries.
module decode_control #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_valid,
  output logic        block_ready,
  input  logic [1:0]  block_buffer,
  input  logic [3:0]  block_depth,
  input  logic [1:0]  block_span,
  input  logic [5:0]  block_cap,
  input  logic [3:0]  block_round_limit,
  input  logic        block_short,
  output logic        done_valid,
  output logic [1:0]  done_buffer,
  output logic [7:0]  done_flags,
  output logic [3:0]  done_failed,
  output logic [3:0]  done_corrected_codewords,
  output logic [11:0] done_corrected_symbols,
  output logic [7:0]  done_retries,
  output logic        syn_req,
  output logic [1:0]  syn_buffer,
  output logic [8:0]  syn_addr,
  input  logic        syn_grant,
  input  logic [31:0] syn_rdata,
  input  logic        solver_ready,
  output logic        solver_load_valid,
  output logic [1:0]  solver_load_index,
  output logic [63:0] solver_load_data,
  output logic        solver_erasure_valid,
  output logic [7:0]  solver_erasure_position,
  output logic        solver_start,
  input  logic        solver_result_valid,
  input  logic [5:0]  solver_result_length,
  output logic        pass_start,
  output logic        pass_restore,
  output logic [1:0]  pass_buffer,
  output logic [2:0]  pass_codeword,
  output logic        pass_flags,
  input  logic        pass_busy,
  input  logic        pass_done,
  input  logic [5:0]  pass_roots,
  input  logic [5:0]  pass_changed,
  input  logic [5:0]  pass_degree,
  input  logic [5:0]  pass_length,
  input  logic [5:0]  pass_erasures,
  input  logic        flag_req,
  input  logic [7:0]  flag_row,
  input  logic [2:0]  flag_codeword,
  input  logic        flag_value,
  output logic        flag_grant
);

  localparam int CORRECTION_AT = 20;

  int unsigned hold_cycles = 300;
  logic        accept_blocks = 1'b1;

  typedef struct {
    logic [1:0] buffer;
    logic [3:0] depth;
    logic       short_block;
    logic [1:0] span;
    logic [5:0] cap;
    logic [3:0] round_limit;
  } job_t;

  job_t        queue [$];
  logic        busy;
  job_t        job;
  int          issued;
  int          returned;
  int          total;
  logic [7:0]  checksum;
  int unsigned wait_count;
  logic        pending_valid [3];
  logic [8:0]  pending_addr [3];
  logic        corrected;

  // observed descriptors, for the bench
  job_t        taken [$];

  assign block_ready = block_valid && accept_blocks && (queue.size() + (busy ? 1 : 0) < 2);

  assign solver_load_valid = 1'b0;
  assign solver_load_index = 2'd0;
  assign solver_load_data = 64'd0;
  assign solver_erasure_valid = 1'b0;
  assign solver_erasure_position = 8'd0;
  assign solver_start = 1'b0;
  assign pass_start = busy && !job.short_block && !corrected && issued >= CORRECTION_AT && !pass_busy;
  assign pass_restore = 1'b0;
  assign pass_buffer = job.buffer;
  assign pass_codeword = 3'd0;
  assign pass_flags = 1'b0;
  assign flag_grant = 1'b0;

  // syndrome read and correction requests
  always_comb begin
    syn_req = busy && !job.short_block && issued < total;
    syn_buffer = job.buffer;
    syn_addr = 9'(issued);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue.delete();
      busy <= 1'b0;
      done_valid <= 1'b0;
      done_buffer <= 2'd0;
      done_flags <= 8'd0;
      done_failed <= 4'd0;
      done_corrected_codewords <= 4'd0;
      done_corrected_symbols <= 12'd0;
      done_retries <= 8'd0;
      issued <= 0;
      returned <= 0;
      corrected <= 1'b0;
      for (int s = 0; s < 3; s++) begin
        pending_valid[s] <= 1'b0;
      end
    end else begin
      done_valid <= 1'b0;
      if (block_valid && block_ready) begin
        job_t incoming;
        incoming.buffer = block_buffer;
        incoming.depth = block_depth;
        incoming.short_block = block_short;
        incoming.span = block_span;
        incoming.cap = block_cap;
        incoming.round_limit = block_round_limit;
        queue.push_back(incoming);
        taken.push_back(incoming);
      end
      pending_valid[0] <= syn_req && syn_grant;
      pending_addr[0] <= syn_addr;
      for (int s = 1; s < 3; s++) begin
        pending_valid[s] <= pending_valid[s-1];
        pending_addr[s] <= pending_addr[s-1];
      end
      if (!busy) begin
        if (queue.size() > 0) begin
          job <= queue[0];
          total <= 64 * int'(queue[0].depth);
          queue.pop_front();
          busy <= 1'b1;
          issued <= 0;
          returned <= 0;
          checksum <= 8'd0;
          wait_count <= 0;
          corrected <= 1'b0;
        end
      end else begin
        if (syn_req && syn_grant) begin
          issued <= issued + 1;
        end
        if (pending_valid[2]) begin
          logic [7:0] sum;
          sum = syn_rdata[7:0] ^ syn_rdata[15:8] ^ syn_rdata[23:16];
          if (pending_addr[2][5:0] != 6'd63) begin
            sum = sum ^ syn_rdata[31:24];
          end
          checksum <= checksum ^ sum;
          returned <= returned + 1;
        end
        if (pass_start) begin
          corrected <= 1'b1;
        end
        if (job.short_block || (returned == total && corrected && !pass_busy && !pass_start)) begin
          if (wait_count == hold_cycles) begin
            done_valid <= 1'b1;
            done_buffer <= job.buffer;
            done_flags <= job.short_block ? 8'(8'hFF >> (4'd8 - job.depth)) : 8'h00;
            done_failed <= job.short_block ? job.depth : 4'd0;
            done_corrected_codewords <= job.short_block ? 4'd0 : 4'd1;
            done_corrected_symbols <= job.short_block ? 12'd0 : 12'd1;
            done_retries <= job.short_block ? 8'd0 : checksum;
            busy <= 1'b0;
          end else begin
            wait_count <= wait_count + 1;
          end
        end
      end
    end
  end

endmodule
