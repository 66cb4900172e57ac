package vpr_model_pkg;

  // SIZES
  localparam int WORDS = 1000;
  localparam int NODE_ROWS = 256;
  localparam int LEAF_ROWS = 1024;
  localparam int IDF_ENTRIES = 1024;
  localparam int MAX_FEATURES = 512;
  localparam int POSTING_BUDGET = 10240;
  localparam int MAX_CANDIDATES = 4;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h001;
  localparam bit [11:0] ADDR_STATUS = 12'h002;
  localparam bit [11:0] ADDR_THRESHOLD = 12'h003;
  localparam bit [11:0] ADDR_KEYFRAMES = 12'h004;
  localparam bit [11:0] ADDR_CAPACITY = 12'h005;
  localparam bit [11:0] ADDR_FREE_ROW = 12'h006;
  localparam bit [11:0] ADDR_VOCAB_INDEX = 12'h008;
  localparam bit [11:0] ADDR_VOCAB_DATA = 12'h009;
  localparam bit [11:0] ADDR_IDF_INDEX = 12'h00A;
  localparam bit [11:0] ADDR_IDF_DATA = 12'h00B;
  localparam bit [11:0] ADDR_DROPPED_FEATURES = 12'h00C;
  localparam bit [11:0] ADDR_SHORT_FEATURES = 12'h00D;
  localparam bit [11:0] ADDR_REFUSED_INSERTS = 12'h00E;
  localparam bit [11:0] ADDR_EMPTY_KEYFRAMES = 12'h00F;

  localparam bit [31:0] ID_VALUE = 32'h5650_5201;
  localparam bit [13:0] LEAF_BASE = 14'h2000;

  // RESULT KINDS
  localparam bit [2:0] KIND_CANDIDATE = 3'd0;
  localparam bit [2:0] KIND_NONE = 3'd1;
  localparam bit [2:0] KIND_INSERTED = 3'd2;
  localparam bit [2:0] KIND_REFUSED = 3'd3;
  localparam bit [2:0] KIND_EMPTY = 3'd4;

  typedef bit [255:0] feature_t;

  typedef struct {
    int word;
    int value;
    int weight;
  } weighted_word_t;

  typedef struct {
    int word;
    int keyframe;
    int weight;
  } posting_t;

  typedef struct {
    int keyframe;
    int score;
  } candidate_t;

  function automatic bit [31:0] result_beat(bit last, bit [2:0] kind, int rank, bit mode, int value, int keyframe);
    bit [31:0] beat;
    beat = '0;
    beat[31] = last;
    beat[30:28] = kind;
    beat[27:26] = 2'(rank);
    beat[24] = mode;
    beat[23:8] = 16'(value);
    beat[7:0] = 8'(keyframe);
    return beat;
  endfunction

  function automatic string beat_text(bit [31:0] beat);
    return $sformatf("%08h (last %0d kind %0d rank %0d mode %0d value %0d keyframe %0d)",
                     beat, beat[31], beat[30:28], beat[27:26], beat[24], beat[23:8], beat[7:0]);
  endfunction

  // Quarter k of the result is quarter (k + shift) mod 4 of the feature, which is how a
  // stream that resumes at beat shift of a feature is assembled.
  function automatic feature_t rotate_quarters(feature_t feature, int shift);
    feature_t rotated;
    for (int k = 0; k < 4; k++)
      rotated[64*k +: 64] = feature[64*((k + shift) % 4) +: 64];
    return rotated;
  endfunction

  function automatic int distance(feature_t a, feature_t b);
    return $countones(a ^ b);
  endfunction

  function automatic int saturate16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  class vpr_model;

    int postings_per_keyframe;
    int capacity;

    // VOCABULARY AND IDF
    feature_t node[NODE_ROWS];
    bit [7:0] node_known[NODE_ROWS];     // one bit per 32-bit word
    feature_t leaf[LEAF_ROWS];
    bit [7:0] leaf_known[LEAF_ROWS];
    bit [7:0] idf[IDF_ENTRIES];
    bit idf_known[IDF_ENTRIES];

    // REGISTERS
    bit [15:0] threshold;
    bit [13:0] vocab_index;
    bit [9:0] idf_index;
    int dropped_features;
    int short_features;
    int refused_inserts;
    int empty_keyframes;
    int keyframes;
    int free_row;

    // DATABASE
    // Postings in insertion order, so each word's list is in order too.
    posting_t postings[$];
    int list_length[WORDS];

    // KEYFRAME ASSEMBLY
    bit keyframe_open;
    bit keyframe_mode;
    int beat_index;
    feature_t assembling;
    feature_t features[$];
    int dropped_in_keyframe;
    int short_in_keyframe;

    // LAST CLOSED KEYFRAME
    bit closed_mode;
    bit [2:0] closed_kind;
    int closed_features;
    int closed_value;
    int closed_keyframe;
    int closed_words[$];
    weighted_word_t closed_weights[$];
    int scores[];
    int query_weight[WORDS];

    string error;

    function new(int postings = 64);
      postings_per_keyframe = postings;
      capacity = POSTING_BUDGET / postings;
      if (capacity > 256)
        capacity = 256;
      scores = new[256];
      for (int row = 0; row < NODE_ROWS; row++) begin
        node[row] = '0;
        node_known[row] = '0;
      end
      for (int row = 0; row < LEAF_ROWS; row++) begin
        leaf[row] = '0;
        leaf_known[row] = '0;
      end
      for (int word = 0; word < IDF_ENTRIES; word++) begin
        idf[word] = '0;
        idf_known[word] = 1'b0;
      end
      error = "";
      port_reset();
      core_reset();
    endfunction

    // RESETS AND CLEAR
    function void clear_database();
      postings.delete();
      for (int word = 0; word < WORDS; word++)
        list_length[word] = 0;
      keyframes = 0;
      free_row = 1;
    endfunction

    function void core_reset();
      clear_database();
      dropped_features = 0;
      short_features = 0;
      refused_inserts = 0;
      empty_keyframes = 0;
      keyframe_open = 1'b0;
      beat_index = 0;
      features.delete();
    endfunction

    function void port_reset();
      threshold = '0;
      vocab_index = '0;
      idf_index = '0;
    endfunction

    // QUANTIZATION
    // Returns the word, or -1 with error set when the descent reads a row that was never written.
    function int quantize(feature_t feature);
      int best;
      int best_distance;
      int level_index[3];
      int row;
      for (int level = 0; level < 3; level++) begin
        best = 0;
        best_distance = 1000;
        for (int child = 0; child < 10; child++) begin
          int d;
          if (level == 0)
            row = child;
          else if (level == 1)
            row = 10 + 10 * level_index[0] + child;
          else
            row = 100 * level_index[0] + 10 * level_index[1] + child;
          if (level < 2) begin
            if (node_known[row] != 8'hff) begin
              error = $sformatf("descent reads node row %0d, which was never loaded", row);
              return -1;
            end
            d = distance(feature, node[row]);
          end else begin
            if (leaf_known[row] != 8'hff) begin
              error = $sformatf("descent reads leaf row %0d, which was never loaded", row);
              return -1;
            end
            d = distance(feature, leaf[row]);
          end
          if (d < best_distance) begin
            best = child;
            best_distance = d;
          end
        end
        level_index[level] = best;
      end
      return 100 * level_index[0] + 10 * level_index[1] + level_index[2];
    endfunction

    // WEIGHTS
    // Cumulative rounding over the list in its given order. Words of weight 0 stay in the
    // list with weight 0, and the caller leaves them out.
    function void weigh(ref weighted_word_t items[$]);
      longint unsigned sum;
      longint unsigned reciprocal;
      longint unsigned running;
      longint unsigned previous;
      longint unsigned current;
      sum = 0;
      foreach (items[i])
        sum += longint'(items[i].value);
      if (sum == 0) begin
        foreach (items[i])
          items[i].weight = 0;
        return;
      end
      reciprocal = (longint'(255) << 24) / sum;
      running = 0;
      previous = 0;
      foreach (items[i]) begin
        running += longint'(items[i].value);
        current = (running * reciprocal + (longint'(1) << 23)) >> 24;
        items[i].weight = int'(current - previous);
        previous = current;
      end
      if (previous != 255)
        error = $sformatf("weights sum to %0d, not 255", previous);
    endfunction

    // Counts in first-appearance order.
    function void count_words(ref int words[$], ref int distinct[$], ref int counts[int]);
      distinct.delete();
      counts.delete();
      foreach (words[i]) begin
        if (!counts.exists(words[i])) begin
          counts[words[i]] = 0;
          distinct.push_back(words[i]);
        end
        counts[words[i]]++;
      end
    endfunction

    function void query_weights(ref int words[$], ref weighted_word_t items[$]);
      int distinct[$];
      int counts[int];
      weighted_word_t entry;
      count_words(words, distinct, counts);
      items.delete();
      foreach (distinct[i]) begin
        entry.word = distinct[i];
        entry.value = counts[distinct[i]] * int'(idf[distinct[i]]);
        entry.weight = 0;
        items.push_back(entry);
      end
      weigh(items);
    endfunction

    function void insert_weights(ref int words[$], ref weighted_word_t items[$]);
      int distinct[$];
      int counts[int];
      weighted_word_t entry;
      weighted_word_t heavy[$];
      count_words(words, distinct, counts);
      foreach (distinct[i]) begin
        entry.word = distinct[i];
        entry.value = counts[distinct[i]] * int'(idf[distinct[i]]);
        entry.weight = 0;
        if (entry.value > 0)
          heavy.push_back(entry);
      end
      heavy.sort() with (longint'(1000 - item.word) + (longint'(item.value) << 12));
      heavy.reverse();
      items.delete();
      foreach (heavy[i])
        if (i < postings_per_keyframe)
          items.push_back(heavy[i]);
      weigh(items);
    endfunction

    // DATABASE
    function void append(int word, int keyframe, int weight);
      posting_t posting;
      if (list_length[word] % 3 == 0)
        free_row++;
      list_length[word]++;
      posting.word = word;
      posting.keyframe = keyframe;
      posting.weight = weight;
      postings.push_back(posting);
    endfunction

    function int stored_weight(int keyframe, int word);
      foreach (postings[i])
        if (postings[i].word == word && postings[i].keyframe == keyframe)
          return postings[i].weight;
      return 0;
    endfunction

    // KEYFRAMES
    // Takes one accepted beat. Returns 1 when the beat closes the keyframe, whose outcome is
    // then in the closed_* members and, for a query, in scores.
    function bit accept_beat(bit [63:0] data, bit last, bit mode);
      if (!keyframe_open) begin
        keyframe_open = 1'b1;
        keyframe_mode = mode;
        beat_index = 0;
        features.delete();
        dropped_in_keyframe = 0;
        short_in_keyframe = 0;
      end
      assembling[64*beat_index +: 64] = data;
      if (beat_index == 3) begin
        if (features.size() < MAX_FEATURES)
          features.push_back(assembling);
        else begin
          dropped_in_keyframe++;
          dropped_features = saturate16(dropped_features + 1);
        end
        beat_index = 0;
      end else begin
        if (last) begin
          short_in_keyframe++;
          short_features = saturate16(short_features + 1);
        end
        beat_index++;
      end
      if (last) begin
        keyframe_open = 1'b0;
        beat_index = 0;
        close_keyframe();
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void close_keyframe();
      weighted_word_t items[$];
      int word;
      closed_mode = keyframe_mode;
      closed_features = features.size();
      closed_value = 0;
      closed_keyframe = 0;
      closed_words.delete();
      foreach (features[i]) begin
        word = quantize(features[i]);
        closed_words.push_back(word);
      end
      for (int k = 0; k < scores.size(); k++)
        scores[k] = 0;

      if (keyframe_mode) begin
        if (keyframes >= capacity) begin
          closed_kind = KIND_REFUSED;
          refused_inserts = saturate16(refused_inserts + 1);
          closed_weights.delete();
          return;
        end
        insert_weights(closed_words, items);
        closed_weights = items;
        if (items.size() == 0) begin
          closed_kind = KIND_EMPTY;
          empty_keyframes = saturate16(empty_keyframes + 1);
          return;
        end
        foreach (items[i])
          if (items[i].weight > 0) begin
            append(items[i].word, keyframes, items[i].weight);
            closed_value++;
          end
        closed_kind = KIND_INSERTED;
        closed_keyframe = keyframes;
        keyframes++;
      end else begin
        query_weights(closed_words, items);
        closed_weights = items;
        if (closed_words.size() == 0 || weight_sum(items) == 0) begin
          closed_kind = KIND_EMPTY;
          empty_keyframes = saturate16(empty_keyframes + 1);
          return;
        end
        for (int word = 0; word < WORDS; word++)
          query_weight[word] = 0;
        foreach (items[i])
          query_weight[items[i].word] = items[i].weight;
        foreach (postings[i]) begin
          int q;
          int d;
          q = query_weight[postings[i].word];
          d = postings[i].weight;
          scores[postings[i].keyframe] += (q < d) ? q : d;
        end
        closed_kind = KIND_CANDIDATE;
      end
    endfunction

    function int weight_sum(ref weighted_word_t items[$]);
      int sum;
      sum = 0;
      foreach (items[i])
        sum += items[i].weight;
      return sum;
    endfunction

    function void best_candidates(int limit, ref candidate_t best[$]);
      candidate_t candidate;
      best.delete();
      for (int k = 0; k < keyframes; k++)
        if (scores[k] > limit) begin
          candidate.keyframe = k;
          candidate.score = scores[k];
          best.push_back(candidate);
        end
      best.sort() with (longint'(item.score) * 1024 + (1023 - item.keyframe));
      best.reverse();
      while (best.size() > MAX_CANDIDATES)
        void'(best.pop_back());
    endfunction

    // The result beats of the last closed keyframe, for a query scanned with this threshold.
    function void result(bit [15:0] limit, ref bit [31:0] beats[$]);
      candidate_t best[$];
      beats.delete();
      if (closed_kind != KIND_CANDIDATE) begin
        beats.push_back(result_beat(1'b1, closed_kind, 0, closed_mode,
                                    (closed_kind == KIND_INSERTED) ? closed_value : 0,
                                    (closed_kind == KIND_INSERTED) ? closed_keyframe : 0));
        return;
      end
      best_candidates(int'(limit), best);
      if (best.size() == 0) begin
        beats.push_back(result_beat(1'b1, KIND_NONE, 0, closed_mode, 0, 0));
        return;
      end
      foreach (best[i])
        beats.push_back(result_beat(i == best.size() - 1, KIND_CANDIDATE, i, closed_mode,
                                    best[i].score, best[i].keyframe));
    endfunction

    // REGISTER PORT
    function int vocab_row();
      return vocab_index[13] ? int'(vocab_index[12:3]) : int'(vocab_index[10:3]);
    endfunction

    function bit vocab_known();
      if (vocab_index[13])
        return leaf_known[vocab_row()][vocab_index[2:0]];
      return node_known[vocab_row()][vocab_index[2:0]];
    endfunction

    function bit [31:0] vocab_word();
      if (vocab_index[13])
        return leaf[vocab_row()][32*vocab_index[2:0] +: 32];
      return node[vocab_row()][32*vocab_index[2:0] +: 32];
    endfunction

    // Value of a register read without its side effects. STATUS carries FULL only, because
    // BUSY and SWEEP follow the timing of the ports.
    function bit [31:0] peek(bit [11:0] address, output bit known);
      known = 1'b1;
      case (address)
        ADDR_ID:               return ID_VALUE;
        ADDR_STATUS:           return {29'b0, keyframes == capacity, 2'b00};
        ADDR_THRESHOLD:        return {16'b0, threshold};
        ADDR_KEYFRAMES:        return 32'(keyframes);
        ADDR_CAPACITY:         return {8'b0, 8'(postings_per_keyframe), 7'b0, 9'(capacity)};
        ADDR_FREE_ROW:         return 32'(free_row);
        ADDR_VOCAB_INDEX:      return {18'b0, vocab_index};
        ADDR_VOCAB_DATA: begin
          known = vocab_known();
          return vocab_word();
        end
        ADDR_IDF_INDEX:        return {22'b0, idf_index};
        ADDR_IDF_DATA: begin
          known = idf_known[idf_index];
          return {24'b0, idf[idf_index]};
        end
        ADDR_DROPPED_FEATURES: return 32'(dropped_features);
        ADDR_SHORT_FEATURES:   return 32'(short_features);
        ADDR_REFUSED_INSERTS:  return 32'(refused_inserts);
        ADDR_EMPTY_KEYFRAMES:  return 32'(empty_keyframes);
        default:               return '0;
      endcase
    endfunction

    function bit [31:0] read(bit [11:0] address, output bit known);
      bit [31:0] value;
      value = peek(address, known);
      if (address == ADDR_VOCAB_DATA)
        vocab_index = vocab_index + 14'd1;
      if (address == ADDR_IDF_DATA)
        idf_index = idf_index + 10'd1;
      return value;
    endfunction

    function void write(bit [11:0] address, bit [31:0] data);
      case (address)
        ADDR_CONTROL:
          if (data[0])
            clear_database();
        ADDR_THRESHOLD:
          threshold = data[15:0];
        ADDR_VOCAB_INDEX:
          vocab_index = data[13:0];
        ADDR_VOCAB_DATA: begin
          if (vocab_index[13]) begin
            leaf[vocab_row()][32*vocab_index[2:0] +: 32] = data;
            leaf_known[vocab_row()][vocab_index[2:0]] = 1'b1;
          end else begin
            node[vocab_row()][32*vocab_index[2:0] +: 32] = data;
            node_known[vocab_row()][vocab_index[2:0]] = 1'b1;
          end
          vocab_index = vocab_index + 14'd1;
        end
        ADDR_IDF_INDEX:
          idf_index = data[9:0];
        ADDR_IDF_DATA: begin
          idf[idf_index] = data[7:0];
          idf_known[idf_index] = 1'b1;
          idf_index = idf_index + 10'd1;
        end
        ADDR_DROPPED_FEATURES: dropped_features = 0;
        ADDR_SHORT_FEATURES:   short_features = 0;
        ADDR_REFUSED_INSERTS:  refused_inserts = 0;
        ADDR_EMPTY_KEYFRAMES:  empty_keyframes = 0;
        default: ;
      endcase
    endfunction

    function bit memory_access(bit [11:0] address, bit we, bit [31:0] data);
      return address == ADDR_VOCAB_DATA || address == ADDR_IDF_DATA
             || (we && address == ADDR_CONTROL && data[0]);
    endfunction

  endclass

endpackage
