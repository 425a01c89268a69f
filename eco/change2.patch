diff -ruN a/rtl/lane_ctrl.sv b/rtl/lane_ctrl.sv
--- a/rtl/lane_ctrl.sv
+++ b/rtl/lane_ctrl.sv
@@ -309,11 +309,16 @@
   assign done_now  = pass_run & pass_done;
 
   // ---------------------------------------------------------------- descriptors
-  // Pixels below the set minimum get a count of 0, which the spike unit
-  // reads as untested.
+  // Pixels below the set minimum, and every pixel while the threshold is 0,
+  // get a count of 0, which the spike unit reads as untested. The zero
+  // detect reads the same threshold bits that the descriptor samples.
   logic [3:0] test_count;
+  logic       test_select;
+  logic       threshold_zero;
 
-  assign test_count = (added_now[3:0] >= cfg_spike_min_pixels) ? added_now[3:0] : 4'd0;
+  assign threshold_zero = cfg_spike_threshold == 16'd0;
+  assign test_select    = (added_now[3:0] >= cfg_spike_min_pixels) & ~threshold_zero;
+  assign test_count     = test_select ? added_now[3:0] : 4'd0;
 
   logic [1:0][1:0] state_next;
 
diff -ruN a/tb/coadd_model.sv b/tb/coadd_model.sv
--- a/tb/coadd_model.sv
+++ b/tb/coadd_model.sv
@@ -108,6 +108,7 @@
     bit          dir;
     int          zpd;
     int          threshold;
+    int          detect_threshold;
     int          min_pixels;
     int          ref_bank;
     int          beats;
@@ -122,11 +123,18 @@
     longint      t_last_beat;
     longint      t_resolved;
 
+    // a start that met a threshold write: 0 the value before, 1 the value after, -1 neither
+    bit          raced;
+    int          threshold_after;
+    int          outcome;
+
     function new();
       beats = 0;
       fate = FATE_RECEIVING;
       registered = 0;
       shift = 0;
+      raced = 0;
+      outcome = -1;
       t_window_first = -1;
       t_window_last = -1;
       t_last_beat = -1;
@@ -259,6 +267,9 @@
     // overrun outcomes that the bench cannot foresee
     bit unsure_mode;
 
+    // bins that must hold the plain sums, with nothing replaced
+    bit plain_only;
+
     // what the checks found
     int errors;
     string last_error;
@@ -272,6 +283,7 @@
       errors = 0;
       starts_seen = 0;
       unsure_mode = 0;
+      plain_only = 0;
       foreach (lag_seen[i]) begin
         lag_seen[i] = 0;
       end
@@ -514,6 +526,7 @@
         item.dir = dir;
         item.zpd = zpd;
         item.threshold = threshold;
+        item.detect_threshold = threshold;
         item.min_pixels = min_pixels;
         item.ref_bank = ref_bank;
         item.t_start = now;
@@ -681,7 +694,8 @@
         register(bin.members[m]);
         for (int i = 0; i < SAMPLES; i++) begin
           sample = bin.members[m].y[i];
