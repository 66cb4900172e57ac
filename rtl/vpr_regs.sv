// Register file, event counters and memory-access sequencing on the core clock.
module vpr_regs #(
  parameter int POSTINGS_PER_KEYFRAME = 56
) (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        core_rst_n,
  input  logic        core_stop_n,
  input  logic        scan_en,

  input  logic        request,          // rclk level
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        engaged,          // from the first sight of a request until the access has ended
  output logic [31:0] read_data,

  input  logic        keyframe_busy,
  input  logic [2:0]  sweep_busy,       // bag-of-words, index, scorer
  output logic        keyframe_hold,

  output logic        vocab_valid,
  output logic        vocab_write,
  output logic [13:0] vocab_index,
  output logic [31:0] vocab_wdata,
  input  logic        vocab_done,
  input  logic [31:0] vocab_rdata,

  output logic        idf_valid,
  output logic        idf_write,
  output logic [9:0]  idf_word,
  output logic [7:0]  idf_wdata,
  input  logic        idf_done,
  input  logic [7:0]  idf_rdata,

  output logic        clear_start,

  input  logic        short_feature,
  input  logic        dropped_feature,
  input  logic        empty_keyframe,
  input  logic        refused_insert,
  input  logic [8:0]  keyframe_count,
  input  logic [11:0] free_row,
  input  logic        database_full,
  output logic [15:0] threshold
);

  localparam int CAPACITY_BY_ROWS = 10240 / POSTINGS_PER_KEYFRAME;
  localparam logic [8:0] CAPACITY = (CAPACITY_BY_ROWS < 256) ? 9'(CAPACITY_BY_ROWS) : 9'd256;
  localparam logic [31:0] BLOCK_ID = 32'h5650_5201;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h003;
  localparam logic [11:0] ADDRESS_KEYFRAMES = 12'h004;
  localparam logic [11:0] ADDRESS_CAPACITY = 12'h005;
  localparam logic [11:0] ADDRESS_FREE_ROW = 12'h006;
  localparam logic [11:0] ADDRESS_VOCAB_INDEX = 12'h008;
  localparam logic [11:0] ADDRESS_VOCAB_DATA = 12'h009;
  localparam logic [11:0] ADDRESS_IDF_INDEX = 12'h00A;
  localparam logic [11:0] ADDRESS_IDF_DATA = 12'h00B;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h00C;
  localparam logic [11:0] ADDRESS_SHORT = 12'h00D;
  localparam logic [11:0] ADDRESS_REFUSED = 12'h00E;
  localparam logic [11:0] ADDRESS_EMPTY = 12'h00F;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_WAIT,
    ACCESS_ISSUE,
    ACCESS_DONE
  } access_t;

  access_t     state;
  logic        waking;             // core reset or the sweep after it
  logic        request_sync;
  logic        start;
  logic        access_clk;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;

  logic        is_vocab;
  logic        is_idf;
  logic        is_clear;
  logic        is_memory;
  logic        plain_write;
  logic [31:0] plain_value;
  logic        any_sweep;
  logic        memory_free;
  logic        issue_memory;
  logic        memory_done;
  logic        vocab_step;
  logic        idf_step;
  logic        interrupted;
  logic        dropped;

  logic [1:0]  hold_age;           // cycles keyframe_hold has been high, saturating
  logic        read_clk;
  logic        read_load;
  logic [31:0] read_next;
  logic        threshold_clk;
  logic        vocab_index_clk;
  logic        idf_index_clk;

  logic [3:0]  count_event;
  logic [3:0]  count_clear;
  logic [15:0] count_value [4];

  // REQUEST CROSSING
  vpr_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The held request is copied once, under the synchronized request, and
  // every later step works from the copy. No access starts during a core
  // reset or its sweep, while a clear lets plain accesses through so that
  // STATUS can be polled.
  assign start = (state == ACCESS_IDLE) & request_sync & ~waking;

  vpr_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  // DECODE
  assign is_vocab = (access_address == ADDRESS_VOCAB_DATA);
  assign is_idf = (access_address == ADDRESS_IDF_DATA);
  assign is_clear = (access_address == ADDRESS_CONTROL) & access_write & access_data[0];
  assign is_memory = is_vocab | is_idf | is_clear;
  assign plain_write = (state == ACCESS_DECODE) & ~is_memory & access_write;

  always_comb begin
    case (access_address)
      ADDRESS_ID: plain_value = BLOCK_ID;
      ADDRESS_STATUS: plain_value = {29'd0, database_full, any_sweep, keyframe_busy};
      ADDRESS_THRESHOLD: plain_value = {16'd0, threshold};
      ADDRESS_KEYFRAMES: plain_value = {23'd0, keyframe_count};
      ADDRESS_CAPACITY: plain_value = {8'd0, 8'(POSTINGS_PER_KEYFRAME), 7'd0, CAPACITY};
      ADDRESS_FREE_ROW: plain_value = {20'd0, free_row};
      ADDRESS_VOCAB_INDEX: plain_value = {18'd0, vocab_index};
      ADDRESS_IDF_INDEX: plain_value = {22'd0, idf_word};
      ADDRESS_DROPPED: plain_value = {16'd0, count_value[0]};
      ADDRESS_SHORT: plain_value = {16'd0, count_value[1]};
      ADDRESS_REFUSED: plain_value = {16'd0, count_value[2]};
      ADDRESS_EMPTY: plain_value = {16'd0, count_value[3]};
      default: plain_value = 32'd0;
    endcase
  end

  // MEMORY ACCESS SEQUENCING
  // keyframe_hold reaches feat_ready through the ingest's registers, and a
  // first beat taken just before it shows in keyframe_busy two cycles later.
  // An access therefore starts only after the hold has been up for three
  // cycles, so a keyframe that won the race is seen and goes first.
  assign any_sweep = |sweep_busy;
  assign memory_free = (hold_age == 2'd3) & ~keyframe_busy & ~any_sweep;
  assign issue_memory = (state == ACCESS_WAIT) & request_sync & memory_free;
  assign dropped = (state == ACCESS_WAIT) & ~request_sync;

  // A done seen while the memories are stopped for a core reset may belong
  // to a write the macro never took, so it is ignored and the access is
  // repeated after the sweep.
  assign memory_done = (state == ACCESS_ISSUE) & core_stop_n & ((vocab_valid & vocab_done) | (idf_valid & idf_done));
  assign interrupted = (state == ACCESS_ISSUE) & ~memory_done & any_sweep;
  assign vocab_step = memory_done & vocab_valid;
  assign idf_step = memory_done & idf_valid;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      state <= ACCESS_IDLE;
      acknowledge <= 1'b0;
      engaged <= 1'b0;
      vocab_valid <= 1'b0;
      idf_valid <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      // High the cycle after request_sync is first seen, and low again the
      // cycle after the access has returned to idle with request_sync low: one
      // cycle before acknowledge can rise and one cycle after it has fallen.
      engaged <= request_sync | (state != ACCESS_IDLE);
      case (state)
        ACCESS_IDLE: begin
          if (start) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (is_memory) begin
            state <= ACCESS_WAIT;
          end else begin
            state <= ACCESS_DONE;
            acknowledge <= 1'b1;
          end
        end
        ACCESS_WAIT: begin
          if (dropped) begin
            state <= ACCESS_IDLE;
          end else if (issue_memory && is_clear) begin
            state <= ACCESS_DONE;
            acknowledge <= 1'b1;
            clear_start <= 1'b1;
          end else if (issue_memory) begin
            state <= ACCESS_ISSUE;
            vocab_valid <= is_vocab;
            idf_valid <= is_idf;
          end
        end
        ACCESS_ISSUE: begin
          if (memory_done) begin
            state <= ACCESS_DONE;
            acknowledge <= request_sync;
            vocab_valid <= 1'b0;
            idf_valid <= 1'b0;
          end else if (interrupted) begin
            state <= ACCESS_WAIT;
            vocab_valid <= 1'b0;
            idf_valid <= 1'b0;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= ACCESS_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign vocab_write = access_write;
  assign vocab_wdata = access_data;
  assign idf_write = access_write;
  assign idf_wdata = access_data[7:0];

  // CORE STATE AND KEYFRAME HOLD
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waking <= 1'b1;
      keyframe_hold <= 1'b1;
      hold_age <= 2'd0;
    end else begin
      if (!any_sweep) begin
        waking <= 1'b0;
      end
      keyframe_hold <= (state == ACCESS_WAIT) | (state == ACCESS_ISSUE) | clear_start | any_sweep;
      if (!keyframe_hold) begin
        hold_age <= 2'd0;
      end else if (hold_age != 2'd3) begin
        hold_age <= hold_age + 2'd1;
      end
    end
  end

  // READ DATA
  // A write answers 0, so reg_rdata never shows an earlier access's value.
  assign read_load = (state == ACCESS_DECODE) | (memory_done & ~access_write);

  always_comb begin
    if (state != ACCESS_DECODE) begin
      read_next = vocab_valid ? vocab_rdata : {24'd0, idf_rdata};
    end else if (access_write || is_memory) begin
      read_next = 32'd0;
    end else begin
      read_next = plain_value;
    end
  end

  vpr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_next;
  end

  // HOST SETTINGS
  vpr_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (plain_write & (access_address == ADDRESS_THRESHOLD)),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      threshold <= 16'd0;
    end else begin
      threshold <= access_data[15:0];
    end
  end

  vpr_clock_gate u_vocab_index_gate (
    .clk       (clk),
    .enable    (vocab_step | (plain_write & (access_address == ADDRESS_VOCAB_INDEX))),
    .scan_en   (scan_en),
    .gated_clk (vocab_index_clk)
  );

  always_ff @(posedge vocab_index_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      vocab_index <= 14'd0;
    end else begin
      vocab_index <= vocab_step ? vocab_index + 14'd1 : access_data[13:0];
    end
  end

  vpr_clock_gate u_idf_index_gate (
    .clk       (clk),
    .enable    (idf_step | (plain_write & (access_address == ADDRESS_IDF_INDEX))),
    .scan_en   (scan_en),
    .gated_clk (idf_index_clk)
  );

  always_ff @(posedge idf_index_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      idf_word <= 10'd0;
    end else begin
      idf_word <= idf_step ? idf_word + 10'd1 : access_data[9:0];
    end
  end

  // EVENT COUNTERS
  assign count_event = {empty_keyframe, refused_insert, short_feature, dropped_feature};
  assign count_clear[0] = plain_write & (access_address == ADDRESS_DROPPED);
  assign count_clear[1] = plain_write & (access_address == ADDRESS_SHORT);
  assign count_clear[2] = plain_write & (access_address == ADDRESS_REFUSED);
  assign count_clear[3] = plain_write & (access_address == ADDRESS_EMPTY);

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    vpr_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (count_clear[i] | (count_event[i] & (count != 16'hffff))),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= 16'd0;
      end else begin
        count <= count_clear[i] ? 16'd0 : count + 16'd1;
      end
    end

    assign count_value[i] = count;
  end

endmodule
