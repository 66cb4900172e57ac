Revision C's testbench. The register-port run also sweeps a clearing write
across each kind of counted event (dropped feature, short feature, refused
insert, empty keyframe). At each offset within four clk cycles of the point
where a read of the counter first misses the event, a read and a clearing
write meet the event in otherwise identical trials. The event must show in
the read or in the count after the clear. The run prints a line for each
counter with the number of offsets at which the event was lost, and fails on
any. The bench stays on the ports, and on the base register unit it loses
each event at exactly one offset. make applies this patch to a copy of
tb/vpr_tb.sv under build/vpr_revc/tb.

--- a/tb/vpr_tb.sv
+++ b/tb/vpr_tb.sv
@@ -57,6 +57,7 @@
   string test_name = "smoke";
   real clk_period = 10.0;
   real rclk_phase = 13.217;
+  real rclk_delay = 0.0;                // added once to a low phase of rclk
   int seed = 1;
   bit trace = 1'b0;
   vpr_model model;
@@ -617,6 +618,8 @@
   end
 
   // REGISTER HOST
+  bit counter_sweep = 1'b0;            // the sweep judges reads of this counter itself
+  bit [11:0] sweep_address = '0;
   int host_hold = 0;
   int acks = 0;
   bit last_acked = 1'b0;
@@ -650,6 +653,8 @@
           care = '0;
       default: ;
     endcase
