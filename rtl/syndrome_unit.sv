// Syndrome computation

module syndrome_unit
  import rsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  start_buffer,
  input  logic [3:0]  start_depth,
  input  logic        start_half,
  output logic        busy,
  output logic [3:0]  codewords_ready,
  output logic        syn_req,
  output logic [1:0]  syn_buffer,
  output logic [8:0]  syn_addr,
  input  logic        syn_grant,
  input  logic [31:0] syn_rdata,
  output logic        store_write,
  output logic [5:0]  store_row,
  output logic [63:0] store_data
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN,
    WRITE
  } state_t;

  state_t state;
  logic [1:0] buffer;
  logic [3:0] depth;
  logic       half;
  logic [2:0] codeword;
  logic [5:0] word;
  logic [1:0] row_index;
  logic [2:0] read_valid;
  logic [2:0] read_first;
  logic       granted;
  logic       arrival;
  logic       arrival_first;

  logic [255:0] syndromes;
  logic [255:0] syndromes_next;
  logic [7:0]   previous_lane3;
  logic [7:0]   group [4];

  // read requests
  assign syn_req = (state == READ);
  assign syn_buffer = buffer;
  assign syn_addr = {codeword, word};
  assign granted = syn_req && syn_grant;

  assign arrival = read_valid[2];
  assign arrival_first = read_first[2];

  // store writes
  assign store_write = (state == WRITE);
  assign store_row = {half, codeword, row_index};
  assign store_data = syndromes[64*row_index +: 64];

  assign busy = (state != IDLE);

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      buffer <= '0;
      depth <= '0;
      half <= 1'b0;
      codeword <= '0;
      word <= '0;
      row_index <= '0;
      codewords_ready <= '0;
      read_valid <= '0;
      read_first <= '0;
    end else begin
      read_valid <= {read_valid[1:0], granted};
      read_first <= {read_first[1:0], granted && (word == 6'd0)};

      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            buffer <= start_buffer;
            depth <= start_depth;
            half <= start_half;
            codeword <= '0;
            word <= '0;
            codewords_ready <= '0;
          end
        end

        READ: begin
          if (granted) begin
            word <= word + 6'd1;
            if (word == 6'd63) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (arrival && (read_valid[1:0] == 2'b00)) begin
            state <= WRITE;
            row_index <= '0;
          end
        end

        WRITE: begin
          row_index <= row_index + 2'd1;
          if (row_index == 2'd3) begin
            codewords_ready <= codewords_ready + 4'd1;
            codeword <= codeword + 3'd1;
            if ({1'b0, codeword} + 4'd1 == depth) begin
              state <= IDLE;
            end else begin
              state <= READ;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Shift the 4-symbol window back by one position, so that a codeword starts with one zero
  // symbol and word 63 supplies positions 251 to 254. Lane 3 of word 63 then never enters.
  assign group[0] = arrival_first ? 8'h00 : previous_lane3;
  assign group[1] = syn_rdata[7:0];
  assign group[2] = syn_rdata[15:8];
  assign group[3] = syn_rdata[23:16];

  // Horner step of four symbols
  for (genvar i = 0; i < PARITY_SYMBOLS; i++) begin : g_horner
    localparam logic [7:0] Root1 = gf_beta_power(FIRST_ROOT + i);
    localparam logic [7:0] Root2 = gf_beta_power(2 * (FIRST_ROOT + i));
    localparam logic [7:0] Root3 = gf_beta_power(3 * (FIRST_ROOT + i));
    localparam logic [7:0] Root4 = gf_beta_power(4 * (FIRST_ROOT + i));

    logic [7:0] accumulator;

    assign accumulator = arrival_first ? 8'h00 : syndromes[8*i +: 8];
    assign syndromes_next[8*i +: 8] = gf_mul(accumulator, Root4)
                                    ^ gf_mul(group[0], Root3)
                                    ^ gf_mul(group[1], Root2)
                                    ^ gf_mul(group[2], Root1)
                                    ^ group[3];
  end

  // accumulators
  always_ff @(posedge clk) begin
    if (arrival) begin
      syndromes <= syndromes_next;
      previous_lane3 <= syn_rdata[31:24];
    end
  end

endmodule
