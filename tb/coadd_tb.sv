// ============================================================================
// coadd_tb.sv : self-checking top-level testbench of coadd
// ============================================================================

`timescale 1ns/1ps

module coadd_tb;

  import coadd_model_pkg::*;
  import coadd_stimulus_pkg::*;

  // ---------------------------------------------------------------- clocks and resets
  real clk_period = 7.692;
  real aclk_period = 15.39;
  real reset_length;

  longint cycle = 0;
  longint acycle = 0;

  `include "tb/coadd_ports.svh"

  // idle pins until the resets are applied
  initial begin
    clk = 0;
    aclk = 0;
    rst_n = 1;
    aresetn = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    in_valid = 0;
    in_start = 0;
    in_dir = 0;
    in_tag = '0;
    in_data = '0;
    out_ready = 0;
  end

  axi_master u_axi (
    .aclk    (aclk),
    .aresetn (aresetn),
    .awaddr  (axi_awaddr),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .araddr  (axi_araddr),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // ---------------------------------------------------------------- bench state
  string      test_name = "workload";
  int         seed = 1;
  int         count = 0;
  longint     watchdog_cycles = 0;
  prng        random;
  stimulus    stim;
  coadd_model model;
  int         lanes = 3;
  int         spacing = 427;
  int         errors = 0;

  localparam int CUT       = -1;
  localparam int NO_ANSWER = -2;
  bit         judging = 0;
  bit         measuring = 1;

  localparam int OKAY   = 0;
  localparam int SLVERR = 2;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------- clock generation
  initial begin
    real phase;
    int phase_seed;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    if ($value$plusargs("aclk_ns=%f", aclk_period)) begin
    end
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    phase = real'((phase_seed * 7919) % 1000) / 1000.0 * aclk_period;
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(phase);
        forever begin
          #(aclk_period / 2.0);
          aclk = ~aclk;
        end
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge aclk) begin
    acycle <= acycle + 1;
  end

  // ============================================================================
  // Input driver
  // ============================================================================
  slot    driver_queue[$];
  int     slots_started = 0;
  int     slot_now = -1;
  int     slot_offset = 0;
  bit     driver_busy = 0;
  int     pin_starts = 0;
  igram   started[$];

  task automatic drive_idle();
    in_valid = 0;
    in_start = 0;
    in_dir = random.chance(50);
    in_tag = 16'(random.next());
    in_data = {random.next(), random.next()};
  endtask

  initial begin : driver
    slot  item;
    igram opened;
    int   next;
    wait (random != null);
    forever begin
      if (driver_queue.size() == 0) begin
        driver_busy = 0;
        @(negedge clk);
        drive_idle();
      end
      else begin
        driver_busy = 1;
        item = driver_queue.pop_front();
        item.index = slots_started;
        slots_started++;
        next = 0;
        for (int c = 0; c < item.length; c++) begin
          @(negedge clk);
          slot_now = item.index;
          slot_offset = c;
          if (next < item.offset.size() && item.offset[next] == c) begin
            in_valid = 1;
            in_start = item.has_start && next == 0;
            in_data = item.data[next];
            if (in_start) begin
              in_tag = item.tag;
              in_dir = item.dir;
              pin_starts++;
            end
            else begin
              in_tag = 16'(random.next());
              in_dir = random.chance(50);
            end
            opened = model.beat(in_start, in_tag, in_dir, in_data, cycle + 1);
            if (opened != null) begin
              started.push_back(opened);
            end
            next++;
          end
          else begin
            drive_idle();
          end
        end
      end
    end
  end

  task automatic push(slot item);
    driver_queue.push_back(item);
  endtask

  // index that the next pushed slot will get
  function automatic int next_slot();
    return slots_started + driver_queue.size();
  endfunction

  task automatic wait_driver_idle();
    while (driver_queue.size() != 0 || driver_busy) begin
      @(negedge clk);
    end
  endtask

  // Waits until the driver is at or past the given cycle of the given slot.
  task automatic wait_slot(int index, int offset);
    while (slot_now < index || (slot_now == index && slot_offset < offset)) begin
      @(negedge clk);
    end
  endtask

  task automatic idle_cycles(int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  // ============================================================================
  // Output monitor and out_ready patterns
  // ============================================================================
  localparam int READY_ALWAYS   = 0;
  localparam int READY_PERIODIC = 1;
  localparam int READY_SINGLE   = 2;
  localparam int READY_RANDOM   = 3;
  localparam int READY_TAIL     = 4;

  int     ready_mode = READY_ALWAYS;
  int     ready_low = 0;
  int     ready_period = 1281;
  int     ready_phase = 0;
  longint stall_start = 0;
  int     stall_length = 0;
  bit     low_history[1281];
  int     low_in_window = 0;
  int     burst_left = 0;
  int     contract_low = 236;
  int     contract_window = 1281;

  // a stall from a given sum beat of one lane's packet, once a packet
  int     tail_lane = 2;
  int     tail_beat = 250;
  int     tail_length = 400;
  int     tail_packets = 0;
  int     tail_fired = -1;
  longint tail_until = 0;

  function automatic bit ready_value(longint at);
    bit low;
    int slot_index;
    case (ready_mode)
      READY_PERIODIC: low = ((at + ready_phase) % ready_period) < ready_low;
      READY_SINGLE:   low = at >= stall_start && at < stall_start + stall_length;
      READY_RANDOM: begin
        if (burst_left == 0 && random.chance(2)) begin
          burst_left = random.range(1, 80);
        end
        low = burst_left > 0 && low_in_window < contract_low;
        if (burst_left > 0) begin
          burst_left--;
        end
      end
      READY_TAIL: begin
        if (packet_open[tail_lane] && packet_beats[tail_lane] >= tail_beat && tail_fired != tail_packets) begin
          tail_fired = tail_packets;
          tail_until = at + tail_length;
        end
        low = at < tail_until;
      end
      default:        low = 0;
    endcase
    // low cycles over the last contract window, with this one
    slot_index = int'(at % contract_window);
    low_in_window -= low_history[slot_index];
    low_history[slot_index] = low;
    low_in_window += low;
    return !low;
  endfunction

  // packets in progress, by lane
  bit           packet_open[4];
  logic [127:0] packet_header[4];
  int           packet_sums[4][SAMPLES];
  int           packet_beats[4];
  longint       packet_t_header[4];
  longint       header_seen[4];
  int           packets_done = 0;
  int           reset_epoch = 0;

  // figures
  longint lane0_headers[$];
  longint header_times[$];
  int     header_pixels[$];
  longint registration_max = -1;
  longint buffer_hold_max = -1;
  longint window_hold_max = -1;

  function automatic void discard_packets();
    for (int lane = 0; lane < 4; lane++) begin
      packet_open[lane] = 0;
      header_seen[lane] = -1;
    end
  endfunction

  // The bin drained by the pass of the next bin's first pixel gives that pixel's timing.
  function automatic bit measure(int lane, coadd_bin bin, longint t_header, longint t_last);
    igram first;
    first = null;
    if (model.queue[lane].size() > 0) begin
      foreach (model.queue[lane][0].members[m]) begin
        if (first == null && model.queue[lane][0].members[m].fate == FATE_ADDED) begin
          first = model.queue[lane][0].members[m];
        end
      end
    end
    if (first == null) begin
      return 0;
    end
    if (first.t_last_beat < 0 || first.t_last_beat > t_header) begin
      return 0;
    end
    if (t_header - first.t_window_last > registration_max) begin
      registration_max = t_header - first.t_window_last;
    end
    if (t_header - first.t_window_first > window_hold_max) begin
      window_hold_max = t_header - first.t_window_first;
    end
    if (t_last - first.t_start > buffer_hold_max) begin
      buffer_hold_max = t_last - first.t_start;
    end
    return 1;
  endfunction

  task automatic take_beat(int lane, bit header, bit last, logic [127:0] data, longint at);
    coadd_bin bin;
    bit steady;
    if (header) begin
      if (packet_open[lane]) begin
        fail($sformatf("lane %0d: header beat inside a packet after %0d sum beats", lane, packet_beats[lane]));
      end
      if (last) begin
        fail($sformatf("lane %0d: header beat with out_last", lane));
      end
      if (data[127:71] != '0) begin
        fail($sformatf("lane %0d: header bits 127:71 are not zero: %032h", lane, data));
      end
      packet_open[lane] = 1;
      packet_header[lane] = data;
      packet_beats[lane] = 0;
      packet_t_header[lane] = (header_seen[lane] >= 0) ? header_seen[lane] : at;
      header_seen[lane] = -1;
      return;
    end
    if (!packet_open[lane]) begin
      fail($sformatf("lane %0d: sum beat with no header before it", lane));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      packet_sums[lane][4 * packet_beats[lane] + k] = int'(data[32 * k +: 32]);
    end
    packet_beats[lane]++;
    if (packet_beats[lane] == BEATS && !last) begin
      fail($sformatf("lane %0d: sum beat 255 without out_last", lane));
      packet_open[lane] = 0;
    end
    else if (last) begin
      packet_open[lane] = 0;
      if (packet_beats[lane] != BEATS) begin
        fail($sformatf("lane %0d: out_last on sum beat %0d", lane, packet_beats[lane] - 1));
        return;
      end
      bin = model.check_packet(lane, packet_header[lane], packet_sums[lane], packet_t_header[lane]);
      packets_done++;
      if (lane == tail_lane) begin
        tail_packets++;
      end
      if (bin != null) begin
        // only packets sent by the pass of the next bin's first pixel count for the interval
        if (measuring) begin
          steady = measure(lane, bin, packet_t_header[lane], at);
          header_times.push_back(packet_t_header[lane]);
          header_pixels.push_back(int'(packet_header[lane][68:64]));
          if (lane == 0 && steady) begin
            lane0_headers.push_back(packet_t_header[lane]);
          end
        end
      end
    end
  endtask

  initial begin
    foreach (low_history[i]) begin
      low_history[i] = 0;
    end
  end

  // Round-robin merge (Microarchitecture, section 4.3). After a stall long
  // enough to fill every lane's four-beat buffer, with every lane inside a
  // packet, the beats granted after the release take the lanes in turn. The
  // first two beats were granted before the stall and are not judged.
  localparam int RR_STALL  = 64;
  localparam int RR_BEATS  = 8;
  localparam int RR_MARGIN = 16;

  int low_run = 0;
  int rr_beat = -1;
  int rr_lane = 0;
  int rr_checks = 0;

  function automatic void rr_follow(int lane);
    rr_beat++;
    if (rr_beat == 1) begin
      for (int k = 0; k < lanes; k++) begin
        if (!packet_open[k] || packet_beats[k] > BEATS - RR_MARGIN) begin
          rr_beat = -1;
        end
      end
    end
    else if (rr_beat > 2) begin
      rr_checks++;
      if (lane != (rr_lane + 1) % lanes) begin
        fail($sformatf("merge: beat %0d after a stall from lane %0d follows lane %0d, not round-robin",
                       rr_beat, lane, rr_lane));
      end
    end
    rr_lane = lane;
    if (rr_beat >= RR_BEATS) begin
      rr_beat = -1;
    end
  endfunction

  initial begin : monitor
    bit           pending;
    int           lane;
    bit           header;
    bit           last;
    logic [127:0] data;
    longint       at;
    int           epoch;
    discard_packets();
    wait (random != null);
    forever begin
      @(negedge clk);
      out_ready = ready_value(cycle + 1);
      if (!out_ready || !rst_n) begin
        low_run++;
        rr_beat = -1;
      end
      else begin
        if (low_run >= RR_STALL) begin
          rr_beat = 0;
        end
        low_run = 0;
      end
      #0.2;
      pending = 0;
      if (judging) begin
        if (!rst_n) begin
          if (out_valid !== 1'b0) begin
            fail("out_valid is not low during the core reset");
          end
        end
        else if (out_valid === 1'b1) begin
          if (out_header === 1'b1 && header_seen[out_lane] < 0 && !packet_open[out_lane]) begin
            header_seen[out_lane] = cycle + 1;
          end
          if (out_ready) begin
            pending = 1;
            lane = int'(out_lane);
            header = out_header;
            last = out_last;
            data = out_data;
            at = cycle + 1;
            epoch = reset_epoch;
            if ($isunknown({out_lane, out_header, out_last, out_data})) begin
              fail("output beat has unknown bits");
            end
          end
        end
        else if (out_valid !== 1'b0) begin
          fail("out_valid is unknown after reset");
        end
      end
      @(posedge clk);
      if (pending && rst_n && epoch == reset_epoch) begin
        if (rr_beat >= 0) begin
          rr_follow(lane);
        end
        take_beat(lane, header, last, data, at);
      end
    end
  end

  // ============================================================================
  // AXI slave handshake (Interface, section 6.1)
  // ============================================================================
  // Sampled after the master has set its outputs, so every value is the one
  // the next aclk edge sees. A write is taken with its address and data
  // together, and only when both are offered; the slave takes no access
  // while it holds one whose response has not yet been taken.
  int axi_takes = 0;

  // core cycle of the last write taken
  longint write_taken_cycle = -1;

  initial begin : axi_watch
    bit holding;
    holding = 0;
    forever begin
      @(negedge aclk);
      #0.3;
      if (aresetn !== 1'b1) begin
        holding = 0;
      end
      else begin
        if (axi_awready !== axi_wready) begin
          fail($sformatf("axi: awready %b and wready %b differ; a write takes address and data together",
                         axi_awready, axi_wready));
        end
        if (axi_awready === 1'b1 && !(axi_awvalid === 1'b1 && axi_wvalid === 1'b1)) begin
          fail("axi: write taken without both awvalid and wvalid");
        end
        if (axi_arready === 1'b1 && axi_arvalid !== 1'b1) begin
          fail("axi: arready without arvalid");
        end
        if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1) begin
          axi_takes++;
          if (axi_awready === 1'b1) begin
            write_taken_cycle = cycle;
          end
          if (holding) begin
            fail("axi: an access taken while the slave holds another");
          end
          holding = 1;
        end
        if ((axi_bvalid === 1'b1 && axi_bready === 1'b1) || (axi_rvalid === 1'b1 && axi_rready === 1'b1)) begin
          holding = 0;
        end
      end
    end
  end

  // ============================================================================
  // Register access
  // ============================================================================

  // ---------------------------------------------------------------- reference memory writes
  // With +memory_watch the checks of tests/memory_binds.sv sit on every
  // macro. They count the reference memory's writes, which must match the
  // register writes to REFERENCE one for one.
  bit memory_watch = 0;
  int reference_writes_expected = 0;
  int reference_writes_base = 0;

  function automatic void reference_writes_sync();
    reference_writes_base = memory_watch_pkg::reference_writes;
    reference_writes_expected = 0;
  endfunction

  function automatic void check_reference_writes();
    int made;
    if (!memory_watch) begin
      return;
    end
    made = memory_watch_pkg::reference_writes - reference_writes_base;
    if (made != reference_writes_expected) begin
      fail($sformatf("reference memory written %0d times for %0d register writes", made,
                     reference_writes_expected));
    end
    reference_writes_sync();
  endfunction

  // ---------------------------------------------------------------- accesses
  function automatic bit config_register(logic [11:0] addr);
    return addr == ADDR_CONTROL || addr == ADDR_COADD_PIXELS || addr == ADDR_ZPD_NOMINAL ||
           addr == ADDR_SPIKE_THRESHOLD || addr == ADDR_SPIKE_MIN_PIXELS || addr == ADDR_REF_BANK;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] value, logic [3:0] strobe = 4'hF);
    int outcome;
    int starts_before;
    starts_before = pin_starts;
    u_axi.write(addr, value, strobe, outcome);
    if (outcome != OKAY) begin
      fail($sformatf("write of %08h to %03h answered %0d, not OKAY", value, addr, outcome));
    end
    else if (addr >= ADDR_REFERENCE) begin
      reference_writes_expected++;
    end
    if (config_register(addr) && pin_starts != starts_before) begin
      fail($sformatf("bench: the write to %03h overlapped a start, so its order is not defined", addr));
    end
    if (addr == ADDR_RESET_STATUS) begin
      if (value[1] && strobe[0]) begin
        reset_seen_expected = 0;
      end
    end
    else if (addr != ADDR_ID) begin
      model.reg_write(addr, value, strobe, cycle);
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    int outcome;
    u_axi.read(addr, value, outcome);
    if (outcome != OKAY) begin
      fail($sformatf("read of %03h answered %0d, not OKAY", addr, outcome));
    end
  endtask

  // aclk-side registers, as the bench expects them
  int reset_seen_expected = 0;

  function automatic void aclk_register(logic [11:0] addr, output logic [31:0] value, output logic [31:0] care);
    value = '0;
    care = '1;
    if (addr == ADDR_ID) begin
      value = ID_VALUE;
    end
    else begin
      value[11:8] = 4'(lanes);
      value[1] = reset_seen_expected == 1;
      care[1] = reset_seen_expected != 2;
      value[0] = !rst_n;
      care[0] = core_reset_settled();
    end
  endfunction

  task automatic reg_check(logic [11:0] addr);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] care;
    reg_read(addr, value);
    if (addr == ADDR_ID || addr == ADDR_RESET_STATUS) begin
      aclk_register(addr, expected, care);
    end
    else begin
      model.reg_read(addr, expected, care);
    end
    if (((value ^ expected) & care) != 0 || $isunknown(value & care)) begin
      fail($sformatf("read of %03h gave %08h, expected %08h (bits %08h)", addr, value, expected, care));
    end
  endtask

  // ---------------------------------------------------------------- reference memory
  task automatic load_reference(int bank, int dir);
    int samples[REF_LEN];
    logic [63:0] word;
    stim.shapes[bank][dir].reference(samples);
    for (int j = 0; j < 32; j++) begin
      word = {16'(samples[4 * j + 3]), 16'(samples[4 * j + 2]), 16'(samples[4 * j + 1]), 16'(samples[4 * j])};
      reg_write(ADDR_REFERENCE + 12'(8 * (bank * 64 + dir * 32 + j)), word[31:0]);
      reg_write(ADDR_REFERENCE + 12'(8 * (bank * 64 + dir * 32 + j) + 4), word[63:32]);
    end
  endtask

  task automatic configure(int pixels, int zpd, int threshold, int bank);
    reg_write(ADDR_COADD_PIXELS, pixels);
    reg_write(ADDR_ZPD_NOMINAL, zpd);
    reg_write(ADDR_SPIKE_THRESHOLD, threshold);
    reg_write(ADDR_REF_BANK, bank);
  endtask

  task automatic set_enable(bit enable);
    reg_write(ADDR_CONTROL, {31'b0, enable});
  endtask

  task automatic write_flush();
    reg_write(ADDR_CONTROL, {29'b0, 1'b0, 1'b1, model.enable});
  endtask

  // ============================================================================
  // Resets
  // ============================================================================
  real core_assert_times[$];
  real core_release_times[$];

  function automatic bit core_reset_settled();
    real now;
    now = $realtime;
    if (!rst_n) begin
      return core_assert_times.size() > 0 && now - core_assert_times[$] >= 3.0 * aclk_period;
    end
    return core_release_times.size() == 0 || now - core_release_times[$] >= 6.0 * aclk_period;
  endfunction

  task automatic assert_core_reset();
    rst_n = 0;
    reset_epoch++;
    core_assert_times.push_back($realtime);
    model.core_reset();
    discard_packets();
    if (aresetn) begin
      reset_seen_expected = 1;
    end
  endtask

  task automatic release_core_reset();
    rst_n = 1;
    core_release_times.push_back($realtime);
  endtask

  task automatic assert_axi_reset();
    aresetn = 0;
    reset_seen_expected = 0;
  endtask

  task automatic release_axi_reset();
    aresetn = 1;
    // the core reset, if it is still on or has just ended, is seen again
    if (!rst_n) begin
      reset_seen_expected = 1;
    end
    else if (!core_reset_settled()) begin
      reset_seen_expected = 2;
    end
  endtask

  // Both resets from power-up, the core released first.
  task automatic power_up();
    logic [31:0] value;
    #(1.0);
    rst_n = 0;
    aresetn = 0;
    core_assert_times.push_back($realtime);
    #(reset_length + 2.0 * aclk_period);
    @(negedge aclk);
    rst_n = 1;
    core_release_times.push_back($realtime);
    repeat (8) begin
      @(negedge aclk);
    end
    aresetn = 1;
    reset_seen_expected = 0;
    repeat (2) begin
      @(negedge clk);
    end
    judging = 1;

    // lanes from RESET_STATUS
    reg_read(ADDR_RESET_STATUS, value);
    lanes = int'(value[11:8]);
    if (lanes < 2 || lanes > 4) begin
      fail($sformatf("RESET_STATUS gives %0d lanes", lanes));
      lanes = 3;
    end
    spacing = (1280 + lanes - 1) / lanes;
    contract_low = (lanes == 2) ? 166 : 236;
    contract_window = (lanes == 2) ? 1280 : 1281;
    model = new(lanes);
    note($sformatf("%0d lanes, starts %0d cycles apart", lanes, spacing));

    // memory checks from here on, with every macro found
    memory_watch = $test$plusargs("memory_watch");
    memory_watch_pkg::judging = memory_watch;
    reference_writes_sync();
    if (memory_watch && (memory_watch_pkg::buffer_macros != 2 * lanes || memory_watch_pkg::reference_macros != 1)) begin
      fail($sformatf("memory watch found %0d buffer and %0d reference macros", memory_watch_pkg::buffer_macros,
                     memory_watch_pkg::reference_macros));
    end
    else if (memory_watch) begin
      note($sformatf("memory watch on %0d buffer macros and the reference macro", memory_watch_pkg::buffer_macros));
    end
    reg_check(ADDR_ID);
    reg_check(ADDR_RESET_STATUS);
  endtask

  // ============================================================================
  // Traffic helpers
  // ============================================================================
  shortint samples[SAMPLES];

  function automatic real any_shift(real limit);
    return (2.0 * random.unit() - 1.0) * limit;
  endfunction

  // One ordinary interferogram of the given style in a slot of the given length.
  function automatic slot ordinary(int length, bit dir, int style, int beats = BEATS);
    int bank;
    bank = model.ref_bank;
    stim.follow(bank, dir, model.zpd, any_shift(7.5), 1.0, 300, random.chance(30) ? 3 : 0, samples);
    return stim.interferogram(length, dir, samples, beats, style);
  endfunction

  // Closes every open bin, waits until every summed bin has left, and compares the counters.
  task automatic finish_traffic(int limit = 40000);
    logic [31:0] busy;
    longint deadline;
    wait_driver_idle();
    idle_cycles(20);
    measuring = 0;
    write_flush();
    deadline = cycle + limit;
    busy = '1;
    while (cycle < deadline) begin
      idle_cycles(150);
      reg_read(ADDR_LANE_BUSY, busy);
      if (busy == 0 && model.all_sent()) begin
        break;
      end
    end
    idle_cycles(80);
    model.settle_unsure();
    check_reference_writes();
    if (busy != 0) begin
      fail($sformatf("LANE_BUSY stays %08h after FLUSH", busy));
    end
    if (!model.all_sent()) begin
      fail($sformatf("%0d summed bins were never sent", model.pending_bins()));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (packet_open[lane]) begin
        fail($sformatf("lane %0d: packet left unfinished", lane));
      end
    end
    check_counters();
  endtask

  task automatic check_counters();
    reg_check(ADDR_INTERFEROGRAMS);
    reg_check(ADDR_TRUNCATED);
    reg_check(ADDR_OVERRUNS);
    reg_check(ADDR_STRAY_BEATS);
    reg_check(ADDR_BINS);
    reg_check(ADDR_SPIKES);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_COADD_PIXELS);
    reg_check(ADDR_ZPD_NOMINAL);
    reg_check(ADDR_SPIKE_THRESHOLD);
    reg_check(ADDR_SPIKE_MIN_PIXELS);
    reg_check(ADDR_REF_BANK);
    note($sformatf("interferograms %0d, truncated %0d, overruns %0d, stray %0d, bins %0d, spikes %0d",
                   model.count_accepted, model.count_truncated, model.count_overruns, model.count_stray,
                   model.count_bins, model.count_spikes));
  endtask

  // Settings, references and ENABLE for a run of traffic.
  task automatic start_traffic(int pixels, int zpd, int threshold, int bank);
    load_reference(bank, 0);
    load_reference(bank, 1);
    configure(pixels, zpd, threshold, bank);
    set_enable(1);
  endtask

  // ============================================================================
  // Runs
  // ============================================================================

  // ---------------------------------------------------------------- workload
  // Starts at the contract's spacing with out_ready high; throughput and registration figures.
  task automatic run_workload();
    int total;
    longint first;
    longint final_header;
    int retired;
    real interval;
    total = (count > 0) ? count : 32 * lanes;
    start_traffic(4, 512, 2500, 0);
    for (int n = 0; n < total; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    wait_driver_idle();
    finish_traffic();

    // retired interferograms between lane 0's first and last headers of the steady state
    if (lane0_headers.size() < 2) begin
      fail("workload: too few packets of lane 0 to measure the interval");
      return;
    end
    first = lane0_headers[0];
    final_header = lane0_headers[lane0_headers.size() - 1];
    retired = 0;
    foreach (header_times[i]) begin
      if (header_times[i] > first && header_times[i] <= final_header) begin
        retired += header_pixels[i];
      end
    end
    if (retired == 0 || registration_max < 0) begin
      fail("workload: no steady-state packet to measure");
      return;
    end
    interval = real'(final_header - first) / real'(retired);
    $display("FIGURE interferogram_cycles %0.2f", interval);
    $display("FIGURE registration_cycles %0d", registration_max);
    note($sformatf("%0d interferograms retired in %0d cycles between lane 0 headers; registration at most %0d cycles from the window's last beat to the next header (an upper bound at the ports)",
                   retired, final_header - first, registration_max));
    if (model.count_overruns != 0) begin
      fail("workload: interferograms were dropped at the contract's spacing");
    end
  endtask

  // ---------------------------------------------------------------- stall
  task automatic run_stall();
    int total;
    longint overruns_before;
    logic [31:0] value;
    total = (count > 0) ? count : 8 * lanes;
    start_traffic(1, 512, 4000, 0);

    // the contract, repeated in every window
    ready_mode = READY_PERIODIC;
    ready_low = contract_low;
    ready_period = contract_window;
    ready_phase = random.range(0, contract_window - 1);
    for (int n = 0; n < total; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    wait_driver_idle();

    // random stalls within the contract
    ready_mode = READY_RANDOM;
    for (int n = 0; n < total; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    wait_driver_idle();

    // one stall up to the buffer bound
    ready_mode = READY_SINGLE;
    stall_start = cycle + 3 * spacing + random.range(0, spacing);
    stall_length = (lanes == 2) ? 166 : 381;
    for (int n = 0; n < 3 * lanes; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    wait_driver_idle();
    idle_cycles(3000);
    reg_read(ADDR_OVERRUNS, value);
    if (value != 0) begin
      fail($sformatf("stall: %0d overruns with out_ready inside the contract", value));
    end

    // beyond the contract: overruns counted, nothing hangs, every bin accounted for
    model.unsure_mode = 1;
    ready_mode = READY_PERIODIC;
    ready_low = 700;
    ready_period = contract_window;
    for (int n = 0; n < total; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    wait_driver_idle();
    ready_mode = READY_ALWAYS;
    finish_traffic();
    $display("FIGURE stall_overruns %0d", model.count_overruns);
    if (model.count_accepted + model.count_overruns != model.taken) begin
      fail($sformatf("stall: %0d accepted and %0d overruns of %0d starts", model.count_accepted,
                     model.count_overruns, model.taken));
    end
  endtask

  // ---------------------------------------------------------------- spread
  task automatic run_spread();
    int total;
    int base;
    total = (count > 0) ? count : 6 * lanes;
    start_traffic(1, 72, 4000, 0);

    // ZPD_NOMINAL 72, beats spread up to the next start
    base = next_slot();
    for (int n = 0; n < total; n++) begin
      push(ordinary(spacing, random.chance(20), random.range(1, 3)));
    end

    // ZPD_NOMINAL 952, written under traffic
    wait_slot(base + total - 1, spacing - 60);
    reg_write(ADDR_ZPD_NOMINAL, 952);
    base = next_slot();
    for (int n = 0; n < total; n++) begin
      push(ordinary(spacing, 0, random.range(1, 3)));
    end

    // lowered to 72 under traffic, window pushed late before it
    wait_slot(base + total - 1, spacing - 60);
    reg_write(ADDR_ZPD_NOMINAL, 72);
    for (int n = 0; n < total; n++) begin
      push(ordinary(spacing, 0, (n < lanes) ? 0 : random.range(1, 3)));
    end
    wait_driver_idle();
    finish_traffic();
    if (buffer_hold_max < 0 || window_hold_max < 0) begin
      fail("spread: no pass was seen to measure the holds");
    end
    $display("FIGURE buffer_hold_cycles %0d", buffer_hold_max);
    $display("FIGURE window_hold_cycles %0d", window_hold_max);
    note("holds are upper bounds at the ports: buffer from the start to the last beat of the packet that its pass sent, window from its first beat to that packet's header");
    if (model.count_overruns != 0) begin
      fail("spread: interferograms were dropped inside the input contract");
    end
  endtask

  // ---------------------------------------------------------------- truncate
  task automatic run_truncate();
    int total;
    int beats;
    int base;
    total = (count > 0) ? count : 10 * lanes;
    start_traffic(3, 512, 3000, 0);

    // stray beats before any start
    push(stim.stray(40, 5));

    for (int n = 0; n < total; n++) begin
      case (random.range(0, 5))
        0: begin
          beats = random.chance(50) ? random.range(1, 150) : random.range(150, 255);
          push(ordinary(spacing, 0, random.range(0, 1), beats));
        end
        1: begin
          beats = BEATS + random.range(1, spacing - BEATS - 1);
          push(ordinary(spacing, 0, 0, beats));
        end
        2: begin
          push(ordinary(spacing, 0, 0));
          push(stim.stray(20, random.range(1, 6)));
        end
        default: begin
          push(ordinary(spacing, 0, random.range(0, 1)));
        end
      endcase
    end
    push(ordinary(spacing, 0, 0));

    // ENABLE cleared during an interferogram: it completes, later starts are ignored with their beats
    base = next_slot();
    push(ordinary(spacing, 0, 1));
    wait_slot(base, 20);
    set_enable(0);
    push(ordinary(spacing, 0, 0));
    push(ordinary(spacing, 0, 0, 100));
    push(stim.quiet(200));
    wait_slot(base + 3, 20);
    set_enable(1);

    // overruns from starts closer than the contract, in bins of one position
    push(stim.quiet(200));
    wait_slot(base + 4, 20);
    write_flush();
    reg_write(ADDR_COADD_PIXELS, 1);
    model.unsure_mode = 1;
    for (int n = 0; n < 5 * lanes; n++) begin
      push(ordinary(BEATS + random.range(2, 30), 0, 0));
    end
    for (int n = 0; n < 2 * lanes; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    wait_driver_idle();
    finish_traffic();
    if (model.count_truncated == 0 || model.count_stray == 0) begin
      fail("truncate: the run made no truncation or no stray beat");
    end
    $display("FIGURE truncate_overruns %0d", model.count_overruns);
  endtask

  // ---------------------------------------------------------------- flush
  task automatic run_flush();
    int total;
    int base;
    int packets;
    total = (count > 0) ? count : 12 * lanes;

    // nothing summed after power-up, so FLUSH sends nothing
    set_enable(1);
    write_flush();
    idle_cycles(1500);
    if (packets_done != 0) begin
      fail("flush: a packet left after FLUSH with nothing summed");
    end

    // FLUSH at random points under the workload, twice in a row now and then
    start_traffic(4, 512, 3000, 0);
    base = next_slot();
    for (int n = 0; n < total; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    for (int n = 2; n < total - 1; n++) begin
      if (random.chance(25)) begin
        wait_slot(base + n, random.range(BEATS + 4, spacing - 60));
        write_flush();
        if (random.chance(30)) begin
          write_flush();
        end
      end
    end
    wait_driver_idle();

    // FLUSH when idle: drain-only passes, then one with nothing open
    idle_cycles(4000);
    packets = packets_done;
    write_flush();
    idle_cycles(6000);
    if (packets_done == packets) begin
      note("flush: no bin was open when the lanes went idle");
    end
    packets = packets_done;
    write_flush();
    idle_cycles(3000);
    if (packets_done != packets) begin
      fail("flush: a second FLUSH with nothing open sent a packet");
    end

    // after a core reset nothing is sent but what is summed again
    base = next_slot();
    push(ordinary(spacing, 0, 0));
    push(ordinary(spacing, 0, 0));
    wait_slot(base + 1, 300);
    assert_core_reset();
    #(reset_length);
    release_core_reset();
    @(negedge aclk);
    idle_cycles(40);
    start_traffic(2, 512, 3000, 0);
    packets = packets_done;
    write_flush();
    idle_cycles(3000);
    if (packets_done != packets) begin
      fail("flush: a packet left after a core reset and FLUSH with nothing summed");
    end
    for (int n = 0; n < 2 * lanes; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    wait_driver_idle();
    finish_traffic();
  endtask

  // ---------------------------------------------------------------- direction
  task automatic run_direction();
    int total;
    bit dir;
    total = (count > 0) ? count : 12 * lanes;
    start_traffic(4, 512, 3000, 0);
    dir = 0;
    for (int n = 0; n < total; n++) begin
      if (random.chance(20)) begin
        dir = !dir;
      end
      push(ordinary(spacing, dir, random.range(0, 1)));
    end
    wait_driver_idle();
    finish_traffic();
  endtask

  // ---------------------------------------------------------------- pixels
  slot lane_pixels[4][$];

  task automatic run_pixels();
    int base;
    int index;
    start_traffic(16, 512, 500, 0);

    // 16 pixels per bin, spikes against the running mean, a truncation inside a bin
    base = next_slot();
    for (int n = 0; n < 16 * lanes; n++) begin
      stim.follow(0, 0, 512, any_shift(1.0), 1.0, 400, random.range(0, 6), samples);
      push(stim.interferogram(spacing, 0, samples, (n == 7 || n == 20) ? 180 : BEATS, 0));
    end

    // thresholds written under traffic
    for (int n = 4; n < 16 * lanes; n += 9) begin
      wait_slot(base + n, spacing - 60);
      reg_write(ADDR_SPIKE_THRESHOLD, random.range(100, 3000));
    end

    // COADD_PIXELS written mid-bin applies from the next bin
    base = next_slot();
    for (int n = 0; n < 9 * lanes; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    wait_slot(base, spacing - 60);
    reg_write(ADDR_COADD_PIXELS, 2);
    wait_slot(base + lanes + 1, spacing - 60);
    reg_write(ADDR_COADD_PIXELS, 7);
    wait_slot(base + 4 * lanes + 2, spacing - 60);
    reg_write(ADDR_COADD_PIXELS, 1);
    wait_slot(base + 6 * lanes, spacing - 60);
    reg_write(ADDR_COADD_PIXELS, 0);
    wait_slot(base + 7 * lanes, spacing - 60);
    reg_write(ADDR_COADD_PIXELS, 31);
    wait_driver_idle();
    finish_traffic();
    if (model.count_spikes == 0) begin
      fail("pixels: no spike was replaced");
    end

    // means of full-scale sums, then samples at the threshold and one beyond it
    stim.use_impulse(3, 0);
    load_reference(3, 0);
    reg_write(ADDR_REF_BANK, 3);
    spike_edges(12, 1);
    spike_edges(16, random.range(10, 3000));
  endtask

  // Bins whose pixels repeat one pattern, with the shift held at 0 by an impulse reference.
  // With threshold 1 a quarter of the samples are full scale, so the running mean saturates.
  // Up to 12 pixels it stays within 1 of them, so none is replaced. Every other test sample
  // differs from the mean in one pixel by exactly the threshold or one more, and the bench
  // knows how many must be replaced.
  task automatic spike_edges(int pixels, int threshold);
    int pattern[SAMPLES];
    int changed[SAMPLES];
    int planned;
    int spikes_before;
    int delta[SAMPLES];
    int zpd;
    zpd = model.zpd;
    reg_write(ADDR_COADD_PIXELS, pixels);
    reg_write(ADDR_SPIKE_THRESHOLD, threshold);
    spikes_before = model.count_spikes;
    planned = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int n = 0; n < SAMPLES; n++) begin
        pattern[n] = random.range(-8000, 8000);
        changed[n] = -1;
        delta[n] = 0;
        if (threshold == 1 && random.chance(25)) begin
          pattern[n] = random.chance(50) ? 32767 : -32768;
        end
        else if (threshold > 0 && random.chance(20) && (n < zpd - 72 || n > zpd - 56)) begin
          changed[n] = random.range(1, pixels - 1);
          delta[n] = random.chance(50) ? threshold : threshold + 1;
          if (delta[n] > threshold) begin
            planned++;
          end
          if (random.chance(50)) begin
            delta[n] = -delta[n];
          end
        end
      end
      for (int lag = -8; lag <= 8; lag++) begin
        pattern[zpd - 64 + lag] = 1000 - 100 * ((lag < 0) ? -lag : lag);
      end
      for (int k = 0; k < pixels; k++) begin
        for (int n = 0; n < SAMPLES; n++) begin
          samples[n] = shortint'(pattern[n] + ((changed[n] == k) ? delta[n] : 0));
        end
        lane_pixels[lane].push_back(stim.interferogram(spacing, 0, samples, BEATS, random.range(0, 1)));
      end
    end
    for (int k = 0; k < pixels; k++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        push(lane_pixels[lane].pop_front());
      end
    end
    wait_driver_idle();
    finish_traffic();
    if (threshold > 0 && model.count_spikes - spikes_before != planned) begin
      fail($sformatf("bench: spike edges planned %0d replacements, the model made %0d", planned,
                     model.count_spikes - spikes_before));
    end
  endtask

  // ---------------------------------------------------------------- peaks
  // Lag profile through an impulse reference: c(L) = x(Z-64+L).
  function automatic void profile(int peak, int left, int right, int tie, output shortint x[SAMPLES]);
    int zpd;
    int high;
    zpd = model.zpd;
    if (random.chance(30)) begin
      stim.full_scale(x);
    end
    else begin
      stim.follow(0, 0, zpd, any_shift(8.0), 1.0, 2000, 2, x);
    end
    high = random.range(12000, 30000);
    for (int lag = -8; lag <= 8; lag++) begin
      x[zpd - 64 + lag] = shortint'(random.range(-32768, high - 20001));
    end
    x[zpd - 64 + peak] = shortint'(high);
    if (peak > -8) begin
      x[zpd - 64 + peak - 1] = shortint'(high - left);
    end
    if (peak < 8) begin
      x[zpd - 64 + peak + 1] = shortint'(high - right);
    end
    if (tie > peak + 1 && tie <= 8) begin
      x[zpd - 64 + tie] = shortint'(high);
    end
  endfunction

  task automatic run_peaks();
    int peak;
    int left;
    int right;
    int target;
    int got;
    int odd;
    int scale;
    int base;
    int bank;
    int tries;
    for (int b = 0; b < 3; b++) begin
      load_reference(b, 0);
    end
    stim.use_impulse(3, 0);
    stim.use_impulse(3, 1);
    start_traffic(1, 512, 65535, 3);

    // every lag, every rounding of the fraction
    for (int n = 0; n < 17 + 17 + 8; n++) begin
      peak = (n < 17) ? n - 8 : random.range(-7, 7);
      if (n < 17) begin
        left = random.range(1, 12000);
        right = random.range(0, 12000);
      end
      else if (n < 34) begin
        // fraction -8 .. 8
        target = n - 25;
        tries = 0;
        do begin
          tries++;
          if (tries > 100000) begin
            fail($sformatf("bench: no profile found for fraction %0d", target));
            break;
          end
          left = random.range(1, 12000);
          right = random.range(0, 12000);
          if (target == 8) begin
            right = 0;
          end
          if (target == -8) begin
            left = random.range(1, 200);
            right = random.range(8000, 12000);
          end
          got = peak_fraction(longint'(-left), 0, longint'(-right));
        end while (got != target);
      end
      else begin
        // 8 a / b exactly halfway between two sixteenths
        odd = 2 * random.range(0, 7) + 1;
        scale = 2 * random.range(1, 300);
        left = (16 * scale - odd * scale) / 2;
        right = (16 * scale + odd * scale) / 2;
        if (random.chance(50)) begin
          int keep;
          keep = left;
          left = right;
          right = keep;
        end
      end
      profile(peak, left, right, (n % 5 == 0) ? random.range(peak + 2, 8) : 99, samples);
      push(stim.interferogram(spacing, random.chance(20), samples, BEATS, 0));
    end

    // ties next to the peak, ends, and a peak outside the lags
    for (int n = 0; n < 6; n++) begin
      peak = random.range(-7, 6);
      profile(peak, random.range(1, 9000), 0, 99, samples);
      push(stim.interferogram(spacing, 0, samples, BEATS, 0));
    end
    profile(-8, 0, 5000, 99, samples);
    for (int lag = -7; lag <= 8; lag++) begin
      samples[model.zpd - 64 + lag] = shortint'(20000 - 1000 * (lag + 8));
    end
    samples[model.zpd - 72] = 25000;
    push(stim.interferogram(spacing, 0, samples, BEATS, 0));
    profile(8, 5000, 0, 99, samples);
    for (int lag = -8; lag <= 7; lag++) begin
      samples[model.zpd - 64 + lag] = shortint'(-12000 + 1000 * (lag + 8));
    end
    push(stim.interferogram(spacing, 0, samples, BEATS, 0));

    // REF_BANK switched under traffic between shaped references
    base = next_slot();
    for (int n = 0; n < 4 * lanes; n++) begin
      bank = n % 3;
      stim.follow(bank, 0, model.zpd, any_shift(9.5), 0.5 + random.unit(), 500, 0, samples);
      push(stim.interferogram(spacing, 0, samples, BEATS, 0));
    end
    for (int n = 0; n < 4 * lanes; n++) begin
      wait_slot(base + n - 1, spacing - 60);
      reg_write(ADDR_REF_BANK, n % 3);
    end
    wait_driver_idle();
    finish_traffic();
    foreach (model.lag_seen[i]) begin
      if (!model.lag_seen[i]) begin
        fail($sformatf("peaks: no interferogram peaked at lag %0d", i - 8));
      end
    end
    foreach (model.phase_seen[i]) begin
      if (!model.phase_seen[i]) begin
        fail($sformatf("peaks: no interferogram used phase %0d", i));
      end
    end
  endtask

  // ---------------------------------------------------------------- backlog
  // Every interferogram is shifted by exactly six samples, in bins of one
  // pixel, so every pass of the last lane drains a bin. out_ready falls
  // once in each of its packets, a few beats before the end, and stays low
  // beyond the contract. The pass ends with its last beats in the output
  // buffer, and the next pass, which may read either buffer, then waits in
  // its first step with the header due. The beat at which out_ready falls
  // moves from packet to packet, since the merge's skid buffer takes some
  // of the last beats.
  task automatic run_backlog();
    int total;
    int side;
    total = (count > 0) ? count : 12 * lanes;
    stim.use_impulse(3, 0);
    load_reference(3, 0);
    configure(1, 512, 65535, 3);
    set_enable(1);
    model.unsure_mode = 1;
    tail_lane = lanes - 1;
    tail_packets = 0;
    tail_fired = -1;
    ready_mode = READY_TAIL;
    for (int n = 0; n < total; n++) begin
      side = random.range(500, 8000);
      profile(6, side, side, 99, samples);
      push(stim.interferogram(spacing, 0, samples, BEATS, 0));
    end
    while (driver_queue.size() != 0 || driver_busy) begin
      tail_beat = BEATS - 3 - tail_packets % 6;
      @(negedge clk);
    end
    ready_mode = READY_ALWAYS;
    finish_traffic();
    if (tail_fired < 0) begin
      fail($sformatf("backlog: out_ready never fell in a packet of lane %0d", tail_lane));
    end
  endtask

  // ---------------------------------------------------------------- axi
  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] read_value;
    int write_outcome;
    int read_outcome;
    int word;
    logic [11:0] unmapped [6] = '{12'h008, 12'h00C, 12'h02C, 12'h048, 12'h100, 12'h7FC};
    int pixel_values [7] = '{0, 1, 5, 16, 17, 31, 9};
    int zpd_values [10] = '{0, 71, 72, 73, 75, 512, 951, 952, 953, 1023};

    // resets, identification
    reg_check(ADDR_ID);
    reg_check(ADDR_RESET_STATUS);
    for (int a = 12'h010; a <= 12'h044; a += 4) begin
      reg_check(12'(a));
    end

    // every register, clamped fields
    foreach (pixel_values[i]) begin
      reg_write(ADDR_COADD_PIXELS, pixel_values[i] | (random.next() & 32'hFFFF_FFE0));
      reg_check(ADDR_COADD_PIXELS);
    end
    foreach (zpd_values[i]) begin
      reg_write(ADDR_ZPD_NOMINAL, zpd_values[i] | (random.next() & 32'hFFFF_FC00));
      reg_check(ADDR_ZPD_NOMINAL);
    end
    repeat (4) begin
      reg_write(ADDR_SPIKE_THRESHOLD, random.next());
      reg_check(ADDR_SPIKE_THRESHOLD);
      reg_write(ADDR_REF_BANK, random.next());
      reg_check(ADDR_REF_BANK);
    end
    reg_write(ADDR_CONTROL, 32'h0000_0001);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h0000_0000);
    reg_check(ADDR_CONTROL);

    // strobes
    reg_write(ADDR_SPIKE_THRESHOLD, 32'h0000_1234);
    reg_write(ADDR_SPIKE_THRESHOLD, 32'h0000_AB99, 4'b0001);
    reg_check(ADDR_SPIKE_THRESHOLD);
    reg_write(ADDR_SPIKE_THRESHOLD, 32'h0000_CD77, 4'b0010);
    reg_check(ADDR_SPIKE_THRESHOLD);
    reg_write(ADDR_SPIKE_THRESHOLD, 32'hFFFF_FFFF, 4'b1100);
    reg_check(ADDR_SPIKE_THRESHOLD);
    reg_write(ADDR_REF_BANK, 32'h0000_0002);
    reg_write(ADDR_REF_BANK, 32'h0000_0301, 4'b0010);
    reg_check(ADDR_REF_BANK);
    reg_write(ADDR_COADD_PIXELS, 32'h0000_0003);
    reg_write(ADDR_COADD_PIXELS, 32'h0000_0009, 4'b0000);
    reg_check(ADDR_COADD_PIXELS);
    reg_write(ADDR_CONTROL, 32'h0000_0001, 4'b1110);
    reg_check(ADDR_CONTROL);

    // address and data offered in either order and with gaps
    for (int n = 0; n < 8; n++) begin
      value = random.next() & 32'hFFFF;
      u_axi.write(ADDR_SPIKE_THRESHOLD, value, 4'hF, write_outcome, (n < 4) ? n : 0, (n >= 4) ? n - 3 : 0);
      if (write_outcome != OKAY) begin
        fail($sformatf("write with address delay %0d and data delay %0d answered %0d", (n >= 4) ? n - 3 : 0,
                       (n < 4) ? n : 0, write_outcome));
      end
      model.reg_write(ADDR_SPIKE_THRESHOLD, value, 4'hF, cycle);
      reg_check(ADDR_SPIKE_THRESHOLD);
    end

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], random.next());
      reg_check(unmapped[i]);
    end
    check_counters();

    // a write and a read offered together: the write goes first
    repeat (3) begin
      value = random.next() & 32'hFFFF;
      u_axi.write_and_read(ADDR_SPIKE_THRESHOLD, value, ADDR_SPIKE_THRESHOLD, write_outcome, read_value, read_outcome);
      if (write_outcome != OKAY || read_outcome != OKAY) begin
        fail($sformatf("write and read together answered %0d and %0d", write_outcome, read_outcome));
      end
      model.reg_write(ADDR_SPIKE_THRESHOLD, value, 4'hF, cycle);
      if (read_value != value) begin
        fail($sformatf("read offered with a write gave %08h, not the written %08h", read_value, value));
      end
    end

    // identification and reset status are read-only where stated
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_check(ADDR_ID);
    reg_write(ADDR_RESET_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_RESET_STATUS);

    // reference memory: every half, some bytes alone, read back at random
    for (int w = 0; w < REF_WORDS; w++) begin
      reg_write(ADDR_REFERENCE + 12'(8 * w), random.next());
      reg_write(ADDR_REFERENCE + 12'(8 * w + 4), random.next(), random.chance(10) ? 4'(random.range(0, 15)) : 4'hF);
    end
    for (int n = 0; n < 40; n++) begin
      word = random.range(0, REF_WORDS - 1);
      reg_write(ADDR_REFERENCE + 12'(8 * word + 4 * random.range(0, 1)), random.next(), 4'(random.range(1, 15)));
    end
    for (int w = 0; w < REF_WORDS; w++) begin
      if (random.chance(30) || w < 4 || w >= REF_WORDS - 4) begin
        reg_check(ADDR_REFERENCE + 12'(8 * w));
        reg_check(ADDR_REFERENCE + 12'(8 * w + 4));
      end
    end

    // register accesses leave the reference memory alone
    for (int n = 0; n < 16; n++) begin
      reg_write(ADDR_SPIKE_THRESHOLD, random.next());
      reg_check(12'(4 * random.range(0, 17)));
    end
    for (int w = 0; w < REF_WORDS; w++) begin
      reg_check(ADDR_REFERENCE + 12'(8 * w));
      reg_check(ADDR_REFERENCE + 12'(8 * w + 4));
    end

    // counters and sticky bits from traffic
    start_traffic(2, 512, 1000, 0);
    push(stim.stray(30, 3));
    push(ordinary(spacing, 0, 0));
    wait_driver_idle();
    idle_cycles(100);
    reg_read(ADDR_LANE_BUSY, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("LANE_BUSY is %08h with lane 0 holding an open bin", value));
    end
    push(ordinary(spacing, 0, 0, 90));
    push(ordinary(spacing, 0, 0));
    push(ordinary(spacing, 0, 0));
    push(stim.stray(30, 2));
    wait_driver_idle();
    idle_cycles(3000);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0001);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0006, 4'b0000);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS);
    finish_traffic();

    // CLEAR, then counters count from zero
    reg_write(ADDR_CONTROL, 32'h0000_0005);
    check_counters();
    push(ordinary(spacing, 0, 0));
    push(stim.stray(30, 4));
    wait_driver_idle();
    finish_traffic();
    u_axi.response_delay_max = 0;
  endtask

  // ---------------------------------------------------------------- resets
  // Outcome allowed for a core access that ran from start to finish: 0 OKAY, 1 SLVERR, 2 either.
  function automatic int core_window(real started, real finished);
    for (int i = 0; i < core_assert_times.size(); i++) begin
      real asserted;
      real released;
      asserted = core_assert_times[i];
      released = (i < core_release_times.size()) ? core_release_times[i] : 1.0e18;
      if (started >= asserted + 3.0 * aclk_period && started < released) begin
        return 1;
      end
      if (started < asserted + 3.0 * aclk_period && finished > asserted && started < released) begin
        return 2;
      end
      if (started >= released && started < released + 6.0 * aclk_period) begin
        return 2;
      end
    end
    return 0;
  endfunction

  function automatic bit core_address(logic [11:0] addr);
    return addr != ADDR_ID && addr != ADDR_RESET_STATUS;
  endfunction

  // A read whose answer is judged against the core-reset windows; earlier is the value expected at its start.
  task automatic judged_read(logic [11:0] addr, logic [31:0] earlier, logic [31:0] earlier_care, string what);
    logic [31:0] value;
    logic [31:0] after;
    logic [31:0] care;
    int outcome;
    int window;
    real started;
    started = $realtime;
    u_axi.read(addr, value, outcome);
    window = core_address(addr) ? core_window(started, $realtime) : 0;
    if (addr == ADDR_ID || addr == ADDR_RESET_STATUS) begin
      aclk_register(addr, after, care);
    end
    else begin
      model.reg_read(addr, after, care);
    end
    if (outcome == CUT) begin
      return;
    end
    if (outcome == NO_ANSWER) begin
      fail($sformatf("%s: read of %03h got no answer", what, addr));
      return;
    end
    if (window == 1 && outcome != SLVERR) begin
      fail($sformatf("%s: read of %03h during the core reset answered %0d, not SLVERR", what, addr, outcome));
    end
    if (window == 0 && outcome != OKAY) begin
      fail($sformatf("%s: read of %03h answered %0d, not OKAY", what, addr, outcome));
    end
    if (outcome == OKAY && ((value ^ after) & care) != 0 &&
        (earlier_care == 0 || ((value ^ earlier) & earlier_care) != 0)) begin
      fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, addr, value, after));
    end
  endtask

  // Reads a register that a cut write may or may not have changed, and follows the design.
  task automatic settle_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, string what);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] care;
    int outcome;
    model.reg_read(addr, old_value, care);
    model.reg_write(addr, data, strobe, cycle);
    model.reg_read(addr, new_value, care);
    u_axi.read(addr, value, outcome);
    if (outcome != OKAY) begin
      fail($sformatf("%s: read back of %03h answered %0d", what, addr, outcome));
      return;
    end
    if (((value ^ new_value) & care) == 0) begin
      return;
    end
    model.reg_write(addr, old_value, 4'hF, cycle);
    if (((value ^ old_value) & care) != 0) begin
      fail($sformatf("%s: %03h reads %08h after a cut write of %08h; it held %08h", what, addr, value, data, old_value));
    end
  endtask

  // The registers that no access in the episode wrote keep their values.
  task automatic check_untouched(logic [11:0] skip);
    logic [11:0] addresses [5] = '{ADDR_CONTROL, ADDR_COADD_PIXELS, ADDR_ZPD_NOMINAL, ADDR_SPIKE_THRESHOLD, ADDR_REF_BANK};
    foreach (addresses[i]) begin
      if (addresses[i] != skip) begin
        reg_check(addresses[i]);
      end
    end
    for (int w = 0; w < 3; w++) begin
      if (ADDR_REFERENCE + 12'(8 * w) != skip) begin
        reg_check(ADDR_REFERENCE + 12'(8 * w));
      end
    end
  endtask

  // One reset pulse of the minimum length, of rst_n (kind 0), aresetn (1) or both (2).
  task automatic reset_pulse(int kind);
    int skew;
    skew = (kind == 2) ? random.range(0, 2) : 0;
    if (kind != 1) begin
      assert_core_reset();
    end
    if (kind != 0) begin
      #(real'(skew) * 0.37 * aclk_period);
      assert_axi_reset();
    end
    #(reset_length);
    if (kind != 1) begin
      release_core_reset();
    end
    if (kind != 0) begin
      #(real'(skew) * 0.37 * aclk_period);
      release_axi_reset();
    end
  endtask

  // A register or reference transfer cut by a reset that starts offset aclk cycles into it.
  task automatic reset_episode(int kind, int transfer, int offset);
    logic [11:0] target;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] care;
    int outcome;
    real started;
    real finished;
    string what;
    what = $sformatf("reset kind %0d transfer %0d offset %0d", kind, transfer, offset);
    target = (transfer < 2) ? ADDR_SPIKE_THRESHOLD : ADDR_REFERENCE + 12'(8 * random.range(8, REF_WORDS - 1) + 4 * random.range(0, 1));
    data = random.next();
    // the checks read reference words 0 to 2 and the target, which a core reset left undefined
    for (int w = 0; w < 3; w++) begin
      if (model.ref_known[w] != 8'hFF) begin
        reg_write(ADDR_REFERENCE + 12'(8 * w), random.next());
        reg_write(ADDR_REFERENCE + 12'(8 * w + 4), random.next());
      end
    end
    if (transfer >= 2 && model.ref_known[(target - ADDR_REFERENCE) >> 3] != 8'hFF) begin
      reg_write(target & 12'hFF8, random.next());
      reg_write((target & 12'hFF8) + 12'd4, random.next());
    end
    model.reg_read(target, earlier, care);
    started = $realtime;
    outcome = NO_ANSWER;
    fork
      begin
        if (transfer == 0 || transfer == 2) begin
          u_axi.write(target, data, 4'hF, outcome);
        end
        else begin
          u_axi.read(target, value, outcome);
        end
        finished = $realtime;
      end
      begin
        @(negedge aclk);
        repeat (offset) begin
          @(negedge aclk);
        end
        #(random.unit() * aclk_period);
        reset_pulse(kind);

        // an access in the first aclk cycle after the release
        judged_read((transfer < 2) ? ADDR_ZPD_NOMINAL : ADDR_REFERENCE + 12'(8 * 1), 32'hx, 32'h0, {what, ", first access"});
      end
    join
    if (kind == 1) begin
      reg_check(ADDR_RESET_STATUS);
    end
    case (outcome)
      OKAY:    tally_okay[kind]++;
      SLVERR:  tally_error[kind]++;
      CUT:     tally_cut[kind]++;
      default: begin
      end
    endcase

    // the transfer's own outcome
    if (outcome == NO_ANSWER) begin
      fail($sformatf("%s: the access got no answer", what));
    end
    else if (outcome != CUT) begin
      case (core_window(started, finished))
        0: begin
          if (outcome != OKAY) begin
            fail($sformatf("%s: answered %0d, not OKAY", what, outcome));
          end
        end
        1: begin
          if (outcome != SLVERR) begin
            fail($sformatf("%s: answered %0d during the core reset, not SLVERR", what, outcome));
          end
        end
        default: begin
        end
      endcase
      if ((transfer == 1 || transfer == 3) && outcome == OKAY && ((value ^ earlier) & care) != 0) begin
        fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, target, value, earlier));
      end
    end

    // what the cut write left, then everything else untouched
    if (transfer == 2) begin
      reference_writes_sync();
    end
    if (transfer == 0 || transfer == 2) begin
      if (transfer == 0 || kind == 1) begin
        settle_write(target, data, 4'hF, what);
      end
    end
    if (kind == 1 || random.chance(25)) begin
      check_untouched(target);
    end
    if (kind != 1) begin
      reg_check(ADDR_RESET_STATUS);
      reg_write(ADDR_RESET_STATUS, 32'h2);
    end
  endtask

  int tally_okay[3] = '{0, 0, 0};
  int tally_error[3] = '{0, 0, 0};
  int tally_cut[3] = '{0, 0, 0};

  task automatic run_resets();
    int total;
    int spans[4] = '{12, 12, 12, 16};
    total = (count > 0) ? count : 4 * lanes;

    // mid-traffic: aresetn alone, traffic and outputs go on
    start_traffic(2, 512, 3000, 0);
    for (int n = 0; n < total; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    for (int k = 0; k < 3; k++) begin
      wait_slot(slots_started + 1, random.range(0, spacing - 1));
      #(random.unit() * aclk_period);
      reset_pulse(1);
      judged_read(ADDR_COADD_PIXELS, 32'hx, 32'h0, "first access after aresetn in traffic");
      reg_check(ADDR_RESET_STATUS);
    end
    wait_driver_idle();
    finish_traffic();

    // mid-traffic: rst_n alone cuts packets and traffic; the bench reloads the reference
    for (int n = 0; n < total; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    wait_slot(slots_started + lanes + 1, random.range(0, spacing - 1));
    #(random.unit() * aclk_period);
    reset_pulse(0);
    judged_read(ADDR_ZPD_NOMINAL, 32'hx, 32'h0, "first access after rst_n in traffic");

    // accesses while the core is in reset: the status shows it, core registers answer SLVERR
    wait_slot(slots_started + 1, random.range(0, spacing - 1));
    assert_core_reset();
    repeat (4) begin
      @(negedge aclk);
    end
    reg_check(ADDR_RESET_STATUS);
    judged_read(ADDR_COADD_PIXELS, 32'hx, 32'h0, "read during the core reset");
    judged_read(ADDR_REFERENCE + 12'h10, 32'hx, 32'h0, "reference read during the core reset");
    reg_check(ADDR_ID);
    #(reset_length);
    release_core_reset();
    judged_read(ADDR_SPIKE_THRESHOLD, 32'hx, 32'h0, "first access after a long rst_n in traffic");
    wait_driver_idle();
    reg_check(ADDR_RESET_STATUS);
    reg_write(ADDR_RESET_STATUS, 32'h2);
    reg_check(ADDR_RESET_STATUS);
    check_counters();
    start_traffic(3, 512, 3000, 0);
    for (int n = 0; n < total; n++) begin
      push(ordinary(spacing, 0, 0));
    end

    // both, mid-traffic
    wait_slot(slots_started + lanes, random.range(0, spacing - 1));
    #(random.unit() * aclk_period);
    reset_pulse(2);
    judged_read(ADDR_COADD_PIXELS, 32'hx, 32'h0, "first access after both resets in traffic");
    wait_driver_idle();
    start_traffic(2, 512, 3000, 0);
    for (int n = 0; n < 2 * lanes; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    wait_driver_idle();
    finish_traffic();

    // every cycle of a register and a reference transfer, each reset alone and both
    u_axi.response_delay_max = 2;
    for (int kind = 0; kind < 3; kind++) begin
      for (int transfer = 0; transfer < 4; transfer++) begin
        for (int offset = 0; offset < spans[transfer]; offset++) begin
          reset_episode(kind, transfer, offset);
        end
      end
    end
    u_axi.response_delay_max = 0;
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("cut transfers, reset kind %0d: %0d OKAY, %0d SLVERR, %0d without answer",
                     kind, tally_okay[kind], tally_error[kind], tally_cut[kind]));
    end

    // test_mode passes the reset pins straight through
    @(negedge aclk);
    test_mode = 1;
    repeat (4) begin
      @(negedge aclk);
    end
    reg_check(ADDR_ID);
    reg_write(ADDR_SPIKE_THRESHOLD, random.next());
    reg_check(ADDR_SPIKE_THRESHOLD);
    for (int kind = 0; kind < 3; kind++) begin
      reset_pulse(kind);
      judged_read(ADDR_COADD_PIXELS, 32'hx, 32'h0, "first access after a reset in test mode");
      reg_check(ADDR_RESET_STATUS);
      reg_write(ADDR_RESET_STATUS, 32'h2);
      reg_write(ADDR_ZPD_NOMINAL, random.range(0, 1023));
      reg_check(ADDR_ZPD_NOMINAL);
      reg_check(ADDR_SPIKE_THRESHOLD);
    end
    @(negedge aclk);
    test_mode = 0;
    repeat (4) begin
      @(negedge aclk);
    end

    // traffic again after all that
    start_traffic(2, 512, 3000, 0);
    for (int n = 0; n < 2 * lanes; n++) begin
      push(ordinary(spacing, random.chance(50), 0));
    end
    wait_driver_idle();
    finish_traffic();
  endtask

  // ---------------------------------------------------------------- spike_start
  // Two-pixel bins that follow a shaped reference, each first pixel with two
  // spikes far from the window. Returns the number of spikes.
  task automatic first_pixel_spikes(int lane_bins, output int planted);
    shortint spiked[SAMPLES];
    int position;
    int jump;
    planted = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int b = 0; b < lane_bins; b++) begin
        stim.follow(model.ref_bank, 0, model.zpd, any_shift(7.5), 1.0, 300, 0, samples);
        spiked = samples;
        for (int k = 0; k < 2; k++) begin
          position = (k == 0) ? random.range(16, model.zpd - 100) : random.range(model.zpd + 100, SAMPLES - 17);
          jump = random.range(6000, 20000);
          spiked[position] = clip16(real'(samples[position]) + (random.chance(50) ? jump : -jump));
          planted++;
        end
        lane_pixels[lane].push_back(stim.interferogram(spacing, 0, spiked, BEATS, random.range(0, 1)));
        lane_pixels[lane].push_back(stim.interferogram(spacing, 0, samples, BEATS, random.range(0, 1)));
      end
    end
    for (int n = 0; n < 2 * lane_bins; n++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        push(lane_pixels[lane].pop_front());
      end
    end
  endtask

  // Bins whose pixels repeat one pattern, with the shift held at 0 by an impulse
  // reference. A sample differs from the pattern in one pixel at most, by the
  // threshold or one more. Beyond the threshold it is replaced when m >= setting.
  // In the first pixel it is replaced in every later one with setting 1, and in
  // none otherwise, because the mean then moves by half of it at most.
  task automatic start_edges(int pixels, int setting, int threshold);
    int pattern[SAMPLES];
    int changed[SAMPLES];
    int delta[SAMPLES];
    int picks[4];
    int planned;
    int spikes_before;
    int zpd;
    zpd = model.zpd;
    reg_write(ADDR_COADD_PIXELS, pixels);
    reg_write(ADDR_SPIKE_THRESHOLD, threshold);
    reg_write(ADDR_SPIKE_MIN_PIXELS, setting);
    picks = '{0, setting - 1, setting, 0};
    spikes_before = model.count_spikes;
    planned = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int n = 0; n < SAMPLES; n++) begin
        pattern[n] = random.range(-8000, 8000);
        changed[n] = -1;
        delta[n] = 0;
        if (random.chance(25) && (n < zpd - 72 || n > zpd - 56)) begin
          picks[3] = random.range(1, pixels - 1);
          changed[n] = picks[random.range(0, 3)];
          if (changed[n] > pixels - 1) begin
            changed[n] = pixels - 1;
          end
          delta[n] = random.chance(50) ? threshold : threshold + 1;
          if (delta[n] > threshold) begin
            if (changed[n] == 0 && setting == 1) begin
              planned += pixels - 1;
            end
            else if (changed[n] > 0 && changed[n] >= setting) begin
              planned++;
            end
          end
          if (random.chance(50)) begin
            delta[n] = -delta[n];
          end
        end
      end
      for (int lag = -8; lag <= 8; lag++) begin
        pattern[zpd - 64 + lag] = 1000 - 100 * ((lag < 0) ? -lag : lag);
      end
      for (int k = 0; k < pixels; k++) begin
        for (int n = 0; n < SAMPLES; n++) begin
          samples[n] = shortint'(pattern[n] + ((changed[n] == k) ? delta[n] : 0));
        end
        lane_pixels[lane].push_back(stim.interferogram(spacing, 0, samples, BEATS, random.range(0, 1)));
      end
    end
    for (int k = 0; k < pixels; k++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        push(lane_pixels[lane].pop_front());
      end
    end
    wait_driver_idle();
    finish_traffic();
    if (model.count_spikes - spikes_before != planned) begin
      fail($sformatf("bench: %0d pixels, setting %0d: planned %0d replacements, the model made %0d", pixels,
                     setting, planned, model.count_spikes - spikes_before));
    end
  endtask

  task automatic run_spike_start();
    int outcome;
    int planted;
    int spikes_before;
    int first_id;
    int second_pixels[2];
    int setting;
    int base;
    int total;
    real opened_at;
    int field_values [12] = '{2, 15, 0, 4, 8, 14, 0, 13, 11, 7, 1, 6};
    logic [11:0] neighbours [10] = '{12'h048, 12'h044, 12'h05C, 12'h06C, 12'h00C, 12'h0CC, 12'h14C, 12'h24C,
                                     12'h44C, 12'h84C};

    // reset value, every field bit both ways, 0 stored as 1, upper bits ignored
    reg_check(ADDR_SPIKE_MIN_PIXELS);
    foreach (field_values[i]) begin
      reg_write(ADDR_SPIKE_MIN_PIXELS, field_values[i] | (random.next() & 32'hFFFF_FFF0));
      reg_check(ADDR_SPIKE_MIN_PIXELS);
    end
    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'hFFFF_FFF0);
    reg_check(ADDR_SPIKE_MIN_PIXELS);

    // strobes: only byte 0 holds the field
    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'h0000_0006);
    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'hFFFF_FF0B, 4'b1110);
    reg_check(ADDR_SPIKE_MIN_PIXELS);
    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'h0000_0000, 4'b1110);
    reg_check(ADDR_SPIKE_MIN_PIXELS);
    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'h0000_000C, 4'b0000);
    reg_check(ADDR_SPIKE_MIN_PIXELS);
    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'hFFFF_FF09, 4'b0001);
    reg_check(ADDR_SPIKE_MIN_PIXELS);
    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'hFFFF_FF00, 4'b0001);
    reg_check(ADDR_SPIKE_MIN_PIXELS);

    // neighbouring addresses and the other settings leave it alone
    reg_write(ADDR_SPIKE_MIN_PIXELS, 32'h0000_000A);
    foreach (neighbours[i]) begin
      reg_write(neighbours[i], random.next() | 32'h0000_0005);
      reg_check(neighbours[i]);
      reg_check(ADDR_SPIKE_MIN_PIXELS);
    end
    configure(5, 600, 32'h0000_1230, 1);
    check_counters();

    // a core reset: SLVERR while it lasts, then the reset value
    assert_core_reset();
    repeat (4) begin
      @(negedge aclk);
    end
    judged_read(ADDR_SPIKE_MIN_PIXELS, 32'hx, 32'h0, "read during the core reset");
    opened_at = $realtime;
    u_axi.write(ADDR_SPIKE_MIN_PIXELS, 32'h0000_0003, 4'hF, outcome);
    if (core_window(opened_at, $realtime) == 1 && outcome != SLVERR) begin
      fail($sformatf("write to %03h during the core reset answered %0d, not SLVERR", ADDR_SPIKE_MIN_PIXELS,
                     outcome));
    end
    #(reset_length);
    release_core_reset();
    @(negedge aclk);
    idle_cycles(40);
    reg_check(ADDR_SPIKE_MIN_PIXELS);
    reg_check(ADDR_RESET_STATUS);
    reg_write(ADDR_RESET_STATUS, 32'h2);

    // a spike in each first pixel: replaced in the second pixel with 1, kept with 2
    start_traffic(2, 512, 400, 0);
    for (setting = 1; setting <= 2; setting++) begin
      reg_write(ADDR_SPIKE_MIN_PIXELS, setting);
      spikes_before = model.count_spikes;
      first_pixel_spikes(2, planted);
      wait_driver_idle();
      finish_traffic();
      if (setting == 1 && model.count_spikes - spikes_before < planted) begin
        fail($sformatf("bench: %0d first-pixel spikes with setting 1, the model replaced only %0d samples", planted,
                       model.count_spikes - spikes_before));
      end
      if (setting == 2 && model.count_spikes != spikes_before) begin
        fail($sformatf("bench: the model replaced %0d samples of second pixels with setting 2",
                       model.count_spikes - spikes_before));
      end
    end

    // written under traffic, at random points of the slots
    first_id = model.taken;
    base = next_slot();
    total = 8 * lanes;
    first_pixel_spikes(4, planted);
    setting = 1;
    for (int n = 0; n < total - 1; n++) begin
      if (random.chance(60)) begin
        wait_slot(base + n, random.range(20, spacing - 60));
        setting = 3 - setting;
        reg_write(ADDR_SPIKE_MIN_PIXELS, setting);
      end
    end
    wait_driver_idle();
    finish_traffic();
    second_pixels = '{0, 0};
    foreach (started[i]) begin
      if (started[i].id >= first_id && ((started[i].id - first_id) / lanes) % 2 == 1) begin
        second_pixels[started[i].min_pixels - 1]++;
      end
    end
    if (second_pixels[0] == 0 || second_pixels[1] == 0) begin
      fail($sformatf("bench: second pixels under traffic took setting 1 %0d times and 2 %0d times",
                     second_pixels[0], second_pixels[1]));
    end

    // exact counts on both sides of settings 1, 2, 8 and 15
    stim.use_impulse(3, 0);
    load_reference(3, 0);
    reg_write(ADDR_REF_BANK, 3);
    start_edges(2, 1, random.range(50, 3000));
    start_edges(3, 2, random.range(50, 3000));
    start_edges(9, 8, random.range(50, 3000));
    start_edges(16, 15, random.range(50, 3000));
  endtask

  // ---------------------------------------------------------------- spike_off
  // Threshold 0 turns the spike test off, so every bin holds the plain sums of its pixels.
  task automatic run_spike_off();
    int planted;
    int pixels;
    model.plain_only = 1;
    start_traffic(2, 512, 0, 0);
    for (int setting = 1; setting <= 2; setting++) begin
      reg_write(ADDR_SPIKE_MIN_PIXELS, setting);

      // spikes in each first pixel
      reg_write(ADDR_COADD_PIXELS, 2);
      first_pixel_spikes(2, planted);
      wait_driver_idle();
      finish_traffic();

      // spikes in later pixels, up to a bin of 16
      pixels = (setting == 1) ? 8 : 16;
      reg_write(ADDR_COADD_PIXELS, pixels);
      for (int n = 0; n < pixels * lanes; n++) begin
        stim.follow(model.ref_bank, 0, model.zpd, any_shift(7.5), 1.0, 300, random.range(1, 4), samples);
        push(stim.interferogram(spacing, 0, samples, BEATS, random.range(0, 1)));
      end
      wait_driver_idle();
      finish_traffic();
    end
    if (model.count_spikes != 0) begin
      fail($sformatf("bench: the model replaced %0d samples with threshold 0", model.count_spikes));
    end
    model.plain_only = 0;
  endtask

  // ---------------------------------------------------------------- spike_one
  // Two-pixel bins through an impulse reference, so that the second pixel's mean is the
  // first pixel itself. Each second pixel starts with its own threshold, and a fifth of its
  // samples differ from the first pixel by the threshold or one more. One more is replaced,
  // unless the threshold is 0. Above 32768 every difference is within the threshold.
  task automatic threshold_pairs(int thresholds[$]);
    int pattern[SAMPLES];
    int step[SAMPLES];
    int size;
    int threshold;
    int planned;
    int spikes_before;
    int base;
    int groups;
    int zpd;
    zpd = model.zpd;
    reg_write(ADDR_COADD_PIXELS, 2);
    reg_write(ADDR_SPIKE_MIN_PIXELS, 1);
    spikes_before = model.count_spikes;
    planned = 0;
    groups = (thresholds.size() + lanes - 1) / lanes;
    base = next_slot();
    for (int group = 0; group < groups; group++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        threshold = (group * lanes + lane < thresholds.size()) ? thresholds[group * lanes + lane] : 1;
        for (int n = 0; n < SAMPLES; n++) begin
          pattern[n] = random.range(-8000, 8000);
          step[n] = 0;
          if (random.chance(20) && (n < zpd - 72 || n > zpd - 56)) begin
            if (threshold == 0 || threshold > 32768) begin
              size = random.range(1, 3000);
            end
            else begin
              size = random.chance(50) ? threshold : threshold + 1;
            end
            if (pattern[n] + size <= 32767) begin
              step[n] = size;
            end
            else if (pattern[n] - size >= -32768) begin
              step[n] = -size;
            end
            if (step[n] != 0 && threshold != 0 && size > threshold) begin
              planned++;
            end
          end
        end
        for (int lag = -8; lag <= 8; lag++) begin
          pattern[zpd - 64 + lag] = 1000 - 100 * ((lag < 0) ? -lag : lag);
        end
        for (int k = 0; k < 2; k++) begin
          for (int n = 0; n < SAMPLES; n++) begin
            samples[n] = shortint'(pattern[n] + ((k == 1) ? step[n] : 0));
          end
          lane_pixels[lane].push_back(stim.interferogram(spacing, 0, samples, BEATS, random.range(0, 1)));
        end
      end
      for (int k = 0; k < 2; k++) begin
        for (int lane = 0; lane < lanes; lane++) begin
          push(lane_pixels[lane].pop_front());
        end
      end
    end

    // each second pixel's threshold, written in the slot before its start
    for (int index = 0; index < groups * lanes; index++) begin
      threshold = (index < thresholds.size()) ? thresholds[index] : 1;
      wait_slot(base + 2 * lanes * (index / lanes) + lanes + index % lanes - 1, spacing - 60);
      reg_write(ADDR_SPIKE_THRESHOLD, threshold);
    end
    wait_driver_idle();
    finish_traffic();
    if (model.count_spikes - spikes_before != planned) begin
      fail($sformatf("bench: threshold pairs planned %0d replacements, the model made %0d", planned,
                     model.count_spikes - spikes_before));
    end
  endtask

  task automatic run_spike_one();
    int thresholds[$];
    stim.use_impulse(3, 0);
    start_traffic(2, 512, 1, 3);

    // threshold 1 in every lane, then each bit alone, 0 and 0xFFFF
    thresholds = '{1, 1, 1};
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      thresholds.push_back(1 << bit_index);
    end
    thresholds.push_back(0);
    thresholds.push_back(16'hFFFF);
    threshold_pairs(thresholds);
  endtask

  // ---------------------------------------------------------------- spike_switch
  task automatic run_spike_switch();
    int first_id;
    int total;
    int base;
    int value;
    int position;
    int bin;
    int mixed;
    int tested[2];
    int lane_count[4];
    bit has_zero[4][8];
    bit has_value[4][8];
    logic [31:0] read_value;
    start_traffic(6, 512, random.range(300, 1500), 0);

    // six-pixel bins, 0 written under traffic and then a nonzero value, at random points of the slots
    first_id = model.taken;
    total = 12 * lanes;
    base = next_slot();
    for (int n = 0; n < total; n++) begin
      stim.follow(0, 0, model.zpd, any_shift(7.5), 1.0, 300, random.range(0, 3), samples);
      push(stim.interferogram(spacing, 0, samples, BEATS, random.range(0, 1)));
    end
    value = model.threshold;
    for (int n = 1; n < total - 1; n++) begin
      if (n % 4 == 1 || random.chance(20)) begin
        wait_slot(base + n, random.range(20, spacing - 60));
        value = (value == 0) ? random.range(1, 2000) : 0;
        reg_write(ADDR_SPIKE_THRESHOLD, value);
      end
    end
    wait_driver_idle();
    finish_traffic();

    // tested pixels by threshold, and bins whose tested pixels took both
    tested = '{0, 0};
    foreach (lane_count[lane]) begin
      lane_count[lane] = 0;
      for (int b = 0; b < 8; b++) begin
        has_zero[lane][b] = 0;
        has_value[lane][b] = 0;
      end
    end
    foreach (started[i]) begin
      if (started[i].id >= first_id) begin
        position = lane_count[started[i].lane] % 6;
        bin = lane_count[started[i].lane] / 6;
        lane_count[started[i].lane]++;
        if (position >= 1 && bin < 8) begin
          tested[started[i].threshold != 0]++;
          if (started[i].threshold == 0) begin
            has_zero[started[i].lane][bin] = 1;
          end
          else begin
            has_value[started[i].lane][bin] = 1;
          end
        end
      end
    end
    mixed = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int b = 0; b < 8; b++) begin
        mixed += has_zero[lane][b] && has_value[lane][b];
      end
    end
    note($sformatf("spike_switch: %0d tested pixels with threshold 0, %0d with another, %0d bins with both",
                   tested[0], tested[1], mixed));
    if (tested[0] == 0 || tested[1] == 0 || mixed == 0) begin
      fail("spike_switch: no bin took both a threshold of 0 and another");
    end

    // 0 made by one byte strobe, and a value again by the other
    reg_write(ADDR_SPIKE_THRESHOLD, 32'h0000_1200);
    for (int n = 0; n < 2 * lanes; n++) begin
      push(ordinary(spacing, 0, 0));
    end
    base = next_slot();
    for (int n = 0; n < 4 * lanes; n++) begin
      stim.follow(0, 0, model.zpd, any_shift(7.5), 1.0, 300, random.range(1, 3), samples);
      push(stim.interferogram(spacing, 0, samples, BEATS, 0));
    end
    wait_slot(base + lanes - 1, spacing - 60);
    reg_write(ADDR_SPIKE_THRESHOLD, 32'hFFFF_0000, 4'b0010);
    reg_read(ADDR_SPIKE_THRESHOLD, read_value);
    if (read_value != 0) begin
      fail($sformatf("spike_switch: threshold reads %08h after its high byte was cleared", read_value));
    end
    wait_slot(base + 3 * lanes - 1, spacing - 60);
    reg_write(ADDR_SPIKE_THRESHOLD, 32'h0000_0034, 4'b0001);
    reg_check(ADDR_SPIKE_THRESHOLD);
    wait_driver_idle();
    finish_traffic();
  endtask

  // ---------------------------------------------------------------- spike_race
  // Two-pixel bins through an impulse reference. The second pixel differs from the first by
  // 1 to 20 in nearly every sample and by more than twice the threshold in a few, so the
  // threshold, a threshold of 0 and the test turned off give three different bins.
  function automatic void race_pair(int threshold, output slot first, output slot second);
    int pattern[SAMPLES];
    int step[SAMPLES];
    int zpd;
    int position;
    zpd = model.zpd;
    for (int n = 0; n < SAMPLES; n++) begin
      pattern[n] = random.range(-8000, 8000);
      step[n] = (n < zpd - 72 || n > zpd - 56) ? (random.chance(50) ? 1 : -1) * random.range(1, 20) : 0;
    end
    for (int k = 0; k < 4; k++) begin
      position = random.chance(50) ? random.range(0, zpd - 73) : random.range(zpd - 55, SAMPLES - 1);
      step[position] = (random.chance(50) ? 1 : -1) * random.range(2 * threshold + 1, 3000);
    end
    for (int lag = -8; lag <= 8; lag++) begin
      pattern[zpd - 64 + lag] = 1000 - 100 * ((lag < 0) ? -lag : lag);
    end
    for (int n = 0; n < SAMPLES; n++) begin
      samples[n] = shortint'(pattern[n]);
    end
    first = stim.interferogram(spacing, 0, samples, BEATS, 0);
    for (int n = 0; n < SAMPLES; n++) begin
      samples[n] = shortint'(pattern[n] + step[n]);
    end
    second = stim.interferogram(spacing, 0, samples, BEATS, 0);
  endfunction

  // The write is offered on the third aclk edge after a reference edge, and the second
  // pixel's start comes delay core cycles after the reference edge, plus the driver's two.
  // The start may meet the write, so the model takes either value for it.
  task automatic race(int delay, int earlier, int later, slot second, output igram raced, output longint offset);
    int outcome;
    int opened;
    wait_driver_idle();
    reg_write(ADDR_SPIKE_THRESHOLD, earlier);
    opened = started.size();
    @(negedge aclk);
    fork
      begin
        repeat (2) begin
          @(negedge aclk);
        end
        u_axi.write(ADDR_SPIKE_THRESHOLD, later, 4'hF, outcome);
      end
      begin
        repeat (delay) begin
          @(negedge clk);
        end
        #0.1;
        push(second);
      end
    join
    if (outcome != OKAY) begin
      fail($sformatf("write of %08h to %03h answered %0d, not OKAY", later, ADDR_SPIKE_THRESHOLD, outcome));
    end
    model.reg_write(ADDR_SPIKE_THRESHOLD, later, 4'hF, cycle);
    while (started.size() == opened) begin
      @(negedge clk);
    end
    raced = started[opened];
    raced.threshold = earlier;
    raced.detect_threshold = earlier;
    raced.threshold_after = later;
    raced.raced = 1;
    offset = raced.t_start - write_taken_cycle;
  endtask

  // A write of 0 over a value, then of the value over 0, against each lane's start moved one
  // core cycle at a time. With aclk at exactly twice the core period every race lands at the
  // same core cycle after its reference edge, so one delay is one cycle of landing.
  // ---------------------------------------------------------------- spike_zero
  // The cases of a zero threshold one after another, as one run.
  task automatic run_spike_zero();
    run_spike_off();
    run_spike_one();
    run_spike_switch();
    run_spike_race();
  endtask

  task automatic run_spike_race();
    int delays;
    int value;
    int earlier;
    int later;
    int flips;
    int flip_delay;
    int switched[2][4];
    int last_before;
    int outcome;
    int previous;
    slot first;
    slot second;
    slot seconds[$];
    igram item;
    longint offset;
    igram raced[2][4][$];
    longint offsets[2][4][$];
    string what;
    delays = 14;
    if (aclk_period != 2.0 * clk_period) begin
      fail("bench: spike_race needs aclk at exactly twice the core period (+aclk_ns)");
    end
    stim.use_impulse(3, 0);
    start_traffic(2, 512, 16'hFFFF, 3);
    value = random.range(16'h0040, 16'h00FF);
    for (int direction = 0; direction < 2; direction++) begin
      earlier = (direction == 0) ? value : 0;
      later = (direction == 0) ? 0 : value;
      for (int delay = 0; delay < delays; delay++) begin
        for (int lane = 0; lane < lanes; lane++) begin
          race_pair(value, first, second);
          push(first);
          seconds.push_back(second);
        end
        for (int lane = 0; lane < lanes; lane++) begin
          race(delay, earlier, later, seconds.pop_front(), item, offset);
          if (item.lane != lane) begin
            fail($sformatf("bench: race for lane %0d went to lane %0d", lane, item.lane));
          end
          raced[direction][lane].push_back(item);
          offsets[direction][lane].push_back(offset);
        end
      end
    end
    wait_driver_idle();
    finish_traffic();

    // every lane takes the value before the write for early starts and the value after for late ones, switching once
    for (int direction = 0; direction < 2; direction++) begin
      what = (direction == 0) ? $sformatf("0 over %0d", value) : $sformatf("%0d over 0", value);
      for (int lane = 0; lane < lanes; lane++) begin
        switched[direction][lane] = -1;
        flips = 0;
        flip_delay = -1;
        last_before = -1;
        previous = -1;
        for (int delay = 0; delay < delays; delay++) begin
          outcome = raced[direction][lane][delay].outcome;
          if (outcome < 0) begin
            continue;
          end
          if (outcome == 0) begin
            last_before = delay;
          end
          if (previous >= 0 && outcome != previous) begin
            flips++;
            flip_delay = delay;
          end
          previous = outcome;
        end
        if (flips != 1 || raced[direction][lane][0].outcome != 0 || previous != 1) begin
          fail($sformatf("spike_race: write of %s, lane %0d: %0d switches between the values, first start took %0d, last took %0d",
                         what, lane, flips, raced[direction][lane][0].outcome, previous));
        end
        else if (flip_delay < 4 || delays - flip_delay < 4) begin
          fail($sformatf("spike_race: write of %s, lane %0d: the switch at delay %0d leaves fewer than four starts on one side",
                         what, lane, flip_delay));
        end
        else begin
          switched[direction][lane] = flip_delay;
          note($sformatf("spike_race: write of %s, lane %0d: value before for starts up to %0d cycles after the write was taken, value after from %0d (delay %0d of 0 to %0d)",
                         what, lane, offsets[direction][lane][last_before], offsets[direction][lane][flip_delay],
                         flip_delay, delays - 1));
        end
      end
    end

    // Both writes take the same path, so they switch at the same delay. A later switch for
    // one of them is a start whose threshold and test decision came from different values
    // that the ports show only as the other value.
    for (int lane = 0; lane < lanes; lane++) begin
      if (switched[0][lane] >= 0 && switched[1][lane] >= 0 && switched[0][lane] != switched[1][lane]) begin
        fail($sformatf("spike_race: lane %0d switches at delay %0d for a write of 0 and at %0d for a write of %0d",
                       lane, switched[0][lane], switched[1][lane], value));
      end
    end
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================
  initial begin : watchdog
    wait (random != null);
    #1;
    while (watchdog_cycles == 0 || cycle < watchdog_cycles) begin
      idle_cycles(1000);
    end
    $display("ERROR watchdog: no verdict after %0d cycles", watchdog_cycles);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : run_sequence
    longint limit;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 0;
    end
    if (!$value$plusargs("watchdog=%d", limit)) begin
      limit = 400000;
    end
    reset_length = 8.0 * aclk_period;
    random = new(longint'(seed));
    stim = new(random);
    u_axi.seed = seed;
    watchdog_cycles = limit;
    model = new(3);

    power_up();
    $display("NOTE test %s, seed %0d, clk %0.3f ns, aclk %0.3f ns", test_name, seed, clk_period, aclk_period);

    case (test_name)
      "workload":     run_workload();
      "stall":        run_stall();
      "spread":       run_spread();
      "truncate":     run_truncate();
      "flush":        run_flush();
      "direction":    run_direction();
      "pixels":       run_pixels();
      "peaks":        run_peaks();
      "backlog":      run_backlog();
      "axi":          run_axi();
      "resets":       run_resets();
      "spike_start":  run_spike_start();
      "spike_off":    run_spike_off();
      "spike_one":    run_spike_one();
      "spike_switch": run_spike_switch();
      "spike_race":   run_spike_race();
      "spike_zero":   run_spike_zero();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    check_reference_writes();
    errors += model.errors + memory_watch_pkg::errors;
    note($sformatf("%0d packets checked, %0d register accesses, %0d cycles", packets_done, u_axi.accesses, cycle));
    note($sformatf("%0d AXI takes watched, %0d merge turns judged after stalls", axi_takes, rr_checks));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
