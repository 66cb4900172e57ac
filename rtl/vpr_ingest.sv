// Feature-stream port and keyframe framing.
module vpr_ingest (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [63:0]  feat_data,
  input  logic         feat_last,
  input  logic         feat_mode,

  output logic         feature_valid,
  input  logic         feature_ready,
  output logic         feature_end,
  output logic [255:0] feature_data,
  output logic         feature_mode,

  input  logic         result_done,
  input  logic         keyframe_hold,
  input  logic         vocab_valid,
  output logic         keyframe_busy,

  output logic         short_feature,
  output logic         dropped_feature
);

  localparam logic [9:0] MAX_FEATURES = 10'd512;

  // PORT REGISTERS
  logic              input_clk;
  logic              beat_valid;
  logic              beat_taken;           // feat_ready was high on the edge that sampled the pins
  logic [63:0]       beat_data;
  logic              beat_last;
  logic              beat_mode;

  // FRAMING STATE
  logic              keyframe_open;
  logic              keyframe_closed;      // last beat taken, result not yet accepted
  logic              end_pending;
  logic [1:0]        next_index;
  logic [9:0]        feature_count;
  logic [1:0]        wake;                 // cycles since core reset released, saturating
  logic [2:0][63:0]  assembly;
  logic [2:0]        assembly_clk;
  logic              count_clk;

  logic              beat;
  logic              opening;
  logic [1:0]        beat_index;
  logic              complete;
  logic              counted;
  logic              closing;
  logic              send_end;
  logic              open_next;
  logic              closed_next;
  logic              end_pending_next;
  logic              item_valid_next;
  logic              first_allowed;
  logic              ready_next;

  // PORT REGISTERS
  // The data flops load only on edges where a beat can be taken, so a taken
  // beat stays in them while feat_ready is low. Beat 3 of a feature is read
  // from them directly as the top quarter of the feature item.
  vpr_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (feat_ready),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= feat_data;
    beat_last <= feat_last;
    beat_mode <= feat_mode;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_taken <= 1'b0;
    end else begin
      beat_valid <= feat_valid;
      beat_taken <= feat_ready;
    end
  end

  // BEAT DECODE
  assign beat = beat_valid & beat_taken;
  assign opening = beat & ~keyframe_open;
  assign beat_index = keyframe_open ? next_index : 2'd0;
  assign complete = beat & (beat_index == 2'd3);
  assign counted = complete & (feature_count != MAX_FEATURES);
  assign closing = beat & beat_last;
  assign send_end = end_pending & (~feature_valid | feature_ready);

  assign open_next = (keyframe_open | opening) & ~closing;
  assign closed_next = (keyframe_closed | closing) & ~result_done;
  assign end_pending_next = (end_pending | closing) & ~send_end;
  assign item_valid_next = counted | send_end | (feature_valid & ~feature_ready);

  // READY
  // feat_ready is never high on two cycles in a row. The beat taken on the
  // first edge is decoded before feat_ready can rise again, so a beat with
  // feat_last is never followed by another beat of the stream.
  assign first_allowed = ~keyframe_hold & ~vocab_valid & (wake == 2'd3);
  assign ready_next = ~feat_ready & ~item_valid_next & ~closed_next & ~end_pending_next
                    & (open_next | first_allowed);

  // FRAMING
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      feat_ready <= 1'b0;
      keyframe_open <= 1'b0;
      keyframe_closed <= 1'b0;
      keyframe_busy <= 1'b0;
      end_pending <= 1'b0;
      next_index <= 2'd0;
      feature_mode <= 1'b0;
      wake <= 2'd0;
      short_feature <= 1'b0;
      dropped_feature <= 1'b0;
    end else begin
      feat_ready <= ready_next;
      keyframe_open <= open_next;
      keyframe_closed <= closed_next;
      keyframe_busy <= open_next | closed_next;
      end_pending <= end_pending_next;
      if (beat) begin
        next_index <= beat_index + 2'd1;
      end
      if (opening) begin
        feature_mode <= beat_mode;
      end
      if (wake != 2'd3) begin
        wake <= wake + 2'd1;
      end
      short_feature <= closing & (beat_index != 2'd3);
      dropped_feature <= complete & ~counted;
    end
  end

  // FEATURE COUNT
  vpr_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (opening | counted),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    feature_count <= opening ? 10'd0 : feature_count + 10'd1;
  end

  // BEAT ASSEMBLY
  for (genvar b = 0; b < 3; b++) begin : g_assembly
    vpr_clock_gate u_assembly_gate (
      .clk       (clk),
      .enable    (beat & (beat_index == 2'(b))),
      .scan_en   (scan_en),
      .gated_clk (assembly_clk[b])
    );

    always_ff @(posedge assembly_clk[b]) begin
      assembly[b] <= beat_data;
    end
  end

  // ITEM TO THE QUANTIZER
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      feature_valid <= 1'b0;
      feature_end <= 1'b0;
    end else begin
      feature_valid <= item_valid_next;
      if (counted) begin
        feature_end <= 1'b0;
      end else if (send_end) begin
        feature_end <= 1'b1;
      end
    end
  end

  assign feature_data = {beat_data, assembly[2], assembly[1], assembly[0]};

endmodule
