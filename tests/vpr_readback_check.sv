// Vocabulary read-back select held over its multicycle path, bound into vpr on the RTL.
module vpr_readback_check (
  input logic       clk,
  input logic       core_rst_n,
  input logic       vocab_start,
  input logic       vocab_write,
  input logic [3:0] vocab_target,
  input logic [1:0] load           // clock-gate enables of the two channel_rdata banks
);

  int edge_count = 0;
  int samples = 0;
  logic [3:0] before_one;          // sample just before E-1
  logic [3:0] before_two;          // sample just before E-2

  // ACCESS IN FLIGHT
  bit reads_expected = 1'b0;
  bit pending = 1'b0;
  bit pending_read = 1'b0;

  // RESULTS
  int loads = 0;
  int read_loads = 0;
  int cut_off = 0;
  int errors = 0;

  initial reads_expected = $test$plusargs("readback_reads");

  // MULTICYCLE WINDOW
  // vocab_target is timed into the channel_rdata D pins over three clk periods
  // for setup, with hold on the launch edge, so a load on edge E needs equal
  // samples just before E-2, E-1 and E. A change on E itself is timed by hold.
  // The history is kept through resets, because vocab_target has no reset and its
  // paths into channel_rdata stay live while the core is held.
  always @(posedge clk) begin
    logic [3:0] now;
    now = vocab_target;
    edge_count++;

    if (load !== 2'b00) begin
      loads++;
      if (pending && pending_read)
        read_loads++;
      pending = 1'b0;
      if ($isunknown(load) || $isunknown(now)) begin
        errors++;
        $error("readback: channel_rdata load at edge %0d with enables %b and vocab_target %b", edge_count, load,
               now);
      end else if (samples < 2) begin
        errors++;
        $error("readback: channel_rdata load at edge %0d with vocab_target seen on only %0d edges before",
               edge_count, samples);
      end else if (now !== before_one || before_one !== before_two) begin
        errors++;
        $error("readback: channel_rdata load at edge %0d with vocab_target %h, %h and %h just before edges %0d, %0d and %0d",
               edge_count, before_two, before_one, now, edge_count - 2, edge_count - 1, edge_count);
      end
    end

    if (core_rst_n !== 1'b1 && pending) begin
      cut_off++;
      pending = 1'b0;
    end

    if (vocab_start === 1'b1) begin
      pending = 1'b1;
      pending_read = vocab_write === 1'b0;
    end

    before_two = before_one;
    before_one = now;
    samples++;
  end

  // SUMMARY
  // Every run of the bench loads its vocabulary through the register port, and
  // channel_rdata loads on writes as well as reads, so a run without a load fails.
  // Read-backs are demanded only where the run reads the vocabulary (+readback_reads).
  final begin
    string figures;
    figures = $sformatf("loads %0d, read-backs %0d, cut off by reset %0d", loads, read_loads, cut_off);
    if (errors > 0)
      $display("READBACK FAIL %0d errors, %s", errors, figures);
    else if (loads == 0)
      $display("READBACK FAIL no channel_rdata load, %s", figures);
    else if (reads_expected && read_loads == 0)
      $display("READBACK FAIL no read-back in a run that reads the vocabulary, %s", figures);
    else
      $display("READBACK PASS %s", figures);
  end

endmodule

bind vpr vpr_readback_check u_readback_check (
  .clk          (clk),
  .core_rst_n   (core_rst_n),
  .vocab_start  (u_quantizer.vocab_start),
  .vocab_write  (u_quantizer.vocab_write),
  .vocab_target (u_quantizer.vocab_target),
  .load         ({u_quantizer.g_channel[1].u_rdata_gate.enable, u_quantizer.g_channel[0].u_rdata_gate.enable})
);
