// ============================================================================
// coadd_stimulus.sv : interferograms, references and beat schedules
// ============================================================================

package coadd_stimulus_pkg;

  import coadd_model_pkg::*;

  localparam real PI = 3.14159265358979;

  // ============================================================================
  // Random numbers, repeatable from the seed plusarg
  // ============================================================================
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return int'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    // inclusive range
    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    function real unit();
      return real'(next()) / 4294967296.0;
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ============================================================================
  // Shape of a reference, which the interferograms follow around ZPD
  // ============================================================================
  class burst_shape;
    real amplitude;
    real frequency;
    real width;
    real phase;
    bit  impulse;

    function new(prng random, bit make_impulse);
      impulse = make_impulse;
      amplitude = 6000.0 + 12000.0 * random.unit();
      frequency = 0.05 + 0.2 * random.unit();
      width = 10.0 + 20.0 * random.unit();
      phase = 2.0 * PI * random.unit();
    endfunction

    function real at(real t);
      real u;
      u = t - 64.0;
      return amplitude * $cos(2.0 * PI * frequency * u + phase) * $exp(-(u / width) * (u / width));
    endfunction

    function void reference(output int samples[REF_LEN]);
      for (int i = 0; i < REF_LEN; i++) begin
        samples[i] = impulse ? ((i == 0) ? 1 : 0) : int'($floor(at(real'(i)) + 0.5));
      end
    endfunction
  endclass

  function automatic shortint clip16(real value);
    if (value > 32767.0) begin
      return 16'sd32767;
    end
    if (value < -32768.0) begin
      return -16'sd32768;
    end
    return shortint'($rtoi($floor(value + 0.5)));
  endfunction

  // ============================================================================
  // One start period of the input stream
  // ============================================================================
  class slot;
    int          length;
    bit          has_start;
    logic [15:0] tag;
    bit          dir;
    logic [63:0] data[$];
    int          offset[$];
    int          index;

    function new(int cycles);
      length = cycles;
      has_start = 0;
      tag = '0;
      dir = 0;
    endfunction
  endclass

  // ============================================================================
  // Builders
  // ============================================================================
  class stimulus;
    prng        random;
    burst_shape shapes[4][2];
    int         next_tag;

    function new(prng source);
      random = source;
      next_tag = random.range(0, 65535);
      for (int bank = 0; bank < 4; bank++) begin
        for (int dir = 0; dir < 2; dir++) begin
          shapes[bank][dir] = new(random, 0);
        end
      end
    endfunction

    function void use_impulse(int bank, int dir);
      shapes[bank][dir] = new(random, 1);
    endfunction

    // An interferogram that follows the reference, moved by shift samples, with noise and spikes.
    function void follow(int bank, bit dir, int zpd, real shift, real gain, int noise, int spikes,
                         output shortint x[SAMPLES]);
      real value;
      real drift;
      drift = 400.0 * random.unit();
      for (int n = 0; n < SAMPLES; n++) begin
        value = drift * $sin(2.0 * PI * real'(n) / 1024.0) + real'(random.range(-noise, noise));
        if (!shapes[bank][dir].impulse) begin
          value += gain * shapes[bank][dir].at(real'(n - (zpd - 64)) - shift);
        end
        x[n] = clip16(value);
      end
      for (int k = 0; k < spikes; k++) begin
        x[random.range(0, SAMPLES - 1)] = shortint'(random.range(-32768, 32767));
      end
    endfunction

    // Samples drawn at random over the whole 16-bit range.
    function void full_scale(output shortint x[SAMPLES]);
      for (int n = 0; n < SAMPLES; n++) begin
        x[n] = random.chance(50) ? (random.chance(50) ? 16'sd32767 : -16'sd32768)
                                 : shortint'(random.range(-32768, 32767));
      end
    endfunction

    function logic [15:0] tag();
      next_tag = (next_tag + 1) % 65536;
      return 16'(next_tag);
    endfunction

    // A slot with an interferogram of count beats, the rest of the slot idle.
    // style 0 dense, 1 spread at random, 2 last beat held back, 3 window pushed late
    function slot interferogram(int length, bit dir, input shortint x[SAMPLES], int count, int style);
      slot item;
      int free_cycles;
      int room;
      int chosen;
      item = new(length);
      item.has_start = 1;
      item.tag = tag();
      item.dir = dir;
      for (int j = 0; j < count; j++) begin
        if (j < BEATS) begin
          item.data.push_back({x[4 * j + 3], x[4 * j + 2], x[4 * j + 1], x[4 * j]});
        end
        else begin
          item.data.push_back({random.next(), random.next()});
        end
      end
      if (count > length) begin
        count = length;
      end
      case (style)
        1: begin
          // count - 1 distinct cycles out of 1 .. length - 1, the last one always taken
          item.offset.push_back(0);
          free_cycles = length - 1;
          room = count - 1;
          for (int c = 1; c < length && room > 0; c++) begin
            chosen = (c == length - 1) || (random.range(0, free_cycles - 1) < room);
            if (chosen) begin
              item.offset.push_back(c);
              room--;
            end
            free_cycles--;
          end
        end
        2: begin
          for (int j = 0; j < count - 1; j++) begin
            item.offset.push_back(j);
          end
          item.offset.push_back(length - 1);
        end
        3: begin
          item.offset.push_back(0);
          for (int j = 1; j < count; j++) begin
            item.offset.push_back(length - count + j);
          end
        end
        default: begin
          for (int j = 0; j < count; j++) begin
            item.offset.push_back(j);
          end
        end
      endcase
      while (item.data.size() > item.offset.size()) begin
        void'(item.data.pop_back());
      end
      return item;
    endfunction

    // Beats with no start, at the given cycles of an otherwise idle slot.
    function slot stray(int length, int count);
      slot item;
      item = new(length);
      for (int j = 0; j < count && j < length; j++) begin
        item.data.push_back({random.next(), random.next()});
        item.offset.push_back(j * (length / count));
      end
      return item;
    endfunction

    function slot quiet(int length);
      slot item;
      item = new(length);
      return item;
    endfunction
  endclass

endpackage