-          if (added >= bin.members[m].min_pixels && added <= 15) begin
+          // a threshold of 0 turns the test off
+          if (added >= bin.members[m].min_pixels && added <= 15 && bin.members[m].detect_threshold != 0) begin
             mean = sat16((longint'(sums[i]) * RECIPROCAL[added] + 32768) >>> 16);
             if (magnitude(longint'(sample) - longint'(mean)) > longint'(bin.members[m].threshold)) begin
               sample = mean;
@@ -712,6 +726,100 @@
       end
     endfunction
 
+    // ---------------------------------------------------------------- plain sums
+    function void plain_sums(coadd_bin bin, output int sums[SAMPLES]);
+      foreach (sums[i]) begin
+        sums[i] = 0;
+      end
+      foreach (bin.members[m]) begin
+        if (bin.members[m].fate != FATE_ADDED) begin
+          continue;
+        end
+        register(bin.members[m]);
+        for (int i = 0; i < SAMPLES; i++) begin
+          sums[i] = sums[i] + bin.members[m].y[i];
+        end
+      end
+    endfunction
+
+    // ---------------------------------------------------------------- starts that met a threshold write
+    function bit packet_matches(coadd_bin bin, logic [127:0] header, int sums[SAMPLES]);
+      int expected_sums[SAMPLES];
+      logic [127:0] expected_header;
+      int spikes;
+      bin_result(bin, expected_sums, expected_header, spikes);
+      if (header[69:0] !== expected_header[69:0]) begin
+        return 0;
+      end
+      foreach (sums[i]) begin
+        if (sums[i] != expected_sums[i]) begin
+          return 0;
+        end
+      end
+      return 1;
+    endfunction
+
+    function void take_threshold(igram item, int threshold_value, int detect_value);
+      item.threshold = threshold_value;
+      item.detect_threshold = detect_value;
+    endfunction
+
+    // Each raced member took either the value before the write or the one after it, in its
+    // threshold and its test decision alike. The choice that the packet shows is kept. A
+    // packet that matches no such choice is failed, naming a mix of the two when one fits,
+    // and is then judged against the values before.
+    function void resolve_raced(int lane, coadd_bin bin, logic [127:0] header, int sums[SAMPLES]);
+      igram raced[$];
+      int earlier[$];
+      int found;
+      foreach (bin.members[m]) begin
+        if (bin.members[m].raced && bin.members[m].fate == FATE_ADDED) begin
+          raced.push_back(bin.members[m]);
+          earlier.push_back(bin.members[m].threshold);
+        end
+      end
+      if (raced.size() == 0) begin
+        return;
+      end
+      found = -1;
+      for (int choice = 0; choice < (1 << raced.size()) && found < 0; choice++) begin
+        foreach (raced[r]) begin
+          if ((choice >> r) & 1) begin
+            take_threshold(raced[r], raced[r].threshold_after, raced[r].threshold_after);
+          end
+          else begin
+            take_threshold(raced[r], earlier[r], earlier[r]);
+          end
+        end
+        if (packet_matches(bin, header, sums)) begin
+          found = choice;
+        end
+      end
+      if (found >= 0) begin
+        foreach (raced[r]) begin
+          raced[r].outcome = (found >> r) & 1;
+        end
+        return;
+      end
+      if (raced.size() == 1) begin
+        take_threshold(raced[0], raced[0].threshold_after, earlier[0]);
+        if (packet_matches(bin, header, sums)) begin
+          fail($sformatf("lane %0d bin serial %0d: interferogram %0d took threshold %0d from after the write with the test decision of %0d from before it",
+                         lane, bin.serial, raced[0].id, raced[0].threshold_after, earlier[0]));
+        end
+        take_threshold(raced[0], earlier[0], raced[0].threshold_after);
+        if (packet_matches(bin, header, sums)) begin
+          fail($sformatf("lane %0d bin serial %0d: interferogram %0d took threshold %0d from before the write with the test decision of %0d from after it",
+                         lane, bin.serial, raced[0].id, earlier[0], raced[0].threshold_after));
+        end
+      end
+      foreach (raced[r]) begin
+        take_threshold(raced[r], earlier[r], earlier[r]);
+        fail($sformatf("lane %0d bin serial %0d: interferogram %0d took neither threshold %0d from before the write nor %0d from after it",
+                       lane, bin.serial, raced[r].id, earlier[r], raced[r].threshold_after));
+      end
+    endfunction
+
     // ---------------------------------------------------------------- packet check
     // A complete packet of a lane; returns the bin that it matched, or null.
     function coadd_bin check_packet(int lane, logic [127:0] header, int sums[SAMPLES], longint t_header);
@@ -755,6 +863,7 @@
       end
       void'(queue[lane].pop_front());
 
+      resolve_raced(lane, bin, header, sums);
       bin_result(bin, expected_sums, expected_header, spikes);
       count_bins++;
       count_spikes += spikes;
@@ -782,6 +891,23 @@
       if (shown > 4) begin
         fail($sformatf("%s: %0d sums differ in all", where, shown));
       end
+
+      // nothing replaced: the spike count is 0 and the sums are those of the pixels as they came
+      if (plain_only) begin
+        plain_sums(bin, expected_sums);
+        if (header[63:48] != 0) begin
+          fail($sformatf("%s: spike count %0d where no sample may be replaced", where, header[63:48]));
+        end
+        shown = 0;
+        for (int i = 0; i < SAMPLES; i++) begin
+          if (sums[i] != expected_sums[i]) begin
+            shown++;
+          end
+        end
+        if (shown > 0) begin
+          fail($sformatf("%s: %0d sums differ from the plain sums of the pixels", where, shown));
+        end
+      end
       return bin;
     endfunction
 
diff -ruN a/tb/coadd_tb.sv b/tb/coadd_tb.sv
--- a/tb/coadd_tb.sv
+++ b/tb/coadd_tb.sv
@@ -503,6 +503,9 @@
   // while it holds one whose response has not yet been taken.
   int axi_takes = 0;
 
+  // core cycle of the last write taken
+  longint write_taken_cycle = -1;
+
   initial begin : axi_watch
     bit holding;
     holding = 0;
@@ -525,6 +528,9 @@
         end
         if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1) begin
           axi_takes++;
+          if (axi_awready === 1'b1) begin
+            write_taken_cycle = cycle;
+          end
           if (holding) begin
             fail("axi: an access taken while the slave holds another");
           end
@@ -1181,14 +1187,15 @@
     stim.use_impulse(3, 0);
     load_reference(3, 0);
     reg_write(ADDR_REF_BANK, 3);
-    spike_edges(12, 0);
+    spike_edges(12, 1);
     spike_edges(16, random.range(10, 3000));
   endtask
 
   // Bins whose pixels repeat one pattern, with the shift held at 0 by an impulse reference.
-  // With threshold 0 a quarter of the samples are full scale, so the running mean saturates.
-  // Otherwise each test sample differs from the mean in one pixel by exactly the threshold
-  // or one more, and the bench knows how many must be replaced.
+  // With threshold 1 a quarter of the samples are full scale, so the running mean saturates.
+  // Up to 12 pixels it stays within 1 of them, so none is replaced. Every other test sample
+  // differs from the mean in one pixel by exactly the threshold or one more, and the bench
+  // knows how many must be replaced.
   task automatic spike_edges(int pixels, int threshold);
     int pattern[SAMPLES];
     int changed[SAMPLES];
@@ -1206,10 +1213,10 @@
         pattern[n] = random.range(-8000, 8000);
         changed[n] = -1;
         delta[n] = 0;
-        if (threshold == 0 && random.chance(25)) begin
+        if (threshold == 1 && random.chance(25)) begin
           pattern[n] = random.chance(50) ? 32767 : -32768;
         end
-        if (threshold > 0 && random.chance(20) && (n < zpd - 72 || n > zpd - 56)) begin
+        else if (threshold > 0 && random.chance(20) && (n < zpd - 72 || n > zpd - 56)) begin
           changed[n] = random.range(1, pixels - 1);
           delta[n] = random.chance(50) ? threshold : threshold + 1;
           if (delta[n] > threshold) begin
@@ -2128,6 +2135,407 @@
     start_edges(16, 15, random.range(50, 3000));
   endtask
 
+  // ---------------------------------------------------------------- spike_off
+  // Threshold 0 turns the spike test off, so every bin holds the plain sums of its pixels.
+  task automatic run_spike_off();
+    int planted;
+    int pixels;
+    model.plain_only = 1;
+    start_traffic(2, 512, 0, 0);
+    for (int setting = 1; setting <= 2; setting++) begin
+      reg_write(ADDR_SPIKE_MIN_PIXELS, setting);
+
+      // spikes in each first pixel
+      reg_write(ADDR_COADD_PIXELS, 2);
+      first_pixel_spikes(2, planted);
+      wait_driver_idle();
+      finish_traffic();
+
+      // spikes in later pixels, up to a bin of 16
+      pixels = (setting == 1) ? 8 : 16;
+      reg_write(ADDR_COADD_PIXELS, pixels);
+      for (int n = 0; n < pixels * lanes; n++) begin
+        stim.follow(model.ref_bank, 0, model.zpd, any_shift(7.5), 1.0, 300, random.range(1, 4), samples);
+        push(stim.interferogram(spacing, 0, samples, BEATS, random.range(0, 1)));
+      end
+      wait_driver_idle();
+      finish_traffic();
+    end
+    if (model.count_spikes != 0) begin
+      fail($sformatf("bench: the model replaced %0d samples with threshold 0", model.count_spikes));
+    end
+    model.plain_only = 0;
+  endtask
+
+  // ---------------------------------------------------------------- spike_one
+  // Two-pixel bins through an impulse reference, so that the second pixel's mean is the
+  // first pixel itself. Each second pixel starts with its own threshold, and a fifth of its
+  // samples differ from the first pixel by the threshold or one more. One more is replaced,
+  // unless the threshold is 0. Above 32768 every difference is within the threshold.
+  task automatic threshold_pairs(int thresholds[$]);
+    int pattern[SAMPLES];
+    int step[SAMPLES];
+    int size;
+    int threshold;
+    int planned;
+    int spikes_before;
+    int base;
+    int groups;
+    int zpd;
+    zpd = model.zpd;
+    reg_write(ADDR_COADD_PIXELS, 2);
+    reg_write(ADDR_SPIKE_MIN_PIXELS, 1);
+    spikes_before = model.count_spikes;
+    planned = 0;
+    groups = (thresholds.size() + lanes - 1) / lanes;
+    base = next_slot();
+    for (int group = 0; group < groups; group++) begin
+      for (int lane = 0; lane < lanes; lane++) begin
+        threshold = (group * lanes + lane < thresholds.size()) ? thresholds[group * lanes + lane] : 1;
+        for (int n = 0; n < SAMPLES; n++) begin
+          pattern[n] = random.range(-8000, 8000);
+          step[n] = 0;
+          if (random.chance(20) && (n < zpd - 72 || n > zpd - 56)) begin
+            if (threshold == 0 || threshold > 32768) begin
+              size = random.range(1, 3000);
+            end
+            else begin
+              size = random.chance(50) ? threshold : threshold + 1;
+            end
+            if (pattern[n] + size <= 32767) begin
+              step[n] = size;
+            end
+            else if (pattern[n] - size >= -32768) begin
+              step[n] = -size;
+            end
+            if (step[n] != 0 && threshold != 0 && size > threshold) begin
+              planned++;
+            end
+          end
+        end
+        for (int lag = -8; lag <= 8; lag++) begin
+          pattern[zpd - 64 + lag] = 1000 - 100 * ((lag < 0) ? -lag : lag);
+        end
+        for (int k = 0; k < 2; k++) begin
+          for (int n = 0; n < SAMPLES; n++) begin
+            samples[n] = shortint'(pattern[n] + ((k == 1) ? step[n] : 0));
+          end
+          lane_pixels[lane].push_back(stim.interferogram(spacing, 0, samples, BEATS, random.range(0, 1)));
+        end
+      end
+      for (int k = 0; k < 2; k++) begin
+        for (int lane = 0; lane < lanes; lane++) begin
+          push(lane_pixels[lane].pop_front());
+        end
+      end
+    end
+
+    // each second pixel's threshold, written in the slot before its start
+    for (int index = 0; index < groups * lanes; index++) begin
+      threshold = (index < thresholds.size()) ? thresholds[index] : 1;
+      wait_slot(base + 2 * lanes * (index / lanes) + lanes + index % lanes - 1, spacing - 60);
+      reg_write(ADDR_SPIKE_THRESHOLD, threshold);
+    end
+    wait_driver_idle();
+    finish_traffic();
+    if (model.count_spikes - spikes_before != planned) begin
+      fail($sformatf("bench: threshold pairs planned %0d replacements, the model made %0d", planned,
+                     model.count_spikes - spikes_before));
+    end
+  endtask
+
+  task automatic run_spike_one();
+    int thresholds[$];
+    stim.use_impulse(3, 0);
+    start_traffic(2, 512, 1, 3);
+
+    // threshold 1 in every lane, then each bit alone, 0 and 0xFFFF
+    thresholds = '{1, 1, 1};
+    for (int bit_index = 1; bit_index < 16; bit_index++) begin
+      thresholds.push_back(1 << bit_index);
+    end
+    thresholds.push_back(0);
+    thresholds.push_back(16'hFFFF);
+    threshold_pairs(thresholds);
+  endtask
+
+  // ---------------------------------------------------------------- spike_switch
+  task automatic run_spike_switch();
+    int first_id;
+    int total;
+    int base;
+    int value;
+    int position;
+    int bin;
+    int mixed;
+    int tested[2];
+    int lane_count[4];
+    bit has_zero[4][8];
+    bit has_value[4][8];
+    logic [31:0] read_value;
+    start_traffic(6, 512, random.range(300, 1500), 0);
+
+    // six-pixel bins, 0 written under traffic and then a nonzero value, at random points of the slots
+    first_id = model.taken;
+    total = 12 * lanes;
+    base = next_slot();
+    for (int n = 0; n < total; n++) begin
+      stim.follow(0, 0, model.zpd, any_shift(7.5), 1.0, 300, random.range(0, 3), samples);
+      push(stim.interferogram(spacing, 0, samples, BEATS, random.range(0, 1)));
+    end
+    value = model.threshold;
+    for (int n = 1; n < total - 1; n++) begin
+      if (n % 4 == 1 || random.chance(20)) begin
+        wait_slot(base + n, random.range(20, spacing - 60));
+        value = (value == 0) ? random.range(1, 2000) : 0;
+        reg_write(ADDR_SPIKE_THRESHOLD, value);
+      end
+    end
+    wait_driver_idle();
+    finish_traffic();
+
+    // tested pixels by threshold, and bins whose tested pixels took both
+    tested = '{0, 0};
+    foreach (lane_count[lane]) begin
+      lane_count[lane] = 0;
+      for (int b = 0; b < 8; b++) begin
+        has_zero[lane][b] = 0;
+        has_value[lane][b] = 0;
+      end
+    end
+    foreach (started[i]) begin
+      if (started[i].id >= first_id) begin
+        position = lane_count[started[i].lane] % 6;
+        bin = lane_count[started[i].lane] / 6;
+        lane_count[started[i].lane]++;
+        if (position >= 1 && bin < 8) begin
+          tested[started[i].threshold != 0]++;
+          if (started[i].threshold == 0) begin
+            has_zero[started[i].lane][bin] = 1;
+          end
+          else begin
+            has_value[started[i].lane][bin] = 1;
+          end
+        end
+      end
+    end
+    mixed = 0;
+    for (int lane = 0; lane < lanes; lane++) begin
+      for (int b = 0; b < 8; b++) begin
+        mixed += has_zero[lane][b] && has_value[lane][b];
+      end
+    end
+    note($sformatf("spike_switch: %0d tested pixels with threshold 0, %0d with another, %0d bins with both",
+                   tested[0], tested[1], mixed));
+    if (tested[0] == 0 || tested[1] == 0 || mixed == 0) begin
+      fail("spike_switch: no bin took both a threshold of 0 and another");
+    end
+
+    // 0 made by one byte strobe, and a value again by the other
+    reg_write(ADDR_SPIKE_THRESHOLD, 32'h0000_1200);
+    for (int n = 0; n < 2 * lanes; n++) begin
+      push(ordinary(spacing, 0, 0));
+    end
+    base = next_slot();
+    for (int n = 0; n < 4 * lanes; n++) begin
+      stim.follow(0, 0, model.zpd, any_shift(7.5), 1.0, 300, random.range(1, 3), samples);
+      push(stim.interferogram(spacing, 0, samples, BEATS, 0));
+    end
+    wait_slot(base + lanes - 1, spacing - 60);
+    reg_write(ADDR_SPIKE_THRESHOLD, 32'hFFFF_0000, 4'b0010);
+    reg_read(ADDR_SPIKE_THRESHOLD, read_value);
+    if (read_value != 0) begin
+      fail($sformatf("spike_switch: threshold reads %08h after its high byte was cleared", read_value));
+    end
+    wait_slot(base + 3 * lanes - 1, spacing - 60);
+    reg_write(ADDR_SPIKE_THRESHOLD, 32'h0000_0034, 4'b0001);
+    reg_check(ADDR_SPIKE_THRESHOLD);
+    wait_driver_idle();
+    finish_traffic();
+  endtask
+
+  // ---------------------------------------------------------------- spike_race
+  // Two-pixel bins through an impulse reference. The second pixel differs from the first by
+  // 1 to 20 in nearly every sample and by more than twice the threshold in a few, so the
+  // threshold, a threshold of 0 and the test turned off give three different bins.
+  function automatic void race_pair(int threshold, output slot first, output slot second);
+    int pattern[SAMPLES];
+    int step[SAMPLES];
+    int zpd;
+    int position;
+    zpd = model.zpd;
+    for (int n = 0; n < SAMPLES; n++) begin
+      pattern[n] = random.range(-8000, 8000);
+      step[n] = (n < zpd - 72 || n > zpd - 56) ? (random.chance(50) ? 1 : -1) * random.range(1, 20) : 0;
+    end
+    for (int k = 0; k < 4; k++) begin
+      position = random.chance(50) ? random.range(0, zpd - 73) : random.range(zpd - 55, SAMPLES - 1);
+      step[position] = (random.chance(50) ? 1 : -1) * random.range(2 * threshold + 1, 3000);
+    end
+    for (int lag = -8; lag <= 8; lag++) begin
+      pattern[zpd - 64 + lag] = 1000 - 100 * ((lag < 0) ? -lag : lag);
+    end
+    for (int n = 0; n < SAMPLES; n++) begin
+      samples[n] = shortint'(pattern[n]);
+    end
+    first = stim.interferogram(spacing, 0, samples, BEATS, 0);
+    for (int n = 0; n < SAMPLES; n++) begin
+      samples[n] = shortint'(pattern[n] + step[n]);
+    end
+    second = stim.interferogram(spacing, 0, samples, BEATS, 0);
+  endfunction
+
+  // The write is offered on the third aclk edge after a reference edge, and the second
+  // pixel's start comes delay core cycles after the reference edge, plus the driver's two.
+  // The start may meet the write, so the model takes either value for it.
+  task automatic race(int delay, int earlier, int later, slot second, output igram raced, output longint offset);
+    int outcome;
+    int opened;
+    wait_driver_idle();
+    reg_write(ADDR_SPIKE_THRESHOLD, earlier);
+    opened = started.size();
+    @(negedge aclk);
+    fork
+      begin
+        repeat (2) begin
+          @(negedge aclk);
+        end
+        u_axi.write(ADDR_SPIKE_THRESHOLD, later, 4'hF, outcome);
+      end
+      begin
+        repeat (delay) begin
+          @(negedge clk);
+        end
+        #0.1;
+        push(second);
+      end
+    join
+    if (outcome != OKAY) begin
+      fail($sformatf("write of %08h to %03h answered %0d, not OKAY", later, ADDR_SPIKE_THRESHOLD, outcome));
+    end
+    model.reg_write(ADDR_SPIKE_THRESHOLD, later, 4'hF, cycle);
+    while (started.size() == opened) begin
+      @(negedge clk);
+    end
+    raced = started[opened];
+    raced.threshold = earlier;
+    raced.detect_threshold = earlier;
+    raced.threshold_after = later;
+    raced.raced = 1;
+    offset = raced.t_start - write_taken_cycle;
+  endtask
+
+  // A write of 0 over a value, then of the value over 0, against each lane's start moved one
+  // core cycle at a time. With aclk at exactly twice the core period every race lands at the
+  // same core cycle after its reference edge, so one delay is one cycle of landing.
+  // ---------------------------------------------------------------- spike_zero
+  // The cases of a zero threshold one after another, as one run.
+  task automatic run_spike_zero();
+    run_spike_off();
+    run_spike_one();
+    run_spike_switch();
+    run_spike_race();
+  endtask
+
+  task automatic run_spike_race();
+    int delays;
+    int value;
+    int earlier;
+    int later;
+    int flips;
+    int flip_delay;
+    int switched[2][4];
+    int last_before;
+    int outcome;
+    int previous;
+    slot first;
+    slot second;
+    slot seconds[$];
+    igram item;
+    longint offset;
+    igram raced[2][4][$];
+    longint offsets[2][4][$];
+    string what;
+    delays = 14;
+    if (aclk_period != 2.0 * clk_period) begin
+      fail("bench: spike_race needs aclk at exactly twice the core period (+aclk_ns)");
+    end
+    stim.use_impulse(3, 0);
+    start_traffic(2, 512, 16'hFFFF, 3);
+    value = random.range(16'h0040, 16'h00FF);
+    for (int direction = 0; direction < 2; direction++) begin
+      earlier = (direction == 0) ? value : 0;
+      later = (direction == 0) ? 0 : value;
+      for (int delay = 0; delay < delays; delay++) begin
+        for (int lane = 0; lane < lanes; lane++) begin
+          race_pair(value, first, second);
+          push(first);
+          seconds.push_back(second);
+        end
+        for (int lane = 0; lane < lanes; lane++) begin
+          race(delay, earlier, later, seconds.pop_front(), item, offset);
+          if (item.lane != lane) begin
+            fail($sformatf("bench: race for lane %0d went to lane %0d", lane, item.lane));
+          end
+          raced[direction][lane].push_back(item);
+          offsets[direction][lane].push_back(offset);
+        end
+      end
+    end
+    wait_driver_idle();
+    finish_traffic();
+
+    // every lane takes the value before the write for early starts and the value after for late ones, switching once
+    for (int direction = 0; direction < 2; direction++) begin
+      what = (direction == 0) ? $sformatf("0 over %0d", value) : $sformatf("%0d over 0", value);
+      for (int lane = 0; lane < lanes; lane++) begin
+        switched[direction][lane] = -1;
+        flips = 0;
+        flip_delay = -1;
+        last_before = -1;
+        previous = -1;
+        for (int delay = 0; delay < delays; delay++) begin
+          outcome = raced[direction][lane][delay].outcome;
+          if (outcome < 0) begin
+            continue;
+          end
+          if (outcome == 0) begin
+            last_before = delay;
+          end
+          if (previous >= 0 && outcome != previous) begin
+            flips++;
+            flip_delay = delay;
+          end
+          previous = outcome;
+        end
+        if (flips != 1 || raced[direction][lane][0].outcome != 0 || previous != 1) begin
+          fail($sformatf("spike_race: write of %s, lane %0d: %0d switches between the values, first start took %0d, last took %0d",
+                         what, lane, flips, raced[direction][lane][0].outcome, previous));
+        end
+        else if (flip_delay < 4 || delays - flip_delay < 4) begin
+          fail($sformatf("spike_race: write of %s, lane %0d: the switch at delay %0d leaves fewer than four starts on one side",
+                         what, lane, flip_delay));
+        end
+        else begin
+          switched[direction][lane] = flip_delay;
+          note($sformatf("spike_race: write of %s, lane %0d: value before for starts up to %0d cycles after the write was taken, value after from %0d (delay %0d of 0 to %0d)",
+                         what, lane, offsets[direction][lane][last_before], offsets[direction][lane][flip_delay],
+                         flip_delay, delays - 1));
+        end
+      end
+    end
+
+    // Both writes take the same path, so they switch at the same delay. A later switch for
+    // one of them is a start whose threshold and test decision came from different values
+    // that the ports show only as the other value.
+    for (int lane = 0; lane < lanes; lane++) begin
+      if (switched[0][lane] >= 0 && switched[1][lane] >= 0 && switched[0][lane] != switched[1][lane]) begin
+        fail($sformatf("spike_race: lane %0d switches at delay %0d for a write of 0 and at %0d for a write of %0d",
+                       lane, switched[0][lane], switched[1][lane], value));
+      end
+    end
+  endtask
+
   // ============================================================================
   // Sequence
   // ============================================================================
@@ -2167,19 +2575,24 @@
     $display("NOTE test %s, seed %0d, clk %0.3f ns, aclk %0.3f ns", test_name, seed, clk_period, aclk_period);
 
     case (test_name)
-      "workload":    run_workload();
-      "stall":       run_stall();
-      "spread":      run_spread();
-      "truncate":    run_truncate();
-      "flush":       run_flush();
-      "direction":   run_direction();
-      "pixels":      run_pixels();
-      "peaks":       run_peaks();
-      "backlog":     run_backlog();
-      "axi":         run_axi();
-      "resets":      run_resets();
-      "spike_start": run_spike_start();
-      default:       fail($sformatf("unknown test %s", test_name));
+      "workload":     run_workload();
+      "stall":        run_stall();
+      "spread":       run_spread();
+      "truncate":     run_truncate();
+      "flush":        run_flush();
+      "direction":    run_direction();
+      "pixels":       run_pixels();
+      "peaks":        run_peaks();
+      "backlog":      run_backlog();
+      "axi":          run_axi();
+      "resets":       run_resets();
+      "spike_start":  run_spike_start();
+      "spike_off":    run_spike_off();
+      "spike_one":    run_spike_one();
+      "spike_switch": run_spike_switch();
+      "spike_race":   run_spike_race();
+      "spike_zero":   run_spike_zero();
+      default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
     check_reference_writes();
