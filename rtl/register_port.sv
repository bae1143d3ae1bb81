// Register port

module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  // core reset, seen through a synchronizer here
  input  logic        core_rst_n,
  // register bus
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // configuration crossing
  output logic        config_request,
  output logic [15:0] config_word,
  input  logic        config_acknowledge,
  // core state reads
  output logic        read_request,
  output logic [2:0]  read_select,
  input  logic        read_acknowledge,
  input  logic [31:0] read_holding
);

  localparam logic [31:0] ID_VALUE = 32'h4B525344;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_FIRST_CORE = 8'h10;
  localparam logic [7:0] ADDRESS_LAST_CORE = 8'h28;

  localparam logic [3:0] DEFAULT_DEPTH = 4'd8;
  localparam logic [1:0] DEFAULT_SPAN = 2'd1;
  localparam logic [5:0] DEFAULT_CAP = 6'd32;
  localparam logic [3:0] DEFAULT_ROUND_LIMIT = 4'd4;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ISSUE,
    BUS_WAIT,
    BUS_CHECK
  } bus_state_t;

  bus_state_t  bus_state;
  logic        core_active;
  logic        config_acknowledge_sync;
  logic        read_acknowledge_sync;

  logic [3:0]  depth;
  logic [1:0]  span;
  logic [5:0]  cap;
  logic [3:0]  round_limit;
  logic        send_needed;
  logic        config_busy;
  logic        config_send;

  logic        read_issue;
  logic        transfer;
  logic        core_access;
  logic        config_write;
  logic        config_valid;
  logic [31:0] local_data;

  // see the core reset and the acknowledges
  sync_bit #(.RESET_VALUE(1'b0)) core_reset_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (core_rst_n),
    .q    (core_active)
  );

  sync_bit #(.RESET_VALUE(1'b0)) config_acknowledge_sync_bit (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (config_acknowledge),
    .q    (config_acknowledge_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) read_acknowledge_sync_bit (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (read_acknowledge),
    .q    (read_acknowledge_sync)
  );

  // decode the access
  assign transfer = reg_req && !reg_ack && (bus_state == BUS_IDLE);
  assign core_access = !reg_we && (reg_addr[1:0] == 2'd0) &&
                       (reg_addr >= ADDRESS_FIRST_CORE) && (reg_addr <= ADDRESS_LAST_CORE);
  assign config_write = transfer && reg_we && (reg_addr == ADDRESS_CONFIG);

  // check every field of a configuration write
  always_comb begin
    config_valid = 1'b1;
    if (reg_wdata[3:0] == 4'd0 || reg_wdata[3:0] == 4'd6 || reg_wdata[3:0] == 4'd7 ||
        reg_wdata[3:0] > 4'd8) begin
      config_valid = 1'b0;
    end
    if (reg_wdata[5:4] == 2'd0) begin
      config_valid = 1'b0;
    end
    if (reg_wdata[11:6] > 6'd32) begin
      config_valid = 1'b0;
    end
    if (reg_wdata[15:12] == 4'd0) begin
      config_valid = 1'b0;
    end
  end

  // read local registers
  always_comb begin
    case (reg_addr)
      ADDRESS_ID: local_data = ID_VALUE;
      ADDRESS_CONFIG: local_data = {16'h0000, round_limit, cap, span, depth};
      ADDRESS_STATUS: local_data = {30'd0, send_needed | config_busy, ~core_active};
      default: local_data = 32'h0000_0000;
    endcase
  end

  // hold the configuration
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      depth <= DEFAULT_DEPTH;
      span <= DEFAULT_SPAN;
      cap <= DEFAULT_CAP;
      round_limit <= DEFAULT_ROUND_LIMIT;
    end else if (config_write && config_valid) begin
      depth <= reg_wdata[3:0];
      span <= reg_wdata[5:4];
      cap <= reg_wdata[11:6];
      round_limit <= reg_wdata[15:12];
    end
  end

  // send the configuration after a write, after either reset, and one transfer at a time
  // A core reset returns the core's acknowledge to zero, so the request is returned to zero with it
  // and the word is sent again once the core is seen out of reset.
  assign config_busy = (config_request != config_acknowledge_sync);
  assign config_send = send_needed && !config_busy && core_active;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      send_needed <= 1'b1;
      config_request <= 1'b0;
    end else if (!core_active) begin
      send_needed <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (config_write && config_valid) begin
        send_needed <= 1'b1;
      end else if (config_send) begin
        send_needed <= 1'b0;
      end
      if (config_send) begin
        config_request <= ~config_request;
      end
    end
  end

  // The held word has no reset. It changes only when a request is sent, so the core never loads
  // it while it changes, and a register reset cannot make it change under a core that samples it.
  always_ff @(posedge reg_clk) begin
    if (config_send) begin
      config_word <= {round_limit, cap, span, depth};
    end
  end

  // serve the bus
  // A core reset clears the core's acknowledge in step with the core reset, but through another
  // synchronizer. A matching acknowledge is therefore confirmed one cycle later, when the core is
  // still seen out of reset, before the held read data is returned.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      bus_state <= BUS_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'h0000_0000;
      read_request <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if (!core_active) begin
        read_request <= 1'b0;
      end
      case (bus_state)
        BUS_IDLE: begin
          if (transfer) begin
            if (core_access) begin
              bus_state <= BUS_ISSUE;
            end else begin
              reg_ack <= 1'b1;
              reg_rdata <= local_data;
            end
          end
        end
        BUS_ISSUE: begin
          if (read_issue) begin
            read_request <= ~read_request;
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (!core_active) begin
            bus_state <= BUS_ISSUE;
          end else if (read_request == read_acknowledge_sync) begin
            bus_state <= BUS_CHECK;
          end
        end
        default: begin
          if (!core_active) begin
            bus_state <= BUS_ISSUE;
          end else begin
            reg_ack <= 1'b1;
            reg_rdata <= read_holding;
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // hold the register index of a core read
  assign read_issue = (bus_state == BUS_ISSUE) && core_active && (read_request == read_acknowledge_sync);

  always_ff @(posedge reg_clk) begin
    if (read_issue) begin
      read_select <= 3'(reg_addr[5:2] - 4'd4);
    end
  end

endmodule
