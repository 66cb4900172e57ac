// Rowan-VPR place recognizer, top level with its reset synchronizers and memories.
module vpr #(
  parameter int POSTINGS_PER_KEYFRAME = 56
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rclk,
  input  logic        rrst_n,

  input  logic        feat_valid,
  output logic        feat_ready,
  input  logic [63:0] feat_data,
  input  logic        feat_last,
  input  logic        feat_mode,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [31:0] cand_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_stop_n;
  logic core_rst_n;
  logic port_rst_n;
  logic rport_rst_n;
  logic unused_port_early_n;
  logic unused_rport_late_n;

  // FEATURE ITEMS
  logic         feature_valid;
  logic         feature_ready;
  logic         feature_end;
  logic [255:0] feature_data;
  logic         feature_mode;

  // WORDS
  logic       word_valid;
  logic       word_end;
  logic [9:0] word;
  logic       word_mode;

  // INDEX LOOKUP AND APPEND
  logic        lookup_valid;
  logic [9:0]  lookup_word;
  logic        lookup_rvalid;
  logic [31:0] lookup_entry;
  logic        append_valid;
  logic        append_ready;
  logic        append_end;
  logic [9:0]  append_word;
  logic [7:0]  append_weight;

  // QUERY WORDS AND POSTING ROWS
  logic        query_valid;
  logic        query_ready;
  logic        query_end;
  logic        query_empty;
  logic [7:0]  query_weight;
  logic [11:0] query_head;
  logic        row_valid;
  logic [11:0] row_addr;
  logic        row_rvalid;
  logic [63:0] row_data;
  logic        insert_result_valid;
  logic [31:0] insert_result;

  // KEYFRAME CONTROL AND STATUS
  logic        result_done;
  logic        keyframe_busy;
  logic        keyframe_hold;
  logic        bow_sweep_busy;
  logic        index_sweep_busy;
  logic        scorer_sweep_busy;
  logic        short_feature;
  logic        dropped_feature;
  logic        empty_keyframe;
  logic        refused_insert;
  logic [8:0]  keyframe_count;
  logic [11:0] free_row;
  logic        database_full;
  logic [15:0] threshold;

  // VOCABULARY AND IDF ACCESS
  logic        vocab_valid;
  logic        vocab_write;
  logic [13:0] vocab_index;
  logic [31:0] vocab_wdata;
  logic        vocab_done;
  logic [31:0] vocab_rdata;
  logic        idf_valid;
  logic        idf_write;
  logic [9:0]  idf_word;
  logic [7:0]  idf_wdata;
  logic        idf_done;
  logic [7:0]  idf_rdata;
  logic        clear_start;

  // REGISTER HANDSHAKE
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        engaged;
  logic [31:0] read_data;

  // MEMORY PORTS
  logic [1:0][63:0] channel_write_data;
  logic [1:0][63:0] channel_write_mask;
  logic [3:0]       node_select;
  logic             node_write;
  logic [7:0]       node_address;
  logic [3:0][63:0] node_read_data;
  logic [3:0]       leaf_select;
  logic             leaf_write;
  logic [9:0]       leaf_address;
  logic [3:0][63:0] leaf_read_data;
  logic [3:0]       post_select;
  logic             post_write;
  logic [9:0]       post_address;
  logic [63:0]      post_write_data;
  logic [63:0]      post_write_mask;
  logic [3:0][63:0] post_read_data;
  logic             count_select;
  logic             count_write;
  logic [9:0]       count_address;
  logic [15:0]      count_write_data;
  logic [15:0]      count_write_mask;
  logic [15:0]      count_read_data;
  logic             list_select;
  logic             list_write;
  logic [8:0]       list_address;
  logic [15:0]      list_write_data;
  logic [15:0]      list_write_mask;
  logic [15:0]      list_read_data;
  logic             index_select;
  logic             index_write;
  logic [9:0]       index_address;
  logic [31:0]      index_write_data;
  logic [31:0]      index_write_mask;
  logic [31:0]      index_read_data;
  logic             score_write_select;
  logic [7:0]       score_write_address;
  logic [15:0]      score_write_data;
  logic             score_read_select;
  logic [7:0]       score_read_address;
  logic [15:0]      score_read_data;

  // SCAN
  // The chains are stitched after synthesis, which connects scan_in and
  // drives scan_out.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 9'd0;

  // RESET SYNCHRONIZERS
  vpr_reset_sync u_core_reset_sync (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .reset_in_n (rst_n),
    .early_n    (core_stop_n),
    .reset_n    (core_rst_n)
  );

  vpr_reset_sync u_port_reset_sync (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .reset_in_n (rrst_n),
    .early_n    (unused_port_early_n),
    .reset_n    (port_rst_n)
  );

  vpr_reset_sync u_rport_reset_sync (
    .clk        (rclk),
    .scan_mode  (scan_mode),
    .reset_in_n (rrst_n),
    .early_n    (rport_rst_n),
    .reset_n    (unused_rport_late_n)
  );

  // UNITS
  vpr_ingest u_ingest (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .feat_valid      (feat_valid),
    .feat_ready      (feat_ready),
    .feat_data       (feat_data),
    .feat_last       (feat_last),
    .feat_mode       (feat_mode),
    .feature_valid   (feature_valid),
    .feature_ready   (feature_ready),
    .feature_end     (feature_end),
    .feature_data    (feature_data),
    .feature_mode    (feature_mode),
    .result_done     (result_done),
    .keyframe_hold   (keyframe_hold),
    .vocab_valid     (vocab_valid),
    .keyframe_busy   (keyframe_busy),
    .short_feature   (short_feature),
    .dropped_feature (dropped_feature)
  );

  vpr_quantizer u_quantizer (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .feature_valid   (feature_valid),
    .feature_ready   (feature_ready),
    .feature_end     (feature_end),
    .feature_data    (feature_data),
    .feature_mode    (feature_mode),
    .word_valid      (word_valid),
    .word_end        (word_end),
    .word            (word),
    .word_mode       (word_mode),
    .keyframe_busy   (keyframe_busy),
    .vocab_valid     (vocab_valid),
    .vocab_write     (vocab_write),
    .vocab_index     (vocab_index),
    .vocab_wdata     (vocab_wdata),
    .vocab_done      (vocab_done),
    .vocab_rdata     (vocab_rdata),
    .channel_write_data (channel_write_data),
    .channel_write_mask (channel_write_mask),
    .node_select     (node_select),
    .node_write      (node_write),
    .node_address    (node_address),
    .node_read_data  (node_read_data),
    .leaf_select     (leaf_select),
    .leaf_write      (leaf_write),
    .leaf_address    (leaf_address),
    .leaf_read_data  (leaf_read_data)
  );

  vpr_bow #(
    .POSTINGS_PER_KEYFRAME (POSTINGS_PER_KEYFRAME)
  ) u_bow (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_end         (word_end),
    .word             (word),
    .word_mode        (word_mode),
    .lookup_valid     (lookup_valid),
    .lookup_word      (lookup_word),
    .lookup_rvalid    (lookup_rvalid),
    .lookup_entry     (lookup_entry),
    .append_valid     (append_valid),
    .append_ready     (append_ready),
    .append_end       (append_end),
    .append_word      (append_word),
    .append_weight    (append_weight),
    .query_valid      (query_valid),
    .query_ready      (query_ready),
    .query_end        (query_end),
    .query_empty      (query_empty),
    .query_weight     (query_weight),
    .query_head       (query_head),
    .database_full    (database_full),
    .empty_keyframe   (empty_keyframe),
    .sweep_busy       (bow_sweep_busy),
    .count_select     (count_select),
    .count_write      (count_write),
    .count_address    (count_address),
    .count_write_data (count_write_data),
    .count_write_mask (count_write_mask),
    .count_read_data  (count_read_data),
    .list_select      (list_select),
    .list_write       (list_write),
    .list_address     (list_address),
    .list_write_data  (list_write_data),
    .list_write_mask  (list_write_mask),
    .list_read_data   (list_read_data)
  );

  vpr_index #(
    .POSTINGS_PER_KEYFRAME (POSTINGS_PER_KEYFRAME)
  ) u_index (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_word         (lookup_word),
    .lookup_rvalid       (lookup_rvalid),
    .lookup_entry        (lookup_entry),
    .append_valid        (append_valid),
    .append_ready        (append_ready),
    .append_end          (append_end),
    .append_word         (append_word),
    .append_weight       (append_weight),
    .insert_result_valid (insert_result_valid),
    .insert_result       (insert_result),
    .refused_insert      (refused_insert),
    .row_valid           (row_valid),
    .row_addr            (row_addr),
    .row_rvalid          (row_rvalid),
    .row_data            (row_data),
    .idf_valid           (idf_valid),
    .idf_write           (idf_write),
    .idf_word            (idf_word),
    .idf_wdata           (idf_wdata),
    .idf_done            (idf_done),
    .idf_rdata           (idf_rdata),
    .clear_start         (clear_start),
    .sweep_busy          (index_sweep_busy),
    .keyframe_count      (keyframe_count),
    .free_row            (free_row),
    .database_full       (database_full),
    .index_select        (index_select),
    .index_write         (index_write),
    .index_address       (index_address),
    .index_write_data    (index_write_data),
    .index_write_mask    (index_write_mask),
    .index_read_data     (index_read_data),
    .post_select         (post_select),
    .post_write          (post_write),
    .post_address        (post_address),
    .post_write_data     (post_write_data),
    .post_write_mask     (post_write_mask),
    .post_read_data0     (post_read_data[0]),
    .post_read_data1     (post_read_data[1]),
    .post_read_data2     (post_read_data[2]),
    .post_read_data3     (post_read_data[3])
  );

  vpr_scorer u_scorer (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .query_valid         (query_valid),
    .query_ready         (query_ready),
    .query_end           (query_end),
    .query_empty         (query_empty),
    .query_weight        (query_weight),
    .query_head          (query_head),
    .row_valid           (row_valid),
    .row_addr            (row_addr),
    .row_rvalid          (row_rvalid),
    .row_data            (row_data),
    .insert_result_valid (insert_result_valid),
    .insert_result       (insert_result),
    .keyframe_count      (keyframe_count),
    .threshold           (threshold),
    .sweep_busy          (scorer_sweep_busy),
    .result_done         (result_done),
    .score_write_select  (score_write_select),
    .score_write_address (score_write_address),
    .score_write_data    (score_write_data),
    .score_read_select   (score_read_select),
    .score_read_address  (score_read_address),
    .score_read_data     (score_read_data),
    .cand_valid          (cand_valid),
    .cand_ready          (cand_ready),
    .cand_data           (cand_data)
  );

  vpr_regs #(
    .POSTINGS_PER_KEYFRAME (POSTINGS_PER_KEYFRAME)
  ) u_regs (
    .clk             (clk),
    .port_rst_n      (port_rst_n),
    .core_rst_n      (core_rst_n),
    .core_stop_n     (core_stop_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .engaged         (engaged),
    .read_data       (read_data),
    .keyframe_busy   (keyframe_busy),
    .sweep_busy      ({bow_sweep_busy, index_sweep_busy, scorer_sweep_busy}),
    .keyframe_hold   (keyframe_hold),
    .vocab_valid     (vocab_valid),
    .vocab_write     (vocab_write),
    .vocab_index     (vocab_index),
    .vocab_wdata     (vocab_wdata),
    .vocab_done      (vocab_done),
    .vocab_rdata     (vocab_rdata),
    .idf_valid       (idf_valid),
    .idf_write       (idf_write),
    .idf_word        (idf_word),
    .idf_wdata       (idf_wdata),
    .idf_done        (idf_done),
    .idf_rdata       (idf_rdata),
    .clear_start     (clear_start),
    .short_feature   (short_feature),
    .dropped_feature (dropped_feature),
    .empty_keyframe  (empty_keyframe),
    .refused_insert  (refused_insert),
    .keyframe_count  (keyframe_count),
    .free_row        (free_row),
    .database_full   (database_full),
    .threshold       (threshold)
  );

  vpr_regport u_regport (
    .rclk            (rclk),
    .rport_rst_n     (rport_rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .engaged         (engaged),
    .read_data       (read_data)
  );

  // NODE MEMORIES
  vpr_sram_1p #(.WORDS(256), .BITS(64)) u_node_mem0 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (node_select[0]),
    .write       (node_write),
    .address     (node_address),
    .write_data  (channel_write_data[0]),
    .write_mask  (channel_write_mask[0]),
    .read_data   (node_read_data[0])
  );

  vpr_sram_1p #(.WORDS(256), .BITS(64)) u_node_mem1 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (node_select[1]),
    .write       (node_write),
    .address     (node_address),
    .write_data  (channel_write_data[0]),
    .write_mask  (channel_write_mask[0]),
    .read_data   (node_read_data[1])
  );

  vpr_sram_1p #(.WORDS(256), .BITS(64)) u_node_mem2 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (node_select[2]),
    .write       (node_write),
    .address     (node_address),
    .write_data  (channel_write_data[1]),
    .write_mask  (channel_write_mask[1]),
    .read_data   (node_read_data[2])
  );

  vpr_sram_1p #(.WORDS(256), .BITS(64)) u_node_mem3 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (node_select[3]),
    .write       (node_write),
    .address     (node_address),
    .write_data  (channel_write_data[1]),
    .write_mask  (channel_write_mask[1]),
    .read_data   (node_read_data[3])
  );

  // LEAF MEMORIES
  vpr_sram_1p #(.WORDS(1024), .BITS(64)) u_leaf_mem0 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (leaf_select[0]),
    .write       (leaf_write),
    .address     (leaf_address),
    .write_data  (channel_write_data[0]),
    .write_mask  (channel_write_mask[0]),
    .read_data   (leaf_read_data[0])
  );

  vpr_sram_1p #(.WORDS(1024), .BITS(64)) u_leaf_mem1 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (leaf_select[1]),
    .write       (leaf_write),
    .address     (leaf_address),
    .write_data  (channel_write_data[0]),
    .write_mask  (channel_write_mask[0]),
    .read_data   (leaf_read_data[1])
  );

  vpr_sram_1p #(.WORDS(1024), .BITS(64)) u_leaf_mem2 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (leaf_select[2]),
    .write       (leaf_write),
    .address     (leaf_address),
    .write_data  (channel_write_data[1]),
    .write_mask  (channel_write_mask[1]),
    .read_data   (leaf_read_data[2])
  );

  vpr_sram_1p #(.WORDS(1024), .BITS(64)) u_leaf_mem3 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (leaf_select[3]),
    .write       (leaf_write),
    .address     (leaf_address),
    .write_data  (channel_write_data[1]),
    .write_mask  (channel_write_mask[1]),
    .read_data   (leaf_read_data[3])
  );

  // POSTING MEMORIES
  vpr_sram_1p #(.WORDS(1024), .BITS(64)) u_post_mem0 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (post_select[0]),
    .write       (post_write),
    .address     (post_address),
    .write_data  (post_write_data),
    .write_mask  (post_write_mask),
    .read_data   (post_read_data[0])
  );

  vpr_sram_1p #(.WORDS(1024), .BITS(64)) u_post_mem1 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (post_select[1]),
    .write       (post_write),
    .address     (post_address),
    .write_data  (post_write_data),
    .write_mask  (post_write_mask),
    .read_data   (post_read_data[1])
  );

  vpr_sram_1p #(.WORDS(1024), .BITS(64)) u_post_mem2 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (post_select[2]),
    .write       (post_write),
    .address     (post_address),
    .write_data  (post_write_data),
    .write_mask  (post_write_mask),
    .read_data   (post_read_data[2])
  );

  vpr_sram_1p #(.WORDS(1024), .BITS(64)) u_post_mem3 (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (post_select[3]),
    .write       (post_write),
    .address     (post_address),
    .write_data  (post_write_data),
    .write_mask  (post_write_mask),
    .read_data   (post_read_data[3])
  );

  // BAG-OF-WORDS MEMORIES
  vpr_sram_1p #(.WORDS(1024), .BITS(16)) u_count_mem (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (count_select),
    .write       (count_write),
    .address     (count_address),
    .write_data  (count_write_data),
    .write_mask  (count_write_mask),
    .read_data   (count_read_data)
  );

  vpr_sram_1p #(.WORDS(512), .BITS(16)) u_list_mem (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (list_select),
    .write       (list_write),
    .address     (list_address),
    .write_data  (list_write_data),
    .write_mask  (list_write_mask),
    .read_data   (list_read_data)
  );

  // INDEX MEMORY
  vpr_sram_1p #(.WORDS(1024), .BITS(32)) u_index_mem (
    .clk         (clk),
    .core_stop_n (core_stop_n),
    .scan_en     (scan_en),
    .select      (index_select),
    .write       (index_write),
    .address     (index_address),
    .write_data  (index_write_data),
    .write_mask  (index_write_mask),
    .read_data   (index_read_data)
  );

  // SCORE MEMORY
  vpr_sram_2p #(.WORDS(256), .BITS(16)) u_score_mem (
    .clk           (clk),
    .core_stop_n   (core_stop_n),
    .scan_en       (scan_en),
    .write_select  (score_write_select),
    .write_address (score_write_address),
    .write_data    (score_write_data),
    .read_select   (score_read_select),
    .read_address  (score_read_address),
    .read_data     (score_read_data)
  );

endmodule
