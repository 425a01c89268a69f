Change 1 (spike test start) on release 1.0: the register SPIKE_MIN_PIXELS
at 0x04C, the lanes' descriptor count folded against it, the model, and the
bench run +test=spike_start. Applied by make to a copy of rtl/ and tb/.

diff -ruN a/rtl/coadd.sv b/rtl/coadd.sv
--- a/rtl/coadd.sv
+++ b/rtl/coadd.sv
@@ -126,6 +126,7 @@
   logic [4:0]             cfg_coadd_pixels;
   logic [9:0]             cfg_zpd_nominal;
   logic [15:0]            cfg_spike_threshold;
+  logic [3:0]             cfg_spike_min_pixels;
   logic [1:0]             cfg_ref_bank;
   logic                   flush;
   logic                   ev_truncated;
@@ -160,6 +161,7 @@
     .cfg_coadd_pixels    (cfg_coadd_pixels),
     .cfg_zpd_nominal     (cfg_zpd_nominal),
     .cfg_spike_threshold (cfg_spike_threshold),
+    .cfg_spike_min_pixels (cfg_spike_min_pixels),
     .cfg_ref_bank        (cfg_ref_bank),
     .flush               (flush),
     .ev_truncated        (ev_truncated),
@@ -253,6 +255,7 @@
       .cfg_coadd_pixels    (cfg_coadd_pixels),
       .cfg_zpd_nominal     (cfg_zpd_nominal),
       .cfg_spike_threshold (cfg_spike_threshold),
+      .cfg_spike_min_pixels (cfg_spike_min_pixels),
       .cfg_ref_bank        (cfg_ref_bank),
       .flush               (flush),
       .ref_slot            (ref_slot),
diff -ruN a/rtl/coadd_axi.sv b/rtl/coadd_axi.sv
--- a/rtl/coadd_axi.sv
+++ b/rtl/coadd_axi.sv
@@ -102,7 +102,8 @@
   function automatic logic is_core(input logic [11:2] word);
     is_core = word[11]
             | ((word >= 10'd4) & (word <= 10'd10))
