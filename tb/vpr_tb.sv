module vpr_tb;
  import vpr_model_pkg::*;

  // PORTS
  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b0;
  logic rrst_n = 1'b0;

  logic feat_valid = 1'b0;
  logic feat_ready;
  logic [63:0] feat_data = '0;
  logic feat_last = 1'b0;
  logic feat_mode = 1'b0;

  logic cand_valid;
  logic cand_ready = 1'b0;
  logic [31:0] cand_data;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_mode = 1'b0;
  logic [8:0] scan_out;

  vpr dut (
    .clk(clk),
    .rst_n(rst_n),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .feat_last(feat_last),
    .feat_mode(feat_mode),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  // SETTINGS
  localparam int POSTINGS = 56;         // the design's default POSTINGS_PER_KEYFRAME
  string test_name = "smoke";
  real clk_period = 10.0;
  real rclk_phase = 13.217;
  int seed = 1;
  bit trace = 1'b0;
  vpr_model model;

  // FAILURES
  int error_count = 0;

  task automatic finish_run();
    if (error_count == 0 && model.error == "")
      $display("BENCH PASS");
    else begin
      if (model.error != "")
        $display("model: %s", model.error);
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  int unsigned cycle = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic feature_t random_feature();
    feature_t value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = random32();
    return value;
  endfunction

  // At most count of the set bits of allowed, drawn without repeats. The draw is a bounded
  // partial shuffle, so it ends even when allowed has fewer bits than asked for.
  function automatic feature_t draw_bits(feature_t allowed, int count);
    int positions[256];
    int total;
    int pick;
    int chosen;
    feature_t mask;
    total = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++)
      if (allowed[bit_index]) begin
        positions[total] = bit_index;
        total++;
      end
    mask = '0;
    for (int k = 0; k < count && k < total; k++) begin
      pick = random_range(k, total - 1);
      chosen = positions[pick];
      positions[pick] = positions[k];
      positions[k] = chosen;
      mask[chosen] = 1'b1;
    end
    return mask;
  endfunction

  function automatic feature_t random_mask(int bits);
    return draw_bits('1, bits);
  endfunction

  // VOCABULARY TREE
  // Children lie a fixed number of bits from their parent, so a slightly perturbed copy of a
  // leaf descends to that leaf. Subtrees 6, 5 and 7 are subtree 0 with its quarters rotated by
  // one, two and three beats, so a stream resumed in mid-feature still reaches loaded rows.
  feature_t tree_node[110];
  feature_t tree_leaf[1000];
  bit [7:0] idf_plan[1000];

  function automatic int rotated_subtree(int shift);
    case (shift)
      1: return 6;
      2: return 5;
      3: return 7;
      default: return 0;
    endcase
  endfunction

  function automatic void build_tree();
    for (int i1 = 0; i1 < 10; i1++)
      tree_node[i1] = random_feature();
    for (int i1 = 0; i1 < 10; i1++)
      for (int i2 = 0; i2 < 10; i2++)
        tree_node[10 + 10*i1 + i2] = tree_node[i1] ^ random_mask(24);
    for (int i1 = 0; i1 < 10; i1++)
      for (int i2 = 0; i2 < 10; i2++)
        for (int i3 = 0; i3 < 10; i3++)
          tree_leaf[100*i1 + 10*i2 + i3] = tree_node[10 + 10*i1 + i2] ^ random_mask(12);
    for (int shift = 1; shift < 4; shift++) begin
      int target;
      target = rotated_subtree(shift);
      tree_node[target] = rotate_quarters(tree_node[0], shift);
      for (int i2 = 0; i2 < 10; i2++) begin
        tree_node[10 + 10*target + i2] = rotate_quarters(tree_node[10 + i2], shift);
        for (int i3 = 0; i3 < 10; i3++)
          tree_leaf[100*target + 10*i2 + i3] = rotate_quarters(tree_leaf[10*i2 + i3], shift);
      end
    end
    for (int word = 0; word < 1000; word++)
      idf_plan[word] = 8'(random_range(1, 255));
  endfunction

  function automatic feature_t near_word(int word, int flips = -1);
    if (flips < 0)
      flips = random_range(0, 4);
    return tree_leaf[word] ^ random_mask(flips);
  endfunction

  // A feature at equal distance from two sibling leaves, nearer to them than to any other.
  function automatic feature_t between_words(int low_word, int high_word);
    feature_t differ;
    feature_t value;
    int half;
    int flipped;
    differ = tree_leaf[low_word] ^ tree_leaf[high_word];
    half = $countones(differ) / 2;
    value = tree_leaf[low_word];
    flipped = 0;
    for (int bit_index = 0; bit_index < 256 && flipped < half; bit_index++)
      if (differ[bit_index]) begin
        value[bit_index] = ~value[bit_index];
        flipped++;
      end
    return value;
  endfunction

  // The same tie, with the flipped half of the differing bits chosen at random.
  function automatic feature_t split_between(int low_word, int high_word);
    feature_t differ;
    differ = tree_leaf[low_word] ^ tree_leaf[high_word];
    return tree_leaf[low_word] ^ draw_bits(differ, $countones(differ) / 2);
  endfunction

  // A feature whose distances from two leaves differ by about offset (within one, by the
  // parity of their distance), with the differing bits drawn at random.
  function automatic feature_t near_tie(feature_t low, feature_t high, int offset);
    feature_t differ;
    differ = low ^ high;
    return low ^ draw_bits(differ, ($countones(differ) - offset) / 2);
  endfunction

  // KEYFRAME STATE
  typedef enum int {IDLE, OPEN, AWAIT} keyframe_state_t;
  keyframe_state_t keyframe_state = IDLE;
  int results_done = 0;
  int keyframes_closed = 0;
  int beats_accepted = 0;
  int unsigned keyframe_first_cycle = 0;
  int unsigned keyframe_close_cycle = 0;
  int unsigned keyframe_done_cycle = 0;
  int unsigned result_valid_cycle = 0;
  bit [31:0] last_result[$];
  bit [31:0] result_beats[$];

  // FEATURE DRIVER
  typedef struct {
    bit [63:0] data;
    bit last;
    bit mode;
    bit first;
  } beat_t;

  beat_t beat_queue[$];
  int feat_gap_percent = 0;
  int feat_pause = 0;
  int stop_at_beat = -1;
  bit mode_noise = 1'b1;

  // CANDIDATE CONSUMER
  int cand_ready_percent = 100;
  int cand_pause = 0;

  // RESULT EXPECTATIONS
  bit [15:0] threshold_choices[$];
  bit expectation_built = 1'b0;
  bit [31:0] expected_results[4][$];
  bit expected_alive[4];
  int expected_count = 0;
  int result_position = 0;
  bit held_valid = 1'b0;
  bit [31:0] held_data = '0;

  // RESET TRACKING
  bit checking = 1'b0;
  bit port_checking = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_was_reset = 1'b0;
  int unsigned core_quiet_until = 0;
  int port_low_edges_clk = 0;
  int port_low_edges_rclk = 0;
  int unsigned clear_quiet_from = 0;
  int unsigned clear_quiet_until = 0;
  int core_resets = 0;
  int port_resets = 0;
  bit test_mode_reset = 1'b0;          // scan_mode bypass, so the reset acts from its fall
  int reads_checked = 0;
  int reads_partly_checked = 0;
  int beats_checked = 0;
  int results_with_choices = 0;
  int writes_performed_first = 0;

  // REGISTER HOST STATE
  bit host_active = 1'b0;
  bit host_abort = 1'b0;
  bit host_write_pending = 1'b0;
  bit [11:0] host_pending_address = '0;
  bit [31:0] host_pending_data = '0;
  bit memory_pending = 1'b0;
  bit memory_applied = 1'b0;
  bit memory_during_keyframe = 1'b0;
  bit memory_goes_first = 1'b0;
  int unsigned memory_raise_cycle = 0;
  int unsigned last_busy_event = 0;
  int unsigned last_database_event = 0;
  int unsigned last_sweep_event = 0;
  int unsigned last_progress = 0;

  // THRESHOLD CHOICES
  function automatic void add_threshold_choice(bit [15:0] value);
    foreach (threshold_choices[i])
      if (threshold_choices[i] == value)
        return;
    threshold_choices.push_back(value);
  endfunction

  function automatic void apply_memory_write();
    if (memory_pending && !memory_applied && host_write_pending) begin
      model.write(host_pending_address, host_pending_data);
      memory_applied = 1'b1;
    end
  endfunction

  function automatic void open_keyframe();
    keyframe_state = OPEN;
    keyframe_first_cycle = cycle;
    last_busy_event = cycle;
    if (memory_pending && memory_goes_first && !memory_applied) begin
      apply_memory_write();
      writes_performed_first++;
    end
    threshold_choices.delete();
    threshold_choices.push_back(model.threshold);
    if (host_write_pending && host_pending_address == ADDR_THRESHOLD)
      add_threshold_choice(host_pending_data[15:0]);
    if (port_low_edges_clk > 0 || !rrst_n)
      add_threshold_choice(16'd0);
    expectation_built = 1'b0;
  endfunction

  function automatic void on_feature_beat(beat_t beat);
    if (keyframe_state == AWAIT)
      fail("feature beat accepted while the previous result is outstanding");
    if (keyframe_state == IDLE)
      open_keyframe();
    if (model.accept_beat(beat.data, beat.last, feat_mode)) begin
      keyframe_state = AWAIT;
      keyframe_close_cycle = cycle;
      result_valid_cycle = 0;
      keyframes_closed++;
      if (model.error != "")
        fail($sformatf("model: %s", model.error));
      if (trace) begin
        string words;
        words = "";
        foreach (model.closed_words[i])
          if (i < 12)
            words = {words, $sformatf(" %0d", model.closed_words[i])};
        $display("trace cycle %0d: keyframe %0d closed, mode %0d, %0d features, kind %0d, words%s%s", cycle,
                 keyframes_closed - 1, model.closed_mode, model.closed_words.size(), model.closed_kind, words,
                 model.closed_words.size() > 12 ? " ..." : "");
      end
    end
  endfunction

  function automatic bit same_beats(bit [31:0] a[$], bit [31:0] b[$]);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] != b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void build_expectation();
    bit [31:0] beats[$];
    expected_count = 0;
    foreach (threshold_choices[i]) begin
      bit duplicate;
      model.result(threshold_choices[i], beats);
      duplicate = 1'b0;
      for (int j = 0; j < expected_count; j++)
        if (same_beats(expected_results[j], beats))
          duplicate = 1'b1;
      if (!duplicate && expected_count < 4) begin
        expected_results[expected_count] = beats;
        expected_alive[expected_count] = 1'b1;
        expected_count++;
      end
    end
    result_position = 0;
    result_beats.delete();
    expectation_built = 1'b1;
    if (expected_count > 1)
      results_with_choices++;
  endfunction

  function automatic void on_result_beat(bit [31:0] beat);
    bit matched;
    bit complete;
    matched = 1'b0;
    complete = 1'b0;
    for (int j = 0; j < expected_count; j++)
      if (expected_alive[j]) begin
        if (result_position < expected_results[j].size() && expected_results[j][result_position] == beat) begin
          matched = 1'b1;
          if (result_position == expected_results[j].size() - 1)
            complete = 1'b1;
        end else
          expected_alive[j] = 1'b0;
      end
    result_beats.push_back(beat);
    beats_checked++;
    if (!matched) begin
      string options;
      options = "";
      for (int j = 0; j < expected_count; j++)
        if (result_position < expected_results[j].size())
          options = {options, " ", beat_text(expected_results[j][result_position])};
        else
          options = {options, " (no further beat)"};
      fail($sformatf("result beat %0d of keyframe %0d: seen %s, expected%s", result_position,
                     keyframes_closed - 1, beat_text(beat), options));
      for (int j = 0; j < expected_count; j++)
        expected_alive[j] = 1'b0;
      complete = beat[31];
    end
    result_position++;
    if (trace)
      $display("trace cycle %0d: result beat %s", cycle, beat_text(beat));
    if (complete) begin
      keyframe_state = IDLE;
      keyframe_done_cycle = cycle;
      last_busy_event = cycle;
      last_result = result_beats;
      results_done++;
      if (memory_pending && memory_during_keyframe && !memory_applied)
        memory_goes_first = (memory_raise_cycle + 30 < cycle);
    end
  endfunction

  function automatic void apply_core_reset();
    model.core_reset();
    keyframe_state = IDLE;
    expectation_built = 1'b0;
    held_valid = 1'b0;
    last_busy_event = cycle;
    memory_during_keyframe = 1'b0;
    memory_goes_first = 1'b0;
    core_resets++;
  endfunction

  function automatic bit may_present(beat_t beat);
    if (feat_pause > 0)
      return 1'b0;
    if (feat_gap_percent > 0 && chance(feat_gap_percent))
      return 1'b0;
    if (stop_at_beat >= 0 && beats_accepted >= stop_at_beat)
      return 1'b0;
    if (beat.first) begin
      if (keyframe_state != IDLE)
        return 1'b0;
      if (memory_pending && !memory_goes_first)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // CORE CLOCK MONITOR
  always @(posedge clk) begin
    bit in_core_reset;
    bit feature_accepted;
    bit result_accepted;
    beat_t beat;

    cycle++;

    // reset progress, from the levels before this edge
    in_core_reset = checking && (core_low_edges >= 3 || cycle <= core_quiet_until || test_mode_reset);
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 1)
        last_database_event = cycle;
    end else if (core_low_edges > 0) begin
      core_high_edges++;
      last_database_event = cycle;
      if (core_high_edges == 3) begin
        core_quiet_until = cycle + 1020;
        core_low_edges = 0;
      end
    end
    if (cycle <= core_quiet_until + 8) begin
      last_database_event = cycle;
      last_sweep_event = cycle;
    end
    if (!rrst_n)
      port_low_edges_clk++;
    else
      port_low_edges_clk = 0;

    // outputs that the reset holds low
    if (in_core_reset) begin
      if (feat_ready !== 1'b0)
        fail($sformatf("feat_ready is %b during core reset or sweep", feat_ready));
      if (cand_valid !== 1'b0)
        fail($sformatf("cand_valid is %b during core reset or sweep", cand_valid));
    end

    // feature stream
    feature_accepted = checking && feat_valid && feat_ready === 1'b1;
    if (checking) begin
      if (feat_ready !== 1'b0 && feat_ready !== 1'b1)
        fail("feat_ready is unknown");
      if (keyframe_state == AWAIT && feat_ready === 1'b1)
        fail("feat_ready high after the keyframe's last beat, before its result was accepted");
      if (feature_accepted && cycle >= clear_quiet_from && cycle <= clear_quiet_until)
        fail("feature beat accepted while a database clear is running");
    end
    if (feature_accepted) begin
      beat = beat_queue.pop_front();
      beats_accepted++;
      last_progress = cycle;
      if (core_low_edges < 3)
        on_feature_beat(beat);
    end

    // candidate stream
    result_accepted = 1'b0;
    if (checking && !in_core_reset) begin
      if (cand_valid !== 1'b0 && cand_valid !== 1'b1)
        fail("cand_valid is unknown");
      if (cand_valid !== 1'b1 && cand_data !== 32'b0)
        fail($sformatf("cand_data is %h while cand_valid is low", cand_data));
      if (held_valid && core_low_edges < 3 && (cand_valid !== 1'b1 || cand_data !== held_data))
        fail($sformatf("result beat %h changed to valid %b data %h before it was accepted", held_data,
                       cand_valid, cand_data));
      if (cand_valid === 1'b1 && keyframe_state == AWAIT && result_valid_cycle == 0)
        result_valid_cycle = cycle;
      if (cand_valid === 1'b1) begin
        if (keyframe_state != AWAIT)
          fail($sformatf("result beat %s with no keyframe waiting for it", beat_text(cand_data)));
        else begin
          if (!expectation_built)
            build_expectation();
          if (cand_ready) begin
            result_accepted = 1'b1;
            last_progress = cycle;
            on_result_beat(cand_data);
          end
        end
      end
    end
    held_valid = checking && cand_valid === 1'b1 && !cand_ready;
    held_data = cand_data;

    // reset takes effect on the third edge
    if (core_low_edges == 3) begin
      apply_core_reset();
      checking = 1'b1;
    end
    if (port_low_edges_clk == 3) begin
      model.port_reset();
      if (keyframe_state != IDLE && !expectation_built)
        add_threshold_choice(16'd0);
    end

    // state that the registers see
    if (keyframe_state != IDLE)
      last_database_event = cycle;

    // drive the next beat
    if (feat_pause > 0)
      feat_pause--;
    if ((feat_valid && !feature_accepted) || (beat_queue.size() > 0 && may_present(beat_queue[0]))) begin
      feat_valid <= 1'b1;
      feat_data <= beat_queue[0].data;
      feat_last <= beat_queue[0].last;
      feat_mode <= (beat_queue[0].first || !mode_noise) ? beat_queue[0].mode : random32() % 2 == 1;
    end else begin
      feat_valid <= 1'b0;
      feat_data <= {random32(), random32()};
      feat_last <= random32() % 2 == 1;
      feat_mode <= random32() % 2 == 1;
    end

    // drive the consumer
    if (cand_pause > 0) begin
      cand_pause--;
      cand_ready <= 1'b0;
    end else
      cand_ready <= chance(cand_ready_percent);

    // progress watchdog
    if (checking && cycle - last_progress > 60000) begin
      fail("no transfer on any port for 60,000 cycles");
      finish_run();
    end
  end

  // REGISTER CLOCK MONITOR
  bit ack_before = 1'b0;
  bit [31:0] rdata_before = '0;

  always @(posedge rclk) begin
    if (!rrst_n)
      port_low_edges_rclk++;
    else
      port_low_edges_rclk = 0;
    if (port_checking) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'b0)
        fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
      if (port_low_edges_rclk > 2 && reg_ack === 1'b1)
        fail("reg_ack high during register-port reset");
      if (reg_ack === 1'b1 && !host_active && port_low_edges_rclk == 0)
        fail("reg_ack high with no access in progress");
      if (reg_ack === 1'b1 && ack_before && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
    end
    if (port_low_edges_rclk == 2)
      port_checking = 1'b1;
    ack_before = reg_ack === 1'b1;
    rdata_before = reg_rdata;
  end

  // REGISTER HOST
  int host_hold = 0;
  int acks = 0;
  bit last_acked = 1'b0;
  int unsigned host_ack_cycle = 0;
  int unsigned host_raise_cycle = 0;

  function automatic bit database_quiet(int unsigned from_cycle);
    return last_database_event + 8 < from_cycle && clear_quiet_until + 8 < from_cycle;
  endfunction

  function automatic void check_read(bit [11:0] address, bit [31:0] seen);
    bit [31:0] expected;
    bit [31:0] care;
    bit known;
    expected = model.read(address, known);
    care = known ? 32'hffff_ffff : 32'h0;
    case (address)
      ADDR_STATUS: begin
        expected[0] = keyframe_state != IDLE;
        care = '1;
        if (last_busy_event + 8 >= host_raise_cycle)
          care[0] = 1'b0;
        if (last_sweep_event + 8 >= host_raise_cycle || clear_quiet_until + 8 >= host_raise_cycle)
          care[1] = 1'b0;
        if (!database_quiet(host_raise_cycle))
          care[2] = 1'b0;
      end
      ADDR_KEYFRAMES, ADDR_FREE_ROW, ADDR_DROPPED_FEATURES, ADDR_SHORT_FEATURES,
      ADDR_REFUSED_INSERTS, ADDR_EMPTY_KEYFRAMES:
        if (!database_quiet(host_raise_cycle))
          care = '0;
      default: ;
    endcase
    if (care == '1)
      reads_checked++;
    else
      reads_partly_checked++;
    if (((seen ^ expected) & care) != 0)
      fail($sformatf("read of register %03h returned %h, expected %h (bits %h checked)", address, seen,
                     expected, care));
  endfunction

  // One four-phase access. A register-port reset abandons it, and last_acked then says
  // whether the acknowledge had been seen.
  task automatic access(input bit we, input bit [11:0] address, input bit [31:0] data, output bit [31:0] rdata);
    int unsigned waited;
    bit is_memory;
    rdata = '0;
    last_acked = 1'b0;
    host_abort = 1'b0;
    is_memory = model.memory_access(address, we, data);
    if (is_memory)
      while (feat_valid && beat_queue.size() > 0 && beat_queue[0].first && keyframe_state == IDLE)
        @(posedge rclk);
    while (reg_ack === 1'b1 || !rrst_n)
      @(posedge rclk);
    host_active = 1'b1;
    host_raise_cycle = cycle;
    host_write_pending = we;
    host_pending_address = address;
    host_pending_data = data;
    if (is_memory && we) begin
      memory_pending = 1'b1;
      memory_applied = 1'b0;
      memory_during_keyframe = keyframe_state != IDLE;
      memory_goes_first = 1'b0;
      memory_raise_cycle = cycle;
    end
    if (we && address == ADDR_THRESHOLD && keyframe_state != IDLE && !expectation_built)
      add_threshold_choice(data[15:0]);
    if (we && address == ADDR_CONTROL && data[0]) begin
      clear_quiet_from = cycle + 1;
      clear_quiet_until = cycle + 1020;
    end
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= address;
    reg_wdata <= data;

    waited = 0;
    do begin
      @(posedge rclk);
      waited++;
      if (host_abort) begin
        host_active = 1'b0;
        host_write_pending = 1'b0;
        memory_pending = 1'b0;
        return;
      end
      if (waited > 50000) begin
        fail($sformatf("no acknowledge for access to %03h within 50,000 rclk cycles", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);

    last_acked = 1'b1;
    acks++;
    host_ack_cycle = cycle;
    last_progress = cycle;
    rdata = reg_rdata;
    if (we) begin
      if (!(is_memory && memory_applied))
        model.write(address, data);
      if (address == ADDR_CONTROL && data[0])
        clear_quiet_until = host_raise_cycle + 1020;
    end else
      check_read(address, rdata);
    host_write_pending = 1'b0;
    memory_pending = 1'b0;

    for (int k = 0; k < host_hold; k++) begin
      @(posedge rclk);
      if (host_abort) begin
        host_active = 1'b0;
        return;
      end
      if (reg_ack !== 1'b1)
        fail("reg_ack fell while reg_req was still high");
    end
    reg_req <= 1'b0;
    reg_we <= random32() % 2 == 1;
    reg_addr <= 12'(random32());
    reg_wdata <= random32();
    do begin
      @(posedge rclk);
      if (host_abort) begin
        host_active = 1'b0;
        return;
      end
    end while (reg_ack === 1'b1);
    host_active = 1'b0;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] care = 32'hffff_ffff);
    bit [31:0] data;
    reg_read(address, data);
    if (((data ^ expected) & care) != 0)
      fail($sformatf("register %03h reads %h, expected %h", address, data, expected));
  endtask

  // RESETS
  task automatic core_reset(int low_cycles = 4);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  function automatic void port_reset_fall();
    rrst_n = 1'b0;
    host_abort = 1'b1;
    reg_req <= 1'b0;
    if (keyframe_state != IDLE && !expectation_built)
      add_threshold_choice(16'd0);
    port_resets++;
  endfunction

  task automatic port_reset_pulse(int low_cycles = 4);
    port_reset_fall();
    #(40.0 * low_cycles);
    rrst_n = 1'b1;
  endtask

  // Both resets fall together, each held for its own minimum.
  task automatic both_resets_pulse();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    port_reset_fall();
    fork
      begin
        #(clk_period * 4);
        rst_n = 1'b1;
      end
      begin
        #(160.0);
        rrst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_sweep();
    wait (cycle > core_quiet_until + 4);
  endtask

  // LOADING
  task automatic load_node_rows(int first_row, int rows);
    reg_write(ADDR_VOCAB_INDEX, 32'(first_row * 8));
    for (int row = first_row; row < first_row + rows; row++)
      for (int word = 0; word < 8; word++)
        reg_write(ADDR_VOCAB_DATA, tree_node[row][32*word +: 32]);
  endtask

  task automatic load_leaf_rows(int first_row, int rows);
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(first_row * 8));
    for (int row = first_row; row < first_row + rows; row++)
      for (int word = 0; word < 8; word++)
        reg_write(ADDR_VOCAB_DATA, tree_leaf[row][32*word +: 32]);
  endtask

  task automatic load_idf(int first_word, int count);
    reg_write(ADDR_IDF_INDEX, 32'(first_word));
    for (int word = first_word; word < first_word + count; word++)
      reg_write(ADDR_IDF_DATA, {24'(random32()), idf_plan[word]});
  endtask

  // Level 1, the level-2 rows of each listed subtree, the leaf rows and IDF of each listed
  // group (i1*10 + i2).
  task automatic load_vocabulary(int subtrees[$], int groups[$]);
    load_node_rows(0, 10);
    foreach (subtrees[i])
      load_node_rows(10 + 10 * subtrees[i], 10);
    foreach (groups[i]) begin
      load_leaf_rows(10 * groups[i], 10);
      load_idf(10 * groups[i], 10);
    end
  endtask

  task automatic load_everything();
    load_node_rows(0, 110);
    load_leaf_rows(0, 1000);
    load_idf(0, 1000);
  endtask

  // KEYFRAMES
  // trailing gives the beats (1 to 3) of a short feature at the end; with 0 the last
  // complete feature carries feat_last.
  function automatic void send(feature_t features[$], bit mode, int trailing = 0, feature_t partial = '0);
    beat_t beat;
    int total;
    total = 4 * features.size() + trailing;
    for (int index = 0; index < total; index++) begin
      if (index < 4 * features.size())
        beat.data = features[index / 4][64*(index % 4) +: 64];
      else
        beat.data = partial[64*(index % 4) +: 64];
      beat.last = index == total - 1;
      beat.mode = mode;
      beat.first = index == 0;
      beat_queue.push_back(beat);
    end
  endfunction

  task automatic wait_idle();
    do
      @(posedge clk);
    while (beat_queue.size() > 0 || keyframe_state != IDLE || feat_valid);
  endtask

  task automatic run(feature_t features[$], bit mode, int trailing = 0);
    send(features, mode, trailing);
    wait_idle();
  endtask

  function automatic void words_to_features(int words[$], ref feature_t features[$]);
    features.delete();
    foreach (words[i])
      features.push_back(near_word(words[i]));
  endfunction

  task automatic run_words(int words[$], bit mode);
    feature_t features[$];
    words_to_features(words, features);
    run(features, mode);
  endtask

  function automatic void expect_result(string what, bit [31:0] beat, int position = 0);
    if (last_result.size() <= position)
      fail($sformatf("%s: result has %0d beats", what, last_result.size()));
    else if (last_result[position] != beat)
      fail($sformatf("%s: beat %0d is %s, meant %s", what, position, beat_text(last_result[position]),
                     beat_text(beat)));
  endfunction

  function automatic void expect_kind(string what, bit [2:0] kind);
    if (last_result.size() == 0 || last_result[0][30:28] != kind)
      fail($sformatf("%s: result kind %0d, meant %0d", what, last_result.size() ? last_result[0][30:28] : 7, kind));
  endfunction

  task automatic check_database_registers();
    reg_expect(ADDR_KEYFRAMES, 32'(model.keyframes));
    reg_expect(ADDR_FREE_ROW, 32'(model.free_row));
  endtask

  task automatic settle();
    repeat (12) @(posedge clk);
  endtask

  // TESTS
  task automatic check_counters();
    reg_expect(ADDR_DROPPED_FEATURES, 32'(model.dropped_features));
    reg_expect(ADDR_SHORT_FEATURES, 32'(model.short_features));
    reg_expect(ADDR_REFUSED_INSERTS, 32'(model.refused_inserts));
    reg_expect(ADDR_EMPTY_KEYFRAMES, 32'(model.empty_keyframes));
  endtask

  task automatic test_smoke();
    int words[$];
    reg_expect(ADDR_ID, ID_VALUE);
    load_vocabulary('{0}, '{0});
    words = '{3, 1, 4, 1, 5, 9, 2, 6, 5, 3, 5, 8};
    run_words(words, 1'b1);
    expect_kind("smoke insert", KIND_INSERTED);
    run_words(words, 1'b0);
    expect_kind("smoke query", KIND_CANDIDATE);
    if (last_result.size() != 1 || last_result[0][7:0] != 0 || last_result[0][23:8] < 250)
      fail("smoke query does not find its own keyframe with a score near 255");
    check_database_registers();
  endtask

  // Two one-feature queries at a near-tie between sibling rows kept and moved. Row moved is
  // rewritten for the round to differ from kept in byte position of every 64-bit slice and in
  // 31 scattered bits. The first feature lies on the byte side and the second on the scattered
  // side, each one bit nearer to the other row, so an error of one in any carry of the distance
  // count changes the word. Each timed task has one call site here, because the simulator
  // copies a task into every place that calls it.
  task automatic dense_tie(bit leaf_level, int kept, int moved, int position);
    feature_t dense;
    feature_t scattered;
    feature_t kept_row;
    feature_t rows[2];
    feature_t features[2];
    feature_t single[$];
    int target[2];
    int word;
    bit [31:0] index;
    dense = '0;
    for (int slice = 0; slice < 4; slice++)
      dense[64*slice + 8*position +: 8] = 8'hff;
    scattered = draw_bits(~dense, 31);
    kept_row = leaf_level ? tree_leaf[kept] : tree_node[kept];
    rows[0] = kept_row ^ dense ^ scattered;
    rows[1] = leaf_level ? tree_leaf[moved] : tree_node[moved];
    features = '{kept_row ^ dense, kept_row ^ scattered};
    target = '{moved, kept};
    index = leaf_level ? 32'(LEAF_BASE) + 32'(moved * 8) : 32'(moved * 8);

    // rewrite, two queries, restore
    for (int step = 0; step < 4; step++) begin
      if (step == 0 || step == 3) begin
        if (leaf_level)
          tree_leaf[moved] = rows[step / 3];
        else
          tree_node[moved] = rows[step / 3];
        for (int k = 0; k < 9; k++)
          reg_write(k == 0 ? ADDR_VOCAB_INDEX : ADDR_VOCAB_DATA, k == 0 ? index : rows[step / 3][32*(k-1) +: 32]);
      end else begin
        word = model.quantize(features[step - 1]);
        if (leaf_level ? word != target[step - 1] : word / 10 != target[step - 1] - 10)
          fail($sformatf("bench: dense tie feature %0d does not descend through row %0d", step - 1,
                         target[step - 1]));
        single.delete();
        single.push_back(features[step - 1]);
        run(single, 1'b0);
      end
    end
  endtask

  // A query against an empty database whose features are taken at least 23 edges apart, each
  // offered 15 edges after the previous one's beat 3 was taken.
  task automatic timed_query(int words[$]);
    feature_t features[$];
    int distinct[$];
    int first_beat;
    int unsigned beat3_cycle;
    int latency;
    words_to_features(words, features);
    distinct = words.unique();
    first_beat = beats_accepted;
    stop_at_beat = first_beat + 4;
    send(features, 1'b0);
    for (int k = 1; k < features.size(); k++) begin
      wait (beats_accepted == first_beat + 4 * k);
      if (k > 1 && cycle - beat3_cycle < 23)
        fail($sformatf("bench: timed query feature %0d taken %0d edges after the one before", k - 1, cycle - beat3_cycle));
      beat3_cycle = cycle;
      repeat (15) @(posedge clk);
      stop_at_beat = first_beat + 4 * (k + 1);
    end
    wait_idle();
    stop_at_beat = -1;
    if (features.size() > 1 && keyframe_close_cycle - beat3_cycle < 23)
      fail($sformatf("bench: timed query last feature taken %0d edges after the one before", keyframe_close_cycle - beat3_cycle));
    latency = result_valid_cycle - 1 - keyframe_close_cycle;
    if (latency != 104 + 2 * distinct.size())
      fail($sformatf("query of %0d distinct words against an empty database: result valid %0d edges after its last beat, not %0d",
                     distinct.size(), latency, 104 + 2 * distinct.size()));
    if (trace)
      $display("trace cycle %0d: timed query of %0d features, result after %0d edges", cycle, features.size(),
               latency);
  endtask

  task automatic test_query();
    int words[$];
    feature_t features[$];
    bit [15:0] limits[8];
    load_vocabulary('{0, 1}, '{0, 1, 2, 3, 5, 10});

    // result latency
    timed_query('{17});
    timed_query('{3, 26});
    timed_query('{31, 5, 31, 102});

    // empty database
    run_words('{1, 2, 3}, 1'b0);
    expect_kind("query of an empty database", KIND_NONE);

    // six keyframes, two of them with the same words
    run_words('{0, 1, 2, 3, 4, 5, 6, 7}, 1'b1);
    run_words('{4, 5, 6, 7, 8, 9, 10, 11, 12}, 1'b1);
    run_words('{10, 11, 12, 13, 14, 15, 100, 101}, 1'b1);
    run_words('{20, 21, 22, 23}, 1'b1);
    run_words('{20, 21, 22, 23}, 1'b1);
    run_words('{100, 101, 102, 103, 104, 105, 106, 107, 108, 109}, 1'b1);

    run_words('{10, 11, 12, 13, 14, 15, 100, 101}, 1'b0);
    expect_kind("query of keyframe 2", KIND_CANDIDATE);
    if (last_result[0][7:0] != 2)
      fail("query of keyframe 2 does not rank it first");
    run_words('{20, 21, 22, 23}, 1'b0);
    expect_result("equal scores", result_beat(1'b0, KIND_CANDIDATE, 0, 1'b0, model.scores[3], 3), 0);
    expect_result("equal scores", result_beat(1'b1, KIND_CANDIDATE, 1, 1'b0, model.scores[4], 4), 1);

    // thresholds, also above 255
    limits = '{16'd0, 16'd40, 16'd100, 16'd200, 16'd254, 16'd255, 16'h0105, 16'h8000};
    words = '{4, 5, 6, 7, 10, 11, 100, 20};
    foreach (limits[i]) begin
      reg_write(ADDR_THRESHOLD, {16'(random32()), limits[i]});
      run_words(words, 1'b0);
    end
    reg_write(ADDR_THRESHOLD, 32'd0);
    run_words('{4}, 1'b0);
    run_words('{100}, 1'b0);

    // more than four above the threshold, all equal
    for (int k = 0; k < 4; k++)
      run_words('{30, 31}, 1'b1);
    run_words('{30, 31}, 1'b0);
    if (last_result.size() != 4)
      fail("four equal candidates do not give four result beats");
    run_words('{30, 31, 31}, 1'b1);
    run_words('{30}, 1'b0);

    // no candidate
    run_words('{50, 51, 52}, 1'b0);
    expect_kind("query of unknown words", KIND_NONE);

    // quantizer ties go to the lower leaf
    run_words('{55}, 1'b1);
    run_words('{57}, 1'b1);
    features.delete();
    features.push_back(between_words(55, 57));
    if (model.quantize(features[0]) != 55)
      fail("bench: the tie feature does not quantize to word 55 in the model");
    run(features, 1'b0);
    if (last_result.size() == 0 || last_result[0][23:8] != 255 || last_result[0][7:0] != 8'(model.keyframes - 2))
      fail("a feature at equal distance from words 55 and 57 is not word 55");

    // back to back queries, the second with one feature
    features.delete();
    for (int k = 0; k < 30; k++)
      features.push_back(near_word(random_range(0, 15)));
    send(features, 1'b0);
    features.delete();
    features.push_back(near_word(104));
    send(features, 1'b0);
    wait_idle();

    // Near-ties between leaves and between level-2 nodes. Every word of groups 0 and 1 has
    // a keyframe of its own, so a one-feature query names the word it quantized to.
    for (int word = 0; word < 20; word++)
      run_words('{word}, 1'b1);
    for (int k = 0; k < 60; k++) begin
      int low;
      int high;
      features.delete();
      if (k % 4 == 3) begin
        low = random_range(0, 1);
        features.push_back(near_tie(tree_node[10 + low], tree_node[11 - low], random_range(-2, 2)));
      end else begin
        low = random_range(0, 19);
        high = 10 * (low / 10) + (low % 10 + random_range(1, 9)) % 10;
        features.push_back(near_tie(tree_leaf[low], tree_leaf[high], random_range(-2, 2)));
      end
      run(features, 1'b0);
    end

    // dense near-ties, each byte of the slices at the leaf level and at level 2
    for (int round = 0; round < 16; round++) begin
      int kept;
      int moved;
      if (round % 2 == 0) begin
        kept = random_range(0, 19);
        moved = 10 * (kept / 10) + (kept % 10 + random_range(1, 9)) % 10;
      end else begin
        kept = 10 + round / 2 % 2;
        moved = 21 - kept;
      end
      dense_tie(round % 2 == 0, kept, moved, round / 2);
    end
    check_database_registers();
    check_counters();
  endtask

  task automatic test_insert();
    int words[$];
    feature_t features[$];
    int groups[$];
    for (int group = 0; group < 10; group++)
      groups.push_back(group);
    load_vocabulary('{0}, groups);

    // single words and list growth across rows
    for (int k = 0; k < 10; k++) begin
      words = '{7};
      for (int extra = 0; extra < k % 4; extra++)
        words.push_back(random_range(0, 99));
      run_words(words, 1'b1);
      expect_kind("insert", KIND_INSERTED);
      check_database_registers();
    end
    run_words('{7}, 1'b0);

    // more distinct words than postings, equal IDF, so the lower words are kept
    for (int word = 0; word < 100; word++)
      idf_plan[word] = 8'd90;
    load_idf(0, 100);
    words.delete();
    for (int word = 99; word >= 20; word--)
      words.push_back(word);
    run_words(words, 1'b1);
    if (last_result[0][23:8] != POSTINGS)
      fail("an insert of 80 distinct words does not store P postings");
    check_database_registers();
    run_words('{20, 83, 84}, 1'b0);
    run_words('{84}, 1'b0);

    // a word whose weight rounds to 0 is left out
    idf_plan[9] = 8'd1;
    for (int word = 30; word < 29 + POSTINGS; word++)
      idf_plan[word] = 8'd255;
    load_idf(0, 100);
    words.delete();
    words.push_back(9);
    for (int word = 30; word < 29 + POSTINGS; word++)
      words.push_back(word);
    run_words(words, 1'b1);
    if (last_result[0][23:8] != POSTINGS - 1)
      fail("the word of weight 0 was stored");
    check_database_registers();

    // varied counts and IDF
    for (int word = 0; word < 100; word++)
      idf_plan[word] = 8'(random_range(0, 255));
    load_idf(0, 100);
    for (int k = 0; k < 3; k++) begin
      words.delete();
      for (int n = 0; n < 120; n++)
        words.push_back(random_range(0, 99));
      run_words(words, 1'b1);
      check_database_registers();
    end

    // a query and an insert back to back
    words.delete();
    for (int n = 0; n < 40; n++)
      words.push_back(random_range(0, 99));
    words_to_features(words, features);
    send(features, 1'b0);
    words.delete();
    for (int n = 0; n < 20; n++)
      words.push_back(random_range(0, 99));
    words_to_features(words, features);
    send(features, 1'b1);
    wait_idle();
    check_database_registers();

    // stored weights read back through one-word queries
    for (int k = 0; k < 12; k++)
      run_words('{random_range(0, 99)}, 1'b0);
    check_counters();
  endtask

  task automatic test_full();
    int words[$];
    feature_t features[$];
    load_vocabulary('{0}, '{0, 1});
    idf_plan[19] = 8'd0;
    load_idf(19, 1);
    for (int k = 0; k < model.capacity; k++) begin
      words.delete();
      for (int n = 0; n <= k % 3; n++)
        words.push_back(random_range(0, 18));
      run_words(words, 1'b1);
      if (k == model.capacity - 2 || k == 20) begin
        reg_expect(ADDR_STATUS, 32'h0);
        check_database_registers();
      end
    end
    reg_expect(ADDR_STATUS, 32'h4);
    check_database_registers();

    // refused, also when empty
    run_words('{3, 4}, 1'b1);
    expect_kind("insert into a full database", KIND_REFUSED);
    run_words('{19}, 1'b1);
    expect_kind("empty insert into a full database", KIND_REFUSED);
    reg_expect(ADDR_REFUSED_INSERTS, 32'd2);
    reg_expect(ADDR_EMPTY_KEYFRAMES, 32'd0);
    run_words('{3}, 1'b0);
    run_words('{12, 13, 14}, 1'b0);
    reg_write(ADDR_REFUSED_INSERTS, 32'h0);
    reg_expect(ADDR_REFUSED_INSERTS, 32'd0);
    check_database_registers();

    // clear, with a keyframe waiting behind it
    reg_write(ADDR_CONTROL, 32'h1);
    words_to_features('{3, 4, 5}, features);
    send(features, 1'b1);
    reg_expect(ADDR_STATUS, 32'h2, 32'h2);
    wait_idle();
    expect_result("first insert after a clear", result_beat(1'b1, KIND_INSERTED, 0, 1'b1, 3, 0));
    check_database_registers();
    run_words('{3}, 1'b0);
    run_words('{12}, 1'b0);
    expect_kind("query of a cleared word", KIND_NONE);
    reg_expect(ADDR_STATUS, 32'h0);
    check_counters();
  endtask

  task automatic test_stalls();
    int words[$];
    feature_t features[$];
    int count;
    int closed;
    load_vocabulary('{0, 2}, '{0, 1, 20});
    feat_gap_percent = 30;
    cand_ready_percent = 40;
    for (int k = 0; k < 8; k++) begin
      words.delete();
      count = random_range(3, 24);
      for (int n = 0; n < count; n++)
        words.push_back(random_range(0, 19));
      words.push_back(200 + k);
      run_words(words, 1'b1);
    end
    for (int k = 0; k < 10; k++) begin
      words.delete();
      count = random_range(1, 30);
      for (int n = 0; n < count; n++)
        words.push_back(random_range(0, 19));
      words_to_features(words, features);
      closed = keyframes_closed;
      send(features, k % 3 == 0);
      if (k % 2 == 0) begin
        repeat (random_range(10, 200)) @(posedge clk);
        feat_pause = random_range(200, 600);
      end
      wait (keyframes_closed > closed);
      if (k % 3 != 2)
        cand_pause = random_range(200, 700);
      wait_idle();
    end
    feat_gap_percent = 70;
    cand_ready_percent = 10;
    for (int k = 0; k < 4; k++)
      run_words('{0, 1, 2, 3, 4, 5, 200, 201}, 1'b0);
    feat_gap_percent = 0;
    cand_ready_percent = 100;
    check_database_registers();
    check_counters();
  endtask

  task automatic test_regport();
    bit [31:0] data;
    bit [31:0] pattern[16];
    bit [11:0] unmapped[7];
    bit [11:0] fixed[5];
    feature_t features[$];
    feature_t none[$];
    int words[$];
    int acks_before;
    int unsigned query_done;
    int withdrawn_accesses = 0;

    // reset values and every register
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_THRESHOLD, 32'h0);
    reg_expect(ADDR_KEYFRAMES, 32'h0);
    reg_expect(ADDR_CAPACITY, {8'h0, 8'(model.postings_per_keyframe), 7'h0, 9'(model.capacity)});
    reg_expect(ADDR_FREE_ROW, 32'h1);
    reg_expect(ADDR_VOCAB_INDEX, 32'h0);
    reg_expect(ADDR_IDF_INDEX, 32'h0);
    check_counters();
    unmapped = '{12'h007, 12'h010, 12'h01f, 12'h100, 12'h801, 12'h803, 12'hfff};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], 32'h0);
    end

    // widths, and writes to read-only registers
    host_hold = 2;
    reg_write(ADDR_THRESHOLD, 32'hffff_ffff);
    reg_expect(ADDR_THRESHOLD, 32'h0000_ffff);
    reg_write(ADDR_THRESHOLD, 32'h5a5a_a5a5);
    reg_expect(ADDR_THRESHOLD, 32'h0000_a5a5);
    reg_write(ADDR_VOCAB_INDEX, 32'hffff_ffff);
    reg_expect(ADDR_VOCAB_INDEX, 32'h0000_3fff);
    reg_write(ADDR_IDF_INDEX, 32'hffff_ffff);
    reg_expect(ADDR_IDF_INDEX, 32'h0000_03ff);
    host_hold = 0;
    fixed = '{ADDR_ID, ADDR_STATUS, ADDR_KEYFRAMES, ADDR_CAPACITY, ADDR_FREE_ROW};
    foreach (fixed[i])
      reg_write(fixed[i], 32'hffff_ffff);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_STATUS, 32'h0);
    check_database_registers();
    reg_expect(ADDR_CAPACITY, {8'h0, 8'(model.postings_per_keyframe), 7'h0, 9'(model.capacity)});
    reg_write(ADDR_CONTROL, 32'hffff_fffe);
    reg_expect(ADDR_CONTROL, 32'h0);

    // vocabulary read-back, auto-increment and wrap
    load_vocabulary('{0}, '{0});
    reg_write(ADDR_VOCAB_INDEX, 32'h0);
    for (int k = 0; k < 24; k++)
      reg_read(ADDR_VOCAB_DATA, data);
    reg_expect(ADDR_VOCAB_INDEX, 32'd24);
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'd60);
    for (int k = 0; k < 12; k++)
      reg_read(ADDR_VOCAB_DATA, data);
    reg_write(ADDR_VOCAB_INDEX, 32'h0000_0800);
    reg_read(ADDR_VOCAB_DATA, data);
    if (data != tree_node[0][31:0])
      fail("the node row index does not wrap at 256 rows");
    for (int k = 0; k < 16; k++)
      pattern[k] = random32();
    reg_write(ADDR_VOCAB_INDEX, 32'h0000_3ff8);
    for (int k = 0; k < 8; k++)
      reg_write(ADDR_VOCAB_DATA, pattern[k]);
    reg_expect(ADDR_VOCAB_INDEX, 32'h0);
    reg_write(ADDR_VOCAB_INDEX, 32'h0000_3ff8);
    for (int k = 0; k < 9; k++)
      reg_read(ADDR_VOCAB_DATA, data);
    reg_write(ADDR_VOCAB_INDEX, 32'h0000_07f0);
    for (int k = 0; k < 16; k++)
      reg_write(ADDR_VOCAB_DATA, pattern[k]);
    reg_write(ADDR_VOCAB_INDEX, 32'h0000_07f0);
    for (int k = 0; k < 17; k++)
      reg_read(ADDR_VOCAB_DATA, data);

    // IDF read-back, auto-increment and wrap
    reg_write(ADDR_IDF_INDEX, 32'd0);
    for (int k = 0; k < 10; k++)
      reg_read(ADDR_IDF_DATA, data);
    reg_write(ADDR_IDF_INDEX, 32'd1022);
    reg_write(ADDR_IDF_DATA, 32'hffff_ff5a);
    reg_write(ADDR_IDF_DATA, 32'h1234_56a5);
    reg_expect(ADDR_IDF_INDEX, 32'd0);
    reg_write(ADDR_IDF_INDEX, 32'd1022);
    for (int k = 0; k < 3; k++)
      reg_read(ADDR_IDF_DATA, data);
    reg_expect(ADDR_IDF_INDEX, 32'd1);

    // node and leaf accesses interleaved, and a leaf access right after a keyframe
    for (int k = 0; k < 8; k++) begin
      reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(random_range(0, 79)));
      reg_read(ADDR_VOCAB_DATA, data);
      reg_write(ADDR_VOCAB_INDEX, 32'(random_range(0, 159)));
      reg_read(ADDR_VOCAB_DATA, data);
      reg_read(ADDR_VOCAB_DATA, data);
    end
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(1005 * 8 + 3));
    reg_write(ADDR_VOCAB_DATA, pattern[0]);
    reg_write(ADDR_VOCAB_INDEX, 32'(200 * 8 + 3));
    reg_write(ADDR_VOCAB_DATA, pattern[1]);
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(1005 * 8 + 4));
    reg_write(ADDR_VOCAB_DATA, pattern[2]);
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(1005 * 8 + 3));
    reg_read(ADDR_VOCAB_DATA, data);
    reg_read(ADDR_VOCAB_DATA, data);
    reg_write(ADDR_VOCAB_INDEX, 32'(200 * 8 + 3));
    reg_read(ADDR_VOCAB_DATA, data);
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(2 * 8 + 5));
    run_words('{6, 7}, 1'b0);
    reg_read(ADDR_VOCAB_DATA, data);
    reg_read(ADDR_VOCAB_DATA, data);
    reg_write(ADDR_VOCAB_DATA, pattern[3]);
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(2 * 8 + 7));
    reg_read(ADDR_VOCAB_DATA, data);
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(2 * 8 + 7));
    reg_write(ADDR_VOCAB_DATA, tree_leaf[2][32*7 +: 32]);
    reg_write(ADDR_VOCAB_INDEX, 32'(4 * 8 + 1));
    run_words('{8}, 1'b0);
    reg_read(ADDR_VOCAB_DATA, data);

    // counters and their write-clear
    run_words('{1, 2, 3}, 1'b1);
    features.delete();
    features.push_back(near_word(4));
    for (int trailing = 1; trailing <= 3; trailing++) begin
      send(features, 1'b0, trailing);
      wait_idle();
    end
    send(none, 1'b0, 2);
    wait_idle();
    expect_kind("a keyframe of one short feature", KIND_EMPTY);
    reg_expect(ADDR_SHORT_FEATURES, 32'd4);
    reg_expect(ADDR_EMPTY_KEYFRAMES, 32'd1);
    reg_write(ADDR_SHORT_FEATURES, 32'h0);
    reg_expect(ADDR_SHORT_FEATURES, 32'd0);
    reg_expect(ADDR_EMPTY_KEYFRAMES, 32'd1);
    reg_write(ADDR_EMPTY_KEYFRAMES, 32'h8000_0000);
    check_counters();

    // status while a keyframe is open
    words.delete();
    for (int n = 0; n < 60; n++)
      words.push_back(random_range(0, 9));
    words_to_features(words, features);
    send(features, 1'b0);
    wait (keyframe_state == OPEN);
    reg_expect(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_THRESHOLD, 32'h0000_a5a5);
    reg_expect(ADDR_KEYFRAMES, 32'h1);
    wait_idle();

    // A write to word 0 of leaf 5 during a query waits for the result, holds off the next
    // keyframe and goes first. The write moves the leaf away from the next keyframe's only
    // feature, so that keyframe's word tells the order.
    reg_write(ADDR_THRESHOLD, 32'h0);
    run_words('{5}, 1'b1);
    words.delete();
    for (int n = 0; n < 60; n++)
      words.push_back(random_range(0, 9));
    words_to_features(words, features);
    send(features, 1'b0);
    wait (keyframe_state == OPEN);
    repeat (20) @(posedge clk);
    features.delete();
    features.push_back(tree_leaf[5]);
    send(features, 1'b0);
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'd40);
    cand_pause = 1600;
    query_done = 0;
    fork
      reg_write(ADDR_VOCAB_DATA, ~tree_leaf[5][31:0]);
      begin
        wait (keyframe_state == AWAIT);
        wait (keyframe_state != AWAIT);
        query_done = cycle;
      end
    join
    if (query_done == 0 || host_ack_cycle < query_done)
      fail("a vocabulary write was acknowledged before the query's result was accepted");
    wait_idle();
    if (model.closed_words.size() != 1 || model.closed_words[0] == 5)
      fail("bench: the moved leaf does not change the word of the next keyframe");
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'd40);
    reg_write(ADDR_VOCAB_DATA, tree_leaf[5][31:0]);
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'd40);
    for (int k = 0; k < 8; k++)
      reg_read(ADDR_VOCAB_DATA, data);
    run(features, 1'b0);

    // THRESHOLD written before a query applies to it, during a query either value may
    features.delete();
    features.push_back(tree_leaf[3]);
    acks_before = acks;
    fork
      reg_write(ADDR_THRESHOLD, 32'd254);
      begin
        wait (acks > acks_before);
        send(features, 1'b0);
      end
    join
    wait_idle();
    expect_kind("query above threshold 254", KIND_NONE);
    acks_before = acks;
    fork
      reg_write(ADDR_THRESHOLD, 32'd0);
      begin
        wait (acks > acks_before);
        send(features, 1'b0);
      end
    join
    wait_idle();
    expect_kind("query at threshold 0", KIND_CANDIDATE);
    words.delete();
    for (int n = 0; n < 30; n++)
      words.push_back(random_range(0, 9));
    words_to_features(words, features);
    send(features, 1'b0);
    wait (keyframe_state == OPEN);
    reg_write(ADDR_THRESHOLD, 32'd250);
    wait_idle();
    reg_write(ADDR_THRESHOLD, 32'd0);

    // a vocabulary write withdrawn while it waits for the keyframe is dropped
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'd8);
    words.delete();
    for (int n = 0; n < 30; n++)
      words.push_back(random_range(0, 9));
    words_to_features(words, features);
    send(features, 1'b0);
    wait (keyframe_state == OPEN);
    @(posedge rclk);
    reg_we <= 1'b1;
    reg_addr <= ADDR_VOCAB_DATA;
    reg_wdata <= ~tree_leaf[1][31:0];
    reg_req <= 1'b1;
    repeat (10) begin
      @(posedge rclk);
      if (reg_ack !== 1'b0)
        fail("a vocabulary write was acknowledged during a keyframe");
    end
    reg_req <= 1'b0;
    repeat (40) begin
      @(posedge rclk);
      if (reg_ack !== 1'b0)
        fail("a withdrawn vocabulary write was acknowledged");
    end
    wait_idle();
    reg_expect(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'd8);
    reg_expect(ADDR_VOCAB_DATA, tree_leaf[1][31:0]);

    // a plain access withdrawn with reg_ack low, and the next one raised at once: the withdrawn
    // access is never acknowledged, and the next gets its own acknowledge and data and is performed
    for (int held = 1; held <= 6; held++)
      for (int next_write = 0; next_write < 2; next_write++) begin
        bit acknowledged;
        reg_write(ADDR_THRESHOLD, 32'h1234);
        host_active = 1'b1;
        reg_we <= 1'b0;
        reg_addr <= next_write ? ADDR_STATUS : ADDR_THRESHOLD;
        reg_req <= 1'b1;
        acknowledged = 1'b0;
        repeat (held) begin
          @(posedge rclk);
          acknowledged |= reg_ack === 1'b1;
        end
        reg_req <= 1'b0;
        @(posedge rclk);
        // an acknowledge raised on the edge of the withdrawal belongs to the access
        acknowledged |= reg_ack === 1'b1;
        while (reg_ack === 1'b1)
          @(posedge rclk);
        host_active = 1'b0;
        if (next_write) begin
          reg_write(ADDR_THRESHOLD, 32'h200 + 32'(held));
          reg_expect(ADDR_THRESHOLD, 32'h200 + 32'(held));
        end else
          reg_expect(ADDR_CAPACITY, {8'h0, 8'(model.postings_per_keyframe), 7'h0, 9'(model.capacity)});
        if (!acknowledged)
          withdrawn_accesses++;
      end
    if (withdrawn_accesses == 0)
      fail("no plain access was withdrawn before its acknowledge");
    reg_write(ADDR_THRESHOLD, 32'h0);
    run_words('{1, 2}, 1'b0);
    check_database_registers();
    check_counters();
  endtask

  // Spare IDF entries above word 999, which the quantizer never reads.
  task automatic load_spare_idf();
    reg_write(ADDR_IDF_INDEX, 32'd1000);
    for (int word = 1000; word < 1024; word++)
      reg_write(ADDR_IDF_DATA, random32());
  endtask

  // An IDF write with a reset landing step clk cycles after its request rises.
  task automatic interrupted_idf_write(int step, bit core, bit port);
    bit [31:0] data;
    bit [7:0] old_value;
    bit [7:0] new_value;
    bit [7:0] neighbour;
    bit [7:0] first_entry;
    bit acked;
    int word;
    word = 1000 + (step % 20);
    old_value = model.idf[word];
    neighbour = model.idf[word + 1];
    first_entry = model.idf[0];
    new_value = old_value ^ 8'(random_range(1, 255));
    reg_write(ADDR_IDF_INDEX, 32'(word));
    fork
      reg_write(ADDR_IDF_DATA, {24'(random32()), new_value});
      begin
        wait (host_active);
        repeat (step) @(posedge clk);
        #(clk_period * 0.37);
        if (core && port)
          both_resets_pulse();
        else if (core)
          core_reset();
        else
          port_reset_pulse();
      end
    join
    acked = last_acked;
    if (core)
      wait_sweep();
    @(posedge rclk);

    // the access is performed once, or for a port reset, maybe not at all
    if (port)
      reg_expect(ADDR_IDF_INDEX, 32'h0);
    else
      reg_expect(ADDR_IDF_INDEX, 32'(word + 1));
    model.idf_known[word] = 1'b0;
    reg_write(ADDR_IDF_INDEX, 32'(word));
    reg_read(ADDR_IDF_DATA, data);
    if (acked && data[7:0] != new_value)
      fail($sformatf("IDF write acknowledged old_value the reset at step %0d was lost", step));
    else if (!port && data[7:0] != new_value)
      fail($sformatf("IDF write held across a core reset at step %0d was not performed", step));
    else if (data[7:0] != new_value && data[7:0] != old_value)
      fail($sformatf("IDF entry %0d reads %h new_value a reset at step %0d, neither %h nor %h", word, data[7:0],
                     step, old_value, new_value));
    model.idf[word] = data[7:0];
    model.idf_known[word] = 1'b1;
    reg_read(ADDR_IDF_DATA, data);
    if (data[7:0] != neighbour)
      fail($sformatf("IDF write interrupted at step %0d was repeated into the next entry", step));
    reg_write(ADDR_IDF_INDEX, 32'h0);
    reg_read(ADDR_IDF_DATA, data);
    if (data[7:0] != first_entry)
      fail($sformatf("IDF write interrupted at step %0d landed in entry 0", step));
  endtask

  task automatic check_vocabulary_sample(int groups[$]);
    bit [31:0] data;
    reg_write(ADDR_VOCAB_INDEX, 32'h0);
    for (int k = 0; k < 80; k++)
      reg_read(ADDR_VOCAB_DATA, data);
    foreach (groups[i]) begin
      reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(groups[i] * 80));
      for (int k = 0; k < 16; k++)
        reg_read(ADDR_VOCAB_DATA, data);
      reg_write(ADDR_IDF_INDEX, 32'(groups[i] * 10));
      for (int k = 0; k < 10; k++)
        reg_read(ADDR_IDF_DATA, data);
    end
  endtask

  // Group 0 and 1 with their rotated copies, so a stream that resumes in mid-feature after a
  // core reset still descends to loaded rows.
  task automatic load_rotated_vocabulary(ref int groups[$]);
    groups = '{0, 1, 50, 51, 60, 61, 70, 71};
    load_vocabulary('{0, 5, 6, 7}, groups);
  endtask

  task automatic test_core_reset();
    int words[$];
    feature_t features[$];
    feature_t repeated;
    int groups[$];
    bit [31:0] data;
    load_rotated_vocabulary(groups);
    load_spare_idf();
    reg_write(ADDR_THRESHOLD, 32'd3);
    for (int k = 0; k < 4; k++)
      run_words('{k, k + 1, k + 2, 10 + k}, 1'b1);

    // mid-keyframe, with a vocabulary write waiting at a word other than 0
    repeated = near_word(2, 0);
    features.delete();
    for (int n = 0; n < 40; n++)
      features.push_back(repeated);
    send(features, 1'b1);
    wait (keyframe_state == OPEN);
    repeat (150) @(posedge clk);
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(1010 * 8 + 5));
    fork
      reg_write(ADDR_VOCAB_DATA, 32'hc0de_5a5a);
      begin
        repeat (30 + random_range(0, 3)) @(posedge clk);
        core_reset();
      end
    join
    wait_idle();
    reg_expect(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(1010 * 8 + 6));
    reg_write(ADDR_VOCAB_INDEX, 32'(LEAF_BASE) + 32'(1010 * 8 + 4));
    for (int k = 0; k < 3; k++)
      reg_read(ADDR_VOCAB_DATA, data);
    reg_write(ADDR_VOCAB_INDEX, 32'd0);
    reg_read(ADDR_VOCAB_DATA, data);
    reg_expect(ADDR_THRESHOLD, 32'd3);
    check_database_registers();
    check_counters();

    // mid-result, with the consumer stalled
    for (int k = 0; k < 5; k++)
      run_words('{k, k + 1, 10 + k, 2}, 1'b1);
    words_to_features('{2, 1, 3}, features);
    send(features, 1'b0);
    wait (keyframe_state == AWAIT);
    cand_pause = 3000;
    wait (cand_valid === 1'b1);
    repeat (random_range(3, 20)) @(posedge clk);
    core_reset();
    wait_sweep();
    cand_pause = 0;
    repeat (50) @(posedge clk);
    check_database_registers();
    check_counters();

    // a transfer on each port in the first cycle after the reset ends
    run_words('{1, 2, 3}, 1'b1);
    words.delete();
    for (int n = 0; n < 12; n++)
      words.push_back(random_range(0, 9));
    words_to_features(words, features);
    send(features, 1'b1);
    repeat (3) @(posedge clk);
    fork
      core_reset();
      begin
        wait (!rst_n);
        wait (rst_n);
        @(posedge rclk);
        reg_write(ADDR_THRESHOLD, 32'd9);
        reg_expect(ADDR_THRESHOLD, 32'd9);
      end
    join
    wait_idle();
    reg_write(ADDR_THRESHOLD, 32'd0);
    run_words('{1, 2, 3}, 1'b0);

    // the stream resumes in mid-keyframe, from each beat of a feature
    mode_noise = 1'b0;
    for (int shift = 0; shift < 4; shift++) begin
      repeated = near_word(random_range(0, 19), 0);
      features.delete();
      for (int n = 0; n < 12; n++)
        features.push_back(repeated);
      send(features, 1'b1);
      stop_at_beat = beats_accepted + 4 * random_range(1, 6) + shift;
      wait (beats_accepted == stop_at_beat);
      fork
        core_reset();
        begin
          #(clk_period * 1.5);
          stop_at_beat = -1;
        end
      join
      wait_idle();
      expect_kind("insert resumed in mid-keyframe", KIND_INSERTED);
      if (model.closed_words.size() == 0)
        fail("bench: the resumed keyframe has no complete feature");
      else
        run_words('{model.closed_words[0]}, 1'b0);
      check_counters();
    end
    mode_noise = 1'b1;

    // a register access in flight, stepped across the transfer
    for (int step = 0; step < 36; step += 2)
      interrupted_idf_write(step, 1'b1, 1'b0);

    // vocabulary and IDF intact
    check_vocabulary_sample(groups);
    run_words('{0, 1, 2, 3, 4, 5}, 1'b1);
    run_words('{0, 1, 2, 3, 4, 5}, 1'b0);
    check_counters();
  endtask

  task automatic test_port_reset();
    int words[$];
    feature_t features[$];
    bit [31:0] data;
    load_vocabulary('{0}, '{0, 1});
    load_spare_idf();
    for (int k = 0; k < 4; k++)
      run_words('{k, k + 1, 10 + k}, 1'b1);

    // mid-traffic, while keyframes stream
    reg_write(ADDR_THRESHOLD, 32'd20);
    reg_write(ADDR_VOCAB_INDEX, 32'd17);
    cand_ready_percent = 70;
    for (int k = 0; k < 6; k++) begin
      words.delete();
      for (int n = 0; n < 15; n++)
        words.push_back(random_range(0, 19));
      words_to_features(words, features);
      send(features, k % 2 == 1);
    end
    repeat (random_range(50, 400)) @(posedge clk);
    @(posedge rclk);
    #(11.0);
    port_reset_pulse();
    @(posedge rclk);
    reg_expect(ADDR_THRESHOLD, 32'h0);
    reg_expect(ADDR_VOCAB_INDEX, 32'h0);
    reg_expect(ADDR_IDF_INDEX, 32'h0);
    wait_idle();
    cand_ready_percent = 100;
    check_database_registers();

    // a waiting access is dropped
    words.delete();
    for (int n = 0; n < 50; n++)
      words.push_back(random_range(0, 19));
    words_to_features(words, features);
    send(features, 1'b0);
    wait (keyframe_state == OPEN);
    reg_write(ADDR_IDF_INDEX, 32'd1020);
    fork
      reg_write(ADDR_IDF_DATA, {24'h0, ~model.idf[1020]});
      begin
        repeat (60) @(posedge clk);
        port_reset_pulse();
      end
    join
    if (last_acked)
      fail("an IDF write was acknowledged while a keyframe was in progress");
    wait_idle();
    repeat (20) @(posedge clk);
    reg_write(ADDR_IDF_INDEX, 32'd1020);
    reg_read(ADDR_IDF_DATA, data);
    reg_expect(ADDR_IDF_INDEX, 32'd1021);

    // stepped across a transfer, each clk cycle
    for (int step = 0; step < 36; step++)
      interrupted_idf_write(step, 1'b0, 1'b1);

    // reads stepped too
    for (int step = 0; step < 32; step += 2) begin
      fork
        reg_read(ADDR_KEYFRAMES, data);
        begin
          wait (host_active);
          repeat (step) @(posedge clk);
          #(clk_period * 0.61);
          port_reset_pulse();
        end
      join
      @(posedge rclk);
      reg_expect(ADDR_ID, ID_VALUE);
    end
    check_database_registers();
    run_words('{1, 2, 11}, 1'b0);
    check_counters();
  endtask

  // With scan_mode high the reset synchronizers follow their pins, so both resets clear the
  // ports at once, here a held result beat and a read whose acknowledge is held. scan_mode
  // falls again while the resets are still low, so their release is synchronized as usual.
  task automatic test_mode_resets();
    feature_t features[$];
    bit [31:0] data;
    words_to_features('{1, 2, 3}, features);
    send(features, 1'b0);
    wait (keyframe_state == AWAIT);
    cand_pause = 5000;
    wait (cand_valid === 1'b1);
    host_hold = 1000;
    fork
      reg_read(ADDR_ID, data);
      begin
        wait (reg_ack === 1'b1);
        @(posedge clk);
        #(clk_period * 0.3);
        scan_mode = 1'b1;
        #(clk_period * 0.2);
        test_mode_reset = 1'b1;
        rst_n = 1'b0;
        port_reset_fall();
        #(1.0);
        if (feat_ready !== 1'b0 || cand_valid !== 1'b0 || cand_data !== 32'b0)
          fail("core reset in test mode did not clear the candidate port at once");
        if (reg_ack !== 1'b0 || reg_rdata !== 32'b0)
          fail("register-port reset in test mode did not clear reg_ack at once");
        repeat (5) @(posedge rclk);
        scan_mode = 1'b0;
        @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
        rrst_n = 1'b1;
        test_mode_reset = 1'b0;
      end
    join
    host_hold = 0;
    wait_sweep();
    cand_pause = 0;
    @(posedge rclk);
    reg_expect(ADDR_THRESHOLD, 32'h0);
  endtask

  task automatic test_both_resets();
    int words[$];
    feature_t features[$];
    int groups[$];
    int count;
    load_rotated_vocabulary(groups);
    load_spare_idf();
    for (int round = 0; round < 6; round++) begin
      reg_write(ADDR_THRESHOLD, 32'(random_range(0, 40)));
      for (int k = 0; k < 3; k++)
        run_words('{random_range(0, 19), random_range(0, 19)}, 1'b1);
      for (int k = 0; k < 4; k++) begin
        words.delete();
        count = random_range(2, 20);
        for (int n = 0; n < count; n++)
          words.push_back(random_range(0, 19));
        words_to_features(words, features);
        send(features, random32() % 2 == 1);
      end
      cand_ready_percent = 60;
      repeat (random_range(20, 900)) @(posedge clk);
      both_resets_pulse();
      @(posedge rclk);
      reg_expect(ADDR_THRESHOLD, 32'h0);
      reg_expect(ADDR_VOCAB_INDEX, 32'h0);
      cand_ready_percent = 100;
      wait_idle();
      wait_sweep();
      check_database_registers();
      check_counters();
    end
    for (int step = 0; step < 34; step++)
      interrupted_idf_write(step, 1'b1, 1'b1);
    test_mode_resets();
    check_vocabulary_sample(groups);
    run_words('{1, 2, 3}, 1'b1);
    run_words('{1, 2, 3}, 1'b0);
    check_counters();
  endtask

  task automatic test_errors();
    int words[$];
    feature_t features[$];
    feature_t none[$];
    int groups[$];
    for (int group = 0; group < 40; group++)
      groups.push_back(group);
    for (int word = 0; word < 400; word++)
      idf_plan[word] = 8'd128;
    load_vocabulary('{0, 1, 2, 3}, groups);

    // short features, feat_last on beats 0, 1 and 2
    words_to_features('{5, 6, 7}, features);
    for (int trailing = 1; trailing <= 3; trailing++) begin
      send(features, 1'b1, trailing, near_word(8));
      wait_idle();
    end
    send(none, 1'b0, 1, near_word(8));
    wait_idle();
    expect_kind("a keyframe of one short feature", KIND_EMPTY);
    reg_expect(ADDR_SHORT_FEATURES, 32'd4);

    // overflow, with feat_last on a dropped feature, then on a dropped short feature
    features.delete();
    for (int n = 0; n < 600; n++)
      features.push_back(near_word(random_range(0, 399)));
    send(features, 1'b1);
    wait_idle();
    reg_expect(ADDR_DROPPED_FEATURES, 32'd88);
    features.delete();
    for (int n = 0; n < 514; n++)
      features.push_back(near_word(random_range(0, 399)));
    send(features, 1'b0, 2, near_word(3));
    wait_idle();
    reg_expect(ADDR_DROPPED_FEATURES, 32'd90);
    reg_expect(ADDR_SHORT_FEATURES, 32'd5);
    reg_write(ADDR_DROPPED_FEATURES, 32'h1);
    check_counters();

    // 400 words, 288 once and 112 twice, every IDF 128
    words.delete();
    for (int word = 0; word < 400; word++) begin
      words.push_back(word);
      if (word % 25 < 7)
        words.push_back(word);
    end
    words.shuffle();
    words_to_features(words, features);
    run(features, 1'b1);
    if (last_result[0][23:8] != POSTINGS)
      fail("the 400-word insert does not store P postings");
    run(features, 1'b0);
    expect_kind("the 400-word query", KIND_CANDIDATE);
    if (last_result[0][7:0] != 8'(model.keyframes - 1))
      fail("the 400-word query does not find its own insert first");

    // IDF 0 gives an empty keyframe
    idf_plan[0] = 8'd0;
    idf_plan[1] = 8'd0;
    load_idf(0, 2);
    run_words('{0, 1, 0}, 1'b1);
    expect_kind("insert of IDF-0 words", KIND_EMPTY);
    run_words('{1}, 1'b0);
    expect_kind("query of an IDF-0 word", KIND_EMPTY);
    check_counters();

    // one word of IDF 255 and 63 words whose IDF became 0 after their insert
    words.delete();
    for (int word = 100; word < 163; word++)
      words.push_back(word);
    run_words(words, 1'b1);
    for (int word = 100; word < 163; word++)
      idf_plan[word] = 8'd0;
    idf_plan[300] = 8'd255;
    load_idf(100, 63);
    load_idf(300, 1);
    words.push_front(300);
    run_words(words, 1'b0);
    reg_write(ADDR_THRESHOLD, 32'd50);
    run_words(words, 1'b0);
    reg_write(ADDR_THRESHOLD, 32'd0);
    run_words('{101, 102}, 1'b0);
    expect_kind("query of IDF-0 words with stored postings", KIND_EMPTY);
    check_database_registers();
    check_counters();
  endtask

  typedef struct {
    int count[2];
    int idf[2];
  } pair_case_t;

  // Sorts a two-word query by where C*R + 2^23 of its first word falls against 2^24.
  function automatic void classify_pair(int counts[2], int idf_pair[2], ref pair_case_t above[$],
                                        ref pair_case_t below[$]);
    longint unsigned first;
    longint unsigned sum;
    longint unsigned reciprocal;
    longint unsigned fraction;
    pair_case_t entry;
    first = longint'(counts[0] * idf_pair[0]);
    sum = first + longint'(counts[1] * idf_pair[1]);
    reciprocal = (longint'(255) << 24) / sum;
    fraction = (first * reciprocal + (longint'(1) << 23)) % (longint'(1) << 24);
    entry.count = counts;
    entry.idf = idf_pair;
    if (fraction < 2048)
      above.push_back(entry);
    else if (fraction >= (longint'(1) << 24) - 2048)
      below.push_back(entry);
  endfunction

  // Queries drawn from the four lists in turn, on the word pairs 60 and 61 to 68 and 69.
  task automatic rounding_queries(ref pair_case_t small_above[$], ref pair_case_t small_below[$],
                                  ref pair_case_t large_above[$], ref pair_case_t large_below[$]);
    int limits[4];
    pair_case_t entry;
    int first;
    int words[$];
    limits = '{4, 4, 10, 4};
    if (small_above.size() < limits[0] || small_below.size() < limits[1] || large_above.size() < limits[2]
        || large_below.size() < limits[3])
      fail("bench: too few rounding cases");
    for (int list = 0; list < 4; list++)
      for (int k = 0; k < limits[list]; k++) begin
        case (list)
          0: entry = take_case(small_above);
          1: entry = take_case(small_below);
          2: entry = take_case(large_above);
          default: entry = take_case(large_below);
        endcase
        first = 60 + 2 * random_range(0, 4);
        idf_plan[first] = 8'(entry.idf[0]);
        idf_plan[first + 1] = 8'(entry.idf[1]);
        load_idf(first, 2);
        words.delete();
        for (int i = 0; i < 2; i++)
          for (int n = 0; n < entry.count[i]; n++)
            words.push_back(first + i);
        run_words(words, 1'b0);
      end
  endtask

  function automatic pair_case_t take_case(ref pair_case_t cases[$]);
    pair_case_t entry;
    int index;
    entry.count = '{1, 1};
    entry.idf = '{1, 1};
    if (cases.size() == 0)
      return entry;
    index = random_range(0, cases.size() - 1);
    entry = cases[index];
    cases.delete(index);
    return entry;
  endfunction

  task automatic test_scoring();
    feature_t features[$];
    int groups[$];
    int words[$];
    for (int group = 0; group < 7; group++) begin
      groups.push_back(group);
      groups.push_back(50 + group);
    end
    for (int word = 0; word < 1000; word++)
      idf_plan[word] = 8'd100;
    load_vocabulary('{0, 5}, groups);

    // Lists with keyframe 5 repeated at distances 1 to 4 after the end of word 0's list:
    // word 0 holds 0 1 2 3 4 5, word 1 holds 5, word 2 4 5, word 3 3 4 5, word 4 2 3 4 5.
    run_words('{0}, 1'b1);
    run_words('{0}, 1'b1);
    run_words('{0, 4}, 1'b1);
    run_words('{0, 3, 4}, 1'b1);
    run_words('{0, 2, 3, 4}, 1'b1);
    run_words('{0, 1, 2, 3, 4}, 1'b1);
    for (int second = 1; second <= 4; second++) begin
      run_words('{0, second}, 1'b0);
      run_words('{0, 0, 0, second}, 1'b0);
      run_words('{second, 0}, 1'b0);
    end
    run_words('{0, 1, 2, 3, 4}, 1'b0);
    run_words('{4, 3, 2, 1, 0}, 1'b0);
    run_words('{1, 2, 1, 3, 1, 4}, 1'b0);

    // longer lists, so repeats fall inside and across rows
    for (int k = 0; k < 9; k++)
      run_words('{10, 11, 12 + k % 3, 20 + k % 2}, 1'b1);
    for (int k = 0; k < 6; k++) begin
      words.delete();
      for (int n = 0; n < 6; n++)
        words.push_back(random_range(0, 24));
      run_words(words, 1'b0);
    end
    run_words('{10, 11, 12, 13, 14, 20, 21}, 1'b0);
    run_words('{12, 11, 10, 0, 21}, 1'b0);

    // back to back, the second with one feature
    words.delete();
    for (int n = 0; n < 40; n++)
      words.push_back(random_range(0, 24));
    words_to_features(words, features);
    send(features, 1'b0);
    features.delete();
    features.push_back(near_word(4));
    send(features, 1'b0);
    wait_idle();

    // Two-word queries whose first weight lies within 2^11 of a rounding boundary of C*R, on
    // either side, so that an error in any bit of the product moves it. Small values come from
    // one to three features a word. Large odd first values (805 to 3,825, sums to about 7,900)
    // fill the low bits of C as well. Words 60 to 69 have keyframes of their own.
    for (int word = 60; word < 70; word++)
      run_words('{word}, 1'b1);
    begin
      pair_case_t small_above[$];
      pair_case_t small_below[$];
      pair_case_t large_above[$];
      pair_case_t large_below[$];
      // One flat loop per family, because the simulator unrolls short nested loops.
      for (int n = 0; n < 3 * 3 * 255 * 255; n++)
        classify_pair('{1 + n % 3, 1 + n / 3 % 3}, '{1 + n / 9 % 255, 1 + n / 2295}, small_above, small_below);
      for (int n = 0; n < 6 * 13 * 48 * 128; n++)
        classify_pair('{5 + 2 * (n % 6), 4 + n / 6 % 13}, '{161 + 2 * (n / 78 % 48), 128 + n / 3744},
                      large_above, large_below);
      rounding_queries(small_above, small_below, large_above, large_below);
    end

    // a query is never cut to its heaviest words
    words.delete();
    for (int word = 500; word < 500 + POSTINGS; word++)
      words.push_back(word);
    run_words(words, 1'b1);
    words.delete();
    for (int copy = 0; copy < 4; copy++) begin
      for (int word = 0; word < POSTINGS; word++)
        words.push_back(word);
      for (int word = 500; word < 500 + POSTINGS; word++)
        words.push_back(word);
    end
    reg_write(ADDR_THRESHOLD, 32'd100);
    run_words(words, 1'b0);
    if (last_result.size() == 0 || last_result[0][30:28] != KIND_CANDIDATE
        || last_result[0][23:8] < 120 || last_result[0][7:0] != 8'(model.keyframes - 1))
      fail("the query of words 0 to P-1 and 500 to 499+P does not return the stored keyframe with a score near 128");
    reg_write(ADDR_THRESHOLD, 32'd0);

    // ties between sibling leaves, split at random bits, against keyframes of either side
    begin
      int low_words[$];
      int high_words[$];
      for (int k = 0; k < 40; k++) begin
        int group;
        int low;
        group = (k % 2 == 0) ? random_range(0, 6) : random_range(50, 56);
        low = random_range(0, 8);
        low_words.push_back(10 * group + low);
        high_words.push_back(10 * group + random_range(low + 1, 9));
      end
      run_words(low_words, 1'b1);
      run_words(high_words, 1'b1);
      for (int round = 0; round < 3; round++) begin
        features.delete();
        foreach (low_words[k])
          features.push_back(split_between(low_words[k], high_words[k]));
        run(features, 1'b0);
      end
    end

    // a keyframe right behind a vocabulary write, with no other access between
    load_leaf_rows(0, 1);
    run_words('{0, 1, 2}, 1'b0);
    check_database_registers();
  endtask

  task automatic test_workload();
    int pool[$];
    int words[$];
    feature_t features[$];
    load_everything();

    // a pool of 160 words of nearly equal IDF, so a query weighs every one of them
    for (int k = 0; k < 160; k++)
      pool.push_back(k * 6 + random_range(0, 5));
    foreach (pool[i]) begin
      idf_plan[pool[i]] = 8'(random_range(120, 135));
      reg_write(ADDR_IDF_INDEX, 32'(pool[i]));
      reg_write(ADDR_IDF_DATA, 32'(idf_plan[pool[i]]));
    end

    for (int k = 0; k < model.capacity; k++) begin
      pool.shuffle();
      words.delete();
      for (int n = 0; n < 72; n++)
        words.push_back(pool[n]);
      for (int n = 0; n < 6; n++)
        words.push_back(pool[n]);
      words_to_features(words, features);
      run(features, 1'b1);
      if (last_result.size() != 1 || last_result[0][23:8] != POSTINGS)
        fail($sformatf("workload insert %0d does not store P postings", k));
    end
    check_database_registers();
    reg_expect(ADDR_STATUS, 32'h4);

    words.delete();
    for (int n = 0; n < 512; n++)
      words.push_back(pool[n % 160]);
    words.shuffle();
    words_to_features(words, features);
    run(features, 1'b0);
    $display("FIGURE query_cycles %0d", keyframe_done_cycle - keyframe_first_cycle);
    check_counters();
  endtask

  // MAIN
  initial begin
    int limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ longint'(test_name[i])) * 64'h0000_0100_0000_01B3;
    rclk_phase = 3.0 + real'(random_range(0, 3600)) / 100.0 + 0.217;
    model = new(POSTINGS);
    build_tree();
    $display("test %s seed %0d clk %0.2f ns rclk phase %0.3f ns", test_name, seed, clk_period, rclk_phase);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(rclk_phase);
        forever #20.0 rclk = ~rclk;
      end
    join_none

    limit_us = (test_name == "workload") ? 12000 : 6000;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        finish_run();
      end
    join_none

    // power-on reset
    repeat (6) @(posedge rclk);
    rrst_n = 1'b1;
    repeat (2) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    cand_ready_percent = 100;

    case (test_name)
      "smoke":       test_smoke();
      "query":       test_query();
      "insert":      test_insert();
      "full":        test_full();
      "stalls":      test_stalls();
      "regport":     test_regport();
      "core_reset":  test_core_reset();
      "port_reset":  test_port_reset();
      "both_resets": test_both_resets();
      "errors":      test_errors();
      "scoring":     test_scoring();
      "workload":    test_workload();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    settle();
    if (beat_queue.size() != 0)
      fail("beats left unsent");
    $display("%0d keyframes, %0d results, %0d core resets, %0d port resets, %0d cycles", keyframes_closed,
             results_done, core_resets, port_resets, cycle);
    $display("%0d result beats checked (%0d results with two thresholds possible), %0d reads checked in full, %0d in part, %0d writes performed ahead of a keyframe",
             beats_checked, results_with_choices, reads_checked, reads_partly_checked, writes_performed_first);
    finish_run();
  end

endmodule
