// Sorted array that keeps the heaviest weighted words of an insert.
module vpr_topk #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        offer_valid,
  input  logic [16:0] offer_value,
  input  logic [9:0]  offer_word,
  input  logic        take,
  input  logic        clear,
  output logic        tail_valid,
  output logic [16:0] tail_value,
  output logic [9:0]  tail_word,
  output logic [16:0] kept_sum
);

  // Entry i sits at chain index i+1 and entry 0 is the heaviest. Index 0
  // carries the offer, or an empty entry while the array is read out.
  logic [ENTRIES:0] chain_valid;
  logic [16:0]      chain_value [ENTRIES+1];
  logic [9:0]       chain_word  [ENTRIES+1];
  logic [ENTRIES:0] chain_beaten;  // bit i+1: the offer ranks above entry i

  assign chain_valid[0] = !take;
  assign chain_value[0] = offer_value;
  assign chain_word[0] = offer_word;
  assign chain_beaten[0] = 1'b0;

  // ENTRY ARRAY
  // An offer shifts the entries that it outranks down by one and takes the
  // free place. A readout shifts the whole array down and takes the weakest
  // entry from the tail, so one multiplexer serves both.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_valid;
    logic [16:0] entry_value;
    logic [9:0]  entry_word;
    logic        from_above;

    // Inverting the words makes the lower word rank higher among equal values
    assign chain_beaten[i+1] = !entry_valid || ({offer_value, ~offer_word} > {entry_value, ~entry_word});
    assign from_above = take || chain_beaten[i];

    vpr_clock_gate u_gate (
      .clk       (clk),
      .enable    ((offer_valid && chain_beaten[i+1]) || take || clear),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= (from_above ? chain_valid[i] : 1'b1) && !clear;
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_value <= from_above ? chain_value[i] : offer_value;
      entry_word <= from_above ? chain_word[i] : offer_word;
    end

    assign chain_valid[i+1] = entry_valid;
    assign chain_value[i+1] = entry_value;
    assign chain_word[i+1] = entry_word;
  end

  assign tail_valid = chain_valid[ENTRIES];
  assign tail_value = chain_value[ENTRIES];
  assign tail_word = chain_word[ENTRIES];

  // KEPT SUM
  // The sum follows the array two cycles later. The tail leaves the array on
  // a readout and on an offer that outranks it, so a full readout returns
  // the sum to zero.
  logic [16:0] added;
  logic [16:0] removed;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      added <= '0;
      removed <= '0;
      kept_sum <= '0;
    end else begin
      // Usage checks, written to pass on unknown values before reset
      assert ((take && offer_valid) !== 1'b1);
      added <= (offer_valid && chain_beaten[ENTRIES]) ? offer_value : '0;
      removed <= ((take || (offer_valid && chain_beaten[ENTRIES])) && tail_valid) ? tail_value : '0;
      kept_sum <= kept_sum + added - removed;
    end
  end

endmodule
