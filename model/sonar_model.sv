// Sonar receive reference model

package sonar_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICES = 4;
  localparam int ELEMENTS = 32;
  localparam int BEAMS = 128;
  localparam int TILE_RANGES = 32;
  localparam int MAX_TAPS = 42;
  localparam int RANGES = 4096;
  localparam int HISTORY = 64;

  localparam int CORDIC_ANGLE [16] = '{
    536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838, 5340245,
    2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861
  };

  // Saturation counts, FIR and gain
  int fir_saturations;
  int gain_saturations;

  // Arithmetic helpers

  function automatic bit clips16(longint value);
    return value > 32767 || value < -32768;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int sat_cordic(int value);
    if (value > 32767) return 32767;
    if (value < -32767) return -32767;
    return value;
  endfunction

  function automatic void cordic(input logic [31:0] phase, output int c, output int s);
    logic [31:0] phi;
    logic signed [31:0] z;
    int x, y, x_next, y_next;
    bit negate;

    phi = phase;
    negate = 0;
    if (phi[31:30] == 2'b01 || phi[31:30] == 2'b10) begin
      phi = phi + 32'h8000_0000;
      negate = 1;
    end

    z = signed'(phi);
    x = 19898;
    y = 0;
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - CORDIC_ANGLE[i];
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + CORDIC_ANGLE[i];
      end
      x = x_next;
      y = y_next;
    end

    c = sat_cordic(x);
    s = sat_cordic(y);
    if (negate) begin
      c = -c;
      s = -s;
    end
  endfunction

  function automatic void mix(input int sample, input int c, input int s,
                              output int mi, output int mq);
    mi = (sample * c + 16384) >>> 15;
    mq = (-(sample * s) + 16384) >>> 15;
  endfunction

  function automatic int apply_gain(int value, logic [31:0] entry);
    longint product;
    product = longint'(value) * longint'(entry[15:0]);
    product = product <<< entry[19:16];
    if (clips16((product + 64'sd16384) >>> 15)) gain_saturations++;
    return sat16((product + 64'sd16384) >>> 15);
  endfunction

  function automatic int fir_round(longint acc, int shift);
    longint rounding;
    rounding = (shift > 0) ? (64'sd1 <<< (shift - 1)) : 64'sd0;
    if (clips16((acc + rounding) >>> shift)) fir_saturations++;
    return sat16((acc + rounding) >>> shift);
  endfunction

  // Applied slice settings

  class settings_t;
    bit run;
    int shift;
    logic [31:0] frequency;
    int coef_re [MAX_TAPS];
    int coef_im [MAX_TAPS];

    function new();
      run = 0;
      shift = 15;
      frequency = 0;
      foreach (coef_re[k]) begin
        coef_re[k] = 0;
        coef_im[k] = 0;
      end
    endfunction

    function settings_t copy();
      settings_t other = new();
      other.run = run;
      other.shift = shift;
      other.frequency = frequency;
      other.coef_re = coef_re;
      other.coef_im = coef_im;
      return other;
    endfunction
  endclass

  // Settings scheduled by ping

  class commit_table;
    settings_t by_ping [int];
  endclass

  // FIR output of one slice

  typedef struct {
    int ping;
    int range;
    int element;
    int yi;
    int yq;
  } slice_output_t;

  // Channel slice

  class slice_model;
    int index;
    int taps;

    bit started;
    int words;
    int frame;
    int ping;
    settings_t applied;
    int nco_c;
    int nco_s;
    int frame_errors;
    int bad_pings [$];

    int acc_i [ELEMENTS];
    int acc_q [ELEMENTS];
    int hist_i [ELEMENTS][HISTORY];
    int hist_q [ELEMENTS][HISTORY];

    slice_output_t outputs [$];

    function new(int index, int mac_lanes);
      this.index = index;
      taps = 14 * mac_lanes;
      reset();
    endfunction

    function void reset();
      started = 0;
      words = 0;
      frame = 0;
      ping = 0;
      applied = new();
      frame_errors = 0;
      bad_pings.delete();
      outputs.delete();
      clear_sums();
    endfunction

    function void clear_sums();
      foreach (acc_i[e]) begin
        acc_i[e] = 0;
        acc_q[e] = 0;
      end
    endfunction

    function void frame_error();
      frame_errors++;
      if (ping > 0) bad_pings.push_back(ping);
    endfunction

    function void load_nco();
      logic [31:0] phase;
      phase = 32'(frame) * applied.frequency;
      cordic(phase, nco_c, nco_s);
    endfunction

    // A mark takes the ping number that the top gives it, which differs from a count of the slice's own marks
    // once the slice has missed one
    function void push_word(logic [15:0] word, commit_table commits, int mark_ping);
      int element;
      int mi, mq;

      if (word[15]) begin
        if (started && words < ELEMENTS) frame_error();
        if (word[14]) begin
          started = 1;
          ping = mark_ping;
          frame = 0;
          clear_sums();
          if (commits.by_ping.exists(ping)) applied = commits.by_ping[ping].copy();
        end else if (started) begin
          frame++;
        end
        words = 0;
        if (started) load_nco();
      end

      if (!started) return;

      element = words;
      words++;
      if (element >= ELEMENTS) begin
        if (element == ELEMENTS) frame_error();
        return;
      end

      mix(int'(signed'(word[13:0])), nco_c, nco_s, mi, mq);
      acc_i[element] += mi;
      acc_q[element] += mq;

      if (frame % 4 == 3) begin
        int range = frame / 4;
        if (range < RANGES) dump(range, element);
      end
    endfunction

    function void dump(int range, int element);
      int slot;
      longint re, im;
      int xi, xq;
      slice_output_t result;

      slot = range % HISTORY;
      hist_i[element][slot] = sat16(acc_i[element]);
      hist_q[element][slot] = sat16(acc_q[element]);
      acc_i[element] = 0;
      acc_q[element] = 0;

      if (!applied.run) return;

      re = 0;
      im = 0;
      for (int k = 0; k < taps && k <= range; k++) begin
        xi = hist_i[element][(range - k) % HISTORY];
        xq = hist_q[element][(range - k) % HISTORY];
        re += longint'(applied.coef_re[k]) * xi - longint'(applied.coef_im[k]) * xq;
        im += longint'(applied.coef_re[k]) * xq + longint'(applied.coef_im[k]) * xi;
      end

      result.ping = ping;
      result.range = range;
      result.element = element;
      result.yi = fir_round(re, applied.shift);
      result.yq = fir_round(im, applied.shift);
      outputs.push_back(result);
    endfunction
  endclass

  // One tile of the store

  class tile_model;
    int ping;
    int number;
    int filled;
    bit complete;
    bit undefined;
    logic [31:0] sample [BEAMS][TILE_RANGES];
    bit present [BEAMS][TILE_RANGES];

    function new(int ping, int number);
      this.ping = ping;
      this.number = number;
      filled = 0;
      complete = 0;
      undefined = 0;
      foreach (present[b, t]) present[b][t] = 0;
    endfunction

    function logic [63:0] beat(int beam, int index);
      return {sample[beam][2 * index + 1], sample[beam][2 * index]};
    endfunction
  endclass

  // Whole receive path

  localparam longint ROUND_CYCLES = 512;

  class sonar_model;
    int mac_lanes;
    slice_model slices [SLICES];

    // Rounds of marks, as the top counts pings
    int pings;
    bit round_open;
    longint round_start;
    bit [SLICES-1:0] round_marks;

    settings_t shadow;
    commit_table commits;
    logic [31:0] gain [256];
    int gain_shift;
    int tile_first;
    int tile_count;

    tile_model tiles [longint];
    tile_model completed [$];

    // Commit and interrupt registers of the register file
    bit pending;
    bit pending_before;
    logic [3:0] irq_status;
    logic [3:0] irq_enable;

    function new(int mac_lanes);
      this.mac_lanes = mac_lanes;
      foreach (slices[s]) slices[s] = new(s, mac_lanes);
      foreach (gain[j]) gain[j] = 32'h0000_8000;
      reset();
    endfunction

    // Clear the sonar domain; the gain curve survives
    function void reset();
      foreach (slices[s]) slices[s].reset();
      pings = 0;
      round_open = 0;
      round_start = 0;
      round_marks = '0;
      shadow = new();
      commits = new();
      gain_shift = 0;
      tile_first = 0;
      tile_count = 0;
      tiles.delete();
      completed.delete();
      pending = 0;
      pending_before = 0;
      irq_status = '0;
      irq_enable = '0;
    endfunction

    // One register file cycle. APPLIED is set when PENDING was 1 in the cycle before and is 0 now,
    // and a cause set in the cycle of a write of 1 stays set.
    function void irq_cycle(logic [3:0] causes = '0, logic [3:0] clear = '0);
      if (pending_before && !pending) causes[3] = 1'b1;
      irq_status = (irq_status & ~clear) | causes;
      pending_before = pending;
    endfunction

    // Write of 1 to COMMIT, refused while PENDING is 1
    function bit request_commit();
      if (pending) return 0;
      pending = 1;
      irq_cycle();
      return 1;
    endfunction

    // Fall of PENDING, with the bits that a write of IRQ_STATUS clears in the same cycle
    function void commit_applied(logic [3:0] clear = '0);
      pending = 0;
      irq_cycle('0, clear);
    endfunction

    function void write_irq_status(logic [31:0] value);
      irq_cycle('0, value[3:0]);
    endfunction

    function void write_irq_enable(logic [31:0] value);
      irq_enable = value[3:0];
    endfunction

    function logic [31:0] irq_status_word();
      return {28'h0, irq_status};
    endfunction

    function logic [31:0] irq_enable_word();
      return {28'h0, irq_enable};
    endfunction

    function bit irq_line();
      return |(irq_status & irq_enable);
    endfunction

    function int ping_count();
      return pings;
    endfunction

    // Count a slice's mark into the rounds and return the ping it begins for that slice. A round that is
    // still open after ROUND_CYCLES is dropped, and a second mark of one slice begins a new ping.
    function int note_mark(int s, longint cycle);
      if (round_open && cycle - round_start >= ROUND_CYCLES) round_open = 0;
      if (!round_open || round_marks[s]) begin
        pings++;
        round_open = 1;
        round_start = cycle;
        round_marks = '0;
      end
      round_marks[s] = 1'b1;
      if (&round_marks) round_open = 0;
      return pings;
    endfunction

    // Schedule settings for a ping
    function void commit(int ping, settings_t snapshot);
      commits.by_ping[ping] = snapshot.copy();
    endfunction

    function void write_coef(int k, logic [31:0] value);
      shadow.coef_re[k] = int'(signed'(value[15:0]));
      shadow.coef_im[k] = int'(signed'(value[31:16]));
    endfunction

    function void write_ctrl(logic [31:0] value);
      shadow.run = value[0];
      shadow.shift = int'(value[12:8]);
    endfunction

    function void write_frequency(logic [31:0] value);
      shadow.frequency = value;
    endfunction

    function void push_word(int s, logic [15:0] word, longint cycle);
      int mark_ping;
      mark_ping = (word[15] && word[14]) ? note_mark(s, cycle) : 0;
      slices[s].push_word(word, commits, mark_ping);
      while (slices[s].outputs.size() > 0) place(s, slices[s].outputs.pop_front());
    endfunction

    function bit ping_undefined(int ping);
      foreach (slices[s])
        foreach (slices[s].bad_pings[i])
          if (slices[s].bad_pings[i] == ping) return 1;
      return 0;
    endfunction

    function bit ping_undefined_mod(int ping_mod);
      foreach (slices[s])
        foreach (slices[s].bad_pings[i])
          if (slices[s].bad_pings[i] % 256 == ping_mod) return 1;
      return 0;
    endfunction

    // Gain and tile placement of one slice output
    function void place(int s, slice_output_t result);
      int entry, offset, number, t, beam;
      longint key;
      tile_model tile;

      entry = result.range >> gain_shift;
      if (entry > 255) entry = 255;

      offset = result.range - tile_first;
      if (offset < 0 || offset >= TILE_RANGES * tile_count) return;
      number = offset / TILE_RANGES;
      t = offset % TILE_RANGES;
      beam = ELEMENTS * s + result.element;

      key = longint'(result.ping) * 256 + number;
      if (!tiles.exists(key)) tiles[key] = new(result.ping, number);
      tile = tiles[key];

      tile.sample[beam][t] = {16'(apply_gain(result.yq, gain[entry])),
                              16'(apply_gain(result.yi, gain[entry]))};
      if (!tile.present[beam][t]) begin
        tile.present[beam][t] = 1;
        tile.filled++;
      end
      if (!tile.complete && tile.filled == BEAMS * TILE_RANGES) begin
        tile.complete = 1;
        completed.push_back(tile);
      end
    endfunction

    // Find a tile by the numbers carried in video_tuser
    function tile_model find(int ping_mod, int number);
      tile_model found;
      found = null;
      foreach (tiles[key])
        if (tiles[key].ping % 256 == ping_mod && tiles[key].number == number) found = tiles[key];
      return found;
    endfunction
  endclass

endpackage
