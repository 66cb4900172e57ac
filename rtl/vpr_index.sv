// Inverted index: list heads, tails and IDF, posting rows and their appends.
module vpr_index #(
  parameter int POSTINGS_PER_KEYFRAME = 56
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Index lookup
  input  logic        lookup_valid,
  input  logic [9:0]  lookup_word,
  output logic        lookup_rvalid,
  output logic [31:0] lookup_entry,

  // Weighted words of an insert
  input  logic        append_valid,
  output logic        append_ready,
  input  logic        append_end,
  input  logic [9:0]  append_word,
  input  logic [7:0]  append_weight,

  // Insert result
  output logic        insert_result_valid,
  output logic [31:0] insert_result,
  output logic        refused_insert,

  // Posting-row reads
  input  logic        row_valid,
  input  logic [11:0] row_addr,
  output logic        row_rvalid,
  output logic [63:0] row_data,

  // IDF access
  input  logic        idf_valid,
  input  logic        idf_write,
  input  logic [9:0]  idf_word,
  input  logic [7:0]  idf_wdata,
  output logic        idf_done,
  output logic [7:0]  idf_rdata,

  // Database state
  input  logic        clear_start,
  output logic        sweep_busy,
  output logic [8:0]  keyframe_count,
  output logic [11:0] free_row,
  output logic        database_full,

  // Index memory
  output logic        index_select,
  output logic        index_write,
  output logic [9:0]  index_address,
  output logic [31:0] index_write_data,
  output logic [31:0] index_write_mask,
  input  logic [31:0] index_read_data,

  // Posting memories, row [11:10] selects the macro
  output logic [3:0]  post_select,
  output logic        post_write,
  output logic [9:0]  post_address,
  output logic [63:0] post_write_data,
  output logic [63:0] post_write_mask,
  input  logic [63:0] post_read_data0,
  input  logic [63:0] post_read_data1,
  input  logic [63:0] post_read_data2,
  input  logic [63:0] post_read_data3
);

  localparam int CAPACITY_BY_ROWS = 10240 / POSTINGS_PER_KEYFRAME;
  localparam logic [8:0] CAPACITY = (CAPACITY_BY_ROWS < 256) ? 9'(CAPACITY_BY_ROWS) : 9'd256;

  typedef enum logic [3:0] {
    IDLE,
    ENTRY_WAIT,
    ENTRY_READ,
    PLACE,
    ROW_WAIT,
    ROW_READ,
    EXTEND,
    LINK,
    IDF_WAIT,
    IDF_READ,
    IDF_DONE
  } state_t;

  state_t state;
  state_t state_next;

  logic [31:0] entry;         // last index entry read
  logic [11:0] tail;
  logic        tail_empty;
  logic [1:0]  used;
  logic        row_full;
  logic        accept;
  logic        item_accept;
  logic        end_accept;
  logic        new_row;
  logic        slot_append;
  logic        allocate;
  logic        item_done;
  logic [6:0]  posting_count;
  logic        sweep_next;
  logic [9:0]  sweep_row;

  assign tail = entry[23:12];
  assign tail_empty = (tail == '0);
  assign used = row_data[61:60];
  assign row_full = (used == 2'd3);

  assign accept = append_valid && append_ready;
  assign item_accept = accept && !append_end && !database_full;
  assign end_accept = accept && append_end;

  assign new_row = (state == PLACE && tail_empty) || (state == EXTEND && row_full);
  assign slot_append = (state == EXTEND) && !row_full;
  assign allocate = (state == PLACE && tail_empty) || (state == LINK);
  assign item_done = allocate || slot_append;

  // APPEND AND IDF SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (item_accept) begin
          state_next = ENTRY_WAIT;
        end else if (!accept && idf_valid && idf_write) begin
          state_next = IDF_DONE;
        end else if (!accept && idf_valid) begin
          state_next = IDF_WAIT;
        end
      end
      ENTRY_WAIT: state_next = ENTRY_READ;
      ENTRY_READ: state_next = PLACE;
      PLACE: if (!tail_empty) state_next = ROW_WAIT; else state_next = IDLE;
      ROW_WAIT: state_next = ROW_READ;
      ROW_READ: state_next = EXTEND;
      EXTEND: if (row_full) state_next = LINK; else state_next = IDLE;
      LINK: state_next = IDLE;
      IDF_WAIT: state_next = IDF_READ;
      IDF_READ: state_next = IDF_DONE;
      IDF_DONE: state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  assign sweep_next = clear_start || (sweep_busy && sweep_row != 10'd1023);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      append_ready <= 1'b0;
      idf_done <= 1'b0;
      sweep_busy <= 1'b1;
    end else begin
      // Usage checks, written to pass on unknown values before reset
      assert ((lookup_valid && (state != IDLE || sweep_busy)) !== 1'b1);
      assert ((row_valid && state != IDLE) !== 1'b1);
      assert ((idf_valid && sweep_busy && state == IDLE) !== 1'b1);
      state <= state_next;
      append_ready <= (state_next == IDLE) && !sweep_next;
      idf_done <= (state_next == IDF_DONE);
      sweep_busy <= sweep_next;
    end
  end

  logic sweep_clk;

  vpr_clock_gate u_sweep_gate (
    .clk       (clk),
    .enable    (sweep_busy),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_row <= '0;
    end else begin
      sweep_row <= sweep_row + 10'd1;
    end
  end

  // INDEX MEMORY
  logic       index_request;
  logic       index_store;
  logic       index_address_load;
  logic [9:0] index_target;
  logic       mask_idf;
  logic       mask_tail;
  logic       mask_head;
  logic       mask_idf_next;
  logic       mask_tail_next;
  logic       mask_head_next;
  logic [7:0] idf_data;
  logic [11:0] row_field;

  // An append write keeps the address of its entry read, which holds the word
  always_comb begin
    index_request = 1'b1;
    index_store = 1'b0;
    index_address_load = 1'b1;
    index_target = lookup_word;
    mask_idf_next = 1'b0;
    mask_tail_next = 1'b1;
    mask_head_next = 1'b1;
    if (sweep_busy) begin
      index_store = 1'b1;
      index_target = sweep_row;
    end else if (lookup_valid) begin
      index_target = lookup_word;
    end else if (item_accept) begin
      index_target = append_word;
    end else if (state == IDLE && !accept && idf_valid) begin
      index_store = idf_write;
      index_target = idf_word;
      mask_idf_next = 1'b1;
      mask_tail_next = 1'b0;
      mask_head_next = 1'b0;
    end else if (new_row) begin
      index_store = 1'b1;
      index_address_load = 1'b0;
      mask_head_next = tail_empty;
    end else begin
      index_request = 1'b0;
      index_address_load = 1'b0;
    end
  end

  logic index_address_clk;
  logic index_data_clk;
  logic entry_clk;
  logic index_capture;
  logic lookup_sampled;
  logic lookup_captured;

  vpr_clock_gate u_index_address_gate (
    .clk       (clk),
    .enable    (index_address_load),
    .scan_en   (scan_en),
    .gated_clk (index_address_clk)
  );

  vpr_clock_gate u_index_data_gate (
    .clk       (clk),
    .enable    (index_store),
    .scan_en   (scan_en),
    .gated_clk (index_data_clk)
  );

  vpr_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (index_capture),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index_select <= 1'b0;
      index_write <= 1'b0;
      mask_idf <= 1'b0;
      mask_tail <= 1'b0;
      mask_head <= 1'b0;
      index_capture <= 1'b0;
      lookup_sampled <= 1'b0;
      lookup_captured <= 1'b0;
      lookup_rvalid <= 1'b0;
    end else begin
      index_select <= index_request;
      if (index_request) begin
        index_write <= index_store;
      end
      if (index_store) begin
        mask_idf <= mask_idf_next;
        mask_tail <= mask_tail_next;
        mask_head <= mask_head_next;
      end
      index_capture <= index_select && !index_write;
      lookup_sampled <= lookup_valid;
      lookup_captured <= lookup_sampled;
      lookup_rvalid <= lookup_captured;
    end
  end

  always_ff @(posedge index_address_clk) begin
    index_address <= index_target;
  end

  // Head and tail take the same row, so one field feeds both
  always_ff @(posedge index_data_clk) begin
    idf_data <= idf_wdata;
    row_field <= sweep_busy ? '0 : free_row;
  end

  always_ff @(posedge entry_clk) begin
    entry <= index_read_data;
  end

  assign index_write_data = {idf_data, row_field, row_field};
  assign index_write_mask = {{8{mask_idf}}, {12{mask_tail}}, {12{mask_head}}};

  assign lookup_entry = entry;
  assign idf_rdata = entry[31:24];

  // POSTING MEMORIES
  logic        post_request;
  logic        post_store;
  logic [11:0] post_row;
  logic [15:0] posting;
  logic [11:0] next_field;
  logic [1:0]  used_field;
  logic [2:0]  mask_slot;
  logic        mask_next;
  logic        mask_used;

  always_comb begin
    post_request = 1'b1;
    post_store = 1'b0;
    post_row = row_addr;
    if (row_valid) begin
      post_row = row_addr;
    end else if (new_row) begin
      post_store = 1'b1;
      post_row = free_row;
    end else if (state == PLACE || state == EXTEND || state == LINK) begin
      post_store = (state != PLACE);
      post_row = tail;
    end else begin
      post_request = 1'b0;
    end
  end

  logic post_address_clk;
  logic post_data_clk;
  logic posting_clk;

  vpr_clock_gate u_post_address_gate (
    .clk       (clk),
    .enable    (post_request),
    .scan_en   (scan_en),
    .gated_clk (post_address_clk)
  );

  vpr_clock_gate u_post_data_gate (
    .clk       (clk),
    .enable    (post_store),
    .scan_en   (scan_en),
    .gated_clk (post_data_clk)
  );

  vpr_clock_gate u_posting_gate (
    .clk       (clk),
    .enable    (item_accept),
    .scan_en   (scan_en),
    .gated_clk (posting_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      post_select <= '0;
      post_write <= 1'b0;
      mask_slot <= '0;
      mask_next <= 1'b0;
      mask_used <= 1'b0;
    end else begin
      post_select <= {4{post_request}} & (4'd1 << post_row[11:10]);
      if (post_request) begin
        post_write <= post_store;
      end
      if (post_store) begin
        mask_slot <= new_row ? 3'b111 : (slot_append ? 3'(1 << used) : 3'b000);
        mask_next <= !slot_append;
        mask_used <= !(state == LINK);
      end
    end
  end

  always_ff @(posedge post_address_clk) begin
    post_address <= post_row[9:0];
  end

  // A new row is written whole, so its unused slots hold copies of its
  // first posting rather than stale data, and the used count marks them.
  always_ff @(posedge post_data_clk) begin
    next_field <= (state == LINK) ? free_row : '0;
    used_field <= new_row ? 2'd1 : used + 2'd1;
  end

  always_ff @(posedge posting_clk) begin
    posting <= {keyframe_count[7:0], append_weight};
  end

  assign post_write_data = {2'd0, used_field, next_field, posting, posting, posting};
  assign post_write_mask = {{4{mask_used}}, {12{mask_next}}, {16{mask_slot[2]}}, {16{mask_slot[1]}}, {16{mask_slot[0]}}};

  // Every macro output lands in its own register beside the macro, and the
  // macro that was read is picked one cycle later.
  logic [3:0]  post_capture;
  logic [3:0]  row_pick;
  logic [63:0] post_read_data [4];
  logic [63:0] row_register [4];
  logic        row_sampled;
  logic        row_captured;

  assign post_read_data[0] = post_read_data0;
  assign post_read_data[1] = post_read_data1;
  assign post_read_data[2] = post_read_data2;
  assign post_read_data[3] = post_read_data3;

  for (genvar k = 0; k < 4; k++) begin : g_row
    logic capture_clk;
    logic [63:0] captured_row;

    vpr_clock_gate u_gate (
      .clk       (clk),
      .enable    (post_capture[k]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured_row <= post_read_data[k];
    end

    assign row_register[k] = captured_row;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      post_capture <= '0;
      row_pick <= '0;
      row_sampled <= 1'b0;
      row_captured <= 1'b0;
      row_rvalid <= 1'b0;
    end else begin
      post_capture <= post_select & {4{!post_write}};
      if (post_capture != '0) begin
        row_pick <= post_capture;
      end
      row_sampled <= row_valid;
      row_captured <= row_sampled;
      row_rvalid <= row_captured;
    end
  end

  assign row_data = ({64{row_pick[0]}} & row_register[0])
                  | ({64{row_pick[1]}} & row_register[1])
                  | ({64{row_pick[2]}} & row_register[2])
                  | ({64{row_pick[3]}} & row_register[3]);

  // DATABASE STATE
  // The sweep after a reset or clear also restores the counters. It keeps
  // their gated clocks running while the reset is asserted, so they are
  // cleared even when a simulation starts with the reset already low.
  logic free_row_clk;
  logic keyframe_clk;
  logic stored_end;

  assign stored_end = end_accept && !database_full && posting_count != '0;

  vpr_clock_gate u_free_row_gate (
    .clk       (clk),
    .enable    (allocate || sweep_busy),
    .scan_en   (scan_en),
    .gated_clk (free_row_clk)
  );

  vpr_clock_gate u_keyframe_gate (
    .clk       (clk),
    .enable    (stored_end || sweep_busy),
    .scan_en   (scan_en),
    .gated_clk (keyframe_clk)
  );

  always_ff @(posedge free_row_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_row <= 12'd1;
    end else begin
      free_row <= sweep_busy ? 12'd1 : free_row + 12'd1;
    end
  end

  always_ff @(posedge keyframe_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      keyframe_count <= '0;
      database_full <= 1'b0;
    end else begin
      keyframe_count <= sweep_busy ? 9'd0 : keyframe_count + 9'd1;
      database_full <= !sweep_busy && (keyframe_count + 9'd1 == CAPACITY);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      posting_count <= '0;
    end else if (end_accept) begin
      posting_count <= '0;
    end else if (item_done) begin
      posting_count <= posting_count + 7'd1;
    end
  end

  // INSERT RESULT
  logic       result_clk;
  logic [2:0] result_kind;
  logic [6:0] result_count;
  logic [7:0] result_keyframe;

  vpr_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (end_accept),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (database_full) begin
      result_kind <= 3'd3;
    end else if (posting_count == '0) begin
      result_kind <= 3'd4;
    end else begin
      result_kind <= 3'd2;
    end
    result_count <= stored_end ? posting_count : '0;
    result_keyframe <= stored_end ? keyframe_count[7:0] : '0;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      insert_result_valid <= 1'b0;
      refused_insert <= 1'b0;
    end else begin
      insert_result_valid <= end_accept;
      refused_insert <= end_accept && database_full;
    end
  end

  // LAST, KIND, RANK 0, MODE 1, VALUE, KEYFRAME
  assign insert_result = {1'b1, result_kind, 2'd0, 1'b0, 1'b1, 9'd0, result_count, result_keyframe};

endmodule
