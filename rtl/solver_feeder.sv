// Solver job loading

module solver_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_valid,
  input  logic [2:0]  job_codeword,
  input  logic        job_half,
  input  logic [5:0]  job_erasures,
  output logic        job_taken,
  output logic        job_done,
  output logic [2:0]  solver_codeword,
  output logic        store_read,
  output logic [5:0]  store_row,
  input  logic        store_grant,
  input  logic [63:0] store_rdata,
  output logic [4:0]  list_index,
  input  logic [7:0]  list_position,
  input  logic        solver_ready,
  output logic        solver_load_valid,
  output logic [1:0]  solver_load_index,
  output logic [63:0] solver_load_data,
  output logic        solver_erasure_valid,
  output logic [7:0]  solver_erasure_position,
  output logic        solver_start
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_READY,
    LOAD,
    ERASE,
    START
  } state_t;

  state_t state;
  logic [2:0] codeword;
  logic       half;
  logic [5:0] erasures;
  logic [2:0] issue_count;
  logic [1:0] arrival_count;
  logic [2:0] read_valid;
  logic       granted;

  assign job_taken = (state == IDLE) && job_valid;
  assign job_done = (state == START);

  // syndrome rows of the codeword
  assign store_read = (state == LOAD) && !issue_count[2];
  assign store_row = {half, codeword, issue_count[1:0]};
  assign granted = store_read && store_grant;

  // solver beats
  assign solver_load_valid = read_valid[2];
  assign solver_load_index = arrival_count;
  assign solver_load_data = store_rdata;
  assign solver_erasure_valid = (state == ERASE);
  assign solver_erasure_position = list_position;
  assign solver_start = (state == START);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      codeword <= '0;
      half <= 1'b0;
      erasures <= '0;
      issue_count <= '0;
      arrival_count <= '0;
      read_valid <= '0;
      list_index <= '0;
      solver_codeword <= '0;
    end else begin
      read_valid <= {read_valid[1:0], granted};

      if (granted) begin
        issue_count <= issue_count + 3'd1;
      end

      if (solver_load_valid) begin
        arrival_count <= arrival_count + 2'd1;
      end

      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= WAIT_READY;
            codeword <= job_codeword;
            half <= job_half;
            erasures <= job_erasures;
          end
        end

        WAIT_READY: begin
          if (solver_ready) begin
            state <= LOAD;
            issue_count <= '0;
            arrival_count <= '0;
            list_index <= '0;
          end
        end

        LOAD: begin
          if (solver_load_valid && (arrival_count == 2'd3)) begin
            if (erasures == 6'd0) begin
              state <= START;
            end else begin
              state <= ERASE;
            end
          end
        end

        ERASE: begin
          list_index <= list_index + 5'd1;
          if ({1'b0, list_index} + 6'd1 == erasures) begin
            state <= START;
          end
        end

        START: begin
          state <= IDLE;
          solver_codeword <= codeword;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
