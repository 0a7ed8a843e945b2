package hsc_tb_pkg;

  localparam int unsigned INDEX_MASK = 32'h00ff_ffff;
  localparam int unsigned HALF_RANGE = 32'h0080_0000;
  localparam int unsigned MIN_LEAD = 32;
  localparam int unsigned STAGE_AHEAD = 16;
  localparam int LATENCY = 6;

  // RING COMMANDS
  localparam byte unsigned CMD_WRITE = 8'h1;
  localparam byte unsigned CMD_COMMIT = 8'h2;
  localparam byte unsigned CMD_READ = 8'h3;
  localparam byte unsigned CMD_FETCH = 8'h4;
  localparam byte unsigned CMD_NOT_TAKEN = 8'hf;

  localparam int MUST_NOT = 0;
  localparam int MUST = 1;
  localparam int EITHER = 2;

  // ROUNDING AND SATURATION
  function automatic longint rnd(longint value, int shift);
    longint half;
    half = longint'(1) << (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  function automatic longint sat(longint value, int width);
    longint top;
    longint bottom;
    top = (longint'(1) << (width - 1)) - 1;
    bottom = -(longint'(1) << (width - 1));
    if (value > top)
      return top;
    if (value < bottom)
      return bottom;
    return value;
  endfunction

  function automatic longint signed_field(bit [119:0] entry, int low, int width);
    bit [119:0] shifted;
    longint value;
    shifted = entry >> low;
    value = longint'(shifted[63:0]) & ((longint'(1) << width) - 1);
    if (value >= (longint'(1) << (width - 1)))
      value -= longint'(1) << width;
    return value;
  endfunction

  function automatic bit [15:0] low_bits16(longint value);
    bit [63:0] raw;
    raw = value;
    return raw[15:0];
  endfunction

  function automatic bit [31:0] pack_sample(longint value_i, longint value_q);
    return {low_bits16(value_q), low_bits16(value_i)};
  endfunction

  function automatic longint sample_i(bit [31:0] data);
    return longint'(signed'(data[15:0]));
  endfunction

  function automatic longint sample_q(bit [31:0] data);
    return longint'(signed'(data[31:16]));
  endfunction

  // Table entry with R and A0 to A3 given as signed integers.
  function automatic bit [119:0] make_entry(longint r_i, longint r_q, longint a_i [4], longint a_q [4]);
    bit [119:0] entry;
    bit [63:0] raw;
    entry = '0;
    raw = r_i;
    entry[15:0] = raw[15:0];
    raw = r_q;
    entry[31:16] = raw[15:0];
    for (int j = 0; j < 4; j++) begin
      raw = a_i[j];
      entry[32 + 22 * j +: 11] = raw[10:0];
      raw = a_q[j];
      entry[43 + 22 * j +: 11] = raw[10:0];
    end
    return entry;
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a run repeats exactly from its seed.
  class rng;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9e37_79b9, seed} ^ 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [119:0] entry_bits();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // STATUS SNAPSHOT
  typedef struct {
    int unsigned index;
    int held;
    int band;
    bit band_active;
    int rejected_count;
    bit rejected;
    bit sample_reset;
    int rejected_total;
    int resets_total;
  } snapshot_t;

  // SAMPLE-DOMAIN MODEL
  // One object predicts the sample and descriptor ports edge by edge. The testbench keeps
  // several when a table change lands at an edge that the ports cannot show.
  class sample_model;
    int terms;
    bit [119:0] table_entry [16];

    bit in_reset;
    bit s_ready;
    bit hop_ready;

    int unsigned index;
    int unsigned held_start [$];
    int held_band [$];
    int stage_band;
    bit [119:0] staging [4];

    longint z_i [4][4];
    longint z_q [4][4];
    int slot;
    int phase;
    longint step_i [4];
    longint step_q [4];
    longint load_i [4][4];
    longint load_q [4][4];
    longint term_i [4];
    longint term_q [4];

    int band;
    bit band_active;
    int rejected_total;
    int rejected_base;
    int resets_total;
    int resets_base;

    bit pipe_valid [7];
    bit [31:0] pipe_data [7];
    bit out_valid;
    bit [31:0] out_data;

    bit transferred;
    bit judged;
    bit accepted;
    bit reloaded;
    bit staged;
    bit change_applied;

    function new(int term_count);
      terms = term_count;
      for (int i = 0; i < 16; i++)
        table_entry[i] = '0;
      for (int k = 0; k < 4; k++)
        staging[k] = '0;
      rejected_total = 0;
      resets_total = 0;
      resets_base = 0;
      change_applied = 0;
      clear();
      in_reset = 1;
      s_ready = 0;
      hop_ready = 0;
    endfunction

    function sample_model clone();
      sample_model copy;
      copy = new(terms);
      copy.table_entry = table_entry;
      copy.in_reset = in_reset;
      copy.s_ready = s_ready;
      copy.hop_ready = hop_ready;
      copy.index = index;
      copy.held_start = held_start;
      copy.held_band = held_band;
      copy.stage_band = stage_band;
      copy.staging = staging;
      copy.z_i = z_i;
      copy.z_q = z_q;
      copy.slot = slot;
      copy.phase = phase;
      copy.step_i = step_i;
      copy.step_q = step_q;
      copy.load_i = load_i;
      copy.load_q = load_q;
      copy.term_i = term_i;
      copy.term_q = term_q;
      copy.band = band;
      copy.band_active = band_active;
      copy.rejected_total = rejected_total;
      copy.rejected_base = rejected_base;
      copy.resets_total = resets_total;
      copy.resets_base = resets_base;
      copy.pipe_valid = pipe_valid;
      copy.pipe_data = pipe_data;
      copy.out_valid = out_valid;
      copy.out_data = out_data;
      copy.change_applied = change_applied;
      return copy;
    endfunction

    // Equal in every register that can still reach an output.
    function bit same(sample_model other);
      if (table_entry != other.table_entry || staging != other.staging)
        return 0;
      if (z_i != other.z_i || z_q != other.z_q || slot != other.slot || phase != other.phase)
        return 0;
      if (step_i != other.step_i || step_q != other.step_q || load_i != other.load_i || load_q != other.load_q)
        return 0;
      if (pipe_valid != other.pipe_valid || pipe_data != other.pipe_data || out_data != other.out_data)
        return 0;
      if (stage_band != other.stage_band || index != other.index || held_start.size() != other.held_start.size())
        return 0;
      return 1;
    endfunction

    function void clear();
      index = 0;
      held_start.delete();
      held_band.delete();
      stage_band = -1;
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          z_i[k][j] = 0;
          z_q[k][j] = 0;
          load_i[k][j] = 0;
          load_q[k][j] = 0;
        end
        step_i[k] = 0;
        step_q[k] = 0;
        term_i[k] = 0;
        term_q[k] = 0;
      end
      slot = 0;
      phase = 4;
      band = 0;
      band_active = 0;
      rejected_base = rejected_total;
      for (int i = 0; i < 7; i++) begin
        pipe_valid[i] = 0;
        pipe_data[i] = '0;
      end
      out_valid = 0;
      out_data = '0;
      transferred = 0;
      judged = 0;
      accepted = 0;
      reloaded = 0;
      staged = 0;
    endfunction

    // The logic behind the ready outputs has entered reset.
    function void enter_reset();
      clear();
      resets_total++;
      in_reset = 1;
      s_ready = 0;
      hop_ready = 0;
    endfunction

    // The ready outputs fell at this edge.
    function void drop_ready();
      s_ready = 0;
      hop_ready = 0;
    endfunction

    // The ready outputs rose at this edge.
    function void leave_reset();
      in_reset = 0;
      s_ready = 1;
      hop_ready = 1;
    endfunction

    function void commit_band(int band_number, bit [119:0] entries [4]);
      for (int k = 0; k < 4; k++)
        table_entry[4 * band_number + k] = entries[k];
    endfunction

    function void clear_table();
      for (int i = 0; i < 16; i++)
        table_entry[i] = '0;
    endfunction

    function snapshot_t snapshot();
      snapshot_t s;
      s.index = index;
      s.held = held_start.size();
      s.band = band;
      s.band_active = band_active;
      s.rejected_total = rejected_total;
      s.resets_total = resets_total;
      s.rejected_count = rejected_total - rejected_base > 255 ? 255 : rejected_total - rejected_base;
      s.rejected = rejected_total != rejected_base;
      s.sample_reset = resets_total != resets_base;
      return s;
    endfunction

    // The same fields without the descriptor judged at the last edge. The DUT counts that descriptor one
    // edge later, so a status read served at the next edge may leave it for the read after.
    function snapshot_t snapshot_unjudged();
      snapshot_t s;
      s = snapshot();
      if (judged && accepted) begin
        s.held--;
      end else if (judged) begin
        s.rejected_total--;
        s.rejected_count = s.rejected_total - rejected_base > 255 ? 255 : s.rejected_total - rejected_base;
        s.rejected = s.rejected_total != rejected_base;
      end
      return s;
    endfunction

    // A status read captured the sample fields as they stood in snapshot s.
    function void status_cleared(snapshot_t s);
      if (s.rejected_total > rejected_base)
        rejected_base = s.rejected_total;
      if (s.resets_total > resets_base)
        resets_base = s.resets_total;
    endfunction

    function bit stages_next();
      return stage_band >= 0 && !in_reset;
    endfunction

    // One rising edge of clk, with the inputs sampled there.
    function void clock(bit s_valid, bit [31:0] s_data, bit h_valid, bit [1:0] h_band, bit [23:0] h_start);
      bit [31:0] result;
      longint sum_i;
      longint sum_q;
      longint c_i;
      longint c_q;
      int unsigned sample_index;

      transferred = s_valid && s_ready && !in_reset;
      judged = h_valid && hop_ready && !in_reset;
      accepted = 0;
      reloaded = 0;
      staged = 0;
      result = '0;

      // STAGING COPY
      if (stage_band >= 0 && !in_reset) begin
        for (int k = 0; k < 4; k++)
          staging[k] = table_entry[4 * stage_band + k];
        stage_band = -1;
        staged = 1;
      end

      // HOP START
      sample_index = index;
      if (transferred && held_start.size() > 0 && held_start[0] == sample_index) begin
        reloaded = 1;
        band = held_band[0];
        band_active = 1;
        void'(held_start.pop_front());
        void'(held_band.pop_front());
      end

      // DESCRIPTOR
      if (judged) begin
        int unsigned lead;
        int unsigned spacing;
        bit legal;
        lead = (int'(h_start) - sample_index) & INDEX_MASK;
        legal = lead >= MIN_LEAD && lead < HALF_RANGE;
        if (held_start.size() > 0) begin
          spacing = (int'(h_start) - held_start[$]) & INDEX_MASK;
          legal = legal && spacing >= MIN_LEAD && spacing < HALF_RANGE;
        end
        if (legal) begin
          held_start.push_back(int'(h_start));
          held_band.push_back(int'(h_band));
          accepted = 1;
        end else begin
          rejected_total++;
        end
      end

      if (transferred && held_start.size() > 0 && ((held_start[0] - STAGE_AHEAD) & INDEX_MASK) == sample_index)
        stage_band = held_band[0];
      if (transferred)
        index = (index + 1) & INDEX_MASK;

      // GENERATORS
      if (reloaded) begin
        phase = 0;
        for (int k = 0; k < 4; k++) begin
          step_i[k] = signed_field(staging[k], 0, 16);
          step_q[k] = signed_field(staging[k], 16, 16);
          for (int j = 0; j < 4; j++) begin
            load_i[k][j] = signed_field(staging[k], 32 + 22 * j, 11) * 8192;
            load_q[k][j] = signed_field(staging[k], 43 + 22 * j, 11) * 8192;
          end
        end
      end
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < terms; k++) begin
        longint next_i;
        longint next_q;
        if (phase < 4) begin
          next_i = load_i[k][phase];
          next_q = load_q[k][phase];
        end else begin
          next_i = sat(rnd(z_i[k][slot] * step_i[k] - z_q[k][slot] * step_q[k], 15), 26);
          next_q = sat(rnd(z_i[k][slot] * step_q[k] + z_q[k][slot] * step_i[k], 15), 26);
        end
        z_i[k][slot] = next_i;
        z_q[k][slot] = next_q;
        term_i[k] = sat(rnd(next_i, 8), 18);
        term_q[k] = sat(rnd(next_q, 8), 18);
        sum_i += term_i[k];
        sum_q += term_q[k];
      end
      slot = (slot + 1) % 4;
      if (phase < 4)
        phase++;

      // CORRECTION
      c_i = sat(65536 + sum_i, 18);
      c_q = sat(sum_q, 18);
      if (transferred) begin
        longint x_i;
        longint x_q;
        x_i = sample_i(s_data);
        x_q = sample_q(s_data);
        result = pack_sample(sat(rnd(x_i * c_i - x_q * c_q, 16), 16), sat(rnd(x_i * c_q + x_q * c_i, 16), 16));
      end

      // OUTPUT PIPELINE
      for (int i = 6; i > 0; i--) begin
        pipe_valid[i] = pipe_valid[i - 1];
        pipe_data[i] = pipe_data[i - 1];
      end
      pipe_valid[0] = transferred;
      pipe_data[0] = result;
      out_valid = pipe_valid[6];
      if (pipe_valid[6])
        out_data = pipe_data[6];

      if (s_ready)
        hop_ready = held_start.size() - (accepted ? 1 : 0) <= 1;
    endfunction
  endclass

  // RING FRAME
  class ring_frame;
    byte unsigned bytes [$];
    int expect_taken;
    string label;
    bit ours;
    bit disturbed;
    bit missing;
    bit header_seen;
    bit taken;
    bit done;
    bit dropped;
    byte unsigned payload [$];
    realtime header_time;
    realtime sent_time;
    int write_term;
    int commit_band;
    bit read;
    bit bad;

    function new(string name);
      label = name;
      expect_taken = MUST;
      ours = 0;
      disturbed = 0;
      missing = 0;
      header_seen = 0;
      taken = 0;
      done = 0;
      dropped = 0;
      header_time = 0;
      sent_time = 0;
      write_term = -1;
      commit_band = -1;
      read = 0;
      bad = 0;
    endfunction

    function ring_frame copy();
      ring_frame other;
      other = new(label);
      other.bytes = bytes;
      other.expect_taken = expect_taken;
      other.ours = ours;
      other.write_term = write_term;
      other.commit_band = commit_band;
      other.read = read;
      other.bad = bad;
      return other;
    endfunction

    function byte unsigned command();
      return bytes[0] >> 4;
    endfunction
  endclass

endpackage
