// Distance of one 64-bit slice of a vocabulary row from the feature.
module vpr_distance_slice (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        capture,        // macro output holds a fresh row
  input  logic [63:0] read_data,
  input  logic [63:0] feature_slice,
  output logic [63:0] row_data,
  output logic [6:0]  partial
);

  logic            row_clk;
  logic [63:0]     difference;
  logic [31:0][1:0] count2;
  logic [15:0][2:0] count4;
  logic [7:0][3:0]  count8;
  logic [3:0][4:0]  count16;
  logic [1:0][5:0]  count32;

  // READ-DATA REGISTER
  vpr_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= read_data;
  end

  // POPCOUNT TREE
  assign difference = row_data ^ feature_slice;

  for (genvar i = 0; i < 32; i++) begin : g_count2
    assign count2[i] = {1'b0, difference[2*i]} + {1'b0, difference[2*i+1]};
  end

  for (genvar i = 0; i < 16; i++) begin : g_count4
    assign count4[i] = {1'b0, count2[2*i]} + {1'b0, count2[2*i+1]};
  end

  for (genvar i = 0; i < 8; i++) begin : g_count8
    assign count8[i] = {1'b0, count4[2*i]} + {1'b0, count4[2*i+1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_count16
    assign count16[i] = {1'b0, count8[2*i]} + {1'b0, count8[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_count32
    assign count32[i] = {1'b0, count16[2*i]} + {1'b0, count16[2*i+1]};
  end

  // The partial register runs on every cycle, and the fold reads it only
  // when its tag says it belongs to a read.
  always_ff @(posedge clk) begin
    partial <= {1'b0, count32[0]} + {1'b0, count32[1]};
  end

endmodule
