// Inverted-list walk, score accumulation, best-four selection and the candidate port.
module vpr_scorer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        query_valid,
  output logic        query_ready,
  input  logic        query_end,
  input  logic        query_empty,
  input  logic [7:0]  query_weight,
  input  logic [11:0] query_head,

  output logic        row_valid,
  output logic [11:0] row_addr,
  input  logic        row_rvalid,
  input  logic [63:0] row_data,

  input  logic        insert_result_valid,
  input  logic [31:0] insert_result,

  input  logic [8:0]  keyframe_count,
  input  logic [15:0] threshold,
  output logic        sweep_busy,
  output logic        result_done,

  output logic        score_write_select,
  output logic [7:0]  score_write_address,
  output logic [15:0] score_write_data,
  output logic        score_read_select,
  output logic [7:0]  score_read_address,
  input  logic [15:0] score_read_data,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [31:0] cand_data
);

  localparam int SLOTS = 4;            // lists walked at once
  localparam int BUFFER_ROWS = 4;      // rows requested or buffered, at most

  localparam logic [2:0] KIND_CANDIDATE = 3'd0;
  localparam logic [2:0] KIND_NONE = 3'd1;
  localparam logic [2:0] KIND_EMPTY = 3'd4;

  typedef enum logic [1:0] {
    PHASE_SWEEP,
    PHASE_WALK,
    PHASE_SCAN,
    PHASE_SEND
  } phase_t;

  phase_t            phase;
  phase_t            phase_next;
  logic              query_closed;     // end item taken
  logic              query_was_empty;
  logic [8:0]        row_counter;      // sweep row, then scan keyframe
  logic              row_counter_clk;
  logic              row_counter_load;

  // LIST WALK STATE
  logic [SLOTS-1:0]  slot_ready;       // row address waiting for a request
  logic [SLOTS-1:0]  slot_waiting;     // row requested, not yet returned
  logic [SLOTS-1:0]  slot_idle;
  logic [SLOTS-1:0]  slot_ready_next;
  logic [SLOTS-1:0]  slot_waiting_next;
  logic [11:0]       slot_address [SLOTS];
  logic [7:0]        slot_weight [SLOTS];
  logic [SLOTS-1:0]  slot_address_clk;
  logic [SLOTS-1:0]  slot_weight_clk;

  logic              item_taken;
  logic              word_taken;
  logic              allocate;
  logic [1:0]        allocate_slot;
  logic              issue;
  logic [1:0]        issue_slot;
  logic [1:0]        row_tag;
  logic [3:1]        pending_valid;
  logic [3:1][1:0]   pending_tag;
  logic [1:0]        return_slot;
  logic [11:0]       next_row;
  logic [2:0]        rows_owed;        // requested, in flight or buffered
  logic              walk_idle;

  // ROW BUFFER
  logic [57:0]       buffer_entry [BUFFER_ROWS];    // {weight, used, postings}
  logic [BUFFER_ROWS-1:0] buffer_clk;
  logic [1:0]        buffer_write_pointer;
  logic [1:0]        buffer_read_pointer;
  logic [2:0]        buffer_fill;
  logic [57:0]       head_entry;
  logic [1:0]        posting_index;
  logic [15:0]       posting;
  logic [7:0]        query_word_weight;
  logic [7:0]        stored_weight;
  logic              feed;
  logic              pop;

  // SCORE PIPELINE
  logic              posting0;
  logic              scan0;
  logic [7:0]        minimum0;
  logic              posting1;
  logic              scan1;
  logic [7:0]        key1;
  logic [7:0]        minimum1;
  logic              posting2;
  logic              scan2;
  logic [7:0]        key2;
  logic [7:0]        minimum2;
  logic [15:0]       score_value;
  logic              use_write;
  logic              use_history1;
  logic              use_history2;
  logic              posting3;
  logic              posting4;
  logic [7:0]        key4;
  logic [15:0]       sum4;
  logic [15:0]       sum5;
  logic              match_write;
  logic              match_history1;
  logic              match_history2;
  logic [15:0]       base;
  logic [15:0]       sum;
  logic              sweeping;
  logic              scan_start;
  logic              scan_issue;
  logic              scan_finished;

  // BEST FOUR
  logic [15:0]       threshold_held;
  logic              threshold_clk;
  logic [3:0]        best_valid;
  logic [15:0]       best_score [4];
  logic [7:0]        best_key [4];
  logic [3:0]        best_clk;
  logic              qualifies;
  logic [3:0]        beats;
  logic [3:0]        insert_here;
  logic [3:0]        shift_down;

  // RESULT BEATS
  logic [1:0]        beat_index;
  logic [31:0]       beat_data;
  logic              beat_last;
  logic              send_beat;
  logic              push;
  logic [31:0]       push_data;

  // CANDIDATE PORT
  logic              skid_valid;
  logic [31:0]       skid_data;
  logic              skid_clk;
  logic              cand_clk;
  logic              output_free;
  logic              output_load;
  logic              skid_load;

  // PHASE
  assign sweeping = (phase == PHASE_SWEEP);
  assign walk_idle = ~|slot_ready & ~|slot_waiting & (rows_owed == 3'd0) & ~posting0 & ~posting1 & ~posting2;
  assign scan_start = (phase == PHASE_WALK) & query_closed & walk_idle & ~query_was_empty;
  assign scan_issue = (phase == PHASE_SCAN) & (row_counter < keyframe_count);
  assign scan_finished = (phase == PHASE_SCAN) & ~scan_issue & ~scan0 & ~scan1 & ~scan2;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_SWEEP: begin
        if (row_counter[7:0] == 8'hff) begin
          phase_next = PHASE_WALK;
        end
      end
      PHASE_WALK: begin
        if (query_closed && walk_idle && query_was_empty) begin
          phase_next = PHASE_SEND;
        end else if (query_closed && walk_idle) begin
          phase_next = PHASE_SCAN;
        end
      end
      PHASE_SCAN: begin
        if (scan_finished) begin
          phase_next = PHASE_SEND;
        end
      end
      default: begin
        if (send_beat && beat_last) begin
          phase_next = PHASE_WALK;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= PHASE_SWEEP;
      sweep_busy <= 1'b1;
      query_closed <= 1'b0;
      query_was_empty <= 1'b0;
      beat_index <= 2'd0;
    end else begin
      phase <= phase_next;
      sweep_busy <= (phase_next == PHASE_SWEEP);
      if (item_taken && query_end) begin
        query_closed <= 1'b1;
        query_was_empty <= query_empty;
      end else if (send_beat && beat_last) begin
        query_closed <= 1'b0;
        query_was_empty <= 1'b0;
      end
      if (send_beat) begin
        beat_index <= beat_last ? 2'd0 : beat_index + 2'd1;
      end
    end
  end

  // Sweep and scan share one counter. After the sweep it rests at 256
  // until the first scan restarts it from 0.
  assign row_counter_load = sweeping | scan_issue | scan_start;

  vpr_clock_gate u_row_counter_gate (
    .clk       (clk),
    .enable    (row_counter_load),
    .scan_en   (scan_en),
    .gated_clk (row_counter_clk)
  );

  always_ff @(posedge row_counter_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_counter <= 9'd0;
    end else begin
      row_counter <= scan_start ? 9'd0 : row_counter + 9'd1;
    end
  end

  // QUERY ITEMS
  assign item_taken = query_valid & query_ready;
  assign word_taken = item_taken & ~query_end;
  assign allocate = word_taken & (query_head != 12'd0);
  assign slot_idle = ~(slot_ready | slot_waiting);

  always_comb begin
    allocate_slot = 2'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_idle[i]) begin
        allocate_slot = 2'(i);
      end
    end
  end

  // ROW REQUESTS
  // A request needs a buffer row reserved for its return, so rows_owed
  // counts requests from issue until their row leaves the buffer.
  always_comb begin
    issue_slot = 2'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_ready[i]) begin
        issue_slot = 2'(i);
      end
    end
  end

  assign issue = |slot_ready & (rows_owed != 3'(BUFFER_ROWS));
  assign return_slot = pending_tag[3];
  assign next_row = row_data[59:48];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_ready_next[i] = (slot_ready[i] & ~(issue & (issue_slot == 2'(i))))
                         | (allocate & (allocate_slot == 2'(i)))
                         | (row_rvalid & (return_slot == 2'(i)) & (next_row != 12'd0));
      slot_waiting_next[i] = (slot_waiting[i] & ~(row_rvalid & (return_slot == 2'(i))))
                           | (issue & (issue_slot == 2'(i)));
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_ready <= '0;
      slot_waiting <= '0;
      query_ready <= 1'b0;
      row_valid <= 1'b0;
      pending_valid <= '0;
      rows_owed <= 3'd0;
    end else begin
      slot_ready <= slot_ready_next;
      slot_waiting <= slot_waiting_next;
      query_ready <= (phase_next == PHASE_WALK) & ~(query_closed | (item_taken & query_end))
                   & |(~(slot_ready_next | slot_waiting_next));
      row_valid <= issue;
      pending_valid <= {pending_valid[2:1], row_valid};
      rows_owed <= rows_owed + 3'(issue) - 3'(pop);
      // Written with case equality so that the unknown state before the
      // first reset passes in a four-state simulation.
      assert (row_rvalid === pending_valid[3]);
      assert (row_rvalid !== 1'b1 || row_data[63:62] === 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    row_addr <= slot_address[issue_slot];
    row_tag <= issue_slot;
    pending_tag[1] <= row_tag;
    pending_tag[2] <= pending_tag[1];
    pending_tag[3] <= pending_tag[2];
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    vpr_clock_gate u_address_gate (
      .clk       (clk),
      .enable    ((allocate & (allocate_slot == 2'(i))) | (row_rvalid & (return_slot == 2'(i)))),
      .scan_en   (scan_en),
      .gated_clk (slot_address_clk[i])
    );

    logic [11:0] address;

    always_ff @(posedge slot_address_clk[i]) begin
      address <= slot_idle[i] ? query_head : next_row;
    end

    assign slot_address[i] = address;

    vpr_clock_gate u_weight_gate (
      .clk       (clk),
      .enable    (allocate & (allocate_slot == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_weight_clk[i])
    );

    logic [7:0] weight;

    always_ff @(posedge slot_weight_clk[i]) begin
      weight <= query_weight;
    end

    assign slot_weight[i] = weight;
  end

  // ROW BUFFER
  for (genvar i = 0; i < BUFFER_ROWS; i++) begin : g_buffer
    vpr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (row_rvalid & (buffer_write_pointer == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[i])
    );

    logic [57:0] entry;

    always_ff @(posedge buffer_clk[i]) begin
      entry <= {slot_weight[return_slot], row_data[61:60], row_data[47:0]};
    end

    assign buffer_entry[i] = entry;
  end

  assign feed = (buffer_fill != 3'd0);
  assign head_entry = buffer_entry[buffer_read_pointer];
  assign query_word_weight = head_entry[57:50];

  always_comb begin
    case (posting_index)
      2'd0: posting = head_entry[15:0];
      2'd1: posting = head_entry[31:16];
      default: posting = head_entry[47:32];
    endcase
  end

  assign stored_weight = posting[7:0];

  // A row with a used count of 0 never occurs, and is read as one posting.
  assign pop = feed & ((3'(posting_index) + 3'd1) >= {1'b0, head_entry[49:48]});

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_write_pointer <= 2'd0;
      buffer_read_pointer <= 2'd0;
      buffer_fill <= 3'd0;
      posting_index <= 2'd0;
    end else begin
      if (row_rvalid) begin
        buffer_write_pointer <= buffer_write_pointer + 2'd1;
      end
      if (pop) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end
      buffer_fill <= buffer_fill + 3'(row_rvalid) - 3'(pop);
      if (feed) begin
        posting_index <= pop ? 2'd0 : posting_index + 2'd1;
      end
    end
  end

  // SCORE PIPELINE
  // S0 drives the read port, S1 registers the read data, S2 adds and S3
  // drives the write port. A row read on the edge that writes it returns
  // undefined data, so S2 takes its base from the newest of the three
  // writes behind it (S3, then one and two cycles later) that hit its row.
  assign match_write = posting2 & (key2 == key1);
  assign match_history1 = posting3 & (score_write_address == key1);
  assign match_history2 = posting4 & (key4 == key1);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      posting0 <= 1'b0;
      scan0 <= 1'b0;
      score_read_select <= 1'b0;
      posting1 <= 1'b0;
      scan1 <= 1'b0;
      posting2 <= 1'b0;
      scan2 <= 1'b0;
      use_write <= 1'b0;
      use_history1 <= 1'b0;
      use_history2 <= 1'b0;
      posting3 <= 1'b0;
      score_write_select <= 1'b0;
      posting4 <= 1'b0;
    end else begin
      posting0 <= feed;
      scan0 <= scan_issue;
      score_read_select <= feed | scan_issue;
      posting1 <= posting0;
      scan1 <= scan0;
      posting2 <= posting1;
      scan2 <= scan1;
      use_write <= posting1 & match_write;
      use_history1 <= posting1 & ~match_write & match_history1;
      use_history2 <= posting1 & ~match_write & ~match_history1 & match_history2;
      posting3 <= posting2;
      score_write_select <= sweeping | scan0 | posting2;
      posting4 <= posting3;
    end
  end

  always_comb begin
    if (use_write) begin
      base = score_write_data;
    end else if (use_history1) begin
      base = sum4;
    end else if (use_history2) begin
      base = sum5;
    end else begin
      base = score_value;
    end
  end

  assign sum = base + {8'd0, minimum2};

  always_ff @(posedge clk) begin
    score_read_address <= scan_issue ? row_counter[7:0] : posting[15:8];
    minimum0 <= (stored_weight < query_word_weight) ? stored_weight : query_word_weight;
    key1 <= score_read_address;
    minimum1 <= minimum0;
    key2 <= key1;
    minimum2 <= minimum1;
    score_value <= score_read_data;
    if (sweeping) begin
      score_write_address <= row_counter[7:0];
    end else if (scan0) begin
      score_write_address <= score_read_address;
    end else begin
      score_write_address <= key2;
    end
    score_write_data <= (sweeping | scan0) ? 16'd0 : sum;
    key4 <= score_write_address;
    sum4 <= score_write_data;
    sum5 <= sum4;
  end

  // BEST FOUR
  vpr_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (scan_start),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold_held <= threshold;
  end

  // Keyframes arrive in rising order, so a score equal to a kept one goes
  // below it and the lower keyframe wins the tie.
  assign qualifies = scan2 & (score_value > threshold_held);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beats[i] = ~best_valid[i] | (score_value > best_score[i]);
    end
    insert_here[0] = qualifies & beats[0];
    shift_down[0] = 1'b0;
    for (int i = 1; i < 4; i++) begin
      insert_here[i] = qualifies & beats[i] & ~beats[i-1];
      shift_down[i] = qualifies & beats[i-1] & best_valid[i-1];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      best_valid <= 4'b0000;
    end else if (scan_start) begin
      best_valid <= 4'b0000;
    end else begin
      best_valid <= best_valid | insert_here | shift_down;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_best
    vpr_clock_gate u_best_gate (
      .clk       (clk),
      .enable    (insert_here[i] | shift_down[i]),
      .scan_en   (scan_en),
      .gated_clk (best_clk[i])
    );

    logic [15:0] score;
    logic [7:0] key;

    if (i == 0) begin : g_first
      always_ff @(posedge best_clk[i]) begin
        score <= score_value;
        key <= key2;
      end
    end else begin : g_rest
      always_ff @(posedge best_clk[i]) begin
        score <= shift_down[i] ? best_score[i-1] : score_value;
        key <= shift_down[i] ? best_key[i-1] : key2;
      end
    end

    assign best_score[i] = score;
    assign best_key[i] = key;
  end

  // RESULT BEATS
  always_comb begin
    if (query_was_empty) begin
      beat_last = 1'b1;
      beat_data = {1'b1, KIND_EMPTY, 28'd0};
    end else if (!best_valid[0]) begin
      beat_last = 1'b1;
      beat_data = {1'b1, KIND_NONE, 28'd0};
    end else begin
      beat_last = (beat_index == 2'd3) | ~best_valid[beat_index + 2'd1];
      beat_data = {beat_last, KIND_CANDIDATE, beat_index, 1'b0, 1'b0,
                   best_score[beat_index], best_key[beat_index]};
    end
  end

  assign send_beat = (phase == PHASE_SEND) & ~skid_valid;
  assign push = send_beat | insert_result_valid;
  assign push_data = insert_result_valid ? insert_result : beat_data;

  // CANDIDATE PORT
  // The result logic sees only the registered skid state. cand_ready goes
  // no further than the load enables of the two output registers.
  assign output_free = ~cand_valid | cand_ready;
  assign output_load = output_free & (cand_valid | skid_valid | push);
  assign skid_load = push & ~output_free;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cand_valid <= 1'b0;
      skid_valid <= 1'b0;
      result_done <= 1'b0;
    end else begin
      if (output_free) begin
        cand_valid <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      result_done <= cand_valid & cand_ready & cand_data[31];
      assert (push !== 1'b1 || skid_valid !== 1'b1);
    end
  end

  vpr_clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (cand_clk)
  );

  always_ff @(posedge cand_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cand_data <= 32'd0;
    end else if (skid_valid) begin
      cand_data <= skid_data;
    end else if (push) begin
      cand_data <= push_data;
    end else begin
      cand_data <= 32'd0;
    end
  end

  vpr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

endmodule
