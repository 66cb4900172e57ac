module vpr_capacity_tb;
  import vpr_model_pkg::*;

  localparam int POSTINGS = 32;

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
  logic cand_ready = 1'b1;
  logic [31:0] cand_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;

  vpr #(.POSTINGS_PER_KEYFRAME(POSTINGS)) dut (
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

  always #5.0 clk = ~clk;
  initial begin
    #17.3;
    forever #20.0 rclk = ~rclk;
  end

  vpr_model model;
  int error_count = 0;
  int unsigned cycle = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic feature_t random_mask(int bits);
    feature_t mask;
    mask = '0;
    while ($countones(mask) < bits)
      mask[random32() % 256] = 1'b1;
    return mask;
  endfunction

  // VOCABULARY
  // Level 1, the level-2 nodes of subtree 0 and the leaves of group (0, 0) are enough for
  // words 0 to 9.
  feature_t tree_node[20];
  feature_t tree_leaf[10];

  function automatic void build_tree();
    for (int row = 0; row < 10; row++)
      for (int k = 0; k < 8; k++)
        tree_node[row][32*k +: 32] = random32();
    for (int j = 0; j < 10; j++)
      tree_node[10 + j] = tree_node[0] ^ random_mask(24);
    for (int j = 0; j < 10; j++)
      tree_leaf[j] = tree_node[10] ^ random_mask(12);
  endfunction

  // CORE CLOCK CHECKS
  bit [31:0] expected[$];
  int results = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && cycle > 8) begin
      if (!cand_valid && cand_data != 0)
        fail($sformatf("cand_data is %h while cand_valid is low", cand_data));
      if (cand_valid && cand_ready) begin
        if (expected.size() == 0)
          fail($sformatf("unexpected result beat %s", beat_text(cand_data)));
        else begin
          bit [31:0] beat;
          beat = expected.pop_front();
          if (beat != cand_data)
            fail($sformatf("result beat %s, expected %s", beat_text(cand_data), beat_text(beat)));
          if (beat[31])
            results++;
        end
      end
    end
  end

  // REGISTER HOST
  task automatic access(bit we, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata);
    @(posedge rclk);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= address;
    reg_wdata <= data;
    do
      @(posedge rclk);
    while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do
      @(posedge rclk);
    while (reg_ack);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    access(1'b1, address, data, ignored);
    model.write(address, data);
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    bit known;
    access(1'b0, address, 32'h0, data);
    void'(model.read(address, known));
    if (data != value)
      fail($sformatf("register %03h reads %h, expected %h", address, data, value));
  endtask

  task automatic load_row(bit [13:0] index, feature_t row);
    reg_write(ADDR_VOCAB_INDEX, 32'(index));
    for (int k = 0; k < 8; k++)
      reg_write(ADDR_VOCAB_DATA, row[32*k +: 32]);
  endtask

  // KEYFRAMES
  // Beats are driven and feat_ready is read on the falling edge, where the registered
  // outputs are settled, so acceptance on the rising edge between is known exactly.
  task automatic send_beat(bit [63:0] data, bit last, bit mode);
    bit accepted;
    @(negedge clk);
    feat_valid = 1'b1;
    feat_data = data;
    feat_last = last;
    feat_mode = mode;
    do begin
      accepted = feat_ready;
      @(negedge clk);
    end while (!accepted);
    feat_valid = 1'b0;
  endtask

  task automatic run_keyframe(int words[$], bit mode);
    bit [31:0] beats[$];
    bit last;
    int target;
    target = results + 1;
    foreach (words[i]) begin
      feature_t feature;
      feature = tree_leaf[words[i]] ^ random_mask(random32() % 4);
      for (int b = 0; b < 4; b++) begin
        last = (i == words.size() - 1) && b == 3;
        if (model.accept_beat(feature[64*b +: 64], last, mode)) begin
          model.result(model.threshold, beats);
          foreach (beats[j])
            expected.push_back(beats[j]);
        end
        send_beat(feature[64*b +: 64], last, mode);
      end
    end
    wait (results == target);
    if (model.error != "")
      fail($sformatf("model: %s", model.error));
  endtask

  initial begin
    int words[$];
    model = new(POSTINGS);
    build_tree();
    fork
      begin
        #(5_000_000.0);
        fail("watchdog: still running after 5 ms");
        $display("CAPACITY FAIL");
        $finish;
      end
    join_none

    repeat (5) @(posedge rclk);
    rrst_n = 1'b1;
    #3.0;
    rst_n = 1'b1;

    // capacity at P = 32 is 256, which needs the ninth bit of KEYFRAMES
    reg_expect(ADDR_CAPACITY, {8'h0, 8'(POSTINGS), 7'h0, 9'd256});
    for (int row = 0; row < 20; row++)
      load_row(14'(row * 8), tree_node[row]);
    for (int row = 0; row < 10; row++)
      load_row(LEAF_BASE + 14'(row * 8), tree_leaf[row]);
    reg_write(ADDR_IDF_INDEX, 32'd0);
    for (int word = 0; word < 10; word++)
      reg_write(ADDR_IDF_DATA, 32'(20 + 23 * word));

    for (int k = 0; k < 256; k++) begin
      words.delete();
      words.push_back(k % 9);
      if (k % 2 == 1)
        words.push_back((k + 4) % 9);
      if (k == 255)
        words = '{9};
      run_keyframe(words, 1'b1);
      if (k == 127 || k == 254) begin
        reg_expect(ADDR_KEYFRAMES, 32'(k + 1));
        reg_expect(ADDR_STATUS, 32'h0);
      end
    end
    reg_expect(ADDR_KEYFRAMES, 32'd256);
    reg_expect(ADDR_STATUS, 32'h4);
    reg_expect(ADDR_FREE_ROW, 32'(model.free_row));

    // refused, and the last keyframe number still fits its field
    run_keyframe('{1, 2}, 1'b1);
    reg_expect(ADDR_REFUSED_INSERTS, 32'd1);
    reg_expect(ADDR_KEYFRAMES, 32'd256);
    run_keyframe('{9}, 1'b0);
    run_keyframe('{0, 4}, 1'b0);

    // clear and reuse
    reg_write(ADDR_CONTROL, 32'h1);
    repeat (1100) @(posedge clk);
    reg_expect(ADDR_KEYFRAMES, 32'd0);
    reg_expect(ADDR_STATUS, 32'h0);
    run_keyframe('{3}, 1'b1);
    run_keyframe('{3}, 1'b0);

    if (error_count == 0)
      $display("CAPACITY PASS: %0d results", results);
    else
      $display("CAPACITY FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
