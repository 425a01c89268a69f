// ============================================================================
// coadd_model.sv : bit-exact reference model of the coadder
// ============================================================================

package coadd_model_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int SAMPLES   = 1024;
  localparam int BEATS     = 256;
  localparam int REF_WORDS = 256;
  localparam int REF_LEN   = 128;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_RESET_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_CONTROL          = 12'h010;
  localparam logic [11:0] ADDR_COADD_PIXELS     = 12'h014;
  localparam logic [11:0] ADDR_ZPD_NOMINAL      = 12'h018;
  localparam logic [11:0] ADDR_SPIKE_THRESHOLD  = 12'h01C;
  localparam logic [11:0] ADDR_REF_BANK         = 12'h020;
  localparam logic [11:0] ADDR_STATUS           = 12'h024;
  localparam logic [11:0] ADDR_LANE_BUSY        = 12'h028;
  localparam logic [11:0] ADDR_INTERFEROGRAMS   = 12'h030;
  localparam logic [11:0] ADDR_TRUNCATED        = 12'h034;
  localparam logic [11:0] ADDR_OVERRUNS         = 12'h038;
  localparam logic [11:0] ADDR_STRAY_BEATS      = 12'h03C;
  localparam logic [11:0] ADDR_BINS             = 12'h040;
  localparam logic [11:0] ADDR_SPIKES           = 12'h044;
  localparam logic [11:0] ADDR_SPIKE_MIN_PIXELS = 12'h04C;
  localparam logic [11:0] ADDR_REFERENCE        = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h434F_4144;

  // ---------------------------------------------------------------- interpolation coefficients
  // Typed from the Specification, section Interpolation Coefficients.
  localparam int COEFF [16][8] = '{
    '{     0,     0,     0, 16384,     0,     0,     0,     0},
    '{   -77,   279,  -832, 16277,   973,  -319,    93,   -10},
    '{  -136,   511, -1515, 15942,  2076,  -670,   200,   -24},
    '{  -178,   691, -2045, 15393,  3288, -1040,   318,   -43},
    '{  -203,   820, -2424, 14642,  4588, -1414,   441,   -66},
    '{  -212,   897, -2657, 13709,  5951, -1776,   564,   -92},
    '{  -209,   926, -2756, 12625,  7346, -2108,   680,  -120},
    '{  -195,   912, -2734, 11415,  8744, -2392,   782,  -148},
    '{  -174,   862, -2606, 10109, 10111, -2606,   862,  -174},
    '{  -148,   782, -2392,  8744, 11415, -2734,   912,  -195},
    '{  -120,   680, -2108,  7346, 12625, -2756,   926,  -209},
    '{   -92,   564, -1776,  5951, 13709, -2657,   897,  -212},
    '{   -66,   441, -1414,  4588, 14642, -2424,   820,  -203},
    '{   -43,   318, -1040,  3288, 15393, -2045,   691,  -178},
    '{   -24,   200,  -670,  2076, 15942, -1515,   511,  -136},
    '{   -10,    93,  -319,   973, 16277,  -832,   279,   -77}
  };

  // ---------------------------------------------------------------- running-mean reciprocals
  localparam longint RECIPROCAL [16] = '{
    0, 65536, 32768, 21845, 16384, 13107, 10923, 9362,
    8192, 7282, 6554, 5958, 5461, 5041, 4681, 4369
  };

  // ---------------------------------------------------------------- fates
  typedef enum int {
    FATE_RECEIVING,
    FATE_ADDED,
    FATE_TRUNCATED,
    FATE_OVERRUN,
    FATE_UNSURE
  } fate_t;

  // ---------------------------------------------------------------- arithmetic
  function automatic int sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic longint magnitude(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  // Fraction of the peak in 1/16 sample, as the Interface Description, section 3.1
  function automatic int peak_fraction(input longint left, input longint centre, input longint right);
    longint a;
    longint b;
    longint ratio;
    int q;
    a = left - right;
    b = left - 2 * centre + right;
    if (b == 0 || a == 0) begin
      return 0;
    end
    ratio = (16 * magnitude(a)) / magnitude(b);
    q = int'((ratio + 1) / 2);
    return (a > 0) ? -q : q;
  endfunction

  // ============================================================================
  // One interferogram as the bench sent it
  // ============================================================================
  class igram;
    int          id;
    int          lane;
    logic [15:0] tag;
    bit          dir;
    int          zpd;
    int          threshold;
    int          detect_threshold;
    int          min_pixels;
    int          ref_bank;
    int          beats;
    fate_t       fate;
    shortint     x[SAMPLES];
    bit          registered;
    int          shift;
    int          y[SAMPLES];
    longint      t_start;
    longint      t_window_first;
    longint      t_window_last;
    longint      t_last_beat;
    longint      t_resolved;

    // a start that met a threshold write: 0 the value before, 1 the value after, -1 neither
    bit          raced;
    int          threshold_after;
    int          outcome;

    function new();
      beats = 0;
      fate = FATE_RECEIVING;
      registered = 0;
      shift = 0;
      raced = 0;
      outcome = -1;
      t_window_first = -1;
      t_window_last = -1;
      t_last_beat = -1;
      t_resolved = -1;
      foreach (x[i]) begin
        x[i] = 0;
      end
    endfunction

    function int window_first_beat();
      return (zpd - 72) / 4;
    endfunction

    function int window_last_beat();
      return (zpd - 72) / 4 + 35;
    endfunction
  endclass

  // ============================================================================
  // One bin of a lane
  // ============================================================================
  class coadd_bin;
    int     serial;
    int     lane;
    bit     dir;
    int     size;
    int     positions;
    bit     closed;
    longint t_closed;
    bit     lenient;
    igram   members[$];

    function new();
      positions = 0;
      closed = 0;
      t_closed = -1;
      lenient = 0;
    endfunction

    // every member has reached its outcome
    function bit resolved();
      foreach (members[i]) begin
        if (members[i].fate == FATE_RECEIVING) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit has_unsure();
      foreach (members[i]) begin
        if (members[i].fate == FATE_UNSURE) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int added();
      int count;
      count = 0;
      foreach (members[i]) begin
        if (members[i].fate == FATE_ADDED) begin
          count++;
        end
      end
      return count;
    endfunction

    function longint t_ready();
      longint latest;
      latest = t_closed;
      foreach (members[i]) begin
        if (members[i].t_resolved > latest) begin
          latest = members[i].t_resolved;
        end
      end
      return latest;
    endfunction
  endclass

  // ============================================================================
  // A drop seen by a lane, for the header's DROPPED bit
  // ============================================================================
  class drop_event;
    longint t_drop;
    bit     maybe_reported;
  endclass

  // ============================================================================
  // The coadder at the ports
  // ============================================================================
  class coadd_model;
    int lanes;

    // settings, as the core holds them
    bit enable;
    int pixels;
    int zpd;
    int threshold;
    int min_pixels;
    int ref_bank;

    // reference memory and which bytes are defined
    bit [63:0] ref_word[REF_WORDS];
    bit [7:0]  ref_known[REF_WORDS];

    // counters and sticky status
    int unsigned count_accepted;
    int unsigned count_truncated;
    int unsigned count_overruns;
    int unsigned count_stray;
    int unsigned count_bins;
    int unsigned count_spikes;
    bit [2:0]    status;

    // dispatch
    int   taken;
    int   starts_seen;
    igram receiving;
    bit   ignoring;

    // lanes
    coadd_bin open_bin[4];
    coadd_bin queue[4][$];
    drop_event drops[4][$];
    bit lenient_lane[4];
    int bin_serial;

    // overrun outcomes that the bench cannot foresee
    bit unsure_mode;

    // bins that must hold the plain sums, with nothing replaced
    bit plain_only;

    // what the checks found
    int errors;
    string last_error;

    // which peaks and phases the registered interferograms reached
    bit lag_seen[17];
    bit phase_seen[16];

    function new(int lane_count);
      lanes = lane_count;
      errors = 0;
      starts_seen = 0;
      unsure_mode = 0;
      plain_only = 0;
      foreach (lag_seen[i]) begin
        lag_seen[i] = 0;
      end
      foreach (phase_seen[i]) begin
        phase_seen[i] = 0;
      end
      foreach (ref_word[w]) begin
        ref_word[w] = '0;
        ref_known[w] = '0;
      end
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
      $display("ERROR model: %s", text);
    endfunction

    // ---------------------------------------------------------------- core reset
    // Every core register, bin and counter is cleared, and the reference memory is undefined.
    function void core_reset();
      enable = 0;
      pixels = 1;
      zpd = 512;
      threshold = 16'hFFFF;
      min_pixels = 1;
      ref_bank = 0;
      clear_counters();
      status = '0;
      taken = 0;
      receiving = null;
      ignoring = 0;
      bin_serial = 0;
      for (int lane = 0; lane < 4; lane++) begin
        open_bin[lane] = null;
        queue[lane].delete();
        drops[lane].delete();
        lenient_lane[lane] = 0;
      end
      foreach (ref_known[w]) begin
        ref_known[w] = '0;
      end
    endfunction

    function void clear_counters();
      count_accepted = 0;
      count_truncated = 0;
      count_overruns = 0;
      count_stray = 0;
      count_bins = 0;
      count_spikes = 0;
    endfunction

    // ---------------------------------------------------------------- register writes
    // Called when the write response arrives; the bench keeps starts away from that interval.
    function void reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, longint now);
      logic [31:0] merged;
      int word;
      int half;
      if (addr >= ADDR_REFERENCE) begin
        word = int'((addr - ADDR_REFERENCE) >> 3);
        half = int'(addr[2]);
        for (int b = 0; b < 4; b++) begin
          if (strobe[b]) begin
            ref_word[word][32 * half + 8 * b +: 8] = data[8 * b +: 8];
            ref_known[word][4 * half + b] = 1'b1;
          end
        end
        return;
      end
      case (addr)
        ADDR_CONTROL: begin
          if (strobe[0]) begin
            enable = data[0];
            if (data[1]) begin
              flush(now);
            end
            if (data[2]) begin
              clear_counters();
            end
          end
        end
        ADDR_COADD_PIXELS: begin
          if (strobe[0]) begin
            pixels = int'(data[4:0]);
            if (pixels == 0) begin
              pixels = 1;
            end
            if (pixels > 16) begin
              pixels = 16;
            end
          end
        end
        ADDR_ZPD_NOMINAL: begin
          merged = zpd;
          for (int b = 0; b < 2; b++) begin
            if (strobe[b]) begin
              merged[8 * b +: 8] = data[8 * b +: 8];
            end
          end
          zpd = int'(merged[9:0]) & ~3;
          if (zpd < 72) begin
            zpd = 72;
          end
          if (zpd > 952) begin
            zpd = 952;
          end
        end
        ADDR_SPIKE_THRESHOLD: begin
          merged = threshold;
          for (int b = 0; b < 2; b++) begin
            if (strobe[b]) begin
              merged[8 * b +: 8] = data[8 * b +: 8];
            end
          end
          threshold = int'(merged[15:0]);
        end
        ADDR_SPIKE_MIN_PIXELS: begin
          if (strobe[0]) begin
            min_pixels = int'(data[3:0]);
            if (min_pixels == 0) begin
              min_pixels = 1;
            end
          end
        end
        ADDR_REF_BANK: begin
          if (strobe[0]) begin
            ref_bank = int'(data[1:0]);
          end
        end
        ADDR_STATUS: begin
          if (strobe[0]) begin
            status = status & ~data[2:0];
          end
        end
        default: begin
        end
      endcase
    endfunction

    // ---------------------------------------------------------------- register reads
    // Expected value and the bits that must match. ID and RESET_STATUS are the bench's.
    function void reg_read(logic [11:0] addr, output logic [31:0] value, output logic [31:0] care);
      int word;
      int half;
      value = '0;
      care = '1;
      if (addr >= ADDR_REFERENCE) begin
        word = int'((addr - ADDR_REFERENCE) >> 3);
        half = int'(addr[2]);
        value = ref_word[word][32 * half +: 32];
        for (int b = 0; b < 4; b++) begin
          care[8 * b +: 8] = {8{ref_known[word][4 * half + b]}};
        end
        return;
      end
      case (addr)
        ADDR_CONTROL:          value = {31'b0, enable};
        ADDR_COADD_PIXELS:     value = pixels;
        ADDR_ZPD_NOMINAL:      value = zpd;
        ADDR_SPIKE_THRESHOLD:  value = threshold;
        ADDR_REF_BANK:         value = ref_bank;
        ADDR_STATUS:           value = {29'b0, status};
        ADDR_LANE_BUSY:        care = '0;
        ADDR_INTERFEROGRAMS:   value = count_accepted;
        ADDR_TRUNCATED:        value = count_truncated;
        ADDR_OVERRUNS:         value = count_overruns;
        ADDR_STRAY_BEATS:      value = count_stray;
        ADDR_BINS:             value = count_bins;
        ADDR_SPIKES:           value = count_spikes;
        ADDR_SPIKE_MIN_PIXELS: value = min_pixels;
        default:               value = '0;
      endcase
    endfunction

    // ---------------------------------------------------------------- flush
    // Each lane's open bin closes after the interferograms that started before the write.
    function void flush(longint now);
      for (int lane = 0; lane < lanes; lane++) begin
        if (open_bin[lane] != null) begin
          open_bin[lane].closed = 1;
          open_bin[lane].t_closed = now;
          open_bin[lane] = null;
        end
      end
    endfunction

    // ---------------------------------------------------------------- drops
    function void record_drop(igram item, fate_t fate, longint now);
      drop_event event_item;
      item.fate = fate;
      item.t_resolved = now;
      if (fate == FATE_TRUNCATED) begin
        count_truncated++;
        status[0] = 1'b1;
      end
      if (fate == FATE_OVERRUN) begin
        count_overruns++;
        status[2] = 1'b1;
      end
      event_item = new();
      event_item.t_drop = now;
      event_item.maybe_reported = 0;
      drops[item.lane].push_back(event_item);
    endfunction

    // ---------------------------------------------------------------- input beats
    function bit in_reception();
      if (receiving == null) begin
        return 0;
      end
      return receiving.beats < BEATS;
    endfunction

    // A beat at the pins, in cycle now. Returns the interferogram that a start opened.
    function igram beat(bit start, logic [15:0] tag, bit dir, logic [63:0] data, longint now);
      igram item;
      coadd_bin bin;
      int lane;
      item = null;
      if (start) begin
        if (!enable) begin
          ignoring = 1;
          return null;
        end
        ignoring = 0;
        starts_seen++;

        // cut short by this start
        if (in_reception()) begin
          record_drop(receiving, FATE_TRUNCATED, now);
        end
        receiving = null;

        item = new();
        item.id = taken;
        item.lane = taken % lanes;
        item.tag = tag;
        item.dir = dir;
        item.zpd = zpd;
        item.threshold = threshold;
        item.detect_threshold = threshold;
        item.min_pixels = min_pixels;
        item.ref_bank = ref_bank;
        item.t_start = now;
        taken++;
        lane = item.lane;

        // bin position
        if (open_bin[lane] != null) begin
          if (open_bin[lane].dir != dir) begin
            open_bin[lane].closed = 1;
            open_bin[lane].t_closed = now;
            open_bin[lane] = null;
          end
        end
        if (open_bin[lane] == null) begin
          bin = new();
          bin.serial = bin_serial++;
          bin.lane = lane;
          bin.dir = dir;
          bin.size = pixels;
          bin.lenient = unsure_mode || lenient_lane[lane];
          lenient_lane[lane] = unsure_mode;
          open_bin[lane] = bin;
          queue[lane].push_back(bin);
        end
        bin = open_bin[lane];
        bin.members.push_back(item);
        bin.positions++;
        if (unsure_mode && bin.size != 1) begin
          fail("bench: overrun outcomes are followed only in bins of one position");
        end
        if (bin.positions >= bin.size) begin
          bin.closed = 1;
          bin.t_closed = now;
          open_bin[lane] = null;
        end
        receiving = item;
      end
      else if (ignoring) begin
        return null;
      end
      else if (!in_reception()) begin
        if (enable) begin
          count_stray++;
          status[1] = 1'b1;
        end
        return null;
      end

      // a beat of the interferogram in reception
      for (int k = 0; k < 4; k++) begin
        receiving.x[4 * receiving.beats + k] = shortint'(data[16 * k +: 16]);
      end
      if (receiving.beats == receiving.window_first_beat()) begin
        receiving.t_window_first = now;
      end
      if (receiving.beats == receiving.window_last_beat()) begin
        receiving.t_window_last = now;
      end
      receiving.beats++;
      if (receiving.beats == BEATS) begin
        receiving.t_last_beat = now;
        receiving.t_resolved = now;
        receiving.fate = unsure_mode ? FATE_UNSURE : FATE_ADDED;
        if (receiving.fate == FATE_ADDED) begin
          count_accepted++;
        end
      end
      return start ? receiving : null;
    endfunction

    // ---------------------------------------------------------------- registration
    function bit reference_sample(int bank, bit dir, int index, output int value);
      int word;
      int offset;
      word = bank * 64 + int'(dir) * 32 + index / 4;
      offset = 16 * (index % 4);
      value = int'($signed(ref_word[word][offset +: 16]));
      return ref_known[word][offset / 8] && ref_known[word][offset / 8 + 1];
    endfunction

    function void register(igram item);
      longint correlation[17];
      int ref_samples[REF_LEN];
      int peak;
      int fraction;
      int phase;
      int whole;
      longint sum;
      int index;
      bit known;
      if (item.registered) begin
        return;
      end
      known = 1;
      for (int i = 0; i < REF_LEN; i++) begin
        known &= reference_sample(item.ref_bank, item.dir, i, ref_samples[i]);
      end
      if (!known) begin
        fail($sformatf("bench: interferogram %0d used reference bank %0d direction %0d, which is undefined",
                       item.id, item.ref_bank, item.dir));
      end

      // correlation over the window w(n) = x(Z-72+n)
      for (int lag = -8; lag <= 8; lag++) begin
        sum = 0;
        for (int i = 0; i < REF_LEN; i++) begin
          sum += longint'(item.x[item.zpd - 72 + 8 + lag + i]) * longint'(ref_samples[i]);
        end
        correlation[lag + 8] = sum;
      end

      // peak, lowest lag on a tie
      peak = -8;
      for (int lag = -7; lag <= 8; lag++) begin
        if (correlation[lag + 8] > correlation[peak + 8]) begin
          peak = lag;
        end
      end
      if (peak == -8 || peak == 8) begin
        fraction = 0;
      end
      else begin
        fraction = peak_fraction(correlation[peak + 7], correlation[peak + 8], correlation[peak + 9]);
      end
      item.shift = 16 * peak + fraction;
      lag_seen[peak + 8] = 1;

      // interpolation
      whole = item.shift >>> 4;
      phase = item.shift & 15;
      phase_seen[phase] = 1;
      for (int i = 0; i < SAMPLES; i++) begin
        sum = 0;
        for (int t = 0; t < 8; t++) begin
          index = i + whole - 3 + t;
          if (index >= 0 && index < SAMPLES) begin
            sum += longint'(COEFF[phase][t]) * longint'(item.x[index]);
          end
        end
        item.y[i] = sat16((sum + 8192) >>> 14);
      end
      item.registered = 1;
    endfunction

    // ---------------------------------------------------------------- bin contents
    function void bin_result(coadd_bin bin, output int sums[SAMPLES], output logic [127:0] header,
                             output int spikes);
      int added;
      int mean;
      int sample;
      igram first;
      igram last;
      spikes = 0;
      added = 0;
      first = null;
      last = null;
      foreach (sums[i]) begin
        sums[i] = 0;
      end
      foreach (bin.members[m]) begin
        if (bin.members[m].fate != FATE_ADDED) begin
          continue;
        end
        register(bin.members[m]);
        for (int i = 0; i < SAMPLES; i++) begin
          sample = bin.members[m].y[i];
          // a threshold of 0 turns the test off
          if (added >= bin.members[m].min_pixels && added <= 15 && bin.members[m].detect_threshold != 0) begin
            mean = sat16((longint'(sums[i]) * RECIPROCAL[added] + 32768) >>> 16);
            if (magnitude(longint'(sample) - longint'(mean)) > longint'(bin.members[m].threshold)) begin
              sample = mean;
              spikes++;
            end
          end
          if (added == 0) begin
            sums[i] = sample;
          end
          else begin
            sums[i] = sums[i] + sample;
          end
        end
        if (first == null) begin
          first = bin.members[m];
        end
        last = bin.members[m];
        added++;
      end
      header = '0;
      if (first != null) begin
        header[15:0] = first.tag;
        header[31:16] = 16'(first.shift);
        header[47:32] = 16'(last.shift);
        header[63:48] = (spikes > 65535) ? 16'hFFFF : 16'(spikes);
        header[68:64] = 5'(added);
        header[69] = bin.dir;
      end
    endfunction

    // ---------------------------------------------------------------- plain sums
    function void plain_sums(coadd_bin bin, output int sums[SAMPLES]);
      foreach (sums[i]) begin
        sums[i] = 0;
      end
      foreach (bin.members[m]) begin
        if (bin.members[m].fate != FATE_ADDED) begin
          continue;
        end
        register(bin.members[m]);
        for (int i = 0; i < SAMPLES; i++) begin
          sums[i] = sums[i] + bin.members[m].y[i];
        end
      end
    endfunction

    // ---------------------------------------------------------------- starts that met a threshold write
    function bit packet_matches(coadd_bin bin, logic [127:0] header, int sums[SAMPLES]);
      int expected_sums[SAMPLES];
      logic [127:0] expected_header;
      int spikes;
      bin_result(bin, expected_sums, expected_header, spikes);
      if (header[69:0] !== expected_header[69:0]) begin
        return 0;
      end
      foreach (sums[i]) begin
        if (sums[i] != expected_sums[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void take_threshold(igram item, int threshold_value, int detect_value);
      item.threshold = threshold_value;
      item.detect_threshold = detect_value;
    endfunction

    // Each raced member took either the value before the write or the one after it, in its
    // threshold and its test decision alike. The choice that the packet shows is kept. A
    // packet that matches no such choice is failed, naming a mix of the two when one fits,
    // and is then judged against the values before.
    function void resolve_raced(int lane, coadd_bin bin, logic [127:0] header, int sums[SAMPLES]);
      igram raced[$];
      int earlier[$];
      int found;
      foreach (bin.members[m]) begin
        if (bin.members[m].raced && bin.members[m].fate == FATE_ADDED) begin
          raced.push_back(bin.members[m]);
          earlier.push_back(bin.members[m].threshold);
        end
      end
      if (raced.size() == 0) begin
        return;
      end
      found = -1;
      for (int choice = 0; choice < (1 << raced.size()) && found < 0; choice++) begin
        foreach (raced[r]) begin
          if ((choice >> r) & 1) begin
            take_threshold(raced[r], raced[r].threshold_after, raced[r].threshold_after);
          end
          else begin
            take_threshold(raced[r], earlier[r], earlier[r]);
          end
        end
        if (packet_matches(bin, header, sums)) begin
          found = choice;
        end
      end
      if (found >= 0) begin
        foreach (raced[r]) begin
          raced[r].outcome = (found >> r) & 1;
        end
        return;
      end
      if (raced.size() == 1) begin
        take_threshold(raced[0], raced[0].threshold_after, earlier[0]);
        if (packet_matches(bin, header, sums)) begin
          fail($sformatf("lane %0d bin serial %0d: interferogram %0d took threshold %0d from after the write with the test decision of %0d from before it",
                         lane, bin.serial, raced[0].id, raced[0].threshold_after, earlier[0]));
        end
        take_threshold(raced[0], earlier[0], raced[0].threshold_after);
        if (packet_matches(bin, header, sums)) begin
          fail($sformatf("lane %0d bin serial %0d: interferogram %0d took threshold %0d from before the write with the test decision of %0d from after it",
                         lane, bin.serial, raced[0].id, earlier[0], raced[0].threshold_after));
        end
      end
      foreach (raced[r]) begin
        take_threshold(raced[r], earlier[r], earlier[r]);
        fail($sformatf("lane %0d bin serial %0d: interferogram %0d took neither threshold %0d from before the write nor %0d from after it",
                       lane, bin.serial, raced[r].id, earlier[r], raced[r].threshold_after));
      end
    endfunction

    // ---------------------------------------------------------------- packet check
    // A complete packet of a lane; returns the bin that it matched, or null.
    function coadd_bin check_packet(int lane, logic [127:0] header, int sums[SAMPLES], longint t_header);
      coadd_bin bin;
      int expected_sums[SAMPLES];
      logic [127:0] expected_header;
      int spikes;
      int shown;
      string where;

      // bins with nothing added are never sent
      forever begin
        if (queue[lane].size() == 0) begin
          fail($sformatf("lane %0d sent a packet (tag %04h) with no summed bin left to send", lane, header[15:0]));
          return null;
        end
        bin = queue[lane][0];
        if (!bin.closed || !bin.resolved()) begin
          fail($sformatf("lane %0d sent a packet (tag %04h) while its next bin (serial %0d) is still open",
                         lane, header[15:0], bin.serial));
          return null;
        end
        if (bin.has_unsure()) begin
          foreach (bin.members[m]) begin
            if (bin.members[m].fate == FATE_UNSURE) begin
              if (bin.members[m].tag == header[15:0] && bin.members[m].dir == header[69]) begin
                bin.members[m].fate = FATE_ADDED;
                count_accepted++;
              end
              else begin
                record_drop(bin.members[m], FATE_OVERRUN, bin.members[m].t_resolved);
                drops[lane][$].maybe_reported = 1;
              end
            end
          end
        end
        if (bin.added() > 0) begin
          break;
        end
        void'(queue[lane].pop_front());
      end
      void'(queue[lane].pop_front());

      resolve_raced(lane, bin, header, sums);
      bin_result(bin, expected_sums, expected_header, spikes);
      count_bins++;
      count_spikes += spikes;
      expected_header[70] = header[70];
      check_dropped(lane, bin, header[70], t_header);

      where = $sformatf("lane %0d bin serial %0d (tag %04h)", lane, bin.serial, expected_header[15:0]);
      if (header !== expected_header) begin
        fail($sformatf("%s header: expected tag %04h first %0d last %0d spikes %0d pixels %0d dir %0d; got tag %04h first %0d last %0d spikes %0d pixels %0d dir %0d, raw %032h",
                       where, expected_header[15:0], $signed(expected_header[31:16]), $signed(expected_header[47:32]),
                       expected_header[63:48], expected_header[68:64], expected_header[69],
                       header[15:0], $signed(header[31:16]), $signed(header[47:32]), header[63:48], header[68:64],
                       header[69], header));
      end
      shown = 0;
      for (int i = 0; i < SAMPLES; i++) begin
        if (sums[i] != expected_sums[i]) begin
          if (shown < 4) begin
            fail($sformatf("%s sum of sample %0d (beat %0d): expected %0d, got %0d", where, i, i / 4,
                           expected_sums[i], sums[i]));
          end
          shown++;
        end
      end
      if (shown > 4) begin
        fail($sformatf("%s: %0d sums differ in all", where, shown));
      end

      // nothing replaced: the spike count is 0 and the sums are those of the pixels as they came
      if (plain_only) begin
        plain_sums(bin, expected_sums);
        if (header[63:48] != 0) begin
          fail($sformatf("%s: spike count %0d where no sample may be replaced", where, header[63:48]));
        end
        shown = 0;
        for (int i = 0; i < SAMPLES; i++) begin
          if (sums[i] != expected_sums[i]) begin
            shown++;
          end
        end
        if (shown > 0) begin
          fail($sformatf("%s: %0d sums differ from the plain sums of the pixels", where, shown));
        end
      end
      return bin;
    endfunction

    // Drops at or before the bin was ready are before its header for certain; later ones may go either way.
    function void check_dropped(int lane, coadd_bin bin, bit got, longint t_header);
      bit definite;
      bit possible;
      longint ready;
      drop_event kept[$];
      ready = bin.t_ready();
      definite = 0;
      possible = bin.lenient;
      foreach (drops[lane][i]) begin
        if (drops[lane][i].maybe_reported) begin
          possible = 1;
        end
        else if (drops[lane][i].t_drop <= ready) begin
          definite = 1;
        end
        else if (drops[lane][i].t_drop <= t_header) begin
          possible = 1;
          drops[lane][i].maybe_reported = 1;
          kept.push_back(drops[lane][i]);
        end
        else begin
          kept.push_back(drops[lane][i]);
        end
      end
      // reported or possibly reported once: a later header no longer needs them
      drops[lane].delete();
      foreach (kept[i]) begin
        if (kept[i].t_drop > t_header || got == 0) begin
          drops[lane].push_back(kept[i]);
        end
      end
      if (definite && !got) begin
        fail($sformatf("lane %0d bin serial %0d: header DROPPED is 0 after a drop in the lane", lane, bin.serial));
      end
      if (got && !definite && !possible) begin
        fail($sformatf("lane %0d bin serial %0d: header DROPPED is 1 with no drop in the lane", lane, bin.serial));
      end
    endfunction

    // ---------------------------------------------------------------- end of traffic
    // True when every bin with an added pixel has been sent; bins left hold no added pixel.
    function bit all_sent();
      for (int lane = 0; lane < lanes; lane++) begin
        foreach (queue[lane][b]) begin
          if (!queue[lane][b].closed || !queue[lane][b].resolved() || queue[lane][b].added() > 0) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // Interferograms whose overrun was not foreseen, and that never came out, were dropped.
    function void settle_unsure();
      for (int lane = 0; lane < lanes; lane++) begin
        foreach (queue[lane][b]) begin
          foreach (queue[lane][b].members[m]) begin
            if (queue[lane][b].members[m].fate == FATE_UNSURE) begin
              record_drop(queue[lane][b].members[m], FATE_OVERRUN, queue[lane][b].members[m].t_resolved);
              drops[lane][$].maybe_reported = 1;
            end
          end
        end
      end
    endfunction

    function int pending_bins();
      int count;
      count = 0;
      for (int lane = 0; lane < lanes; lane++) begin
        foreach (queue[lane][b]) begin
          if (queue[lane][b].added() > 0 || queue[lane][b].has_unsure() || !queue[lane][b].closed) begin
            count++;
          end
        end
      end
      return count;
    endfunction
  endclass

endpackage
