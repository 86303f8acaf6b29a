package tb_loop_pkg;
  import nrx_model_pkg::*;

  // CONTROL CHANGES

  // Changes of one stream reach the lane in the order they were posted, and
  // the streams are independent of each other.
  localparam int STREAM_SEQUENCE = 0;
  localparam int STREAM_CONFIG = 1;
  localparam int STREAM_SCAN = 2;
  localparam int STREAMS = 3;

  // A change that reaches the lane at an edge the bench can only bound. It
  // applies within [low, high], counted from its own posting edge, or from
  // the edge at which the candidate applied the previous change of its
  // stream when relative is set.
  class loop_change;
    string name;
    int low, high;
    bit relative;
    int stream;

    bit set_gain;
    bit [2:0] dfe_gain, ctle_gain, pi_kp, pi_ki;
    bit set_ovr;                  // freeze side, stage 4
    bit set_mux;                  // output side, stage 5
    bit [7:0] ovr_en;
    bit [29:0] ovr_tap;
    bit [5:0] ovr_ref;
    bit [3:0] ovr_ctle;
    bit [6:0] ovr_pi;
    bit set_seq;
    bit ctle_en, dfe_en, timing_en;
    bit set_freeze;
    bit es_freeze;
    bit set_offset;
    bit [6:0] es_offset;
    bit set_park;
    bit park;
    bit set_reset;
    bit hold_reset;

    function new(string name, int low, int high, bit relative = 0, int stream = STREAM_SEQUENCE);
      this.name = name;
      this.low = low;
      this.high = high;
      this.relative = relative;
      this.stream = stream;
    endfunction
  endclass

  // CANDIDATE

  typedef struct packed {
    bit [29:0] tap;
    bit [5:0] reference;
    bit [3:0] ctle;
    bit [6:0] pi;
  } lane_codes_t;

  localparam lane_codes_t RESET_CODES = '{tap: 30'd0, reference: 6'd32, ctle: 4'd8, pi: 7'd0};

  class loop_candidate;
    loop_model model;
    bit [79:0] pipe[$];
    lane_codes_t out;
    bit [7:0] mux_en;
    bit [29:0] mux_tap;
    bit [5:0] mux_ref;
    bit [3:0] mux_ctle;
    bit [6:0] mux_pi;
    bit parked;
    bit in_reset;
    bit disagrees;
    int done_index [STREAMS] = '{-1, -1, -1};  // last change of each stream applied or cancelled
    int last_applied [STREAMS];
    int applied_edge [int];
    bit [15:0] freq_history [16];
    bit lock_history [16];
    bit lock_was;
    int lock_falls[$];            // edges at which this schedule's lock fell

    function new();
      model = new();
      out = RESET_CODES;
    endfunction

    function loop_candidate copy();
      loop_candidate twin;

      twin = new this;
      twin.model = new this.model;
      return twin;
    endfunction

    function void apply(loop_change change, int index, int edge_index);
      if (change.set_gain) begin
        model.dfe_gain = change.dfe_gain;
        model.ctle_gain = change.ctle_gain;
        model.pi_kp = change.pi_kp;
        model.pi_ki = change.pi_ki;
      end
      if (change.set_ovr) begin
        model.ovr_en = change.ovr_en;
        model.ovr_tap = change.ovr_tap;
        model.ovr_ref = change.ovr_ref;
        model.ovr_ctle = change.ovr_ctle;
        model.ovr_pi = change.ovr_pi;
      end
      if (change.set_mux) begin
        mux_en = change.ovr_en;
        mux_tap = change.ovr_tap;
        mux_ref = change.ovr_ref;
        mux_ctle = change.ovr_ctle;
        mux_pi = change.ovr_pi;
      end
      if (change.set_seq) begin
        model.ctle_en = change.ctle_en;
        model.dfe_en = change.dfe_en;
        model.timing_en = change.timing_en;
      end
      if (change.set_freeze)
        model.es_freeze = change.es_freeze;
      if (change.set_offset)
        model.es_offset = change.es_offset;
      if (change.set_park)
        parked = change.park;
      if (change.set_reset) begin
        in_reset = change.hold_reset;
        if (change.hold_reset) begin
          model = new();
          pipe.delete();
          out = RESET_CODES;
          mux_en = '0;
          mux_tap = '0;
          mux_ref = '0;
          mux_ctle = '0;
          mux_pi = '0;
        end
      end
      done_index[change.stream] = index;
      last_applied[change.stream] = edge_index;
      applied_edge[index] = edge_index;
    endfunction

    // Stage 5 from the accumulators, with the override mux kept apart from
    // the model's freeze so that the two halves of an override change can
    // reach the lane on neighbouring words.
    function lane_codes_t stage5();
      lane_codes_t codes;
      bit [6:0] pi_base;

      for (int k = 1; k <= 5; k++)
        codes.tap[6*k-1 -: 6] = mux_en[k-1] ? mux_tap[6*k-1 -: 6] : model.acc_tap[k][19:14];
      codes.reference = mux_en[5] ? mux_ref : model.acc_ref[19:14];
      codes.ctle = mux_en[6] ? mux_ctle : model.acc_ctle[17:14];
      pi_base = mux_en[7] ? mux_pi : model.acc_phase[19:13];
      codes.pi = pi_base + model.es_offset;
      return codes;
    endfunction

    function lane_codes_t model_codes();
      lane_codes_t codes;

      codes.tap = model.tap_code;
      codes.reference = model.ref_code;
      codes.ctle = model.ctle_code;
      codes.pi = model.pi_code;
      return codes;
    endfunction

    function bit mux_matches_model();
      return mux_en == model.ovr_en && mux_tap == model.ovr_tap && mux_ref == model.ovr_ref
             && mux_ctle == model.ovr_ctle && mux_pi == model.ovr_pi;
    endfunction

    // Output register first, then the word through edges 1 to 5.
    function void clock(int edge_index, bit [39:0] data, bit [39:0] err);
      if (parked || in_reset)
        return;
      out = stage5();
      pipe.push_back({err, data});
      if (pipe.size() == 5) begin
        bit [79:0] word;

        word = pipe.pop_front();
        model.step(word[39:0], word[79:40]);
        if (mux_matches_model() && stage5() != model_codes())
          disagrees = 1;
      end
      if (lock_was && !model.timing_lock)
        lock_falls.push_back(edge_index);
      lock_was = model.timing_lock;
      freq_history[edge_index & 15] = model.freq;
      lock_history[edge_index & 15] = model.timing_lock;
    endfunction

    function bit same_as(loop_candidate other, bit compare_applied [STREAMS]);
      loop_model a;
      loop_model b;

      a = model;
      b = other.model;
      if (parked != other.parked || in_reset != other.in_reset)
        return 0;
      for (int s = 0; s < STREAMS; s++) begin
        if (done_index[s] != other.done_index[s])
          return 0;
        if (compare_applied[s] && last_applied[s] != other.last_applied[s])
          return 0;
      end
      if (out != other.out || pipe.size() != other.pipe.size())
        return 0;
      if (mux_en != other.mux_en || mux_tap != other.mux_tap || mux_ref != other.mux_ref
          || mux_ctle != other.mux_ctle || mux_pi != other.mux_pi)
        return 0;
      foreach (pipe[i])
        if (pipe[i] != other.pipe[i])
          return 0;
      if (a.acc_ref != b.acc_ref || a.acc_ctle != b.acc_ctle || a.acc_freq != b.acc_freq
          || a.acc_phase != b.acc_phase || a.timing_lock != b.timing_lock)
        return 0;
      for (int k = 1; k <= 5; k++)
        if (a.acc_tap[k] != b.acc_tap[k])
          return 0;
      if (a.history_data != b.history_data || a.history_err != b.history_err
          || a.window_count != b.window_count || a.window_total != b.window_total)
        return 0;
      if (a.dfe_gain != b.dfe_gain || a.ctle_gain != b.ctle_gain || a.pi_kp != b.pi_kp
          || a.pi_ki != b.pi_ki || a.ovr_en != b.ovr_en || a.ovr_tap != b.ovr_tap
          || a.ovr_ref != b.ovr_ref || a.ovr_ctle != b.ovr_ctle || a.ovr_pi != b.ovr_pi
          || a.es_freeze != b.es_freeze || a.ctle_en != b.ctle_en || a.dfe_en != b.dfe_en
          || a.timing_en != b.timing_en || a.es_offset != b.es_offset)
        return 0;
      return 1;
    endfunction
  endclass

  // TRACKER

  // Every candidate is a lane model with one schedule of the posted changes.
  // A candidate whose codes differ from the pins is dropped, and the lane
  // fails when none is left.
  class loop_tracker;
    int lane;
    loop_candidate candidates[$];
    loop_change changes[$];
    int posted_at[$];
    int next_of[$];                 // next change of the same stream
    int first_of [STREAMS] = '{-1, -1, -1};
    int last_of [STREAMS] = '{-1, -1, -1};
    bit active = 1;
    bit failed;
    int max_candidates;
    int compared_edges;
    string last_miss;

    localparam int LIMIT = 600;

    function new(int lane);
      loop_candidate first;

      this.lane = lane;
      first = new();
      candidates.push_back(first);
    endfunction

    function void post(loop_change change, int edge_index);
      int index;

      index = changes.size();
      changes.push_back(change);
      posted_at.push_back(edge_index);
      next_of.push_back(-1);
      if (last_of[change.stream] < 0)
        first_of[change.stream] = index;
      else
        next_of[last_of[change.stream]] = index;
      last_of[change.stream] = index;
    endfunction

    function int pending(loop_candidate c, int s);
      return c.done_index[s] < 0 ? first_of[s] : next_of[c.done_index[s]];
    endfunction

    // Posts a change that cancels every change still pending in its stream,
    // or in every stream for a reset.
    function void post_over(loop_change change, int edge_index, bit every_stream = 0);
      foreach (candidates[i])
        for (int s = 0; s < STREAMS; s++)
          if ((every_stream || s == change.stream) && last_of[s] >= 0)
            candidates[i].done_index[s] = last_of[s];
      post(change, edge_index);
    endfunction

    function int next_index();
      return changes.size();
    endfunction

    local function void window(int index, loop_candidate c, output int low, output int high);
      loop_change change;
      int base;

      change = changes[index];
      base = change.relative ? c.last_applied[change.stream] : posted_at[index];
      low = base + change.low;
      high = base + change.high;
    endfunction

    local function void schedule(int edge_index);
      loop_candidate work[$];
      loop_candidate done[$];
      loop_candidate c;
      loop_candidate twin;
      int low, high;
      int index;

      work = candidates;
      while (work.size() > 0) begin
        c = work.pop_front();
        for (int s = 0; s < STREAMS; s++) begin
          index = pending(c, s);
          while (index >= 0) begin
            window(index, c, low, high);
            if (edge_index < low)
              break;
            if (edge_index >= high) begin
              c.apply(changes[index], index, edge_index);
              index = pending(c, s);
              continue;
            end
            twin = c.copy();
            twin.apply(changes[index], index, edge_index);
            work.push_back(twin);
            break;
          end
        end
        done.push_back(c);
      end
      candidates = done;
    endfunction

    local function void merge();
      loop_candidate kept[$];
      bit duplicate;
      bit relative_next [STREAMS];
      int index;

      if (candidates.size() < 2)
        return;
      foreach (candidates[i]) begin
        duplicate = 0;
        for (int s = 0; s < STREAMS; s++) begin
          index = pending(candidates[i], s);
          relative_next[s] = index >= 0 && changes[index].relative;
        end
        foreach (kept[j])
          if (!duplicate && candidates[i].same_as(kept[j], relative_next))
            duplicate = 1;
        if (!duplicate)
          kept.push_back(candidates[i]);
      end
      candidates = kept;
    endfunction

    function string schedule_text(loop_candidate c);
      string text;

      text = "; schedule";
      foreach (changes[i])
        if (c.applied_edge.exists(i))
          text = {text, $sformatf(" %s@%0d", changes[i].name, c.applied_edge[i])};
      return text;
    endfunction

    // One rising edge: the word it captured, and the codes seen after it.
    function void edge_step(int edge_index, bit [39:0] data, bit [39:0] err, lane_codes_t seen);
      loop_candidate kept[$];

      if (!active)
        return;
      schedule(edge_index);
      foreach (candidates[i]) begin
        candidates[i].clock(edge_index, data, err);
        if (candidates[i].disagrees) begin
          last_miss = "the bench's stage 5 disagrees with the lane model";
          failed = 1;
        end
      end
      foreach (candidates[i]) begin
        if (candidates[i].out == seen)
          kept.push_back(candidates[i]);
        else
          last_miss = {$sformatf("taps %h ref %0d ctle %0d pi %0d expected, taps %h ref %0d ctle %0d pi %0d seen",
                                 candidates[i].out.tap, candidates[i].out.reference, candidates[i].out.ctle,
                                 candidates[i].out.pi, seen.tap, seen.reference, seen.ctle, seen.pi),
                       schedule_text(candidates[i])};
      end
      candidates = kept;
      compared_edges++;
      if (candidates.size() == 0) begin
        failed = 1;
        active = 0;
        return;
      end
      merge();
      if (candidates.size() > max_candidates)
        max_candidates = candidates.size();
      if (candidates.size() > LIMIT) begin
        last_miss = $sformatf("%0d candidate schedules left", candidates.size());
        failed = 1;
        active = 0;
      end
    endfunction

    // Keeps the schedules in which two changes applied at the same edge.
    function void keep_together(int first, int second);
      loop_candidate kept[$];

      foreach (candidates[i])
        if (candidates[i].applied_edge.exists(first) && candidates[i].applied_edge.exists(second)
            && candidates[i].applied_edge[first] == candidates[i].applied_edge[second])
          kept.push_back(candidates[i]);
      if (kept.size() == 0) begin
        last_miss = $sformatf("no schedule applied changes %s and %s at one edge", changes[first].name,
                              changes[second].name);
        failed = 1;
        active = 0;
      end
      candidates = kept;
    endfunction

    // The edge at which a change applied, when every candidate agrees.
    function bit resolved(int index, output int edge_index);
      if (candidates.size() == 0)
        return 0;
      foreach (candidates[i])
        if (!candidates[i].applied_edge.exists(index)
            || candidates[i].applied_edge[index] != candidates[0].applied_edge[index])
          return 0;
      edge_index = candidates[0].applied_edge[index];
      return 1;
    endfunction

    function bit settled();
      foreach (candidates[i])
        for (int s = 0; s < STREAMS; s++)
          if (pending(candidates[i], s) >= 0)
            return 0;
      return 1;
    endfunction

    // Status fields read through the register file lag the pins.
    function bit freq_seen(bit [15:0] freq, bit lock, int edge_index, int depth);
      foreach (candidates[i])
        for (int d = 0; d <= depth; d++)
          if (candidates[i].freq_history[(edge_index - d) & 15] == freq
              && candidates[i].lock_history[(edge_index - d) & 15] == lock)
            return 1;
      return 0;
    endfunction

    function loop_model lead();
      return candidates.size() > 0 ? candidates[0].model : null;
    endfunction

    function loop_candidate lead_candidate();
      return candidates.size() > 0 ? candidates[0] : null;
    endfunction
  endclass

endpackage
