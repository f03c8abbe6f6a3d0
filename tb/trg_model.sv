// Reference model of the chip's function, at the level of runs, clusters and records
package trg_model;

  localparam int COLUMNS = 20;
  localparam int ROWS = 22;
  localparam int KEPT_RUNS = 4;
  localparam int KEPT_EQUIVALENCES = 4;
  localparam int EXPIRY_FRAMES = 12;
  localparam int LABELS = 256;
  localparam int SWEEP_CYCLES = 128;
  localparam int COUNTER_MAX = 65535;

  typedef struct packed {
    logic [2:0] zero;
    logic [5:0] order;
    logic [7:0] root;
    logic       fired;
    logic [7:0] thi2;
    logic [7:0] tlo2;
    logic [7:0] thi1;
    logic [7:0] tlo1;
    logic [7:0] thi0;
    logic [7:0] tlo0;
    logic [5:0] hi2;
    logic [5:0] lo2;
    logic [5:0] hi1;
    logic [5:0] lo1;
    logic [5:0] hi0;
    logic [5:0] lo0;
    logic [7:0] last;
    logic [7:0] first;
    logic [9:0] count;
  } track_record_t;

  // hexagonal grid
  function automatic int shift_of(int column);
    return (column % 2 == 1) ? 1 : -1;
  endfunction

  function automatic int axis_value(int axis, int column, int row);
    case (axis)
      0: return column;
      1: return row - column / 2 + 10;
      default: return row + column - column / 2 + 10;
    endcase
  endfunction

  function automatic bit overlaps(int a0, int a1, int b0, int b1);
    return a0 <= b1 && b0 <= a1;
  endfunction

  // run (a0..a1) in column c against a run (b0..b1) in column c-1 or c+1
  function automatic bit touches_beside(int column, int a0, int a1, int b0, int b1);
    int s = shift_of(column);
    return overlaps(a0 + (s < 0 ? s : 0), a1 + (s > 0 ? s : 0), b0, b1);
  endfunction

  // run against a run of the previous frame in the same column
  function automatic bit touches_same_column(int a0, int a1, int b0, int b1);
    return overlaps(a0 - 1, a1 + 1, b0, b1);
  endfunction

  function automatic bit pixels_touch(int c0, int r0, int c1, int r1);
    if (c0 == c1)
      return r1 == r0 - 1 || r1 == r0 + 1;
    if (c1 == c0 - 1 || c1 == c0 + 1)
      return r1 == r0 || r1 == r0 + shift_of(c0);
    return 0;
  endfunction

  // frame numbers, modulo 256, ordered by their age at frame now: x is earlier than y when
  // (now - x) mod 256 is larger than (now - y) mod 256
  function automatic bit is_earlier(logic [7:0] x, logic [7:0] y, logic [7:0] now);
    logic [7:0] x_age;
    logic [7:0] y_age;
    x_age = now - x;
    y_age = now - y;
    return x_age > y_age;
  endfunction

  function automatic logic [7:0] earlier_of(logic [7:0] a, logic [7:0] b, logic [7:0] now);
    return is_earlier(b, a, now) ? b : a;
  endfunction

  function automatic logic [7:0] later_of(logic [7:0] a, logic [7:0] b, logic [7:0] now);
    return is_earlier(a, b, now) ? b : a;
  endfunction

  // records
  // per axis k, bit 2k: the low end was reached in the first frame, bit 2k+1: the high end was
  function automatic track_record_t with_order(track_record_t r);
    r.order = {r.thi2 == r.first, r.tlo2 == r.first, r.thi1 == r.first, r.tlo1 == r.first,
               r.thi0 == r.first, r.tlo0 == r.first};
    return r;
  endfunction

  function automatic track_record_t run_record(int column, int row_lo, int row_hi, logic [7:0] frame);
    track_record_t r;
    r = '0;
    r.count = 10'(row_hi - row_lo + 1);
    r.first = frame;
    r.last = frame;
    r.lo0 = 6'(column);
    r.hi0 = 6'(column);
    r.lo1 = 6'(axis_value(1, column, row_lo));
    r.hi1 = 6'(axis_value(1, column, row_hi));
    r.lo2 = 6'(axis_value(2, column, row_lo));
    r.hi2 = 6'(axis_value(2, column, row_hi));
    r.tlo0 = frame;
    r.thi0 = frame;
    r.tlo1 = frame;
    r.thi1 = frame;
    r.tlo2 = frame;
    r.thi2 = frame;
    return with_order(r);
  endfunction

  function automatic void lower(input logic [5:0] a, input logic [7:0] ta, input logic [5:0] b,
                                input logic [7:0] tb, input logic [7:0] now, output logic [5:0] v,
                                output logic [7:0] t);
    if (a < b) begin
      v = a;
      t = ta;
    end else if (b < a) begin
      v = b;
      t = tb;
    end else begin
      v = a;
      t = earlier_of(ta, tb, now);
    end
  endfunction

  function automatic void upper(input logic [5:0] a, input logic [7:0] ta, input logic [5:0] b,
                                input logic [7:0] tb, input logic [7:0] now, output logic [5:0] v,
                                output logic [7:0] t);
    if (a > b) begin
      v = a;
      t = ta;
    end else if (b > a) begin
      v = b;
      t = tb;
    end else begin
      v = a;
      t = earlier_of(ta, tb, now);
    end
  endfunction

  // now is the frame of the operation; every frame in a and b lies at or before it
  function automatic track_record_t combine(track_record_t a, track_record_t b, logic [7:0] now);
    track_record_t c;
    int sum;
    c = a;
    sum = int'(a.count) + int'(b.count);
    c.count = sum > 1023 ? 10'd1023 : 10'(sum);
    c.first = earlier_of(a.first, b.first, now);
    c.last = later_of(a.last, b.last, now);
    lower(a.lo0, a.tlo0, b.lo0, b.tlo0, now, c.lo0, c.tlo0);
    upper(a.hi0, a.thi0, b.hi0, b.thi0, now, c.hi0, c.thi0);
    lower(a.lo1, a.tlo1, b.lo1, b.tlo1, now, c.lo1, c.tlo1);
    upper(a.hi1, a.thi1, b.hi1, b.thi1, now, c.hi1, c.thi1);
    lower(a.lo2, a.tlo2, b.lo2, b.tlo2, now, c.lo2, c.tlo2);
    upper(a.hi2, a.thi2, b.hi2, b.thi2, now, c.hi2, c.thi2);
    c.fired = a.fired | b.fired;
    return with_order(c);
  endfunction

  function automatic bit track_test(track_record_t r, int min_pixels, int min_span);
    int span;
    logic [7:0] low_time;
    logic [7:0] high_time;
    span = int'(r.hi0) - int'(r.lo0);
    low_time = r.tlo0;
    high_time = r.thi0;
    if (int'(r.hi1) - int'(r.lo1) > span) begin
      span = int'(r.hi1) - int'(r.lo1);
      low_time = r.tlo1;
      high_time = r.thi1;
    end
    if (int'(r.hi2) - int'(r.lo2) > span) begin
      span = int'(r.hi2) - int'(r.lo2);
      low_time = r.tlo2;
      high_time = r.thi2;
    end
    return int'(r.count) >= min_pixels && span + 1 >= min_span && (low_time == r.first || high_time == r.first);
  endfunction

  // every field but the root label and the zero bits, which are checked on their own
  function automatic bit same_content(track_record_t a, track_record_t b);
    a.root = '0;
    b.root = '0;
    a.zero = '0;
    b.zero = '0;
    return a == b;
  endfunction

  // a record that could be a piece of the cluster whose whole record is whole, both ending at or
  // before frame now
  function automatic bit is_piece_of(track_record_t piece, track_record_t whole, logic [7:0] now);
    logic [7:0] frames [8];
    if (whole.count != 10'd1023 && piece.count > whole.count)
      return 0;
    if (piece.lo0 < whole.lo0 || piece.hi0 > whole.hi0 || piece.lo1 < whole.lo1 || piece.hi1 > whole.hi1
        || piece.lo2 < whole.lo2 || piece.hi2 > whole.hi2)
      return 0;
    frames = '{piece.first, piece.last, piece.tlo0, piece.thi0, piece.tlo1, piece.thi1, piece.tlo2, piece.thi2};
    foreach (frames[i])
      if (is_earlier(frames[i], whole.first, now) || is_earlier(whole.last, frames[i], now))
        return 0;
    return 1;
  endfunction

  function automatic string describe(track_record_t r);
    return $sformatf("count %0d frames %0d..%0d axis0 %0d..%0d axis1 %0d..%0d axis2 %0d..%0d times %0d/%0d %0d/%0d %0d/%0d order %06b fired %0d root %0d zero %0h",
                     r.count, r.first, r.last, r.lo0, r.hi0, r.lo1, r.hi1, r.lo2, r.hi2,
                     r.tlo0, r.thi0, r.tlo1, r.thi1, r.tlo2, r.thi2, r.order, r.fired, r.root, r.zero);
  endfunction

  // Cluster-level model of the labeler, merge unit and record unit. Clusters are sets of runs joined
  // by union-find; label numbers are never predicted. A cluster is exact while nothing that the model
  // cannot foresee (a dropped run or equivalence) may have touched it, and its record is then checked
  // field by field; otherwise the chip's records of it are only checked to be pieces of it.
  class chip_model;

    // settings
    int min_pixels = 5;
    int min_span = 5;
    bit trigger_enable = 1;
    bit output_enable = 1;
    real core_period = 7.407;
    real lag_window = 50 * 7.407;
    bit overload = 0;
    bit quiet = 0;
    bit count_only = 0;

    // frames
    int frame_index = 0;
    int column = -1;
    bit waiting_marker = 1;
    bit whole_at_link_reset = 0;
    bit in_reset = 0;
    bit previous_valid = 0;
    int current_ids [COLUMNS][KEPT_RUNS];
    int current_count [COLUMNS];
    int previous_ids [COLUMNS][KEPT_RUNS];
    int previous_count [COLUMNS];

    // runs, and at each cluster root its cluster
    int run_column [$];
    int run_low [$];
    int run_high [$];
    int run_frame [$];
    int parent [$];
    bit label_certain [$];
    int label_sequence [$];
    track_record_t record [$];
    bit may_be_unfired [$];
    bit may_be_fired [$];
    int union_sequence [$];
    real union_time [$];
    int last_index [$];
    int first_index [$];
    bit exact [$];
    bit alive [$];
    int live [$];
    int live_count = 0;
    int union_step = 0;

    // expected triggers
    real trigger_time [$];
    bit trigger_must [$];
    bit trigger_quiet [$];
    real inexact_activity = -1.0e9;

    // expected records
    track_record_t expected_record [$];
    real expected_start [$];
    real expected_deadline [$];
    bit expected_must [$];
    bit expected_droppable [$];
    int expected_first [$];
    int expected_last [$];
    bit expected_done [$];

    // records of clusters that are not exact: a record of the chip may be any piece of one of them
    track_record_t loose_record [$];
    int loose_expiry [$];

    // counters since the last core reset
    int frames = 0;
    int runs = 0;
    int runs_offered = 0;
    int columns_dropped = 0;
    int entries_low = 0;
    int entries_high = 0;
    int equivalences_dropped_low = 0;
    int equivalences_dropped_high = 0;
    int triggers_low = 0;
    int triggers_high = 0;
    int records_low = 0;
    int records_high = 0;
    int fresh_labels = 0;
    int labels_exhausted = 0;
    int entries_removed = 0;
    int max_live = 0;
    bit drops_possible = 0;
    bit records_droppable = 0;
    int loose_clusters_expired = 0;

    function new();
      clear_frames();
    endfunction

    function void clear_frames();
      foreach (current_count[c]) begin
        current_count[c] = 0;
        previous_count[c] = 0;
      end
    endfunction

    function int find(int id);
      int root = id;
      while (parent[root] != root)
        root = parent[root];
      while (parent[id] != root) begin
        int next = parent[id];
        parent[id] = root;
        id = next;
      end
      return root;
    endfunction

    function int saturate(int value);
      return value > COUNTER_MAX ? COUNTER_MAX : value;
    endfunction

    // resets
    function void reset_core();
      foreach (live[i])
        alive[live[i]] = 0;
      live.delete();
      live_count = 0;
      clear_frames();
      frame_index = 0;
      column = -1;
      waiting_marker = 1;
      whole_at_link_reset = 0;
      previous_valid = 0;
      trigger_time.delete();
      trigger_must.delete();
      trigger_quiet.delete();
      foreach (expected_done[i])
        expected_done[i] = 1;
      loose_record.delete();
      loose_expiry.delete();
      frames = 0;
      runs = 0;
      runs_offered = 0;
      columns_dropped = 0;
      entries_low = 0;
      entries_high = 0;
      equivalences_dropped_low = 0;
      equivalences_dropped_high = 0;
      triggers_low = 0;
      triggers_high = 0;
      records_low = 0;
      records_high = 0;
      fresh_labels = 0;
      labels_exhausted = 0;
      entries_removed = 0;
      max_live = 0;
      drops_possible = 0;
      records_droppable = 0;
      loose_clusters_expired = 0;
    endfunction

    // A pixel link reset keeps the slot-valid vector. Only a caller that knows which beats the core
    // took can say that the frame in progress was whole, and the next frame then links to it.
    function void reset_link(bit taken_known = 0);
      whole_at_link_reset = taken_known && !waiting_marker && column >= COLUMNS - 1;
      waiting_marker = 1;
    endfunction

    // one beat that the core takes, at the pix_clk edge that samples it
    function void beat(bit marker, logic [21:0] bits, real now);
      if (in_reset)
        return;
      if (waiting_marker && !marker)
        return;
      if (marker) begin
        new_frame(now);
      end else begin
        column++;
        if (column >= COLUMNS) begin
          columns_dropped = saturate(columns_dropped + 1);
          return;
        end
      end
      take_column(bits, now);
    endfunction

    function void new_frame(real now);
      bit complete = (!waiting_marker || whole_at_link_reset) && column >= COLUMNS - 1;
      whole_at_link_reset = 0;
      previous_valid = complete;
      foreach (current_count[c]) begin
        previous_count[c] = complete ? current_count[c] : 0;
        for (int k = 0; k < KEPT_RUNS; k++)
          previous_ids[c][k] = current_ids[c][k];
        current_count[c] = 0;
      end
      waiting_marker = 0;
      column = 0;
      frame_index++;
      frames = saturate(frames + 1);
      expire(now);
    endfunction

    function logic [7:0] frame_number();
      return 8'(frame_index);
    endfunction

    // expiry of clusters whose last run is 12 frames old
    function void expire(real now);
      int keep [$];
      int outstanding = 0;
      foreach (expected_done[i])
        if (!expected_done[i])
          outstanding++;
      foreach (live[i]) begin
        int id = live[i];
        if (!alive[id] || find(id) != id)
          continue;
        if (last_index[id] + EXPIRY_FRAMES > frame_index) begin
          keep.push_back(id);
          continue;
        end
        alive[id] = 0;
        live_count--;
        if (!exact[id] || last_index[id] - first_index[id] >= 256) begin
          loose_clusters_expired++;
          loose_record.push_back(record[id]);
          loose_expiry.push_back(frame_index);
          if (may_be_fired[id] || !exact[id]) begin
            records_high++;
            records_droppable = 1;
          end
          continue;
        end
        // with record output disabled the record is neither queued nor counted
        if (!may_be_fired[id] || !output_enable)
          continue;
        // a counting phase's records are only counted
        if (count_only) begin
          records_droppable = 1;
          if (!may_be_unfired[id])
            records_low++;
          records_high++;
          continue;
        end
        outstanding++;
        begin
          track_record_t r = record[id];
          r.fired = 1'b1;
          expected_record.push_back(r);
        end
        // The sweep can find this root up to a pass before an earlier one, so each record that
        // expired less than a pass ago may leave after this one.
        foreach (expected_done[j])
          if (!expected_done[j] && now - expected_start[j] < core_period * SWEEP_CYCLES)
            expected_deadline[j] += core_period * 40;
        expected_start.push_back(now);
        expected_deadline.push_back(now + core_period * (240 + 40 * outstanding));
        expected_must.push_back(!may_be_unfired[id]);
        expected_droppable.push_back(outstanding >= 8);
        if (outstanding >= 8)
          records_droppable = 1;
        expected_first.push_back(first_index[id]);
        expected_last.push_back(last_index[id]);
        expected_done.push_back(0);
        if (!may_be_unfired[id])
          records_low++;
        records_high++;
      end
      live = keep;
      while (loose_expiry.size() > 0 && loose_expiry[0] + 24 < frame_index) begin
        void'(loose_expiry.pop_front());
        void'(loose_record.pop_front());
      end
    endfunction

    // one accepted column of the current frame
    function void take_column(logic [21:0] bits, real now);
      int low [$];
      int high [$];
      int ids [KEPT_RUNS];
      int touching [KEPT_RUNS][$];
      int groups [KEPT_RUNS][$];
      int equivalences_low [KEPT_RUNS];
      int equivalences_high [KEPT_RUNS];
      bit certain_groups [KEPT_RUNS];
      int count;
      int row = 0;

      // runs of the column, the first four kept
      while (row < ROWS) begin
        if (bits[row]) begin
          int start = row;
          while (row + 1 < ROWS && bits[row + 1])
            row++;
          low.push_back(start);
          high.push_back(row);
        end
        row++;
      end
      count = low.size() > KEPT_RUNS ? KEPT_RUNS : low.size();
      runs = saturate(runs + count);
      runs_offered += count;
      if (overload)
        drops_possible = 1;

      // labeler view: touching runs in the order of the specification, grouped by cluster
      for (int i = 0; i < count; i++) begin
        bit has_certain [$];
        int uncertain [$];
        collect_touching(column, low[i], high[i], touching[i]);
        foreach (touching[i][j]) begin
          int root = find(touching[i][j]);
          int position [$];
          bit certain = member_certain(touching[i][j], now);
          position = groups[i].find_first_index(x) with (x == root);
          if (position.size() == 0) begin
            groups[i].push_back(root);
            has_certain.push_back(certain);
            uncertain.push_back(certain ? 0 : 1);
          end else if (certain) begin
            has_certain[position[0]] = 1;
          end else begin
            uncertain[position[0]]++;
          end
        end
        certain_groups[i] = 1;
        equivalences_low[i] = groups[i].size() > 0 ? groups[i].size() - 1 : 0;
        equivalences_high[i] = groups[i].size() > 0 ? -1 : 0;
        foreach (has_certain[g]) begin
          if (!has_certain[g])
            certain_groups[i] = 0;
          equivalences_high[i] += (has_certain[g] ? 1 : 0) + uncertain[g];
        end
      end

      // column limit of four equivalences, over every count the labeler may see
      count_entries(count, equivalences_low, equivalences_high, groups);

      // merge and record units, run by run
      for (int i = 0; i < count; i++) begin
        ids[i] = add_run(column, low[i], high[i]);
        merge_run(ids[i], groups[i], certain_groups[i], equivalences_high[i] > equivalences_low[i], now);
        current_ids[column][i] = ids[i];
      end
      current_count[column] = count;
    endfunction

    function void collect_touching(int c, int a0, int a1, ref int touching [$]);
      if (c > 0)
        for (int k = 0; k < current_count[c - 1]; k++) begin
          int id = current_ids[c - 1][k];
          if (touches_beside(c, a0, a1, run_low[id], run_high[id]))
            touching.push_back(id);
        end
      if (!previous_valid)
        return;
      for (int cc = c - 1; cc <= c + 1; cc++) begin
        if (cc < 0 || cc >= COLUMNS)
          continue;
        for (int k = 0; k < previous_count[cc]; k++) begin
          int id = previous_ids[cc][k];
          bit hit = cc == c ? touches_same_column(a0, a1, run_low[id], run_high[id])
                            : touches_beside(c, a0, a1, run_low[id], run_high[id]);
          if (hit)
            touching.push_back(id);
        end
      end
    endfunction

    // whether the labeler certainly sees the cluster's current root for this touching run
    function bit member_certain(int id, real now);
      int root = find(id);
      if (run_frame[id] == frame_index)
        return label_certain[id] && union_sequence[root] <= label_sequence[id];
      return union_time[root] < now - lag_window;
    endfunction

    function void count_entries(int count, int low [KEPT_RUNS], int high [KEPT_RUNS],
                                int groups [KEPT_RUNS][$]);
      int entries_min = 1 << 30;
      int entries_max = 0;
      int dropped_min = 1 << 30;
      int dropped_max = 0;
      bit structure_lost = 0;
      int e [KEPT_RUNS];
      int limit [KEPT_RUNS];
      for (int i = 0; i < KEPT_RUNS; i++)
        limit[i] = i < count ? high[i] - low[i] : 0;
      for (int d0 = 0; d0 <= limit[0]; d0++)
        for (int d1 = 0; d1 <= limit[1]; d1++)
          for (int d2 = 0; d2 <= limit[2]; d2++)
            for (int d3 = 0; d3 <= limit[3]; d3++) begin
              int used = 0;
              int entries = 0;
              int dropped = 0;
              e[0] = count > 0 ? low[0] + d0 : 0;
              e[1] = count > 1 ? low[1] + d1 : 0;
              e[2] = count > 2 ? low[2] + d2 : 0;
              e[3] = count > 3 ? low[3] + d3 : 0;
              for (int i = 0; i < count; i++) begin
                int kept = KEPT_EQUIVALENCES - used;
                if (kept > e[i])
                  kept = e[i];
                if (kept < 0)
                  kept = 0;
                used += kept;
                dropped += e[i] - kept;
                entries += kept > 1 ? kept : 1;
                if (kept < e[i] && groups[i].size() > 1)
                  structure_lost = 1;
              end
              if (entries < entries_min)
                entries_min = entries;
              if (entries > entries_max)
                entries_max = entries;
              if (dropped < dropped_min)
                dropped_min = dropped;
              if (dropped > dropped_max)
                dropped_max = dropped;
            end
      if (overload) begin
        entries_min = 0;
        dropped_min = 0;
      end
      entries_low += entries_min;
      entries_high += entries_max;
      equivalences_dropped_low += dropped_min;
      equivalences_dropped_high += dropped_max;
      if (structure_lost)
        for (int i = 0; i < count; i++)
          foreach (groups[i][g])
            exact[groups[i][g]] = 0;
    endfunction

    function int add_run(int c, int a0, int a1);
      int id = run_column.size();
      run_column.push_back(c);
      run_low.push_back(a0);
      run_high.push_back(a1);
      run_frame.push_back(frame_index);
      parent.push_back(id);
      label_certain.push_back(1);
      label_sequence.push_back(0);
      record.push_back(run_record(c, a0, a1, frame_number()));
      may_be_unfired.push_back(1);
      may_be_fired.push_back(0);
      union_sequence.push_back(0);
      union_time.push_back(0.0);
      last_index.push_back(frame_index);
      first_index.push_back(frame_index);
      exact.push_back(!overload);
      alive.push_back(1);
      return id;
    endfunction

    // the record writes of one run in every order that the label numbers allow
    function void merge_run(int id, int groups [$], bit certain_groups, bit ambiguous, real now);
      int roots [$];
      int options;
      int fires = 0;
      int runs_tried = 0;
      bit can_unfire = 0;
      bit can_fire = 0;
      bit all_exact = exact[id];
      track_record_t whole;
      track_record_t own;

      own = record[id];
      foreach (groups[g]) begin
        int root = find(groups[g]);
        if (roots.find_first_index(x) with (x == root).size() == 0)
          roots.push_back(root);
      end
      if (roots.size() == 0)
        fresh_labels++;
      foreach (roots[r])
        if (!exact[roots[r]])
          all_exact = 0;

      // enumerate the smallest label's cluster, an optional leading ADD, and unknown fired flags
      options = 1 << roots.size();
      for (int fired_bits = 0; fired_bits < options; fired_bits++) begin
        bit possible = 1;
        foreach (roots[r]) begin
          bit f = fired_bits[r];
          if (f && !may_be_fired[roots[r]] || !f && !may_be_unfired[roots[r]])
            possible = 0;
        end
        if (!possible)
          continue;
        for (int smallest = 0; smallest < (roots.size() > 0 ? groups.size() : 1); smallest++)
          for (int leading_add = 0; leading_add < 2; leading_add++) begin
            bit fired_out;
            int triggered;
            if (leading_add == 1 && (roots.size() < 2 || !ambiguous))
              continue;
            replay(own, groups, smallest, leading_add, fired_bits, roots, triggered, fired_out);
            runs_tried++;
            fires += triggered;
            if (fired_out)
              can_fire = 1;
            else
              can_unfire = 1;
          end
      end

      // the union itself, whose record does not depend on the order
      whole = own;
      foreach (roots[r])
        whole = combine(whole, record[roots[r]], own.first);
      foreach (roots[r]) begin
        parent[roots[r]] = id;
        if (first_index[roots[r]] < first_index[id])
          first_index[id] = first_index[roots[r]];
        alive[roots[r]] = 0;
      end
      record[id] = whole;
      may_be_unfired[id] = can_unfire;
      may_be_fired[id] = can_fire;
      exact[id] = all_exact;
      union_step++;
      label_sequence[id] = union_step;
      label_certain[id] = certain_groups;
      if (roots.size() > 0) begin
        union_sequence[id] = union_step;
        union_time[id] = roots.size() > 1 ? now : union_time[roots[0]];
        if (roots.size() == 1)
          union_sequence[id] = union_sequence[roots[0]];
      end
      live.push_back(id);
      live_count += 1 - roots.size();
      if (live_count > max_live)
        max_live = live_count;

      // expected trigger; TRIGGERS counts only the pulses that rec_trigger sends
      if (!all_exact) begin
        inexact_activity = now;
        if (trigger_enable)
          triggers_high++;
      end else if (fires > 0 && trigger_enable) begin
        trigger_time.push_back(now);
        trigger_must.push_back(fires == runs_tried);
        trigger_quiet.push_back(quiet);
        if (fires == runs_tried)
          triggers_low++;
        triggers_high++;
      end
    endfunction

    function void replay(track_record_t own, int groups [$], int smallest, int leading_add, int fired_bits,
                         int roots [$], output int triggered, output bit fired_out);
      track_record_t current;
      bit current_fired;
      bit run_added = 0;
      int joined [$];
      int first_root;
      triggered = 0;
      if (roots.size() == 0) begin
        current = own;
        current_fired = 0;
        if (track_test(current, min_pixels, min_span)) begin
          triggered = 1;
          current_fired = 1;
        end
        fired_out = current_fired;
        return;
      end
      first_root = find(groups[smallest]);
      current = record[first_root];
      current_fired = fired_of(first_root, roots, fired_bits);
      joined.push_back(first_root);
      if (leading_add == 1 || roots.size() == 1) begin
        current = combine(current, own, own.first);
        run_added = 1;
        if (!current_fired && track_test(current, min_pixels, min_span)) begin
          triggered = 1;
          current_fired = 1;
        end
      end
      foreach (groups[g]) begin
        int root = find(groups[g]);
        bit incoming;
        if (joined.find_first_index(x) with (x == root).size() > 0)
          continue;
        incoming = fired_of(root, roots, fired_bits);
        current = combine(current, record[root], own.first);
        if (!run_added) begin
          current = combine(current, own, own.first);
          run_added = 1;
        end
        if (!current_fired && !incoming && track_test(current, min_pixels, min_span)) begin
          triggered = 1;
          current_fired = 1;
        end else begin
          current_fired = current_fired | incoming;
        end
        joined.push_back(root);
      end
      fired_out = current_fired;
    endfunction

    function bit fired_of(int root, int roots [$], int fired_bits);
      foreach (roots[r])
        if (roots[r] == root)
          return fired_bits[r];
      return 0;
    endfunction

    // bookkeeping for the bench
    function int outstanding_records();
      int n = 0;
      foreach (expected_done[i])
        if (!expected_done[i])
          n++;
      return n;
    endfunction

    function int live_clusters();
      int n = 0;
      foreach (live[i])
        if (alive[live[i]] && find(live[i]) == live[i])
          n++;
      return n;
    endfunction

  endclass

endpackage
