// Four-state check that every control output of vpr is known once both resets have acted.
`timescale 1ns/1ps
module vpr_four_state_tb;

  logic         clk = 1'b0;
  logic         rclk = 1'b0;
  logic         rst_n = 1'bx;
  logic         rrst_n = 1'bx;
  logic         feat_valid = 1'b0;
  logic         feat_ready;
  logic [63:0]  feat_data = '0;
  logic         feat_last = 1'b0;
  logic         feat_mode = 1'b0;
  logic         cand_valid;
  logic         cand_ready = 1'b1;
  logic [31:0]  cand_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;
  int           errors = 0;
  bit           skip_reset;

  vpr dut (
    .clk(clk), .rst_n(rst_n), .rclk(rclk), .rrst_n(rrst_n),
    .feat_valid(feat_valid), .feat_ready(feat_ready), .feat_data(feat_data), .feat_last(feat_last), .feat_mode(feat_mode),
    .cand_valid(cand_valid), .cand_ready(cand_ready), .cand_data(cand_data),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(9'b0), .scan_out(scan_out)
  );

  always #5 clk = ~clk;
  always #20.37 rclk = ~rclk;

  // CONTROL OUTPUTS
  // Checked on every clk edge from the end of the resets to the end of the sweep and beyond.
  task automatic check_known(int cycle);
    // A reduction XOR is unknown exactly when one of its bits is; Icarus's $isunknown gave false hits here.
    if ((^{feat_ready, cand_valid, reg_ack}) === 1'bx) begin
      errors++;
      if (errors <= 5)
        $display("cycle %0d: control output unknown: feat_ready=%b cand_valid=%b reg_ack=%b", cycle, feat_ready, cand_valid, reg_ack);
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    #3;
    if (!skip_reset) begin
      rst_n = 1'b0;
      rrst_n = 1'b0;
      repeat (5) @(posedge rclk);
    end
    rst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (4) @(posedge rclk);
    for (int cycle = 0; cycle < 1200; cycle++) begin
      @(posedge clk);
      check_known(cycle);
    end
    if (errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
