module vpr_regport_timing_tb;
  import vpr_model_pkg::*;

  // A delay computed at run time is rounded to whole time units in Verilator, so the bench
  // counts in picoseconds.
  timeunit 1ps;
  timeprecision 1ps;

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
    .scan_mode(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  // SETTINGS
  localparam int POSTINGS = 56;                 // the design's default POSTINGS_PER_KEYFRAME
  localparam bit [31:0] CAPACITY_VALUE = {8'h0, 8'(POSTINGS), 7'h0, 9'(10240 / POSTINGS)};
  localparam longint CLK_PS = 10000;
  localparam longint CLK_RISE_PS = 5000;        // clk rises at 5 ns + n * 10 ns
  localparam longint RESET_STEP_PS = 250;
  localparam longint DRIVE_DELAY_PS = 1;
  localparam int IDLE_EDGES = 12;
  localparam int ACK_LIMIT = 400;
  localparam int MEMORY_ACK_LIMIT = 4000;
  localparam int MEMORY_DELAYS = 28;            // acceptance edges 0 to 27 after the request
  localparam bit [31:0] RESULT_NONE = 32'h9000_0000;
  localparam bit [31:0] RESULT_EMPTY = 32'hC000_0000;

  // CLOCKS
  // rclk's low phase is stretched once by rclk_stretch, which places its next rising edge at
  // a chosen phase after a clk edge.
  longint rclk_period_ps = 40000;
  longint rclk_stretch = 0;
  string period_names[2] = '{"40.00", "39.85"};
  longint periods_ps[2] = '{40000, 39850};
  // At 39.85 ns, rclk edge n of a case lies (phase - 150n) ps after a clk edge, so a step of
  // 50 ps meets every coincidence of a clk and an rclk edge, at every n.
  longint phase_steps_ps[2] = '{250, 50};
  string period_name = "40.00";

  always #5000 clk = ~clk;

  initial begin
    #13000;
    forever begin
      rclk = 1'b1;
      #(rclk_period_ps / 2);
      rclk = 1'b0;
      #(rclk_period_ps / 2 + rclk_stretch);
      rclk_stretch = 0;
    end
  end

  // EXPECTED FIGURES
  // In rclk edges, except reset_ready_edge (clk edges) and memory_first_k (rclk cycles).
  // The host drives reg_req 1 ps after rclk edge 0 and reads reg_ack just after edge N, before
  // that edge's updates, so a rise or fall counted N here is reg_ack changing on edge N - 1:
  // the interface description (Register port) gives each figure less one.
  int expected_low[string];
  int expected_high[string];

  function automatic void expect_figure(string name, int low, int high);
    expected_low[name] = low;
    expected_high[name] = high;
  endfunction

  // At 40 ns every rclk edge of a case meets a clk edge at phase 0, which gives the longest waits.
  function automatic void expect_figures();
    foreach (period_names[p]) begin
      expect_figure({"idle_rise ", period_names[p]}, 6, 7);
      expect_figure({"fall ", period_names[p]}, 3, 3);
      expect_figure({"memory_first_k ", period_names[p]}, 4, 4);
    end
    expect_figure("next_rise 40.00", 7, 9);
    expect_figure("next_rise 39.85", 7, 8);
    expect_figure("withdrawal_next_rise 40.00", 6, 12);
    expect_figure("withdrawal_next_rise 39.85", 6, 11);
    expect_figure("reset_ready_edge", 1029, 1030);
  endfunction

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic longint clk_phase(longint time_ps);
    return ((time_ps - CLK_RISE_PS) % CLK_PS + CLK_PS) % CLK_PS;
  endfunction

  // Called right after a rising rclk edge. Returns the time of the next rising edge.
  function automatic longint place_next_edge(longint phase_ps);
    longint natural;
    longint extra;
    natural = now_ps() + rclk_period_ps;
    extra = (phase_ps - clk_phase(natural) + CLK_PS) % CLK_PS;
    rclk_stretch = extra;
    return natural + extra;
  endfunction

  function automatic string phase_text(longint phase_ps);
    return $sformatf("%0.2f", real'(phase_ps) / 1000.0);
  endfunction

  // FAILURES
  string where = "start";
  bit failed = 1'b0;

  function automatic void fail(string text);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR %s: %s", where, text);
    print_figures();
    $display("REGPORT TIMING FAIL: %s: %s", where, text);
    $finish;
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic feature_t random_feature();
    feature_t value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = random32();
    return value;
  endfunction

  // FIGURES
  int figure_low[string];
  int figure_high[string];
  int figure_count[string];
  string figure_low_at[string];
  string figure_high_at[string];

  function automatic void record(string name, int value, string at);
    if (!figure_count.exists(name)) begin
      figure_count[name] = 0;
      figure_low[name] = value;
      figure_high[name] = value;
      figure_low_at[name] = at;
      figure_high_at[name] = at;
    end
    figure_count[name]++;
    if (value < figure_low[name]) begin
      figure_low[name] = value;
      figure_low_at[name] = at;
    end
    if (value > figure_high[name]) begin
      figure_high[name] = value;
      figure_high_at[name] = at;
    end
  endfunction

  // Case 3 by hold time, and case 4b by whole rclk cycles, for each period
  int withdrawn_count[2][9];
  int answered_count[2][9];
  int late_answer_count[2][9];
  int withdrawn_rise_low[2][9];
  int withdrawn_rise_high[2][9];
  int withdrawn_write_done[2][9];
  int withdrawn_write_dropped[2][9];
  int memory_first_count[2][8];
  int memory_after_count[2][8];
  int period_index = 0;

  function automatic void print_figures();
    foreach (figure_count[name])
      $display("FIGURE %s: min %0d (at %s) max %0d (at %s), %0d samples", name, figure_low[name],
               figure_low_at[name], figure_high[name], figure_high_at[name], figure_count[name]);
    for (int p = 0; p < 2; p++) begin
      for (int hold = 1; hold <= 8; hold++) begin
        string text;
        if (withdrawn_count[p][hold] + answered_count[p][hold] + late_answer_count[p][hold] == 0)
          continue;
        text = $sformatf("WITHDRAWAL rclk %s h %0d: %0d withdrawn", period_names[p], hold,
                         withdrawn_count[p][hold]);
        if (withdrawn_count[p][hold] > 0)
          text = {text, $sformatf(" (next rise %0d to %0d, withdrawn writes %0d performed %0d dropped)",
                                  withdrawn_rise_low[p][hold], withdrawn_rise_high[p][hold],
                                  withdrawn_write_done[p][hold], withdrawn_write_dropped[p][hold])};
        $display("%s, %0d acknowledged before h, %0d on the edge that sampled reg_req low", text,
                 answered_count[p][hold], late_answer_count[p][hold]);
      end
      for (int k = 0; k < 8; k++)
        if (memory_first_count[p][k] + memory_after_count[p][k] > 0)
          $display("MEMORY rclk %s k %0d: %0d performed before the next keyframe, %0d after it",
                   period_names[p], k, memory_first_count[p][k], memory_after_count[p][k]);
    end
  endfunction

  // REGISTER HOST
  // The host drives right after a rising rclk edge. reg_ack and reg_rdata change only on
  // rising rclk, so the values held at the falling edge are the ones from before the next
  // rising edge's update, which is what the host reads right after that edge.
  logic ack_level = 1'b0;
  logic [31:0] rdata_level = '0;
  bit port_checking = 1'b0;

  always @(negedge rclk) begin
    ack_level = reg_ack;
    rdata_level = reg_rdata;
    if (port_checking) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'b0)
        fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
    end
  end

  bit [15:0] threshold_value = '0;
  bit threshold_known = 1'b1;
  bit [15:0] threshold_other = '0;    // the other possible value while threshold_known is low

  // A non-blocking assignment in an initial block's tasks runs as a blocking one in Verilator,
  // and the flops on the same rclk edge may already see it. The inputs therefore change 1 ps
  // after the edge, and edge 1 is the first to sample them.
  task automatic raise(bit we, bit [11:0] address, bit [31:0] data);
    #(DRIVE_DELAY_PS);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic lower();
    #(DRIVE_DELAY_PS);
    reg_req = 1'b0;
    reg_we = random32() % 2 == 1;
    reg_addr = 12'(random32());
    reg_wdata = random32();
  endtask

  // Rising edges until reg_ack is seen at level
  task automatic wait_ack(bit level, int limit, output int edges);
    edges = 0;
    do begin
      @(posedge rclk);
      edges++;
      if (edges > limit) begin
        fail($sformatf("reg_ack not %b within %0d rclk cycles", level, limit));
        return;
      end
    end while (ack_level !== level);
  endtask

  task automatic idle(int edges);
    repeat (edges) begin
      @(posedge rclk);
      if (ack_level !== 1'b0)
        fail("reg_ack high with no request");
    end
  endtask

  // From an idle port, edge 0 at the given phase after a clk edge
  task automatic start_at(longint phase_ps);
    idle(IDLE_EDGES);
    void'(place_next_edge(phase_ps));
    @(posedge rclk);
    if (ack_level !== 1'b0)
      fail("reg_ack high with no request");
  endtask

  // A full access raised right after the current edge; returns right after the edge that shows
  // reg_ack low.
  task automatic access(bit we, bit [11:0] address, bit [31:0] data, output int rise, output int fall,
                        output bit [31:0] rdata);
    raise(we, address, data);
    wait_ack(1'b1, ACK_LIMIT, rise);
    rdata = rdata_level;
    lower();
    wait_ack(1'b0, ACK_LIMIT, fall);
  endtask

  function automatic void check_read(bit [11:0] address, bit [31:0] seen, string what);
    if (address == ADDR_CAPACITY && seen != CAPACITY_VALUE)
      fail($sformatf("%s: CAPACITY read returned %h, expected %h", what, seen, CAPACITY_VALUE));
    if (address == ADDR_THRESHOLD && threshold_known && seen != 32'(threshold_value))
      fail($sformatf("%s: THRESHOLD read returned %h, expected %h", what, seen, threshold_value));
    if (address == ADDR_THRESHOLD && !threshold_known && seen != 32'(threshold_value)
        && seen != 32'(threshold_other))
      fail($sformatf("%s: THRESHOLD read returned %h, expected %h or %h", what, seen, threshold_value,
                     threshold_other));
  endfunction

  function automatic string at_text(longint phase_ps);
    return $sformatf("rclk %s phase %s", period_name, phase_text(phase_ps));
  endfunction

  // CASE 1: plain accesses from an idle port
  task automatic idle_accesses(longint phase_ps);
    int rise;
    int fall;
    bit [31:0] rdata;
    bit [15:0] value;
    where = $sformatf("idle access, %s", at_text(phase_ps));

    start_at(phase_ps);
    access(1'b0, ADDR_THRESHOLD, 32'h0, rise, fall, rdata);
    check_read(ADDR_THRESHOLD, rdata, "THRESHOLD read");
    record({"idle_rise ", period_name}, rise, phase_text(phase_ps));
    record({"fall ", period_name}, fall, phase_text(phase_ps));

    start_at(phase_ps);
    access(1'b0, ADDR_CAPACITY, 32'h0, rise, fall, rdata);
    check_read(ADDR_CAPACITY, rdata, "CAPACITY read");
    record({"idle_rise ", period_name}, rise, phase_text(phase_ps));
    record({"fall ", period_name}, fall, phase_text(phase_ps));

    start_at(phase_ps);
    value = 16'(random32());
    access(1'b1, ADDR_THRESHOLD, 32'(value), rise, fall, rdata);
    threshold_value = value;
    threshold_known = 1'b1;
    record({"idle_rise ", period_name}, rise, phase_text(phase_ps));
    record({"fall ", period_name}, fall, phase_text(phase_ps));
  endtask

  // A plain access raised right after the edge that showed reg_ack low
  task automatic next_access(bit we, bit [11:0] address, bit [31:0] data, string figure, longint phase_ps,
                             output int rise, output bit [31:0] rdata);
    int fall;
    access(we, address, data, rise, fall, rdata);
    if (figure != "")
      record({figure, " ", period_name}, rise, phase_text(phase_ps));
    record({"fall ", period_name}, fall, phase_text(phase_ps));
    if (we && address == ADDR_THRESHOLD) begin
      threshold_value = data[15:0];
      threshold_known = 1'b1;
    end else
      check_read(address, rdata, $sformatf("%03h read", address));
  endtask

  // CASE 2: accesses raised at once after the one before
  task automatic chained_accesses(longint phase_ps);
    int rise;
    int fall;
    bit [31:0] rdata;
    bit [15:0] value;
    where = $sformatf("chained access, %s", at_text(phase_ps));

    start_at(phase_ps);
    value = 16'(random32());
    access(1'b1, ADDR_THRESHOLD, 32'(value), rise, fall, rdata);
    threshold_value = value;
    threshold_known = 1'b1;
    record({"idle_rise ", period_name}, rise, phase_text(phase_ps));
    record({"fall ", period_name}, fall, phase_text(phase_ps));
    next_access(1'b0, ADDR_THRESHOLD, 32'h0, "next_rise", phase_ps, rise, rdata);
    next_access(1'b0, ADDR_CAPACITY, 32'h0, "next_rise", phase_ps, rise, rdata);
    next_access(1'b1, ADDR_THRESHOLD, 32'(random32()), "next_rise", phase_ps, rise, rdata);
    next_access(1'b0, ADDR_THRESHOLD, 32'h0, "next_rise", phase_ps, rise, rdata);
  endtask

  // CASE 3: an access withdrawn after hold edges with reg_ack low, and the next one raised at once
  task automatic withdrawal(int hold, bit withdrawn_write, bit next_write, longint phase_ps);
    int answered_at;
    int rise;
    int fall;
    int next_rise;
    bit [31:0] rdata;
    bit [15:0] old_value;
    bit [15:0] withdrawn_value;
    bit [15:0] next_value;
    string withdrawn_text;
    string next_text;
    withdrawn_text = "THRESHOLD read";
    if (withdrawn_write)
      withdrawn_text = "THRESHOLD write";
    next_text = "CAPACITY read";
    if (next_write)
      next_text = "THRESHOLD write";
    where = $sformatf("withdrawal h %0d, withdrawn %s, next %s, %s", hold, withdrawn_text, next_text,
                      at_text(phase_ps));
    old_value = threshold_value;
    withdrawn_value = 16'(random32());
    if (withdrawn_value == old_value)
      withdrawn_value = ~old_value;

    start_at(phase_ps);
    raise(withdrawn_write, ADDR_THRESHOLD, 32'(withdrawn_value));
    answered_at = 0;
    for (int edge_index = 1; edge_index <= hold; edge_index++) begin
      @(posedge rclk);
      if (ack_level === 1'b1) begin
        answered_at = edge_index;
        break;
      end
    end
    if (answered_at == 0) begin
      lower();
      @(posedge rclk);
      // an acknowledge already high on the edge that samples reg_req low belongs to the access
      if (ack_level === 1'b1)
        answered_at = hold + 1;
    end

    if (answered_at != 0) begin
      if (answered_at <= hold) begin
        answered_count[period_index][hold]++;
        record({"idle_rise ", period_name}, answered_at, phase_text(phase_ps));
      end else
        late_answer_count[period_index][hold]++;
      if (withdrawn_write) begin
        threshold_value = withdrawn_value;
        threshold_known = 1'b1;
      end else
        check_read(ADDR_THRESHOLD, rdata_level, "acknowledged THRESHOLD read");
      if (answered_at <= hold)
        lower();
      wait_ack(1'b0, ACK_LIMIT, fall);
      if (answered_at <= hold)
        record({"fall ", period_name}, fall, phase_text(phase_ps));
      if (next_write) begin
        next_value = 16'(random32());
        next_access(1'b1, ADDR_THRESHOLD, 32'(next_value), "next_rise", phase_ps, rise, rdata);
        next_access(1'b0, ADDR_THRESHOLD, 32'h0, "next_rise", phase_ps, rise, rdata);
      end else
        next_access(1'b0, ADDR_CAPACITY, 32'h0, "next_rise", phase_ps, rise, rdata);
      return;
    end

    // withdrawn: nothing may be acknowledged for it
    withdrawn_count[period_index][hold]++;
    if (withdrawn_write) begin
      threshold_known = 1'b0;
      threshold_other = withdrawn_value;
    end
    if (next_write) begin
      next_value = 16'(random32());
      if (next_value == old_value || next_value == withdrawn_value)
        next_value = old_value ^ withdrawn_value ^ 16'h5a5a;
      raise(1'b1, ADDR_THRESHOLD, 32'(next_value));
    end else
      raise(1'b0, ADDR_CAPACITY, 32'h0);
    wait_ack(1'b1, ACK_LIMIT, next_rise);
    rdata = rdata_level;
    if (next_rise < expected_low[{"idle_rise ", period_name}])
      fail($sformatf("reg_ack seen %0d edges after the next request, before an access of its own can be answered (%0d): the withdrawn access was acknowledged",
                     next_rise, expected_low[{"idle_rise ", period_name}]));
    record({"withdrawal_next_rise ", period_name}, next_rise, phase_text(phase_ps));
    if (withdrawn_count[period_index][hold] == 1 || next_rise < withdrawn_rise_low[period_index][hold])
      withdrawn_rise_low[period_index][hold] = next_rise;
    if (next_rise > withdrawn_rise_high[period_index][hold])
      withdrawn_rise_high[period_index][hold] = next_rise;
    lower();
    wait_ack(1'b0, ACK_LIMIT, fall);
    record({"fall ", period_name}, fall, phase_text(phase_ps));

    if (next_write) begin
      threshold_value = next_value;
      threshold_known = 1'b1;
      next_access(1'b0, ADDR_THRESHOLD, 32'h0, "next_rise", phase_ps, rise, rdata);
    end else begin
      if (rdata != CAPACITY_VALUE)
        fail($sformatf("the CAPACITY read after the withdrawal returned %h, expected %h%s", rdata,
                       CAPACITY_VALUE, rdata == 32'(old_value) ? " (the withdrawn read's data)" : ""));
      if (withdrawn_write) begin
        next_access(1'b0, ADDR_THRESHOLD, 32'h0, "next_rise", phase_ps, rise, rdata);
        if (rdata == 32'(withdrawn_value))
          withdrawn_write_done[period_index][hold]++;
        else
          withdrawn_write_dropped[period_index][hold]++;
        threshold_value = rdata[15:0];
        threshold_known = 1'b1;
      end
    end
  endtask

  // FEATURE AND RESULT STREAMS
  // Driven and sampled at the falling clk edge, so each transfer on the rising edge between is
  // known exactly. Each task starts and ends at a falling edge.
  feature_t probe;
  bit leaf_moved = 1'b0;              // leaf 0 word 0 holds ~probe[31:0]

  task automatic send_feature(feature_t feature);
    bit accepted;
    for (int beat = 0; beat < 4; beat++) begin
      feat_valid = 1'b1;
      feat_data = feature[64*beat +: 64];
      feat_last = beat == 3;
      feat_mode = 1'b0;
      do begin
        accepted = feat_ready === 1'b1;
        @(negedge clk);
      end while (!accepted);
    end
    feat_valid = 1'b0;
    feat_last = 1'b0;
  endtask

  task automatic wait_result(output bit [31:0] beat);
    int waited;
    waited = 0;
    while (cand_valid !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("no result within 2,000 clk cycles");
        return;
      end
    end
    beat = cand_data;
  endtask

  task automatic take_result();
    cand_ready = 1'b1;
    @(negedge clk);
    cand_ready = 1'b0;
  endtask

  function automatic bit [31:0] probe_result(bit moved);
    return moved ? RESULT_NONE : RESULT_EMPTY;
  endfunction

  // VOCABULARY
  // The probe feature equals level-1 node 0, level-2 node 10 and leaf 0 (word 0, IDF 0), so a
  // query of it is empty. Leaf 1 (word 1, IDF 200) differs from it in 8 bits above bit 31. With
  // word 0 of leaf 0 inverted, the probe is nearer to leaf 1 and its query returns no candidate.
  task automatic write_plain(bit [11:0] address, bit [31:0] data);
    int rise;
    int fall;
    bit [31:0] rdata;
    access(1'b1, address, data, rise, fall, rdata);
  endtask

  task automatic load_vocabulary();
    feature_t rows[30];
    feature_t mask;
    probe = random_feature();
    for (int row = 0; row < 20; row++)
      rows[row] = random_feature();
    rows[0] = probe;
    rows[10] = probe;
    for (int row = 20; row < 30; row++)
      rows[row] = random_feature();
    rows[20] = probe;
    mask = '0;
    while ($countones(mask) < 8)
      mask[32 + random32() % 224] = 1'b1;
    rows[21] = probe ^ mask;

    write_plain(ADDR_VOCAB_INDEX, 32'h0);
    for (int row = 0; row < 20; row++)
      for (int word = 0; word < 8; word++)
        write_plain(ADDR_VOCAB_DATA, rows[row][32*word +: 32]);
    write_plain(ADDR_VOCAB_INDEX, 32'(LEAF_BASE));
    for (int row = 20; row < 30; row++)
      for (int word = 0; word < 8; word++)
        write_plain(ADDR_VOCAB_DATA, rows[row][32*word +: 32]);
    write_plain(ADDR_IDF_INDEX, 32'h0);
    for (int word = 0; word < 10; word++)
      write_plain(ADDR_IDF_DATA, word == 0 ? 32'd0 : 32'd200);
  endtask

  // CASE 4B: a vocabulary write raised before a keyframe's last result beat is accepted
  // The result is accepted on the clk edge delay_edges after the first clk edge at or after
  // rclk edge 0, and the next keyframe's first beat is offered right after that edge. The
  // next keyframe's result shows whether the write went first.
  task automatic memory_trial(int delay_edges, longint phase_ps);
    int rise;
    int fall;
    int cycles;
    bit [31:0] rdata;
    bit [31:0] beat;
    bit [31:0] next_beat;
    bit [31:0] value;
    longint edge0;
    longint accept_time;
    where = $sformatf("memory write, acceptance %0d clk edges after rclk edge 0, %s", delay_edges,
                      at_text(phase_ps));

    idle(IDLE_EDGES);
    write_plain(ADDR_VOCAB_INDEX, 32'(LEAF_BASE));
    @(negedge clk);
    send_feature(probe);
    wait_result(beat);
    if (beat != probe_result(leaf_moved))
      fail($sformatf("the held keyframe's result is %h, expected %h", beat, probe_result(leaf_moved)));

    @(posedge rclk);
    edge0 = place_next_edge(phase_ps);
    accept_time = edge0 + (CLK_PS - clk_phase(edge0)) % CLK_PS + longint'(delay_edges) * CLK_PS;
    value = leaf_moved ? probe[31:0] : ~probe[31:0];
    fork
      begin
        #(accept_time - CLK_PS / 2 - now_ps());
        if (cand_valid !== 1'b1)
          fail("the held result beat is gone");
        cand_ready = 1'b1;
        #(CLK_PS);
        cand_ready = 1'b0;
        send_feature(probe);
        wait_result(next_beat);
        take_result();
      end
      begin
        @(posedge rclk);
        if (now_ps() != edge0)
          fail($sformatf("rclk edge 0 at %0d ps, planned at %0d ps", now_ps(), edge0));
        raise(1'b1, ADDR_VOCAB_DATA, value);
        wait_ack(1'b1, MEMORY_ACK_LIMIT, rise);
        lower();
        wait_ack(1'b0, ACK_LIMIT, fall);
      end
    join
    @(posedge rclk);

    cycles = int'((accept_time - edge0) / rclk_period_ps);
    if (next_beat == probe_result(!leaf_moved))
      memory_first_count[period_index][cycles]++;
    else if (next_beat == probe_result(leaf_moved))
      memory_after_count[period_index][cycles]++;
    else
      fail($sformatf("the next keyframe's result is %h", next_beat));
    leaf_moved = !leaf_moved;

    // exactly one write: VOCAB_INDEX has moved on by one
    next_access(1'b0, ADDR_VOCAB_INDEX, 32'h0, "", phase_ps, rise, rdata);
    if (rdata != 32'(LEAF_BASE) + 32'd1)
      fail($sformatf("VOCAB_INDEX reads %h after one VOCAB_DATA write, expected %h", rdata,
                     32'(LEAF_BASE) + 32'd1));
  endtask

  // CASE 4A: core reset
  // rst_n rises offset_ps after a clk edge, and edge 1 is the first clk edge after the rise. A rise
  // that meets a clk edge is run both ways: 1 ps after the edge, which samples it low, and 1 ps
  // before it, which samples it high and is not counted.
  logic ready_level = 1'b0;

  always @(negedge clk)
    ready_level = feat_ready;

  task automatic reset_trial(longint offset_ps);
    int edge_index;
    bit ready;
    string at;
    if (offset_ps == 1)
      at = "rise meeting a clk edge that samples it low";
    else if (offset_ps == CLK_PS - 1)
      at = "rise meeting a clk edge that samples it high";
    else
      at = $sformatf("rise %s ns after a clk edge", phase_text(offset_ps));
    where = $sformatf("core reset, %s", at);

    @(posedge clk);
    #3000;
    rst_n = 1'b0;
    repeat (5)
      @(posedge clk);
    #(offset_ps);
    rst_n = 1'b1;
    if (offset_ps == CLK_PS - 1)
      @(posedge clk);
    edge_index = 0;
    do begin
      @(posedge clk);
      ready = ready_level === 1'b1;
      edge_index++;
      if (edge_index > 2000) begin
        fail("feat_ready still low 2,000 clk cycles after the reset");
        return;
      end
    end while (!ready);
    record("reset_ready_edge", edge_index, at);
    repeat (20)
      @(posedge clk);
  endtask

  // FIGURE CHECK
  task automatic check_figures();
    foreach (expected_low[name]) begin
      where = $sformatf("figure %s", name);
      if (!figure_count.exists(name))
        fail("never measured");
      else if (figure_low[name] != expected_low[name] || figure_high[name] != expected_high[name])
        fail($sformatf("min %0d max %0d, expected min %0d max %0d", figure_low[name], figure_high[name],
                       expected_low[name], expected_high[name]));
    end
  endtask

  function automatic void record_memory_figure();
    int least;
    least = -1;
    for (int k = 7; k >= 0; k--) begin
      if (memory_after_count[period_index][k] > 0)
        break;
      if (memory_first_count[period_index][k] > 0)
        least = k;
    end
    if (least >= 0)
      record({"memory_first_k ", period_name}, least, "every trial from there on");
  endfunction

  // MAIN
  initial begin
    real start_time;
    fork
      begin
        #(64'd1_000_000_000_000);
        fail("watchdog: still running after 1 s");
      end
    join_none
    expect_figures();

    repeat (5)
      @(posedge rclk);
    rrst_n = 1'b1;
    #3000;
    rst_n = 1'b1;
    repeat (1100)
      @(posedge clk);
    @(posedge rclk);
    port_checking = 1'b1;

    reset_trial(1);
    for (longint offset = RESET_STEP_PS; offset < CLK_PS; offset += RESET_STEP_PS)
      reset_trial(offset);
    reset_trial(CLK_PS - 1);
    $display("core reset: %0d rises", CLK_PS / RESET_STEP_PS + 1);

    where = "vocabulary load";
    @(posedge rclk);
    load_vocabulary();

    foreach (periods_ps[p]) begin
      period_index = p;
      period_name = period_names[p];
      @(posedge rclk);
      rclk_period_ps = periods_ps[p];
      for (longint phase = 0; phase < CLK_PS; phase += phase_steps_ps[p]) begin
        idle_accesses(phase);
        chained_accesses(phase);
        for (int hold = 1; hold <= 8; hold++)
          for (int kind = 0; kind < 4; kind++)
            withdrawal(hold, kind[1], kind[0], phase);
      end
      $display("register accesses at rclk %s ns: %0d phases, %0t", period_name, CLK_PS / phase_steps_ps[p],
               $realtime);
      for (longint phase = 0; phase < CLK_PS; phase += phase_steps_ps[p])
        for (int delay = 0; delay < MEMORY_DELAYS; delay++)
          memory_trial(delay, phase);
      record_memory_figure();
      $display("memory writes at rclk %s ns: %0d trials, %0t", period_name,
               MEMORY_DELAYS * CLK_PS / phase_steps_ps[p], $realtime);
    end

    print_figures();
    check_figures();
    if (!failed)
      $display("REGPORT TIMING PASS");
    $finish;
  end

endmodule
