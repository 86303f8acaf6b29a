package tb_channel_pkg;
  import nrx_model_pkg::*;

  // TRAFFIC ITEMS

  typedef enum {ITEM_IDLE, ITEM_MARKER, ITEM_PAYLOAD, ITEM_RAW, ITEM_K_DATA, ITEM_BAD_SIX, ITEM_BAD_GROUP} item_kind_e;

  typedef struct {
    item_kind_e kind;
    bit [31:0] value;             // line number or payload word
    bit [9:0] group;              // ITEM_BAD_GROUP: transmission order, bit a as the MSB
    int symbol;                   // ITEM_BAD_GROUP: symbol that carries the group, 1 to 3
    int tag;                      // ITEM_BAD_GROUP: key of the word in sent and free
  } lane_item_t;

  // Invalid in both disparities, with no run longer than two inside the burst.
  localparam bit [9:0] BAD_SYMBOL = 10'b0010010010;

  // The 6b code 111100, which no byte uses, with D.x.0's 4b block, sent from
  // RD-; its complement is sent from RD+. The disparity holds throughout, so
  // only the 6b code check can flag it.
  localparam bit [9:0] BAD_SIX = 10'b0010001111;

  // FRONT-END CHANNEL

  // Pulse response, DFE feedback and slicers of one lane. The interpolator
  // code moves the sampling phase by 1/128 UI a code around the eye centre,
  // and the CTLE code trims the first post-cursor.
  class lane_channel;
    real main_cursor = 1.0;
    real post [1:5] = '{0.22, 0.11, 0.07, 0.045, 0.025};
    real ctle_step = 0.02;
    real phase_slope = 0.35;
    real noise_sigma = 0.035;
    real centre = 0.0;            // eye centre in interpolator codes
    real drift = 0.0;             // codes a cycle

    bit [31:0] random_state;
    real tx_history [1:5];
    real decision_history [1:5];

    function new(int seed);
      reseed(seed);
      for (int k = 1; k <= 5; k++) begin
        tx_history[k] = -1.0;
        decision_history[k] = -1.0;
      end
    endfunction

    // Restarts the noise only, so the eye and the history carry on.
    function void reseed(int seed);
      random_state = 32'(seed) ^ 32'h9E37_79B9;
      if (random_state == 0)
        random_state = 32'h1234_5678;
    endfunction

    local function real uniform();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return real'(random_state) / 4294967296.0;
    endfunction

    local function real gaussian();
      return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
    endfunction

    function real phase_error(bit [6:0] pi_code);
      real offset;

      offset = real'(pi_code) - centre;
      while (offset >= 64.0)
        offset -= 128.0;
      while (offset < -64.0)
        offset += 128.0;
      return offset / 128.0;
    endfunction

    // tx holds the word's 40 UIs, next_first the UI after it.
    function void make_word(bit [39:0] tx, bit next_first, bit [29:0] taps, bit [5:0] reference,
                            bit [3:0] ctle, bit [6:0] pi_code, output bit [39:0] data,
                            output bit [39:0] err);
      real tau;
      real h0, h_pre;
      real h [1:5];
      real w [1:5];
      real level;
      real a, a_next, y;

      tau = phase_error(pi_code);
      h0 = main_cursor - 1.5 * tau * tau;
      h_pre = phase_slope * tau;
      for (int k = 1; k <= 5; k++)
        h[k] = post[k];
      h[1] = post[1] - ctle_step * real'(ctle) - phase_slope * tau;
      for (int k = 1; k <= 5; k++)
        w[k] = real'(taps[6*k-1 -: 6]) / 128.0;
      level = real'(reference) / 32.0;

      for (int i = 0; i < 40; i++) begin
        a = tx[i] ? 1.0 : -1.0;
        if (i < 39)
          a_next = tx[i+1] ? 1.0 : -1.0;
        else
          a_next = next_first ? 1.0 : -1.0;
        y = h0 * a + h_pre * a_next + noise_sigma * gaussian();
        for (int k = 1; k <= 5; k++)
          y += h[k] * tx_history[k] - w[k] * decision_history[k];
        data[i] = y > 0.0;
        err[i] = (y > level) || (y < -level);
        for (int k = 5; k > 1; k--) begin
          tx_history[k] = tx_history[k-1];
          decision_history[k] = decision_history[k-1];
        end
        tx_history[1] = a;
        decision_history[1] = data[i] ? 1.0 : -1.0;
      end

      centre += drift;
      while (centre >= 128.0)
        centre -= 128.0;
      while (centre < 0.0)
        centre += 128.0;
    endfunction
  endclass

  // LANE SOURCE

  // Serializes the lane's queued cycles through the link encoder. One item
  // is one cycle of four symbols, and an empty queue sends idles.
  class lane_source;
    link_tx tx;
    lane_item_t items[$];
    bit [39:0] ahead;
    int position;                 // cycles encoded so far
    bit [31:0] sent [int];        // payload word of each ITEM_BAD_GROUP as sent, by tag
    bit [31:0] free [int];        // its bytes that carry no code group

    function new(int bit_offset);
      tx = new(bit_offset);
      while (tx.words_ready() < 1)
        push_next();
      ahead = tx.pop_word();
    endfunction

    local function void push_next();
      lane_item_t item;

      position++;
      if (items.size() == 0) begin
        tx.push_idle();
        return;
      end
      item = items.pop_front();
      case (item.kind)
        ITEM_IDLE: tx.push_idle();
        ITEM_MARKER: tx.push_marker(item.value[15:0]);
        ITEM_PAYLOAD: tx.push_payload(item.value);
        ITEM_RAW: repeat (4) tx.push_raw(BAD_SYMBOL);
        // K27.7 in symbol 2 of a data word
        ITEM_K_DATA: begin
          tx.push_byte(item.value[7:0], 1'b0);
          tx.push_byte(item.value[15:8], 1'b0);
          tx.push_byte(K27_7, 1'b1);
          tx.push_byte(item.value[31:24], 1'b0);
        end
        ITEM_BAD_SIX: begin
          tx.push_byte(K28_5, 1'b1);
          repeat (2)
            tx.push_byte(8'h00, 1'b0);
          tx.push_raw(tx.rd ? ~BAD_SIX : BAD_SIX);
        end
        ITEM_BAD_GROUP: push_bad_group(item);
      endcase
    endfunction

    // A payload word with one symbol replaced by a group that is no code.
    // The group is sent from the column of its 6b block (RD- for a block of
    // four ones), so the byte before it may be changed to bring the running
    // disparity there. The word as sent is kept for the bench's checks.
    local function void push_bad_group(lane_item_t item);
      bit [31:0] word;
      bit column;

      word = item.value;
      column = $countones(item.group[9:4]) < 3;
      if (item.symbol < 1 || item.symbol > 3)
        $error("lane_source: bad group in symbol %0d", item.symbol);
      for (int s = 0; s < 4; s++) begin
        if (s == item.symbol - 1)
          word[8*s +: 8] = tx.push_byte_to(word[8*s +: 8], column);
        else if (s == item.symbol)
          tx.push_raw(reverse10(item.group));
        else
          tx.push_byte(word[8*s +: 8], 1'b0);
      end
      sent[item.tag] = word;
      free[item.tag] = 32'hFF << (8 * item.symbol);
    endfunction

    function void add_bad_group(bit [31:0] value, int symbol, bit [9:0] group, int tag);
      lane_item_t item;

      item.kind = ITEM_BAD_GROUP;
      item.value = value;
      item.symbol = symbol;
      item.group = group;
      item.tag = tag;
      items.push_back(item);
    endfunction

    function void add(item_kind_e kind, bit [31:0] value = 0);
      lane_item_t item;

      item.kind = kind;
      item.value = value;
      items.push_back(item);
    endfunction

    function int queued();
      return items.size();
    endfunction

    function void flush();
      items.delete();
    endfunction

    function bit [39:0] next_word(output bit next_first);
      bit [39:0] word;

      while (tx.words_ready() < 1)
        push_next();
      word = ahead;
      ahead = tx.pop_word();
      next_first = ahead[0];
      return word;
    endfunction
  endclass

endpackage