-            | ((word >= 10'd12) & (word <= 10'd17));
+            | ((word >= 10'd12) & (word <= 10'd17))
+            | (word == 10'd19);
   endfunction
 
   // ---------------------------------------------------------------- slave states
diff -ruN a/rtl/coadd_lane.sv b/rtl/coadd_lane.sv
--- a/rtl/coadd_lane.sv
+++ b/rtl/coadd_lane.sv
@@ -22,6 +22,7 @@
   input  logic [4:0]   cfg_coadd_pixels,
   input  logic [9:0]   cfg_zpd_nominal,
   input  logic [15:0]  cfg_spike_threshold,
+  input  logic [3:0]   cfg_spike_min_pixels,
   input  logic [1:0]   cfg_ref_bank,
   input  logic         flush,
 
@@ -165,6 +166,7 @@
     .cfg_coadd_pixels    (cfg_coadd_pixels),
     .cfg_zpd_nominal     (cfg_zpd_nominal),
     .cfg_spike_threshold (cfg_spike_threshold),
+    .cfg_spike_min_pixels (cfg_spike_min_pixels),
     .cfg_ref_bank        (cfg_ref_bank),
     .flush               (flush),
     .buf_we              (buf_we),
diff -ruN a/rtl/coadd_pkg.sv b/rtl/coadd_pkg.sv
--- a/rtl/coadd_pkg.sv
+++ b/rtl/coadd_pkg.sv
@@ -19,5 +19,6 @@
   localparam logic [9:0]  ZPD_MIN             = 10'd72;
   localparam logic [9:0]  ZPD_MAX             = 10'd952;
   localparam logic [15:0] THRESHOLD_RESET     = 16'hFFFF;
+  localparam logic [3:0]  MIN_PIXELS_RESET    = 4'd1;
 
 endpackage
diff -ruN a/rtl/coadd_regs.sv b/rtl/coadd_regs.sv
--- a/rtl/coadd_regs.sv
+++ b/rtl/coadd_regs.sv
@@ -8,6 +8,7 @@
   import coadd_pkg::ZPD_MIN;
   import coadd_pkg::ZPD_MAX;
   import coadd_pkg::THRESHOLD_RESET;
+  import coadd_pkg::MIN_PIXELS_RESET;
 #(
   parameter int LANES = 3
 ) (
@@ -37,6 +38,7 @@
   output logic [4:0]             cfg_coadd_pixels,
   output logic [9:0]             cfg_zpd_nominal,
   output logic [15:0]            cfg_spike_threshold,
+  output logic [3:0]             cfg_spike_min_pixels,
   output logic [1:0]             cfg_ref_bank,
   output logic                   flush,
 
@@ -65,6 +67,7 @@
   localparam logic [9:0] W_STRAY     = 10'h00F;
   localparam logic [9:0] W_BINS      = 10'h010;
   localparam logic [9:0] W_SPIKES    = 10'h011;
+  localparam logic [9:0] W_SPIKE_MIN = 10'h013;
 
   // ---------------------------------------------------------------- access decode
   logic local_access;
@@ -84,6 +87,7 @@
   logic [9:0] zpd_aligned;
   logic [9:0] zpd_limited;
   logic [4:0] pixels_limited;
+  logic [3:0] min_pixels_limited;
 
   assign zpd_merged  = {reg_wstrb[1] ? reg_wdata[9:8] : cfg_zpd_nominal[9:8],
                         reg_wstrb[0] ? reg_wdata[7:2] : cfg_zpd_nominal[7:2]};
@@ -105,6 +109,12 @@
     end else begin
       pixels_limited = reg_wdata[4:0];
     end
+
+    if (reg_wdata[3:0] == 4'd0) begin
+      min_pixels_limited = 4'd1;
+    end else begin
+      min_pixels_limited = reg_wdata[3:0];
+    end
   end
 
   // ---------------------------------------------------------------- configuration registers
@@ -121,6 +131,7 @@
       cfg_coadd_pixels    <= PIXELS_RESET;
       cfg_zpd_nominal     <= ZPD_RESET;
       cfg_spike_threshold <= THRESHOLD_RESET;
+      cfg_spike_min_pixels <= MIN_PIXELS_RESET;
       cfg_ref_bank        <= '0;
       flush               <= 1'b0;
       status_q            <= '0;
@@ -133,6 +144,7 @@
           W_CONTROL:  cfg_enable       <= reg_wdata[0];
           W_PIXELS:   cfg_coadd_pixels <= pixels_limited;
           W_REF_BANK: cfg_ref_bank     <= reg_wdata[1:0];
+          W_SPIKE_MIN: cfg_spike_min_pixels <= min_pixels_limited;
           default:    ;
         endcase
       end
@@ -254,6 +266,7 @@
       W_STRAY:     read_value = count_stray_q;
       W_BINS:      read_value = count_bins_q;
       W_SPIKES:    read_value = count_spikes_q;
+      W_SPIKE_MIN: read_value = {28'd0, cfg_spike_min_pixels};
       default:     read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/lane_ctrl.sv b/rtl/lane_ctrl.sv
--- a/rtl/lane_ctrl.sv
+++ b/rtl/lane_ctrl.sv
@@ -20,6 +20,7 @@
   input  logic [4:0]   cfg_coadd_pixels,
   input  logic [9:0]   cfg_zpd_nominal,
   input  logic [15:0]  cfg_spike_threshold,
+  input  logic [3:0]   cfg_spike_min_pixels,
   input  logic [1:0]   cfg_ref_bank,
   input  logic         flush,
 
@@ -308,6 +309,12 @@
   assign done_now  = pass_run & pass_done;
 
   // ---------------------------------------------------------------- descriptors
+  // Pixels below the set minimum get a count of 0, which the spike unit
+  // reads as untested.
+  logic [3:0] test_count;
+
+  assign test_count = (added_now[3:0] >= cfg_spike_min_pixels) ? added_now[3:0] : 4'd0;
+
   logic [1:0][1:0] state_next;
 
   always_comb begin
@@ -350,7 +357,7 @@
           d_dir[b]        <= in_dir;
           d_threshold[b]  <= cfg_spike_threshold;
           d_first[b]      <= added_now == 5'd0;
-          d_mean_count[b] <= added_now[3:0];
+          d_mean_count[b] <= test_count;
           d_reg_done[b]   <= 1'b0;
         end
         if (reg_done & reg_run & (reg_buf == b[0])) begin
diff -ruN a/tb/coadd_model.sv b/tb/coadd_model.sv
--- a/tb/coadd_model.sv
+++ b/tb/coadd_model.sv
@@ -11,22 +11,23 @@
   localparam int REF_LEN   = 128;
 
   // ---------------------------------------------------------------- register map
-  localparam logic [11:0] ADDR_ID              = 12'h000;
-  localparam logic [11:0] ADDR_RESET_STATUS    = 12'h004;
-  localparam logic [11:0] ADDR_CONTROL         = 12'h010;
-  localparam logic [11:0] ADDR_COADD_PIXELS    = 12'h014;
-  localparam logic [11:0] ADDR_ZPD_NOMINAL     = 12'h018;
-  localparam logic [11:0] ADDR_SPIKE_THRESHOLD = 12'h01C;
-  localparam logic [11:0] ADDR_REF_BANK        = 12'h020;
-  localparam logic [11:0] ADDR_STATUS          = 12'h024;
-  localparam logic [11:0] ADDR_LANE_BUSY       = 12'h028;
-  localparam logic [11:0] ADDR_INTERFEROGRAMS  = 12'h030;
-  localparam logic [11:0] ADDR_TRUNCATED       = 12'h034;
-  localparam logic [11:0] ADDR_OVERRUNS        = 12'h038;
-  localparam logic [11:0] ADDR_STRAY_BEATS     = 12'h03C;
-  localparam logic [11:0] ADDR_BINS            = 12'h040;
-  localparam logic [11:0] ADDR_SPIKES          = 12'h044;
-  localparam logic [11:0] ADDR_REFERENCE       = 12'h800;
+  localparam logic [11:0] ADDR_ID               = 12'h000;
+  localparam logic [11:0] ADDR_RESET_STATUS     = 12'h004;
+  localparam logic [11:0] ADDR_CONTROL          = 12'h010;
+  localparam logic [11:0] ADDR_COADD_PIXELS     = 12'h014;
+  localparam logic [11:0] ADDR_ZPD_NOMINAL      = 12'h018;
+  localparam logic [11:0] ADDR_SPIKE_THRESHOLD  = 12'h01C;
+  localparam logic [11:0] ADDR_REF_BANK         = 12'h020;
+  localparam logic [11:0] ADDR_STATUS           = 12'h024;
+  localparam logic [11:0] ADDR_LANE_BUSY        = 12'h028;
+  localparam logic [11:0] ADDR_INTERFEROGRAMS   = 12'h030;
+  localparam logic [11:0] ADDR_TRUNCATED        = 12'h034;
+  localparam logic [11:0] ADDR_OVERRUNS         = 12'h038;
+  localparam logic [11:0] ADDR_STRAY_BEATS      = 12'h03C;
+  localparam logic [11:0] ADDR_BINS             = 12'h040;
+  localparam logic [11:0] ADDR_SPIKES           = 12'h044;
+  localparam logic [11:0] ADDR_SPIKE_MIN_PIXELS = 12'h04C;
+  localparam logic [11:0] ADDR_REFERENCE        = 12'h800;
 
   localparam logic [31:0] ID_VALUE = 32'h434F_4144;
 
@@ -107,6 +108,7 @@
     bit          dir;
     int          zpd;
     int          threshold;
+    int          min_pixels;
     int          ref_bank;
     int          beats;
     fate_t       fate;
@@ -225,6 +227,7 @@
     int pixels;
     int zpd;
     int threshold;
+    int min_pixels;
     int ref_bank;
 
     // reference memory and which bytes are defined
@@ -295,6 +298,7 @@
       pixels = 1;
       zpd = 512;
       threshold = 16'hFFFF;
+      min_pixels = 1;
       ref_bank = 0;
       clear_counters();
       status = '0;
@@ -386,6 +390,14 @@
           end
           threshold = int'(merged[15:0]);
         end
+        ADDR_SPIKE_MIN_PIXELS: begin
+          if (strobe[0]) begin
+            min_pixels = int'(data[3:0]);
+            if (min_pixels == 0) begin
+              min_pixels = 1;
+            end
+          end
+        end
         ADDR_REF_BANK: begin
           if (strobe[0]) begin
             ref_bank = int'(data[1:0]);
@@ -418,20 +430,21 @@
         return;
       end
       case (addr)
-        ADDR_CONTROL:         value = {31'b0, enable};
-        ADDR_COADD_PIXELS:    value = pixels;
-        ADDR_ZPD_NOMINAL:     value = zpd;
-        ADDR_SPIKE_THRESHOLD: value = threshold;
-        ADDR_REF_BANK:        value = ref_bank;
-        ADDR_STATUS:          value = {29'b0, status};
-        ADDR_LANE_BUSY:       care = '0;
-        ADDR_INTERFEROGRAMS:  value = count_accepted;
-        ADDR_TRUNCATED:       value = count_truncated;
-        ADDR_OVERRUNS:        value = count_overruns;
-        ADDR_STRAY_BEATS:     value = count_stray;
-        ADDR_BINS:            value = count_bins;
-        ADDR_SPIKES:          value = count_spikes;
-        default:              value = '0;
+        ADDR_CONTROL:          value = {31'b0, enable};
+        ADDR_COADD_PIXELS:     value = pixels;
+        ADDR_ZPD_NOMINAL:      value = zpd;
+        ADDR_SPIKE_THRESHOLD:  value = threshold;
+        ADDR_REF_BANK:         value = ref_bank;
+        ADDR_STATUS:           value = {29'b0, status};
+        ADDR_LANE_BUSY:        care = '0;
+        ADDR_INTERFEROGRAMS:   value = count_accepted;
+        ADDR_TRUNCATED:        value = count_truncated;
+        ADDR_OVERRUNS:         value = count_overruns;
+        ADDR_STRAY_BEATS:      value = count_stray;
+        ADDR_BINS:             value = count_bins;
+        ADDR_SPIKES:           value = count_spikes;
+        ADDR_SPIKE_MIN_PIXELS: value = min_pixels;
+        default:               value = '0;
       endcase
     endfunction
 
@@ -501,6 +514,7 @@
         item.dir = dir;
         item.zpd = zpd;
         item.threshold = threshold;
+        item.min_pixels = min_pixels;
         item.ref_bank = ref_bank;
         item.t_start = now;
         taken++;
@@ -667,7 +681,7 @@
         register(bin.members[m]);
         for (int i = 0; i < SAMPLES; i++) begin
           sample = bin.members[m].y[i];
-          if (added >= 1 && added <= 15) begin
+          if (added >= bin.members[m].min_pixels && added <= 15) begin
             mean = sat16((longint'(sums[i]) * RECIPROCAL[added] + 32768) >>> 16);
             if (magnitude(longint'(sample) - longint'(mean)) > longint'(bin.members[m].threshold)) begin
               sample = mean;
diff -ruN a/tb/coadd_tb.sv b/tb/coadd_tb.sv
--- a/tb/coadd_tb.sv
+++ b/tb/coadd_tb.sv
@@ -570,7 +570,7 @@
   // ---------------------------------------------------------------- accesses
   function automatic bit config_register(logic [11:0] addr);
     return addr == ADDR_CONTROL || addr == ADDR_COADD_PIXELS || addr == ADDR_ZPD_NOMINAL ||
-           addr == ADDR_SPIKE_THRESHOLD || addr == ADDR_REF_BANK;
+           addr == ADDR_SPIKE_THRESHOLD || addr == ADDR_SPIKE_MIN_PIXELS || addr == ADDR_REF_BANK;
   endfunction
 
   task automatic reg_write(logic [11:0] addr, logic [31:0] value, logic [3:0] strobe = 4'hF);
@@ -825,6 +825,7 @@
     reg_check(ADDR_COADD_PIXELS);
     reg_check(ADDR_ZPD_NOMINAL);
     reg_check(ADDR_SPIKE_THRESHOLD);
+    reg_check(ADDR_SPIKE_MIN_PIXELS);
     reg_check(ADDR_REF_BANK);
     note($sformatf("interferograms %0d, truncated %0d, overruns %0d, stray %0d, bins %0d, spikes %0d",
                    model.count_accepted, model.count_truncated, model.count_overruns, model.count_stray,
@@ -1910,6 +1911,223 @@
     finish_traffic();
   endtask
 
+  // ---------------------------------------------------------------- spike_start
+  // Two-pixel bins that follow a shaped reference, each first pixel with two
+  // spikes far from the window. Returns the number of spikes.
+  task automatic first_pixel_spikes(int lane_bins, output int planted);
+    shortint spiked[SAMPLES];
+    int position;
+    int jump;
+    planted = 0;
+    for (int lane = 0; lane < lanes; lane++) begin
+      for (int b = 0; b < lane_bins; b++) begin
+        stim.follow(model.ref_bank, 0, model.zpd, any_shift(7.5), 1.0, 300, 0, samples);
+        spiked = samples;
+        for (int k = 0; k < 2; k++) begin
+          position = (k == 0) ? random.range(16, model.zpd - 100) : random.range(model.zpd + 100, SAMPLES - 17);
+          jump = random.range(6000, 20000);
+          spiked[position] = clip16(real'(samples[position]) + (random.chance(50) ? jump : -jump));
+          planted++;
+        end
+        lane_pixels[lane].push_back(stim.interferogram(spacing, 0, spiked, BEATS, random.range(0, 1)));
+        lane_pixels[lane].push_back(stim.interferogram(spacing, 0, samples, BEATS, random.range(0, 1)));
+      end
+    end
+    for (int n = 0; n < 2 * lane_bins; n++) begin
+      for (int lane = 0; lane < lanes; lane++) begin
+        push(lane_pixels[lane].pop_front());
+      end
+    end
+  endtask
+
+  // Bins whose pixels repeat one pattern, with the shift held at 0 by an impulse
+  // reference. A sample differs from the pattern in one pixel at most, by the
+  // threshold or one more. Beyond the threshold it is replaced when m >= setting.
+  // In the first pixel it is replaced in every later one with setting 1, and in
+  // none otherwise, because the mean then moves by half of it at most.
+  task automatic start_edges(int pixels, int setting, int threshold);
+    int pattern[SAMPLES];
+    int changed[SAMPLES];
+    int delta[SAMPLES];
+    int picks[4];
+    int planned;
+    int spikes_before;
+    int zpd;
+    zpd = model.zpd;
+    reg_write(ADDR_COADD_PIXELS, pixels);
+    reg_write(ADDR_SPIKE_THRESHOLD, threshold);
+    reg_write(ADDR_SPIKE_MIN_PIXELS, setting);
+    picks = '{0, setting - 1, setting, 0};
+    spikes_before = model.count_spikes;
+    planned = 0;
+    for (int lane = 0; lane < lanes; lane++) begin
+      for (int n = 0; n < SAMPLES; n++) begin
+        pattern[n] = random.range(-8000, 8000);
+        changed[n] = -1;
+        delta[n] = 0;
+        if (random.chance(25) && (n < zpd - 72 || n > zpd - 56)) begin
+          picks[3] = random.range(1, pixels - 1);
+          changed[n] = picks[random.range(0, 3)];
+          if (changed[n] > pixels - 1) begin
+            changed[n] = pixels - 1;
+          end
+          delta[n] = random.chance(50) ? threshold : threshold + 1;
+          if (delta[n] > threshold) begin
+            if (changed[n] == 0 && setting == 1) begin
+              planned += pixels - 1;
+            end
+            else if (changed[n] > 0 && changed[n] >= setting) begin
+              planned++;
+            end
+          end
+          if (random.chance(50)) begin
+            delta[n] = -delta[n];
+          end
+        end
+      end
+      for (int lag = -8; lag <= 8; lag++) begin
+        pattern[zpd - 64 + lag] = 1000 - 100 * ((lag < 0) ? -lag : lag);
+      end
+      for (int k = 0; k < pixels; k++) begin
+        for (int n = 0; n < SAMPLES; n++) begin
+          samples[n] = shortint'(pattern[n] + ((changed[n] == k) ? delta[n] : 0));
+        end
+        lane_pixels[lane].push_back(stim.interferogram(spacing, 0, samples, BEATS, random.range(0, 1)));
+      end
+    end
+    for (int k = 0; k < pixels; k++) begin
+      for (int lane = 0; lane < lanes; lane++) begin
+        push(lane_pixels[lane].pop_front());
+      end
+    end
+    wait_driver_idle();
+    finish_traffic();
+    if (model.count_spikes - spikes_before != planned) begin
+      fail($sformatf("bench: %0d pixels, setting %0d: planned %0d replacements, the model made %0d", pixels,
+                     setting, planned, model.count_spikes - spikes_before));
+    end
+  endtask
+
+  task automatic run_spike_start();
+    int outcome;
+    int planted;
+    int spikes_before;
+    int first_id;
+    int second_pixels[2];
+    int setting;
+    int base;
+    int total;
+    real opened_at;
+    int field_values [12] = '{2, 15, 0, 4, 8, 14, 0, 13, 11, 7, 1, 6};
+    logic [11:0] neighbours [10] = '{12'h048, 12'h044, 12'h05C, 12'h06C, 12'h00C, 12'h0CC, 12'h14C, 12'h24C,
+                                     12'h44C, 12'h84C};
+
+    // reset value, every field bit both ways, 0 stored as 1, upper bits ignored
+    reg_check(ADDR_SPIKE_MIN_PIXELS);
+    foreach (field_values[i]) begin
+      reg_write(ADDR_SPIKE_MIN_PIXELS, field_values[i] | (random.next() & 32'hFFFF_FFF0));
+      reg_check(ADDR_SPIKE_MIN_PIXELS);
+    end
+    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'hFFFF_FFF0);
+    reg_check(ADDR_SPIKE_MIN_PIXELS);
+
+    // strobes: only byte 0 holds the field
+    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'h0000_0006);
+    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'hFFFF_FF0B, 4'b1110);
+    reg_check(ADDR_SPIKE_MIN_PIXELS);
+    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'h0000_0000, 4'b1110);
+    reg_check(ADDR_SPIKE_MIN_PIXELS);
+    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'h0000_000C, 4'b0000);
+    reg_check(ADDR_SPIKE_MIN_PIXELS);
+    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'hFFFF_FF09, 4'b0001);
+    reg_check(ADDR_SPIKE_MIN_PIXELS);
+    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'hFFFF_FF00, 4'b0001);
+    reg_check(ADDR_SPIKE_MIN_PIXELS);
+
+    // neighbouring addresses and the other settings leave it alone
+    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'h0000_000A);
+    foreach (neighbours[i]) begin
+      reg_write(neighbours[i], random.next() | 32'h0000_0005);
+      reg_check(neighbours[i]);
+      reg_check(ADDR_SPIKE_MIN_PIXELS);
+    end
+    configure(5, 600, 32'h0000_1230, 1);
+    check_counters();
+
+    // a core reset: SLVERR while it lasts, then the reset value
+    assert_core_reset();
+    repeat (4) begin
+      @(negedge aclk);
+    end
+    judged_read(ADDR_SPIKE_MIN_PIXELS, 32'hx, 32'h0, "read during the core reset");
+    opened_at = $realtime;
+    u_axi.write(ADDR_SPIKE_MIN_PIXELS, 32'h0000_0003, 4'hF, outcome);
+    if (core_window(opened_at, $realtime) == 1 && outcome != SLVERR) begin
+      fail($sformatf("write to %03h during the core reset answered %0d, not SLVERR", ADDR_SPIKE_MIN_PIXELS,
+                     outcome));
+    end
+    #(reset_length);
+    release_core_reset();
+    @(negedge aclk);
+    idle_cycles(40);
+    reg_check(ADDR_SPIKE_MIN_PIXELS);
+    reg_check(ADDR_RESET_STATUS);
+    reg_write(ADDR_RESET_STATUS, 32'h2);
+
+    // a spike in each first pixel: replaced in the second pixel with 1, kept with 2
+    start_traffic(2, 512, 400, 0);
+    for (setting = 1; setting <= 2; setting++) begin
+      reg_write(ADDR_SPIKE_MIN_PIXELS, setting);
+      spikes_before = model.count_spikes;
+      first_pixel_spikes(2, planted);
+      wait_driver_idle();
+      finish_traffic();
+      if (setting == 1 && model.count_spikes - spikes_before < planted) begin
+        fail($sformatf("bench: %0d first-pixel spikes with setting 1, the model replaced only %0d samples", planted,
+                       model.count_spikes - spikes_before));
+      end
+      if (setting == 2 && model.count_spikes != spikes_before) begin
+        fail($sformatf("bench: the model replaced %0d samples of second pixels with setting 2",
+                       model.count_spikes - spikes_before));
+      end
+    end
+
+    // written under traffic, at random points of the slots
+    first_id = model.taken;
+    base = next_slot();
+    total = 8 * lanes;
+    first_pixel_spikes(4, planted);
+    setting = 1;
+    for (int n = 0; n < total - 1; n++) begin
+      if (random.chance(60)) begin
+        wait_slot(base + n, random.range(20, spacing - 60));
+        setting = 3 - setting;
+        reg_write(ADDR_SPIKE_MIN_PIXELS, setting);
+      end
+    end
+    wait_driver_idle();
+    finish_traffic();
+    second_pixels = '{0, 0};
+    foreach (started[i]) begin
+      if (started[i].id >= first_id && ((started[i].id - first_id) / lanes) % 2 == 1) begin
+        second_pixels[started[i].min_pixels - 1]++;
+      end
+    end
+    if (second_pixels[0] == 0 || second_pixels[1] == 0) begin
+      fail($sformatf("bench: second pixels under traffic took setting 1 %0d times and 2 %0d times",
+                     second_pixels[0], second_pixels[1]));
+    end
+
+    // exact counts on both sides of settings 1, 2, 8 and 15
+    stim.use_impulse(3, 0);
+    load_reference(3, 0);
+    reg_write(ADDR_REF_BANK, 3);
+    start_edges(2, 1, random.range(50, 3000));
+    start_edges(3, 2, random.range(50, 3000));
+    start_edges(9, 8, random.range(50, 3000));
+    start_edges(16, 15, random.range(50, 3000));
+  endtask
+
   // ============================================================================
   // Sequence
   // ============================================================================
@@ -1949,18 +2167,19 @@
     $display("NOTE test %s, seed %0d, clk %0.3f ns, aclk %0.3f ns", test_name, seed, clk_period, aclk_period);
 
     case (test_name)
-      "workload":  run_workload();
-      "stall":     run_stall();
-      "spread":    run_spread();
-      "truncate":  run_truncate();
-      "flush":     run_flush();
-      "direction": run_direction();
-      "pixels":    run_pixels();
-      "peaks":     run_peaks();
-      "backlog":   run_backlog();
-      "axi":       run_axi();
-      "resets":    run_resets();
-      default:     fail($sformatf("unknown test %s", test_name));
+      "workload":    run_workload();
+      "stall":       run_stall();
+      "spread":      run_spread();
+      "truncate":    run_truncate();
+      "flush":       run_flush();
+      "direction":   run_direction();
+      "pixels":      run_pixels();
+      "peaks":       run_peaks();
+      "backlog":     run_backlog();
+      "axi":         run_axi();
+      "resets":      run_resets();
+      "spike_start": run_spike_start();
+      default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
     check_reference_writes();