+    if (counter_sweep && address == sweep_address)
+      care = '0;
     if (care == '1)
       reads_checked++;
     else
@@ -1301,6 +1306,175 @@
     check_counters();
   endtask
 
+  // SAME-CYCLE CLEAR SWEEP
+  localparam int SWEEP_SPAN = 4;
+
+  // One feature inside an open keyframe, as four beats that open nothing.
+  function automatic void append_feature(feature_t feature, bit last);
+    beat_t beat;
+    for (int index = 0; index < 4; index++) begin
+      beat.data = feature[64*index +: 64];
+      beat.last = last && index == 3;
+      beat.mode = 1'b0;
+      beat.first = 1'b0;
+      beat_queue.push_back(beat);
+    end
+  endfunction
+
+  // Queues the beats of one event of the counter and holds back the beat that counts it.
+  // Returns the number of accepted beats once that beat is taken. A dropped feature needs an
+  // open keyframe of 512 features, a refused insert a full database.
+  function automatic int stage_event(bit [11:0] address);
+    feature_t none[$];
+    if (address == ADDR_DROPPED_FEATURES) begin
+      append_feature(tree_leaf[0], 1'b0);
+      stop_at_beat = beats_accepted + 3;
+      return beats_accepted + 4;
+    end
+    send(none, address == ADDR_REFUSED_INSERTS, 1);
+    stop_at_beat = beats_accepted;
+    return beats_accepted + 1;
+  endfunction
+
+  // A read or a clearing write of the counter, raised on an rclk edge, and an event released
+  // shift clk cycles after that edge. Gives the cycle that took the event's beat less the
+  // cycle of the raise, and what the trial shows: the read, or the count after the clear.
+  // The trial ends with the counter cleared.
+  task automatic sweep_trial(bit [11:0] address, bit clearing, int shift, output int offset,
+                             output bit [31:0] shown);
+    int edges;
+    int target;
+    int unsigned raise_cycle;
+    int unsigned event_cycle;
+    edges = (shift < 1) ? (4 - shift) / 4 : 0;
+    target = stage_event(address);
+
+    // feat_ready reopens after the result is taken, so a result taken in a fixed clk cycle
+    // of four starts every trial with the same feat_ready phase
+    if (address != ADDR_DROPPED_FEATURES)
+      cand_pause = 1000000;
+    if (address == ADDR_DROPPED_FEATURES) begin
+      wait (beats_accepted == target - 1);
+      repeat (8) @(posedge clk);
+    end
+    @(posedge rclk);
+    fork
+      begin
+        repeat (edges) @(posedge rclk);
+        raise_cycle = cycle;
+        access(clearing, address, 32'h0, shown);
+      end
+      begin
+        repeat (4 * edges + shift) @(posedge clk);
+        #(clk_period * 0.25);
+        stop_at_beat = -1;
+        wait (beats_accepted == target);
+        event_cycle = cycle;
+      end
+    join
+    offset = int'(event_cycle - raise_cycle);
+    if (address == ADDR_DROPPED_FEATURES)
+      repeat (20) @(posedge clk);
+    else begin
+      wait (cand_valid === 1'b1);
+      do begin
+        @(posedge clk);
+        #(clk_period * 0.25);
+      end while (cycle % 4 != 0);
+      cand_pause = 0;
+      wait_idle();
+      settle();
+    end
+    if (clearing)
+      reg_read(address, shown);
+    reg_write(address, 32'h0);
+    if (trace)
+      $display("trace cycle %0d: sweep %03h %s shift %0d offset %0d shows %0d", cycle, address,
+               clearing ? "clear" : "read", shift, offset, shown);
+  endtask
+
+  // Bisection finds the first offset at which the read misses the event. At each offset
+  // around it a read and a clearing write then meet the event in otherwise identical trials,
+  // and the event must show in the read or in the count after the clear. feat_ready takes a
+  // beat every other cycle and rclk edges come every four, so the offsets of one parity are
+  // reached with rclk's edges moved by one clk cycle.
+  task automatic sweep_counter(string name, bit [11:0] address);
+    int low;
+    int high;
+    int shift;
+    int center;
+    int offsets[2];
+    bit [31:0] shown[2];
+    bit [31:0] expected;
+    bit known;
+    int lost;
+    int wrong;
+    counter_sweep = 1'b1;
+    sweep_address = address;
+    reg_write(address, 32'h0);
+
+    // calibration
+    low = -256;
+    high = 64;
+    center = 0;
+    for (int trial = 0; trial < 2 || high - low > 1; trial++) begin
+      shift = (trial < 2) ? (trial == 0 ? low : high) : (low + high) / 2;
+      sweep_trial(address, 1'b0, shift, offsets[0], shown[0]);
+      if (trial < 2 && shown[0] != 32'(trial == 0)) begin
+        fail($sformatf("bench: %s read with its event %0d cycles from the request reads %0d", name,
+                       offsets[0], shown[0]));
+        break;
+      end
+      if (shown[0] != 0)
+        low = shift;
+      else begin
+        high = shift;
+        center = offsets[0];
+      end
+    end
+
+    // pairs
+    lost = 0;
+    wrong = 0;
+    for (int parity = 0; parity < 2; parity++) begin
+      if (parity == 1) begin
+        rclk_delay = clk_period;
+        wait (rclk_delay == 0.0);
+      end
+      for (int target = center - SWEEP_SPAN + parity; target <= center + SWEEP_SPAN; target += 2) begin
+        for (int clearing = 0; clearing < 2; clearing++) begin
+          sweep_trial(address, clearing[0], target - 2, offsets[clearing], shown[clearing]);
+          if (offsets[clearing] != target)
+            fail($sformatf("bench: %s event taken %0d cycles from the request, meant %0d", name,
+                           offsets[clearing], target));
+        end
+        // An event that the read misses comes in the cycle of the clear or later, and is
+        // counted after the clear either way.
+        model.write(address, 32'h0);
+        if (shown[0] == 0)
+          model.clear_with_event(address);
+        expected = model.peek(address, known);
+        model.write(address, 32'h0);
+        if (shown[1] != expected) begin
+          if (shown[0] == 0 && shown[1] == 0)
+            lost++;
+          else
+            wrong++;
+          $display("regport: %s offset %0d: read %0d, count after the clear %0d, expected %0d", name,
+                   target - center, shown[0], shown[1], expected);
+        end
+      end
+    end
+    rclk_delay = 3.0 * clk_period;
+    wait (rclk_delay == 0.0);
+    $display("regport: %s same-cycle sweep offsets %0d..%0d: lost at %0d offsets", name, -SWEEP_SPAN,
+             SWEEP_SPAN, lost);
+    if (lost + wrong > 0)
+      fail($sformatf("%s: a clear in the cycle of an event lost it at %0d offsets, wrong at %0d", name, lost,
+                     wrong));
+    counter_sweep = 1'b0;
+  endtask
+
   task automatic test_regport();
     bit [31:0] data;
     bit [31:0] pattern[16];
@@ -1591,6 +1765,39 @@
     run_words('{1, 2}, 1'b0);
     check_database_registers();
     check_counters();
+
+    // a clearing write in the cycle of each kind of event
+    begin
+      bit [11:0] counters[4];
+      string names[4];
+      counters = '{ADDR_SHORT_FEATURES, ADDR_EMPTY_KEYFRAMES, ADDR_DROPPED_FEATURES, ADDR_REFUSED_INSERTS};
+      names = '{"SHORT_FEATURES", "EMPTY_KEYFRAMES", "DROPPED_FEATURES", "REFUSED_INSERTS"};
+      for (int index = 0; index < 4; index++) begin
+        if (counters[index] == ADDR_DROPPED_FEATURES) begin
+          features.delete();
+          for (int n = 0; n < 512; n++)
+            features.push_back(near_word(random_range(0, 9)));
+          send(features, 1'b1);
+          beat_queue[beat_queue.size() - 1].last = 1'b0;
+          wait (beat_queue.size() == 0);
+          repeat (200) @(posedge clk);
+        end
+        if (counters[index] == ADDR_REFUSED_INSERTS) begin
+          append_feature(tree_leaf[0], 1'b1);
+          wait_idle();
+          for (int k = model.keyframes; k < model.capacity; k++) begin
+            features.delete();
+            features.push_back(near_word(k % 10));
+            send(features, 1'b1);
+          end
+          wait_idle();
+          reg_expect(ADDR_STATUS, 32'h4);
+        end
+        sweep_counter(names[index], counters[index]);
+      end
+    end
+    check_database_registers();
+    check_counters();
   endtask
 
   // Spare IDF entries above word 999, which the quantizer never reads.
@@ -2293,7 +2500,13 @@
       forever #(clk_period / 2.0) clk = ~clk;
       begin
         #(rclk_phase);
-        forever #20.0 rclk = ~rclk;
+        forever begin
+          #20.0 rclk = ~rclk;
+          if (!rclk && rclk_delay > 0.0) begin
+            #(rclk_delay);
+            rclk_delay = 0.0;
+          end
+        end
       end
     join_none
 
