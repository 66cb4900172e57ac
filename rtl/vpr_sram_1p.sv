// Single-port SRAM wrapper over the kit macros of the supported sizes.
module vpr_sram_1p #(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     core_stop_n,
  input  logic                     scan_en,
  input  logic                     select,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  input  logic [BITS-1:0]          write_mask,
  output logic [BITS-1:0]          read_data
);

  logic enable;

  assign enable = select & core_stop_n & ~scan_en;

  // Every branch has the same block name, so the macro is always at
  // <wrapper>.g_size.u_macro whatever the size.
  if (WORDS == 256 && BITS == 64) begin : g_size
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        (write_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else if (WORDS == 1024 && BITS == 64) begin : g_size
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        (write_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else if (WORDS == 1024 && BITS == 16) begin : g_size
    RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        (write_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else if (WORDS == 512 && BITS == 16) begin : g_size
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        (write_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else if (WORDS == 1024 && BITS == 32) begin : g_size
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        (write_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end

endmodule
