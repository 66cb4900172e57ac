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

  output logic        request,          // level into the core, held until reg_req falls
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,      // core level, clk domain
  input  logic [31:0] read_data         // stable while acknowledge is high
);

  logic        pin_request;
  logic        pin_write;
  logic [11:0] pin_address;
  logic [31:0] pin_data;
  logic        acknowledge_sync;
  logic        take;
  logic        answer;
  logic        release_ack;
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

  // ACKNOWLEDGE CROSSING
  vpr_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (rclk),
    .rst_n (rport_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // HANDSHAKE
  // A new request waits for the core's acknowledge of the previous one to
  // fall, so the core never sees two requests without a gap between them.
  assign take = pin_request & ~request & ~reg_ack & ~acknowledge_sync;
  assign answer = request & acknowledge_sync & ~reg_ack;
  assign release_ack = reg_ack & ~pin_request;

  always_ff @(posedge rclk or negedge rport_rst_n) begin
    if (!rport_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (!pin_request) begin
        request <= 1'b0;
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
