// Scan shift of the stitched vpr netlist through all nine chains at once.
`timescale 1ns/1ps
module vpr_scan_tb;

  localparam int CHAINS = 9;
  localparam int CLK_CHAINS = 8;
  localparam int MAX_STEPS = 4096;

  logic        clk = 1'b0;
  logic        rclk = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        feat_ready;
  logic        cand_valid;
  logic [31:0] cand_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        running = 1'b0;

  int length [CHAINS] = '{default: 0};
  bit sent [CHAINS][MAX_STEPS];  // bit driven on scan_in before each rising edge
  bit seen [CHAINS][MAX_STEPS];  // scan_out before each new input bit
  int steps [CHAINS] = '{default: 0};

  vpr dut (
    .clk(clk), .rst_n(1'b1), .rclk(rclk), .rrst_n(1'b1),
    .feat_valid(1'b0), .feat_ready(feat_ready), .feat_data(64'd0), .feat_last(1'b0), .feat_mode(1'b0),
    .cand_valid(cand_valid), .cand_ready(1'b0), .cand_data(cand_data),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(12'd0), .reg_wdata(32'd0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Both clocks run at the shift period, with rclk at an unrelated phase.
  always #20 clk = ~clk;
  initial begin
    #7;
    forever #20 rclk = ~rclk;
  end

  // SHIFT
  // Each falling edge records the chain's output and then drives its next input bit.
  task automatic step(int first, int last);
    for (int chain = first; chain <= last; chain++) begin
      bit value;
      value = 1'($urandom_range(1));
      if (steps[chain] < MAX_STEPS) begin
        seen[chain][steps[chain]] = scan_out[chain];
        sent[chain][steps[chain]] = value;
        steps[chain]++;
      end
      scan_in[chain] = value;
    end
  endtask

  always @(negedge clk) begin
    if (running) step(0, CLK_CHAINS - 1);
  end

  always @(negedge rclk) begin
    if (running) step(CLK_CHAINS, CHAINS - 1);
  end

  // CHECK
  // A bit driven before edge k must leave the chain just before input k + length is driven.
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int m = delay; m < steps[chain]; m++) begin
      if (seen[chain][m] != sent[chain][m - delay]) count++;
    end
    return count;
  endfunction

  // CHAIN LIST
  // One line a flop: chain, clock, position and instance, in shift order.
  function automatic bit read_chains();
    string path;
    int file;
    int chain;
    int position;
    string domain;
    string name;
    if (!$value$plusargs("chains=%s", path)) return 0;
    file = $fopen(path, "r");
    if (file == 0) return 0;
    while ($fscanf(file, "%d %s %d %s", chain, domain, position, name) == 4) begin
      if (chain < 0 || chain >= CHAINS || position != length[chain]) return 0;
      if (domain != (chain < CLK_CHAINS ? "clk" : "rclk")) return 0;
      length[chain]++;
    end
    $fclose(file);
    foreach (length[chain]) begin
      if (length[chain] == 0) return 0;
    end
    return 1;
  endfunction

  initial begin
    int longest = 0;
    int seed = 1;
    int failed = 0;
    int flops = 0;
    int cycles;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!read_chains()) begin
      $display("SCAN SHIFT FAIL: the chain list does not give nine chains on their clocks");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      flops += length[chain];
    end
    cycles = 2 * longest + 32;
    if (cycles + 8 > MAX_STEPS) begin
      $display("SCAN SHIFT FAIL: chains longer than the testbench holds");
      $finish;
    end

    #30;
    running = 1'b1;
    repeat (cycles) @(posedge clk);
    repeat (2) @(negedge rclk);
    running = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int errors;
      int measured;
      bit pass;
      compared = steps[chain] - length[chain];
      errors = mismatches(chain, length[chain]);
      pass = (errors == 0) && (compared >= length[chain]);
      measured = -1;
      // The delay at which the output matches shows the chain's true length when it fails.
      for (int delay = 1; delay + 64 <= steps[chain]; delay++) begin
        if (mismatches(chain, delay) == 0) begin
          measured = delay;
          break;
        end
      end
      $display("chain %0d %s length %0d measured %0s compared %0d mismatches %0d %s", chain,
               chain < CLK_CHAINS ? "clk " : "rclk", length[chain],
               measured < 0 ? "none" : $sformatf("%0d", measured), compared, errors, pass ? "pass" : "FAIL");
      if (!pass) failed++;
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule

// Liberty gives sg13g2_slgcp_1 no function, so yosys leaves it out of the cell
// models. Its latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
