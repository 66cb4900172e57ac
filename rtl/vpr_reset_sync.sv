// Reset synchronizer that times both assertion and release.
module vpr_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic early_n,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // No asynchronous reset on these flops, so the reset reaches the logic
  // behind it, and the macro enables, only on a clock edge.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // Test bypass
  assign early_n = scan_mode ? reset_in_n : second_stage;
  assign reset_n = scan_mode ? reset_in_n : third_stage;

endmodule
