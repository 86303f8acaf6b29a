package tb_line_pkg;
  import nrx_model_pkg::*;

  localparam int WORDS = 120;
  localparam int LINE_LIMIT = 139;

  // LANE LINK

  class lane_link;
    link_model model;
    int err_count;                // sts_err_count
    bit was_aligned;
    bit lost;

    function new();
      model = new();
    endfunction

    function void restart(bit align_en, bit descramble_en);
      model.reset();
      model.align_en = align_en;
      model.descramble_en = descramble_en;
      err_count = 0;
      was_aligned = 0;
      lost = 0;
    endfunction

    // The fourth error word in a row still leaves as aligned, and the lane
    // has left alignment once it has gone, even when the next word finds a
    // comma at once. The count clears there.
    function void step(bit [39:0] word);
      was_aligned = model.aligned;
      model.step(word);
      if (!model.aligned)
        err_count = 0;
      else if (model.err && err_count < 65535)
        err_count++;
      lost = model.err_words >= 4 && !model.in_sync;
      if (lost)
        err_count = 0;
    endfunction

    function bit marker(output bit [15:0] number);
      number = model.data[31:16];
      return model.aligned && model.k == 4'b0011 && model.data[7:0] == K28_5 && model.data[15:8] == K27_7;
    endfunction

    function bit data_word();
      return model.aligned && model.k == 4'b0000;
    endfunction
  endclass

  // DESKEW AND LINE WRITER

  typedef struct {
    bit [15:0] number;
    int completed_at;
    bit [31:0] words [4][WORDS];
    bit [31:0] free [4][WORDS];   // bytes of symbols that were no code group
  } line_t;

  class line_model;
    int skew_window = 16;

    bit slice_on [4];
    bit [15:0] slice_line [4];
    int slice_count [4];
    bit [31:0] buffer [2][4][WORDS];
    bit [31:0] buffer_free [2][4][WORDS];

    bit collecting [2];
    bit [15:0] tracker_line [2];
    int tracker_start [2];
    bit [3:0] begun [2];
    bit [3:0] finished [2];
    bit busy [2];
    bit rejected [2];
    bit [15:0] rejected_line [2];
    bit dropped [2];
    bit [15:0] dropped_line [2];

    line_t expected[$];
    bit [15:0] abandoned_lines[$];
    int abandons;
    int near_limit;
    int unclear;
    string notes[$];

    // Output side
    bit in_run;
    int run_word;
    int run_start;
    line_t current;
    bit [127:0] last_data;
    bit seen_output;
    int lines_out;
    bit [15:0] last_line;
    int longest_run;
    string errors[$];

    function void restart();
      for (int k = 0; k < 4; k++)
        slice_on[k] = 0;
      for (int b = 0; b < 2; b++) begin
        collecting[b] = 0;
        busy[b] = 0;
        rejected[b] = 0;
        dropped[b] = 0;
      end
      expected.delete();
      in_run = 0;
      seen_output = 0;
      lines_out = 0;
      abandons = 0;
      last_line = 0;
    endfunction

    local function void abandon(int b, int edge_index, string reason);
      abandons++;
      abandoned_lines.push_back(tracker_line[b]);
      notes.push_back($sformatf("line %0d abandoned at %0d: %s", tracker_line[b], edge_index, reason));
      collecting[b] = 0;
      dropped[b] = 1;
      dropped_line[b] = tracker_line[b];
    endfunction

    local function void complete(int b, int edge_index);
      line_t line;

      line.number = tracker_line[b];
      line.completed_at = edge_index;
      for (int k = 0; k < 4; k++)
        for (int w = 0; w < WORDS; w++) begin
          line.words[k][w] = buffer[b][k][w];
          line.free[k][w] = buffer_free[b][k][w];
        end
      expected.push_back(line);
      if (edge_index - tracker_start[b] >= LINE_LIMIT - 2)
        near_limit++;
      busy[b] = 1;
      collecting[b] = 0;
    endfunction

    local function void begin_line(int k, bit [15:0] number, int edge_index);
      int b;

      b = number[0];
      slice_on[k] = 1;
      slice_line[k] = number;
      slice_count[k] = 0;
      if (busy[b]) begin
        if (!(rejected[b] && rejected_line[b] == number)) begin
          abandons++;
          abandoned_lines.push_back(number);
          notes.push_back($sformatf("line %0d abandoned at %0d: buffer %0d not free", number, edge_index, b));
          rejected[b] = 1;
          rejected_line[b] = number;
        end
        return;
      end
      // A late lane's marker of the line just abandoned starts nothing.
      if (!collecting[b] && dropped[b] && dropped_line[b] == number)
        return;
      if (!collecting[b]) begin
        dropped[b] = 0;
        collecting[b] = 1;
        tracker_line[b] = number;
        tracker_start[b] = edge_index;
        begun[b] = 4'(1 << k);
        finished[b] = 0;
      end else if (tracker_line[b] == number) begin
        begun[b][k] = 1;
        finished[b][k] = 0;
      end else begin
        unclear++;
        notes.push_back($sformatf("line %0d began on lane %0d while line %0d held its tracker", number, k,
                                  tracker_line[b]));
      end
    endfunction

    // One edge of link words from the four lanes. The time limits are
    // judged before this edge's markers, so that a lane beginning one cycle
    // after the skew window is already too late.
    function void step(int edge_index, lane_link links [4]);
      bit [15:0] number;
      int b;

      for (int k = 0; k < 4; k++)
        if ((links[k].was_aligned && !links[k].model.aligned) || links[k].lost)
          for (int t = 0; t < 2; t++)
            if (collecting[t])
              abandon(t, edge_index, $sformatf("lane %0d lost alignment", k));

      for (int t = 0; t < 2; t++) begin
        if (!collecting[t])
          continue;
        if (begun[t] != 4'hF && edge_index - tracker_start[t] > skew_window)
          abandon(t, edge_index, "a lane outside the skew window");
        else if (edge_index - tracker_start[t] >= LINE_LIMIT)
          abandon(t, edge_index, "not complete in time");
      end

      for (int k = 0; k < 4; k++) begin
        if (links[k].marker(number)) begin
          begin_line(k, number, edge_index);
        end else if (links[k].data_word() && slice_on[k]) begin
          b = slice_line[k][0];
          if (!busy[b]) begin
            buffer[b][k][slice_count[k]] = links[k].model.data;
            buffer_free[b][k][slice_count[k]] = links[k].model.free;
          end
          slice_count[k]++;
          if (slice_count[k] == WORDS) begin
            slice_on[k] = 0;
            if (collecting[b] && tracker_line[b] == slice_line[k])
              finished[b][k] = 1;
          end
        end
      end

      for (int t = 0; t < 2; t++)
        if (collecting[t] && begun[t] == 4'hF && finished[t] == 4'hF)
          complete(t, edge_index);
    endfunction

    function void release_buffer(bit [15:0] number);
      busy[number[0]] = 0;
      if (rejected[number[0]])
        rejected[number[0]] = 0;
    endfunction

    // OUTPUT CHECK

    function void output_step(int edge_index, bit valid, bit sol, bit [127:0] data);
      bit [127:0] want;
      bit [127:0] care;

      if (sol && !valid)
        errors.push_back("ol_sol without ol_valid");
      if (!valid) begin
        if (in_run) begin
          errors.push_back($sformatf("line %0d stopped after %0d words", current.number, run_word));
          in_run = 0;
        end
        if (seen_output && data != last_data)
          errors.push_back($sformatf("ol_data changed between lines: %h after %h", data, last_data));
        last_data = data;
        return;
      end

      if (sol) begin
        if (in_run)
          errors.push_back($sformatf("ol_sol inside line %0d at word %0d", current.number, run_word));
        if (expected.size() == 0) begin
          errors.push_back("a line left ol_ that no complete line accounts for");
          in_run = 0;
          last_data = data;
          seen_output = 1;
          return;
        end
        current = expected.pop_front();
        in_run = 1;
        run_word = 0;
        run_start = edge_index;
      end else if (!in_run) begin
        errors.push_back("ol_valid without a line in progress");
        last_data = data;
        seen_output = 1;
        return;
      end

      for (int k = 0; k < 4; k++) begin
        want[32*k +: 32] = current.words[k][run_word];
        care[32*k +: 32] = ~current.free[k][run_word];
      end
      if ((data & care) != (want & care))
        errors.push_back($sformatf("line %0d word %0d: %h expected, %h seen", current.number, run_word, want, data));
      last_data = data;
      seen_output = 1;
      run_word++;
      if (run_word == WORDS) begin
        in_run = 0;
        lines_out++;
        last_line = current.number;
        if (edge_index - run_start + 1 > longest_run)
          longest_run = edge_index - run_start + 1;
        release_buffer(current.number);
      end
    endfunction
  endclass

endpackage
