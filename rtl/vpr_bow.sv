// Bag-of-words unit: word counts, normalization and the weighted-word stream.
module vpr_bow #(
  parameter int POSTINGS_PER_KEYFRAME = 56
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Words from the quantizer
  input  logic        word_valid,
  input  logic        word_end,
  input  logic [9:0]  word,
  input  logic        word_mode,

  // Index lookup
  output logic        lookup_valid,
  output logic [9:0]  lookup_word,
  input  logic        lookup_rvalid,
  input  logic [31:0] lookup_entry,

  // Weighted words of an insert
  output logic        append_valid,
  input  logic        append_ready,
  output logic        append_end,
  output logic [9:0]  append_word,
  output logic [7:0]  append_weight,

  // Weighted words of a query
  output logic        query_valid,
  input  logic        query_ready,
  output logic        query_end,
  output logic        query_empty,
  output logic [7:0]  query_weight,
  output logic [11:0] query_head,

  // Status
  input  logic        database_full,
  output logic        empty_keyframe,
  output logic        sweep_busy,

  // Count memory
  output logic        count_select,
  output logic        count_write,
  output logic [9:0]  count_address,
  output logic [15:0] count_write_data,
  output logic [15:0] count_write_mask,
  input  logic [15:0] count_read_data,

  // Distinct-word list memory
  output logic        list_select,
  output logic        list_write,
  output logic [8:0]  list_address,
  output logic [15:0] list_write_data,
  output logic [15:0] list_write_mask,
  input  logic [15:0] list_read_data
);

  // Pass 2 keeps this many words between the list read and the acceptance
  // of their weights, which is its pipeline depth, so it runs at one word
  // a cycle while the receiver is ready.
  localparam logic [3:0] QUEUE_DEPTH = 4'd12;

  // Cycles from the last list read of a pass until its effects have landed
  localparam logic [3:0] PASS1_DRAIN = 4'd8;
  localparam logic [3:0] CLEAR_DRAIN = 4'd3;

  typedef enum logic [2:0] {
    SWEEP,
    COUNT,
    PASS1,
    DIVIDE,
    PASS2,
    CLEAR,
    FINISH
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  logic        insert_mode;
  logic        empty;
  logic [9:0]  position;     // list entry, division step or sweep row
  logic [9:0]  clear_position;
  logic [3:0]  timer;
  logic [9:0]  list_count;
  logic [16:0] total;        // S in pass 1, C in pass 2
  logic [16:0] remainder;
  logic [31:0] reciprocal;   // R
  logic [3:0]  pending;

  logic        count_capture;
  logic        count_fresh;
  logic [9:0]  count_value;
  logic [9:0]  count_data;
  logic        list_capture;
  logic        list_clearing;
  logic        list_clearing_sampled;
  logic        clear_write;
  logic [9:0]  list_data;
  logic [9:0]  word_delayed;
  logic [9:0]  word_delayed_twice;

  logic        stage_item;
  logic        stage_accumulate;
  logic        stage_offer;
  logic [16:0] stage_value;
  logic [11:0] stage_tag;
  logic        sum_item;
  logic [11:0] sum_tag;
  logic        product_item;
  logic [11:0] product_tag;
  logic [31:0] part_low;
  logic [25:0] part_middle;
  logic [19:0] part_high;
  logic        round_item;
  logic [11:0] round_tag;
  logic [7:0]  cumulative;
  logic [7:0]  cumulative_previous;

  logic        tail_valid;
  logic [16:0] tail_value;
  logic [9:0]  tail_word;
  logic [16:0] kept_sum;

  logic [3:0]  queue_count;
  logic        out_end;

  // SORTER
  // An insert reads the sorter weakest first, one place a cycle over all its
  // places. C then starts at S and falls by each value, which gives the same
  // weights as a pass heaviest first.
  localparam logic [9:0] SORTER_ENTRIES = 10'(POSTINGS_PER_KEYFRAME);

  logic pop;
  logic popped;

  vpr_topk #(
    .ENTRIES (POSTINGS_PER_KEYFRAME)
  ) u_topk (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .offer_valid (stage_offer),
    .offer_value (stage_value),
    .offer_word  (stage_tag[9:0]),
    .take        (pop),
    .clear       (sweep_busy),
    .tail_valid  (tail_valid),
    .tail_value  (tail_value),
    .tail_word   (tail_word),
    .kept_sum    (kept_sum)
  );

  // PHASE CONTROL
  logic pass1_start;
  logic issue_done;
  logic clear_done;
  logic drained;
  logic list_issue;
  logic clear_issue;
  logic pass2_issue;
  logic end_load;
  logic divide_last;

  assign pass1_start = (phase == COUNT) && (phase_next == PASS1);
  assign issue_done = (position == list_count);
  assign clear_done = (clear_position == list_count);
  assign drained = ((phase == CLEAR) ? clear_done : issue_done) && (timer == '0);
  assign divide_last = (position[4:0] == 5'd31);

  // Counts are cleared behind pass 2 in the cycles that it leaves free
  // (every cycle for an insert, stalls for a query), and the rest in CLEAR.
  // A clear trails the pass-2 read of its word, so it never overtakes it.
  always_comb begin
    list_issue = 1'b0;
    clear_issue = 1'b0;
    pop = 1'b0;
    case (phase)
      PASS1: list_issue = !issue_done;
      PASS2: begin
        list_issue = !insert_mode && !issue_done && (pending < QUEUE_DEPTH);
        pop = insert_mode && (position != SORTER_ENTRIES) && (pending < QUEUE_DEPTH);
        clear_issue = !list_issue && (insert_mode ? !clear_done : clear_position != position);
      end
      CLEAR: clear_issue = !clear_done;
      default: ;
    endcase
  end

  assign popped = pop && tail_valid;
  assign pass2_issue = (phase == PASS2) && (list_issue || popped);
  assign end_load = (phase == FINISH) && (pending == '0);

  always_comb begin
    phase_next = phase;
    case (phase)
      SWEEP: if (position == 10'd1023) phase_next = COUNT;
      COUNT: if (word_valid && word_end) phase_next = PASS1;
      PASS1: if (drained) phase_next = DIVIDE;
      DIVIDE: begin
        if (total == '0) begin
          phase_next = CLEAR;
        end else if (divide_last) begin
          phase_next = PASS2;
        end
      end
      PASS2: begin
        if (insert_mode ? (position == SORTER_ENTRIES) : issue_done) phase_next = CLEAR;
      end
      CLEAR: if (drained) phase_next = FINISH;
      FINISH: if (end_load) phase_next = COUNT;
      default: phase_next = SWEEP;
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= SWEEP;
      sweep_busy <= 1'b1;
      timer <= '0;
    end else begin
      // Usage checks, written to pass on unknown values before reset
      assert ((word_valid && phase != COUNT) !== 1'b1);
      assert ((word_valid && (count_capture || count_fresh || (count_select && !count_write))) !== 1'b1);
      phase <= phase_next;
      sweep_busy <= (phase_next == SWEEP);
      if (phase_next != phase) begin
        timer <= (phase_next == PASS1) ? PASS1_DRAIN : CLEAR_DRAIN;
      end else if (timer != '0 && ((phase == CLEAR) ? clear_done : issue_done)) begin
        timer <= timer - 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      insert_mode <= 1'b0;
      empty <= 1'b0;
      empty_keyframe <= 1'b0;
    end else begin
      if (phase == COUNT && word_valid && word_end) begin
        insert_mode <= word_mode;
      end
      if (phase == DIVIDE) begin
        empty <= (total == '0);
      end
      empty_keyframe <= end_load && empty && !(insert_mode && database_full);
    end
  end

  // Position advances on every list read, division step and sweep row
  logic position_enable;
  logic position_clk;
  logic [9:0] position_next;

  always_comb begin
    position_next = position + 10'd1;
    if (phase_next != phase) begin
      position_next = '0;
    end
  end

  assign position_enable = (phase_next != phase) || list_issue || pop || phase == SWEEP
                        || (phase == DIVIDE && total != '0);

  vpr_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (position_enable),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      position <= '0;
    end else begin
      position <= position_next;
    end
  end

  // The clear position trails the position through pass 2 and CLEAR
  logic clear_position_clk;

  vpr_clock_gate u_clear_position_gate (
    .clk       (clk),
    .enable    (clear_issue || pass1_start),
    .scan_en   (scan_en),
    .gated_clk (clear_position_clk)
  );

  always_ff @(posedge clear_position_clk) begin
    clear_position <= pass1_start ? '0 : clear_position + 10'd1;
  end

  // COUNT MEMORY
  logic       count_request;
  logic       count_store;
  logic       count_address_load;
  logic [9:0] count_target;
  logic       count_increment;
  logic       first_sight;

  assign count_increment = (phase == COUNT) && count_fresh;
  assign first_sight = count_increment && (count_value == '0);

  always_comb begin
    count_request = 1'b1;
    count_store = 1'b0;
    count_address_load = 1'b1;
    count_target = lookup_word;
    if (phase == SWEEP) begin
      count_store = 1'b1;
      count_target = position;
    end else if (word_valid && !word_end) begin
      count_target = word;
    end else if (count_increment) begin
      count_store = 1'b1;
      count_address_load = 1'b0;
    end else if (clear_write) begin
      count_store = 1'b1;
    end else if (!lookup_valid) begin
      count_request = 1'b0;
      count_address_load = 1'b0;
    end
  end

  logic count_address_clk;
  logic count_data_clk;
  logic count_value_clk;

  vpr_clock_gate u_count_address_gate (
    .clk       (clk),
    .enable    (count_address_load),
    .scan_en   (scan_en),
    .gated_clk (count_address_clk)
  );

  vpr_clock_gate u_count_data_gate (
    .clk       (clk),
    .enable    (count_store),
    .scan_en   (scan_en),
    .gated_clk (count_data_clk)
  );

  vpr_clock_gate u_count_value_gate (
    .clk       (clk),
    .enable    (count_capture),
    .scan_en   (scan_en),
    .gated_clk (count_value_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_select <= 1'b0;
      count_write <= 1'b0;
      count_capture <= 1'b0;
      count_fresh <= 1'b0;
    end else begin
      count_select <= count_request;
      if (count_request) begin
        count_write <= count_store;
      end
      count_capture <= count_select && !count_write;
      count_fresh <= count_capture;
    end
  end

  always_ff @(posedge count_address_clk) begin
    count_address <= count_target;
  end

  always_ff @(posedge count_data_clk) begin
    count_data <= (phase == COUNT) ? count_value + 10'd1 : '0;
  end

  always_ff @(posedge count_value_clk) begin
    count_value <= count_read_data[9:0];
  end

  assign count_write_data = {6'd0, count_data};
  assign count_write_mask = '1;

  // DISTINCT LIST MEMORY
  logic list_request;
  logic list_address_clk;
  logic list_data_clk;
  logic list_word_clk;
  logic list_count_clk;

  assign list_request = first_sight || list_issue || clear_issue;

  vpr_clock_gate u_list_address_gate (
    .clk       (clk),
    .enable    (list_request),
    .scan_en   (scan_en),
    .gated_clk (list_address_clk)
  );

  vpr_clock_gate u_list_data_gate (
    .clk       (clk),
    .enable    (first_sight),
    .scan_en   (scan_en),
    .gated_clk (list_data_clk)
  );

  vpr_clock_gate u_list_word_gate (
    .clk       (clk),
    .enable    (list_capture),
    .scan_en   (scan_en),
    .gated_clk (list_word_clk)
  );

  vpr_clock_gate u_list_count_gate (
    .clk       (clk),
    .enable    (first_sight || end_load || phase == SWEEP),
    .scan_en   (scan_en),
    .gated_clk (list_count_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      list_select <= 1'b0;
      list_write <= 1'b0;
      list_clearing <= 1'b0;
      list_capture <= 1'b0;
      list_clearing_sampled <= 1'b0;
      lookup_valid <= 1'b0;
      clear_write <= 1'b0;
    end else begin
      list_select <= list_request;
      if (list_request) begin
        list_write <= first_sight;
        list_clearing <= clear_issue;
      end
      list_capture <= list_select && !list_write;
      list_clearing_sampled <= list_clearing;
      lookup_valid <= list_capture && !list_clearing_sampled;
      clear_write <= list_capture && list_clearing_sampled;
    end
  end

  always_ff @(posedge list_address_clk) begin
    if (first_sight) begin
      list_address <= list_count[8:0];
    end else if (clear_issue) begin
      list_address <= clear_position[8:0];
    end else begin
      list_address <= position[8:0];
    end
  end

  always_ff @(posedge list_data_clk) begin
    list_data <= count_address;
  end

  // The list read data register doubles as the lookup word
  always_ff @(posedge list_word_clk) begin
    lookup_word <= list_read_data[9:0];
  end

  always_ff @(posedge list_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      list_count <= '0;
    end else begin
      list_count <= first_sight ? list_count + 10'd1 : '0;
    end
  end

  assign list_write_data = {6'd0, list_data};
  assign list_write_mask = '1;

  // The word of a pass-1 read, aligned with its count and IDF
  always_ff @(posedge clk) begin
    word_delayed <= count_address;
    word_delayed_twice <= word_delayed;
  end

  // VALUE STAGE
  logic       stage_load;
  logic       stage_clk;
  logic [7:0] idf;
  logic [16:0] word_value;

  assign idf = lookup_entry[31:24];
  assign stage_load = lookup_rvalid || popped;

  vpr_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  assign word_value = {7'd0, count_value} * {9'd0, idf};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_item <= 1'b0;
      stage_accumulate <= 1'b0;
      stage_offer <= 1'b0;
    end else begin
      stage_item <= (lookup_rvalid && phase != PASS1) || popped;
      stage_accumulate <= (lookup_rvalid && (phase != PASS1 || !insert_mode)) || popped;
      stage_offer <= lookup_rvalid && phase == PASS1 && insert_mode && idf != '0;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (popped) begin
      stage_value <= tail_value;
      stage_tag <= {2'd0, tail_word};
    end else begin
      stage_value <= word_value;
      stage_tag <= (phase == PASS1) ? {2'd0, word_delayed_twice} : lookup_entry[11:0];
    end
  end

  // SUM AND RECIPROCAL
  logic        total_clk;
  logic        total_enable;
  logic        pass1_end;
  logic        pass2_start;
  logic        divide_step;
  logic [17:0] divide_shift;
  logic        divide_fits;
  logic [16:0] divide_reduced;

  assign pass1_end = (phase == PASS1) && (phase_next == DIVIDE);
  assign pass2_start = (phase == DIVIDE) && (phase_next == PASS2);
  assign divide_step = (phase == DIVIDE) && (total != '0);
  assign total_enable = stage_accumulate || pass1_start || pass1_end || (pass2_start && !insert_mode);

  vpr_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (total_enable),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (pass1_end) begin
      total <= insert_mode ? kept_sum : total;
    end else if (stage_accumulate) begin
      total <= insert_mode ? total - stage_value : total + stage_value;
    end else begin
      total <= '0;
    end
  end

  // Restoring division of 255 * 2^24, whose eight leading ones enter first
  assign divide_shift = {remainder, position[4:3] == 2'b00};
  assign divide_fits = (divide_shift >= {1'b0, total});
  assign divide_reduced = divide_shift[16:0] - total;

  logic remainder_clk;
  logic reciprocal_clk;

  vpr_clock_gate u_remainder_gate (
    .clk       (clk),
    .enable    (divide_step || pass1_end),
    .scan_en   (scan_en),
    .gated_clk (remainder_clk)
  );

  vpr_clock_gate u_reciprocal_gate (
    .clk       (clk),
    .enable    (divide_step),
    .scan_en   (scan_en),
    .gated_clk (reciprocal_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (pass1_end) begin
      remainder <= '0;
    end else if (divide_fits) begin
      remainder <= divide_reduced;
    end else begin
      remainder <= divide_shift[16:0];
    end
  end

  always_ff @(posedge reciprocal_clk) begin
    reciprocal <= {reciprocal[30:0], divide_fits};
  end

  // CUMULATIVE ROUNDING
  // Q(C) = (C * R + 2^23) >> 24 over two stages. C * R never exceeds
  // 255 * 2^24, so every product is kept to 32 bits.
  logic sum_clk;
  logic product_clk;
  logic round_clk;
  logic previous_clk;
  logic [31:0] rounded_sum;
  logic [7:0]  weight;
  logic        push;
  logic        drop;

  vpr_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (stage_item),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  vpr_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (sum_item),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  vpr_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (product_item),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  vpr_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (round_item || pass2_start),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_item <= 1'b0;
      product_item <= 1'b0;
      round_item <= 1'b0;
    end else begin
      sum_item <= stage_item;
      product_item <= sum_item;
      round_item <= product_item;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_tag <= stage_tag;
  end

  always_ff @(posedge product_clk) begin
    part_low <= {26'd0, total[5:0]} * reciprocal;
    part_middle <= {20'd0, total[11:6]} * reciprocal[25:0];
    part_high <= {15'd0, total[16:12]} * reciprocal[19:0];
    product_tag <= sum_tag;
  end

  assign rounded_sum = part_low + {part_middle, 6'd0} + {part_high, 12'd0} + 32'h0080_0000;

  always_ff @(posedge round_clk) begin
    cumulative <= rounded_sum[31:24];
    round_tag <= product_tag;
  end

  always_ff @(posedge previous_clk) begin
    cumulative_previous <= round_item ? cumulative : (insert_mode ? 8'd255 : 8'd0);
  end

  assign weight = insert_mode ? cumulative_previous - cumulative : cumulative - cumulative_previous;
  assign push = round_item && (weight != '0);
  assign drop = round_item && (weight == '0);

  // OUTPUT QUEUE
  // Entry 0 is the output register. Entries shift up when the head is taken.
  logic       take;
  logic       item_taken;
  logic [3:0] queue_slot;
  logic [3:0] queue_count_next;
  logic [7:0] queue_weight [QUEUE_DEPTH+1];
  logic [11:0] queue_tag   [QUEUE_DEPTH+1];

  assign take = (query_valid && query_ready) || (append_valid && append_ready);
  assign item_taken = take && !out_end;
  assign queue_slot = queue_count - {3'd0, take};
  assign queue_count_next = queue_count + {3'd0, push} + {3'd0, end_load} - {3'd0, take};

  assign queue_weight[QUEUE_DEPTH] = '0;
  assign queue_tag[QUEUE_DEPTH] = '0;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        entry_clk;
    logic        entry_push;
    logic [7:0]  entry_weight;
    logic [11:0] entry_tag;

    assign entry_push = push && (queue_slot == 4'(i));

    vpr_clock_gate u_gate (
      .clk       (clk),
      .enable    (take || entry_push),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_push) begin
        entry_weight <= weight;
        entry_tag <= round_tag;
      end else begin
        entry_weight <= queue_weight[i+1];
        entry_tag <= queue_tag[i+1];
      end
    end

    assign queue_weight[i] = entry_weight;
    assign queue_tag[i] = entry_tag;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count <= '0;
      pending <= '0;
      out_end <= 1'b0;
      query_valid <= 1'b0;
      append_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      pending <= pending + {3'd0, pass2_issue} - {3'd0, item_taken} - {3'd0, drop};
      if (end_load) begin
        out_end <= 1'b1;
      end else if (take) begin
        out_end <= 1'b0;
      end
      query_valid <= (queue_count_next != '0) && !insert_mode;
      append_valid <= (queue_count_next != '0) && insert_mode;
    end
  end

  assign query_weight = queue_weight[0];
  assign query_head = queue_tag[0];
  assign query_end = out_end;
  assign query_empty = empty;
  assign append_weight = queue_weight[0];
  assign append_word = queue_tag[0][9:0];
  assign append_end = out_end;

  logic unused_bits;

  assign unused_bits = ^{lookup_entry[23:12], count_read_data[15:10], list_read_data[15:10], rounded_sum[23:0]};

endmodule
