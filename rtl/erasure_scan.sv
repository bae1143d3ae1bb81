// Erasure scan over the error map

module erasure_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  start_codeword,
  input  logic [39:0] start_window,
  input  logic [5:0]  start_cap,
  output logic        idle,
  output logic        done,
  output logic        changed,
  output logic [5:0]  count,
  input  logic        release_list,
  input  logic [4:0]  list_index,
  output logic [7:0]  list_position,
  output logic        map_req,
  output logic        map_write,
  output logic [7:0]  map_row,
  output logic [2:0]  map_codeword,
  output logic        map_value,
  input  logic        map_grant,
  input  logic [15:0] map_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    HOLD
  } state_t;

  // Rows 255 and 256 lie outside the codeword. They pass through the read pipeline as zero rows
  // without using the port, so that positions 253 and 254 see their full window.
  localparam logic [8:0] LastRow = 9'd254;
  localparam logic [8:0] EndRow = 9'd257;

  state_t state;
  logic [2:0]  codeword;
  logic [39:0] window;
  logic [5:0]  cap;
  logic [8:0]  issue_row;
  logic [8:0]  arrival_row;
  logic [2:0]  read_valid;
  logic [1:0]  in_flight;

  // row window, rows arrival-4 to arrival-1
  logic [7:0]  corrected [4];
  logic        erased_near;
  logic        erased_centre;

  // pending erased-bit writes
  logic [7:0]  fifo_row [4];
  logic        fifo_value [4];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic        fifo_empty;
  logic        push;
  logic        pop;

  logic [7:0]  list [32];

  logic        room;
  logic        issue_read;
  logic        issue_virtual;
  logic        issued;
  logic        arrival;
  logic        arrival_inside;
  logic [7:0]  arriving_corrected;
  logic        arriving_erased;
  logic        evaluate;
  logic [7:0]  position;
  logic        hit;
  logic        erase;

  assign idle = (state == IDLE);
  assign done = (state == HOLD);
  assign list_position = list[list_index];

  assign fifo_empty = (fifo_count == 3'd0);
  assign in_flight = {1'b0, read_valid[0]} + {1'b0, read_valid[1]} + {1'b0, read_valid[2]};

  // Issue a read only when every read in flight and this one can still place a write.
  assign room = ({1'b0, fifo_count} + {2'b00, in_flight}) <= 4'd3;
  assign issue_read = (state == SCAN) && fifo_empty && room && (issue_row <= LastRow);
  assign issue_virtual = (state == SCAN) && room && (issue_row > LastRow) && (issue_row < EndRow);
  assign issued = issue_virtual || (issue_read && map_grant);

  // map port, pending writes first
  assign map_req = (state == SCAN) && (!fifo_empty || issue_read);
  assign map_write = !fifo_empty;
  assign map_row = fifo_empty ? issue_row[7:0] : fifo_row[fifo_head];
  assign map_codeword = codeword;
  assign map_value = fifo_value[fifo_head];
  assign pop = !fifo_empty && map_grant && (state == SCAN);

  // evaluate position arrival-2
  assign arrival = read_valid[2];
  assign arrival_inside = (arrival_row <= LastRow);
  assign arriving_corrected = arrival_inside ? map_rdata[7:0] : 8'h00;
  assign arriving_erased = arrival_inside && map_rdata[{1'b1, codeword}];
  assign evaluate = arrival && (arrival_row >= 9'd2);
  assign position = arrival_row[7:0] - 8'd2;
  assign hit = |(window & {arriving_corrected, corrected[3], corrected[2], corrected[1],
                           corrected[0]});
  assign erase = evaluate && hit && (count < cap);
  assign push = evaluate && (erase != erased_centre);

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      codeword <= '0;
      window <= '0;
      cap <= '0;
      issue_row <= '0;
      arrival_row <= '0;
      read_valid <= '0;
      count <= '0;
      changed <= 1'b0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      read_valid <= {read_valid[1:0], issued};

      if (issued) begin
        issue_row <= issue_row + 9'd1;
      end

      if (arrival) begin
        arrival_row <= arrival_row + 9'd1;
      end

      if (erase) begin
        count <= count + 6'd1;
      end

      if (push) begin
        changed <= 1'b1;
        fifo_tail <= fifo_tail + 2'd1;
      end

      if (pop) begin
        fifo_head <= fifo_head + 2'd1;
      end

      fifo_count <= fifo_count + {2'b00, push} - {2'b00, pop};

      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            codeword <= start_codeword;
            window <= start_window;
            cap <= start_cap;
            issue_row <= '0;
            arrival_row <= '0;
            count <= '0;
            changed <= 1'b0;
          end
        end

        SCAN: begin
          if ((arrival_row == EndRow) && fifo_empty) begin
            state <= HOLD;
          end
        end

        HOLD: begin
          if (release_list) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // window and erasure list
  always_ff @(posedge clk) begin
    if (start && (state == IDLE)) begin
      corrected[0] <= '0;
      corrected[1] <= '0;
      corrected[2] <= '0;
      corrected[3] <= '0;
      erased_near <= 1'b0;
      erased_centre <= 1'b0;
    end else if (arrival) begin
      corrected[0] <= corrected[1];
      corrected[1] <= corrected[2];
      corrected[2] <= corrected[3];
      corrected[3] <= arriving_corrected;
      erased_centre <= erased_near;
      erased_near <= arriving_erased;
    end

    if (erase) begin
      list[count[4:0]] <= position;
    end

    if (push) begin
      fifo_row[fifo_tail] <= position;
      fifo_value[fifo_tail] <= erase;
    end
  end

endmodule
