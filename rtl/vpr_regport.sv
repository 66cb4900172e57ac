// Register-port handshake on rclk and its crossing into the core.
module vpr_regport (
  input  logic        rclk,
  input  logic        rport_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,          // level into the core
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,      // core level, clk domain
  input  logic        engaged,          // core level, clk domain: the core holds or is ending a request
  input  logic [31:0] read_data         // stable while acknowledge is high
);

  typedef enum logic [1:0] {
    PORT_IDLE,                          // no request to the core, and the core has ended the last one
    PORT_PENDING,                       // request raised, nothing passed to the host yet
    PORT_ANSWERED,                      // reg_ack high
    PORT_DRAIN                          // access released or withdrawn; the core is ending it
  } port_t;

  port_t       state;
  logic        pin_request;
  logic        pin_write;
  logic [11:0] pin_address;
  logic [31:0] pin_data;
  logic        acknowledge_sync;
  logic        engaged_sync;
  logic        engaged_seen;
  logic        take;
  logic        answer;
  logic        withdraw;
  logic        release_ack;
  logic        lower_request;
  logic        hold_clk;
  logic        read_clk;

  // PIN REGISTERS
  always_ff @(posedge rclk or negedge rport_rst_n) begin
    if (!rport_rst_n) begin
      pin_request <= 1'b0;
    end else begin
      pin_request <= reg_req;
    end
  end

  always_ff @(posedge rclk) begin
    pin_write <= reg_we;
    pin_address <= reg_addr;
    pin_data <= reg_wdata;
  end

  // CROSSINGS FROM THE CORE
  vpr_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (rclk),
    .rst_n (rport_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  vpr_sync #(.WIDTH(1)) u_engaged_sync (
    .clk   (rclk),
    .rst_n (rport_rst_n),
    .d     (engaged),
    .q     (engaged_sync)
  );

  // HANDSHAKE
  // The core holds engaged high without a break from the cycle after it first
  // sees a request until the cycle after it has seen that request low and
  // ended the access. engaged rises at least one clk cycle before acknowledge
  // and falls one cycle after it, so engaged_sync low after a high means that
  // no acknowledge of that access is still to come.
  //
  // A request is taken only once the core has ended the last one, and it is
  // lowered only once engaged_sync has been seen high, so that every access
  // has its own high and low of engaged. reg_ack rises only in PORT_PENDING
  // and only while reg_req is high at the same edge: a request seen low with
  // reg_ack low is withdrawn, and its acknowledge, if the core gives one, is
  // never passed on.
  assign take = (state == PORT_IDLE) & pin_request & reg_req & ~engaged_sync & ~acknowledge_sync;
  assign answer = (state == PORT_PENDING) & reg_req & acknowledge_sync;
  assign withdraw = (state == PORT_PENDING) & ~reg_req;
  assign release_ack = (state == PORT_ANSWERED) & ~pin_request;
  assign lower_request = (withdraw | release_ack | (state == PORT_DRAIN)) & (engaged_seen | engaged_sync);

  always_ff @(posedge rclk or negedge rport_rst_n) begin
    if (!rport_rst_n) begin
      state <= PORT_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      engaged_seen <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (take) begin
            state <= PORT_PENDING;
          end
        end
        PORT_PENDING: begin
          if (answer) begin
            state <= PORT_ANSWERED;
          end else if (withdraw) begin
            state <= PORT_DRAIN;
          end
        end
        PORT_ANSWERED: begin
          if (release_ack) begin
            state <= PORT_DRAIN;
          end
        end
        default: begin
          if (!request && !engaged_sync) begin
            state <= PORT_IDLE;
          end
        end
      endcase
      if (take) begin
        request <= 1'b1;
      end else if (lower_request) begin
        request <= 1'b0;
      end
      if (take) begin
        engaged_seen <= 1'b0;
      end else if (engaged_sync) begin
        engaged_seen <= 1'b1;
      end
      if (answer) begin
        reg_ack <= 1'b1;
      end else if (release_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HOLDING REGISTERS
  vpr_clock_gate u_hold_gate (
    .clk       (rclk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write <= pin_write;
    request_address <= pin_address;
    request_data <= pin_data;
  end

  // READ DATA
  vpr_clock_gate u_read_gate (
    .clk       (rclk),
    .enable    (answer | release_ack),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rport_rst_n) begin
    if (!rport_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= answer ? read_data : 32'd0;
    end
  end

endmodule
