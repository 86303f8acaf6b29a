package nrx_model_pkg;

  // 8B/10B CODE TABLES

  // Sub-blocks are written in transmission order, so the MSB of each literal
  // is bit a (6b) or bit f (4b). Entries are the RD- forms.
  localparam bit [5:0] CODE6 [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };
  localparam bit [5:0] CODE6_K28 = 6'b001111;
  localparam bit [3:0] CODE4 [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
  };
  localparam bit [3:0] CODE4_A7 = 4'b0111;

  localparam bit [7:0] K28_5 = 8'hBC;
  localparam bit [7:0] K27_7 = 8'hFB;

  // {valid, k, byte} for every received symbol, one table per running disparity
  bit [9:0] decode_table [2][1024];
  bit decode_table_built;

  // 8B/10B HELPERS

  function automatic bit is_k_code(bit [7:0] byte_in);
    return byte_in[4:0] == 28 || (byte_in[7:5] == 7 && byte_in[4:0] inside {23, 27, 29, 30});
  endfunction

  function automatic bit [5:0] block6(bit [5:0] minus, bit rd);
    if (rd && ($countones(minus) != 3 || minus == 6'b111000))
      return ~minus;
    return minus;
  endfunction

  function automatic bit [3:0] block4(bit [3:0] minus, bit rd);
    if (rd && ($countones(minus) != 2 || minus == 4'b1100))
      return ~minus;
    return minus;
  endfunction

  // Disparity after a received sub-block, taken from its own bits so that it
  // follows the line even when the sub-block is in the wrong column.
  function automatic bit rd_after6(bit [5:0] block, bit rd);
    if ($countones(block) > 3 || block == 6'b000111)
      return 1'b1;
    if ($countones(block) < 3 || block == 6'b111000)
      return 1'b0;
    return rd;
  endfunction

  function automatic bit rd_after4(bit [3:0] block, bit rd);
    if ($countones(block) > 2 || block == 4'b0011)
      return 1'b1;
    if ($countones(block) < 2 || block == 4'b1100)
      return 1'b0;
    return rd;
  endfunction

  // Between a received symbol (bit 0 first) and a literal in transmission
  // order (bit a as the MSB), in either direction
  function automatic bit [9:0] reverse10(bit [9:0] bits);
    bit [9:0] result;
    for (int i = 0; i < 10; i++)
      result[9 - i] = bits[i];
    return result;
  endfunction

  function automatic bit rd_after_symbol(bit [9:0] sym, bit rd);
    bit [9:0] line_order;
    line_order = reverse10(sym);
    return rd_after4(line_order[3:0], rd_after6(line_order[9:4], rd));
  endfunction

  // 8B/10B ENCODER

  function automatic bit [9:0] enc8b10b(bit [7:0] byte_in, bit k, inout bit rd);
    bit [4:0] x;
    bit [2:0] y;
    bit [5:0] six;
    bit [3:0] four;
    bit rd_mid;
    bit alternate;
    bit [9:0] line_order;
    bit [9:0] sym;

    if (k && !is_k_code(byte_in))
      $error("enc8b10b: 0x%02h is not a K code", byte_in);

    x = byte_in[4:0];
    y = byte_in[7:5];
    if (k && x == 28) begin
      // K28 at RD+ is the whole RD- form inverted, neutral fghj included.
      four = (y == 7) ? block4(CODE4_A7, 1'b1) : block4(CODE4[y], 1'b1);
      line_order = {CODE6_K28, four};
      if (rd)
        line_order = ~line_order;
    end else begin
      six = block6(CODE6[x], rd);
      rd_mid = rd_after6(six, rd);
      alternate = k || (!rd_mid && x inside {17, 18, 20}) || (rd_mid && x inside {11, 13, 14});
      four = (y == 7 && alternate) ? block4(CODE4_A7, rd_mid) : block4(CODE4[y], rd_mid);
      line_order = {six, four};
    end

    for (int i = 0; i < 10; i++)
      sym[i] = line_order[9 - i];
    rd = rd_after_symbol(sym, rd);
    return sym;
  endfunction

  // 8B/10B DECODER

  function automatic void build_decode_table();
    bit rd_copy;
    bit [9:0] sym;

    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 256; value++) begin
        rd_copy = rd[0];
        sym = enc8b10b(8'(value), 1'b0, rd_copy);
        decode_table[rd][sym] = {1'b1, 1'b0, 8'(value)};
        if (is_k_code(8'(value))) begin
          rd_copy = rd[0];
          sym = enc8b10b(8'(value), 1'b1, rd_copy);
          decode_table[rd][sym] = {1'b1, 1'b1, 8'(value)};
        end
      end
    end
    decode_table_built = 1'b1;
  endfunction

  function automatic bit decode8b10b(bit [9:0] sym, inout bit rd, output bit [7:0] byte_out, output bit k);
    bit [9:0] entry;
    bit error;

    if (!decode_table_built)
      build_decode_table();

    entry = decode_table[rd][sym];
    error = 1'b0;
    if (!entry[9]) begin
      entry = decode_table[!rd][sym];
      error = 1'b1;
    end

    // An invalid symbol decodes as data byte 0, and a symbol of the wrong
    // column keeps its byte.
    byte_out = entry[9] ? entry[7:0] : 8'h00;
    k = entry[9] && entry[8];
    rd = rd_after_symbol(sym, rd);
    return error;
  endfunction

  // A code group of either column, data or special
  function automatic bit is_code(bit [9:0] sym);
    if (!decode_table_built)
      build_decode_table();
    return decode_table[0][sym][9] || decode_table[1][sym][9];
  endfunction

  // SCRAMBLER

  class scrambler;
    bit [15:0] s;

    function new();
      reset();
    endfunction

    function void reset();
      s = 16'hFFFF;
    endfunction

    function bit [7:0] byte_mask();
      bit [7:0] mask;
      bit out;

      for (int j = 0; j < 8; j++) begin
        out = s[15];
        mask[j] = out;
        s = (s << 1) ^ (out ? 16'h0039 : 16'h0000);
      end
      return mask;
    endfunction
  endclass

  // REGISTER FILE

  // 'N', 'R', 'X' or '8', release 2
  function automatic bit [31:0] id_value(int n_classes);
    return n_classes == 8 ? 32'h4E52_3802 : 32'h4E52_5802;
  endfunction

  localparam bit [31:0] IRQ_MASK = 32'h0000_001F;     // es_done, line_abandon, train_done, lane_lost, timing_unlock
  localparam bit [31:0] IRQ_UNLOCK = 32'h0000_0010;

  // A lane whose lock falls at edge U, READY in the cycle that ends at U,
  // has its event held from U+1 and taken into IRQ_STATUS[4] at the first
  // axi_clk edge after U+1. irq follows one axi_clk cycle later.
  function automatic int unlock_set_edge(int fall, int axi_edge);
    return ((fall + 2 - axi_edge) & 1) == 0 ? fall + 2 : fall + 3;
  endfunction

  // LOOP DATAPATH

  class loop_model;
    bit [2:0] dfe_gain, ctle_gain, pi_kp, pi_ki;
    bit [7:0] ovr_en;
    bit [29:0] ovr_tap;
    bit [5:0] ovr_ref;
    bit [3:0] ovr_ctle;
    bit [6:0] ovr_pi;
    bit es_freeze, ctle_en, dfe_en, timing_en;
    bit [6:0] es_offset;

    bit [29:0] tap_code;
    bit [5:0] ref_code;
    bit [3:0] ctle_code;
    bit [6:0] pi_code;
    bit [15:0] freq;
    bit timing_lock;
    int sum_tap [1:5];
    int sum_ref, sum_ctle, sum_mm;

    bit [19:0] acc_tap [1:5];
    bit [19:0] acc_ref;
    bit [17:0] acc_ctle;
    bit signed [23:0] acc_freq;
    bit [19:0] acc_phase;

    bit [4:0] history_data;       // x[-5..-1]
    bit history_err;              // e[-1]
    int window_count;
    bit signed [15:0] window_total;

    // Gains start at the LANE_CFG reset values, every control at 0.
    function new();
      dfe_gain = 3'd4;
      ctle_gain = 3'd2;
      pi_kp = 3'd3;
      pi_ki = 3'd3;
      reset();
    endfunction

    function void reset();
      for (int k = 1; k <= 5; k++)
        acc_tap[k] = '0;
      acc_ref = 20'(32 << 14);
      acc_ctle = 18'(8 << 14);
      acc_freq = '0;
      acc_phase = '0;
      history_data = '0;
      history_err = 1'b0;
      window_count = 0;
      window_total = '0;
      timing_lock = 1'b0;
      for (int k = 1; k <= 5; k++)
        sum_tap[k] = 0;
      sum_ref = 0;
      sum_ctle = 0;
      sum_mm = 0;

      // The codes show the reset accumulators at once, not the output
      // registers' own reset value.
      update_codes();
    endfunction

    local function int sgn(bit b);
      return b ? 1 : -1;
    endfunction

    local function int clamp(int value, int low, int high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    local function void update_codes();
      bit [6:0] pi_base;

      for (int k = 1; k <= 5; k++)
        tap_code[6*k-1 -: 6] = ovr_en[k-1] ? ovr_tap[6*k-1 -: 6] : acc_tap[k][19:14];
      ref_code = ovr_en[5] ? ovr_ref : acc_ref[19:14];
      ctle_code = ovr_en[6] ? ovr_ctle : acc_ctle[17:14];
      pi_base = ovr_en[7] ? ovr_pi : acc_phase[19:13];
      pi_code = pi_base + es_offset;
      freq = acc_freq[23:8];
    endfunction

    // Stage-4 and stage-5 controls both act on the word given, so the caller
    // applies each at the cycle its word reaches that stage.
    function void step(bit [39:0] data, bit [39:0] err);
      bit [44:0] x;               // x[j] at index j + 5
      bit [40:0] e;               // e[j] at index j + 1
      bit adapt_frozen;
      bit phase_held;
      bit timing_frozen;
      int freq_old;
      int phase_next;

      // Sums
      x = {data, history_data};
      e = {err, history_err};
      for (int k = 1; k <= 5; k++)
        sum_tap[k] = 0;
      sum_ref = 0;
      sum_ctle = 0;
      sum_mm = 0;
      for (int i = 0; i < 40; i++) begin
        for (int k = 1; k <= 5; k++)
          sum_tap[k] += sgn(e[i+1] ^ x[i+5] ^ x[i+5-k]);
        sum_ref += sgn(e[i+1]);
        if (x[i+5] != x[i+4])
          sum_ctle += sgn(!e[i+1]);
        sum_mm += sgn(e[i+1] ^ x[i+5] ^ x[i+4]) - sgn(e[i] ^ x[i+4] ^ x[i+5]);
      end
      history_data = data[39:35];
      history_err = err[39];

      // Adaptation accumulators
      adapt_frozen = es_freeze || !dfe_en;
      for (int k = 1; k <= 5; k++)
        if (!adapt_frozen && !ovr_en[k-1])
          acc_tap[k] = 20'(clamp(int'(acc_tap[k]) + (sum_tap[k] <<< dfe_gain), 0, 2**20 - 1));
      if (!adapt_frozen && !ovr_en[5])
        acc_ref = 20'(clamp(int'(acc_ref) + (sum_ref <<< dfe_gain), 0, 2**20 - 1));
      if (!es_freeze && ctle_en && !ovr_en[6])
        acc_ctle = 18'(clamp(int'(acc_ctle) + (sum_ctle <<< ctle_gain), 0, 2**18 - 1));

      // Timing loop
      // A dwell holds F and the detector, but P still adds F >>> 8 so that
      // the sampling phase keeps up with a frequency offset during a scan.
      phase_held = !timing_en || ovr_en[7];
      timing_frozen = es_freeze || phase_held;
      freq_old = int'(acc_freq);
      if (!phase_held) begin
        phase_next = int'(acc_phase) + (freq_old >>> 8);
        if (!es_freeze)
          phase_next += sum_mm <<< pi_kp;
        acc_phase = 20'(phase_next);
      end
      if (!timing_frozen)
        acc_freq = 24'(clamp(freq_old + (sum_mm <<< pi_ki), -(2**23), 2**23 - 1));

      // Lock window
      // Frozen here means the freeze of F, so an interpolator override also
      // restarts the window.
      if (!timing_en) begin
        window_count = 0;
        window_total = '0;
        timing_lock = 1'b0;
      end else if (timing_frozen) begin
        window_count = 0;
        window_total = '0;
      end else begin
        window_total += 16'(sum_mm);
        window_count++;

        // The total tested includes the window's 256th word.
        if (window_count == 256) begin
          timing_lock = window_total > -1024 && window_total < 1024;
          window_count = 0;
          window_total = '0;
        end
      end

      update_codes();
    endfunction
  endclass

  // STATISTICS

  class stats_model #(int N_CLASSES = 16);
    localparam int CLASS_BITS = $clog2(N_CLASSES);
    localparam int WORDS = 32 * N_CLASSES;

    bit [31:0] mem [WORDS];

    bit [CLASS_BITS-2:0] history;   // x[1-b..-1]
    bit [21:0] count [N_CLASSES];
    bit [4:0] dwell_step;
    int dwell_length;
    int dwell_counted;

    function void reset();
      history = '0;
      for (int c = 0; c < N_CLASSES; c++)
        count[c] = '0;
      dwell_step = '0;
      dwell_length = 0;
      dwell_counted = 0;
    endfunction

    function void clear();
      for (int w = 0; w < WORDS; w++)
        mem[w] = '0;
    endfunction

    // A dwell of 0 words counts nothing and is done at once.
    function void start_dwell(bit [4:0] step, int dwell);
      dwell_step = step;
      dwell_length = dwell;
      dwell_counted = 0;
      for (int c = 0; c < N_CLASSES; c++)
        count[c] = '0;
    endfunction

    function bit dwell_done();
      return dwell_counted >= dwell_length;
    endfunction

    function void observe(bit [39:0] data, bit [39:0] err);
      bit [38+CLASS_BITS:0] x;      // x[j] at index j + b - 1
      int c;

      x = {data, history};
      if (dwell_counted < dwell_length) begin
        for (int i = 0; i < 40; i++) begin
          if (err[i]) begin
            c = 0;
            for (int m = 0; m < CLASS_BITS; m++)
              c += int'(x[i+CLASS_BITS-1-m]) << m;
            count[c] += 22'd1;
          end
        end
        dwell_counted++;
      end
      history = data[39 -: CLASS_BITS-1];
    endfunction

    function void sweep();
      int address;

      for (int c = 0; c < N_CLASSES; c++) begin
        address = int'(dwell_step) * N_CLASSES + c;
        mem[address] += 32'(count[c]);
      end
    endfunction

    // Counts stay readable after the sweep until the next dwell starts.
    function int class_count(int c);
      return int'(count[c]);
    endfunction
  endclass

  // LINK TRANSMITTER

  class link_tx;
    int bit_offset;
    bit rd;
    scrambler scramble;
    bit stream [$];

    // The UIs ahead of the first symbol are sent as 0.
    function new(int bit_offset = 0);
      this.bit_offset = bit_offset;
      rd = 1'b0;
      scramble = new();
      repeat (bit_offset)
        stream.push_back(1'b0);
    endfunction

    local function void push_symbol(bit [9:0] sym);
      for (int i = 0; i < 10; i++)
        stream.push_back(sym[i]);
    endfunction

    function void push_byte(bit [7:0] byte_in, bit k);
      bit [7:0] value;

      value = byte_in;
      if (k && byte_in == K28_5)
        scramble.reset();
      else if (k)
        void'(scramble.byte_mask());
      else
        value = byte_in ^ scramble.byte_mask();
      push_symbol(enc8b10b(value, k, rd));
    endfunction

    // Sends the first of value, value ^ 1, value ^ 2 and so on whose code
    // leaves the running disparity at rd_want, and returns it.
    function bit [7:0] push_byte_to(bit [7:0] value, bit rd_want);
      scrambler probe;
      bit [7:0] mask;
      bit [7:0] candidate;
      bit rd_copy;

      probe = new();
      probe.s = scramble.s;
      mask = probe.byte_mask();
      for (int flips = 0; flips < 256; flips++) begin
        candidate = value ^ 8'(flips);
        rd_copy = rd;
        void'(enc8b10b(candidate ^ mask, 1'b0, rd_copy));
        if (rd_copy == rd_want) begin
          push_byte(candidate, 1'b0);
          return candidate;
        end
      end
      $error("link_tx: no byte leaves disparity %0b", rd_want);
      return value;
    endfunction

    function void push_idle();
      push_byte(K28_5, 1'b1);
      repeat (3)
        push_byte(8'h00, 1'b0);
    endfunction

    function void push_marker(bit [15:0] line);
      push_byte(K28_5, 1'b1);
      push_byte(K27_7, 1'b1);
      push_byte(line[7:0], 1'b0);
      push_byte(line[15:8], 1'b0);
    endfunction

    function void push_payload(bit [31:0] word);
      for (int b = 0; b < 4; b++)
        push_byte(word[8*b +: 8], 1'b0);
    endfunction

    // A raw symbol that decodes as K28.5 resets the scrambler, as it does at
    // the receiver, so the data after it stays in step.
    function void push_raw(bit [9:0] sym);
      bit rd_copy;
      bit [7:0] byte_out;
      bit k;

      rd_copy = rd;
      void'(decode8b10b(sym, rd_copy, byte_out, k));
      if (k && byte_out == K28_5)
        scramble.reset();
      else
        void'(scramble.byte_mask());
      rd = rd_copy;
      push_symbol(sym);
    endfunction

    function int words_ready();
      return stream.size() / 40;
    endfunction

    function bit [39:0] pop_word();
      bit [39:0] word;

      if (stream.size() < 40)
        $error("link_tx: pop_word with %0d bits queued", stream.size());
      word = '0;
      for (int i = 0; i < 40 && stream.size() > 0; i++)
        word[i] = stream.pop_front();
      return word;
    endfunction
  endclass

  // LINK RECEIVER

  class link_model;
    bit descramble_en = 1;
    bit align_en;

    bit aligned;
    int offset;
    bit [31:0] data;
    bit [3:0] k;
    bit err;
    bit [31:0] free;              // bytes of symbols that are no code group
    int err_words;

    bit [39:0] previous;
    bit in_sync;
    int skip;
    bit rd;
    scrambler descramble;

    function new();
      descramble = new();
      reset();
    endfunction

    function void reset();
      aligned = 1'b0;
      offset = 0;
      data = '0;
      k = '0;
      err = 1'b0;
      free = '0;
      err_words = 0;
      previous = '0;
      in_sync = 1'b0;
      skip = 0;
      rd = 1'b0;
      descramble.reset();
    endfunction

    function void step(bit [39:0] word);
      bit [79:0] window;
      bit [39:0] aligned_word;
      bit [9:0] sym;
      bit [7:0] byte_out;
      bit k_out;
      bit [7:0] mask;

      window = {word, previous};
      previous = word;
      data = '0;
      k = '0;
      err = 1'b0;
      free = '0;

      if (!align_en) begin
        in_sync = 1'b0;
        err_words = 0;
        skip = 0;
      end

      // The two words behind the one that ended alignment are dropped
      // unsearched.
      if (skip > 0) begin
        skip--;
        aligned = 1'b0;
        return;
      end

      // Comma search
      // The word whose window holds the comma is already decoded as the
      // first aligned word, and the comma's own column sets the disparity.
      if (align_en && !in_sync) begin
        for (int p = 0; p < 40; p++) begin
          if (window[p +: 7] == 7'b1111100 || window[p +: 7] == 7'b0000011) begin
            offset = p;
            rd = window[p];
            in_sync = 1'b1;
            err_words = 0;
            break;
          end
        end
      end

      // Data, K flags and err stay 0 while not aligned.
      aligned = in_sync;
      if (!in_sync)
        return;

      // Decode and descramble
      aligned_word = window[offset +: 40];
      for (int s = 0; s < 4; s++) begin
        sym = aligned_word[10*s +: 10];
        if (decode8b10b(sym, rd, byte_out, k_out))
          err = 1'b1;

        // Every symbol but K28.5 steps the LFSR, invalid ones and K27.7
        // included, and it keeps stepping with the descrambler off.
        if (k_out && byte_out == K28_5) begin
          descramble.reset();
        end else begin
          mask = descramble.byte_mask();
          if (!k_out && descramble_en)
            byte_out ^= mask;
        end
        data[8*s +: 8] = byte_out;
        k[s] = k_out;
        if (!is_code(sym))
          free[8*s +: 8] = 8'hFF;
      end

      // Loss of alignment
      // The fourth error word still leaves as aligned, the two words behind
      // it are dropped, and the search starts again on the word after them.
      err_words = err ? err_words + 1 : 0;
      if (err_words >= 4) begin
        in_sync = 1'b0;
        skip = 2;
      end
    endfunction
  endclass

endpackage
