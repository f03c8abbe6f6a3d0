// Traffic and checks of each run

  // tiles of the sustained workload: in each even column, bands of three rows are born as two
  // pixels, joined by a three-pixel run in the next frame, continued for four frames and left
  // empty for one, so that every band gives one entry a frame on average
  function automatic frame_t tile_frame(int t, int bands);
    frame_t f;
    f = '0;
    for (int i = 0; i < 10; i++)
      for (int b = 0; b < 3; b++) begin
        int phase;
        int p;
        int y;
        if (bands == 14 ? (i >= 7 || b == 2) : (b == 2 && i >= 7))
          continue;
        phase = (3 * i + b) % 7;
        p = ((t - phase) % 7 + 7) % 7;
        y = 4 * b;
        if (p == 0) begin
          f[2 * i][y] = 1'b1;
          f[2 * i][y + 2] = 1'b1;
        end else if (p <= 5) begin
          f = set_run(f, 2 * i, y, y + 2);
        end
      end
    return f;
  endfunction

  // pixels in the odd columns that continue their own cluster in every frame
  function automatic frame_t pressure_frame(frame_t f);
    for (int i = 0; i < 10; i++) begin
      f = set_run(f, 2 * i + 1, 14, 15);
      f = set_run(f, 2 * i + 1, 19, 20);
    end
    return f;
  endfunction

  function automatic frame_t line(frame_t f, int row, int first, int last);
    for (int c = first; c <= last; c++)
      f[c][row] = 1'b1;
    return f;
  endfunction

  task automatic latency_cases();
    frame_t f;

    // fresh runs that are tracks on their own, at the first and the last column
    mark_triggers();
    send_frame(set_run('0, 0, 3, 7));
    send_empty(2);
    send_frame(set_run('0, 19, 12, 16));
    send_empty(2);

    // a straight track completed by an ADD
    send_frame(line('0, 10, 8, 12));
    send_empty(2);

    // completed by a JOIN, and by a JOIN at column 19
    f = '0;
    f[7][4] = 1'b1;
    f[8][4] = 1'b1;
    send_frame(f);
    send_frame(line('0, 4, 3, 6));
    send_empty(2);
    f = '0;
    f[19][6] = 1'b1;
    send_frame(f);
    send_frame(line('0, 5, 15, 19));
    send_empty(2);
    wait_beats();
    expect_model_triggers(5, "single latency cases");

    // three clusters that pass the test only after the second equivalence
    write_threshold(TRACK_MIN_PIXELS, 7);
    mark_triggers();
    f = '0;
    f[6][10] = 1'b1;
    f[5][11] = 1'b1;
    send_frame(f);
    send_frame(line('0, 10, 1, 5));
    send_empty(2);
    wait_beats();
    expect_model_triggers(1, "three clusters");

    // a label stored at column 3 and left four links below its root
    write_threshold(TRACK_MIN_PIXELS, 20);
    mark_triggers();
    f = '0;
    f[11][16] = 1'b1;
    send_frame(f);
    f[9][16] = 1'b1;
    send_frame(f);
    f[7][16] = 1'b1;
    send_frame(f);
    f[5][16] = 1'b1;
    send_frame(f);
    send_frame(line('0, 16, 3, 11));
    f = '0;
    f[3][16] = 1'b1;
    send_frame(f);
    send_empty(2);
    wait_beats();
    expect_model_triggers(1, "chain of links");
    late_chain_case();
    write_threshold(TRACK_MIN_PIXELS, 5);
  endtask

  // The label stored at column 3 is joined to four older clusters at columns 10 to 16, so the
  // last links are still in flight when word 3 is read ahead for the next frame. The next
  // frame's run at column 3 completes the track with 26 pixels.
  task automatic late_chain_case();
    frame_t f;
    write_threshold(TRACK_MIN_PIXELS, 26);
    mark_triggers();
    f = '0;
    f[17][5] = 1'b1;
    send_frame(f);
    f[15][5] = 1'b1;
    send_frame(f);
    f[13][5] = 1'b1;
    send_frame(f);
    f[11][5] = 1'b1;
    send_frame(f);
    send_frame(line('0, 5, 3, 17));
    f = '0;
    f[3][5] = 1'b1;
    send_frame(f);
    send_empty(2);
    wait_beats();
    expect_model_triggers(1, "chain of links late in the frame");
  endtask

  task automatic aligned_latch();
    wait (ring_parked);
    @(posedge core_clk);
    #(1.0);
    ring_gate = 1;
  endtask

  task automatic run_workload();
    logic [15:0] first_entries;
    logic [15:0] last_entries;
    logic [15:0] value;
    int first_tag;
    int last_tag;
    int middle_tag;
    real first_time;
    real last_time;
    real ops_per_frame;
    int frames_before;

    // trigger latency with empty queues, at eight phases of pix_clk over one rec_clk period
    model.quiet = 1;
    for (int k = 0; k < 8; k++) begin
      wait_beats();
      #(5.0 * pixel_period);
      pixel_phase = 2.5 + k * core_period / 4.0;
      latency_cases();
    end
    model.quiet = 0;
    run_out();
    check_counters("latency cases");

    // Full load: 27 entries a frame, about eight fresh labels a frame. The tiles never fire, so
    // the model can take drops for credit as possible, and the drops are judged on their own.
    model.overload = 1;
    for (int t = 0; t < 112; t++)
      send_frame(tile_frame(t, 27));
    wait_beats();
    model.overload = 0;
    run_out();
    check_counters("full load");
    note($sformatf("full load: %0d fresh labels over 112 frames, RUNS_DROPPED %0d LABELS_EXHAUSTED %0d FREE_LOW_WATER %0d",
                   model.fresh_labels, last_counter[2], last_counter[3], last_counter[9]));
    if (last_counter[2] != 0 || last_counter[3] != 0)
      report_error($sformatf("at 27 entries a frame the chip dropped %0d runs for credit and %0d for labels",
                             last_counter[2], last_counter[3]));

    // half load, counted afresh after a core soft reset
    pixel_free_running = 1;
    soft_reset(1, 0);
    start_after_reset(tile_frame(0, 14));
    for (int t = 1; t < 60; t++)
      send_frame(tile_frame(t, 14));
    run_out();
    check_counters("half load");
    note($sformatf("half load: %0d fresh labels over 60 frames, FREE_LOW_WATER %0d", model.fresh_labels, last_counter[9]));

    // throughput with more work offered than the chip can take
    model.overload = 1;
    frames_before = model.frames;
    for (int t = 0; t < 240; t++)
      send_frame(pressure_frame(tile_frame(t, 27)));
    wait (model.frames >= frames_before + 12);

    // Both ENTRIES latches fall 1 ns after a core_clk edge, so the window is a whole number of
    // core cycles and the handshake into the core takes the same time at both ends.
    ring_gate = 0;
    first_tag = ring_submit(1'b0, ENTRIES, 16'h0);
    aligned_latch();
    ring_wait_latched(first_tag, first_time);
    for (int i = 0; i < 10; i++)
      middle_tag = ring_submit(1'b0, FRAMES, 16'h0);
    ring_wait_latched(middle_tag, last_time);
    ring_gate = 0;
    last_tag = ring_submit(1'b0, ENTRIES, 16'h0);
    aligned_latch();
    ring_wait_latched(last_tag, last_time);
    if (beat_queue.size() < 5 * COLUMNS)
      report_error("bench: the saturated window ran short of frames");
    ring_wait(first_tag, first_entries);
    ring_wait(last_tag, last_entries);
    ops_per_frame = real'(int'(16'(last_entries - first_entries))) * 27.0 / ((last_time - first_time) / core_period);
    note($sformatf("saturated: %0d entries between latches %0.1f ns apart", int'(16'(last_entries - first_entries)), last_time - first_time));
    wait_beats();
    model.overload = 0;
    run_out();
    check_counters("saturated window");
    read_register(RUNS_DROPPED, value);
    note($sformatf("saturated: RUNS_DROPPED %0d", value));

    if (latency_samples == 0)
      report_error("no trigger latency was measured");
    else
      note($sformatf("%0d triggers with empty queues, %0.2f to %0.2f core cycles from the pix_clk edge",
                     latency_samples, best_latency, worst_latency));
    $display("FIGURE ops_per_frame %0.2f", ops_per_frame);
    $display("FIGURE trigger_cycles %0.2f", worst_latency);
  endtask

  // air shower images: spots that cross the camera at about a pixel a frame, and night-sky noise
  task automatic shower_frames(int count, int noise, int tracks_wanted);
    real spot_x [$];
    real spot_y [$];
    real step_x [$];
    real step_y [$];
    int left [$];
    frame_t previous;
    previous = '0;
    for (int t = 0; t < count; t++) begin
      frame_t f;
      f = '0;

      // new tracks, entering from an edge
      if (spot_x.size() < tracks_wanted && random_below(10) == 0) begin
        real angle = 6.2832 * real'(random_below(1000)) / 1000.0;
        real speed = 0.5 + real'(random_below(700)) / 1000.0;
        spot_x.push_back(real'(random_below(17)) * 0.866 + 1.0);
        spot_y.push_back(real'(random_below(20)) + 1.0);
        step_x.push_back(speed * $cos(angle));
        step_y.push_back(speed * $sin(angle));
        left.push_back(8 + random_below(14));
      end

      // lit pixels near each spot, with some afterglow
      for (int k = spot_x.size() - 1; k >= 0; k--) begin
        for (int c = 0; c < COLUMNS; c++)
          for (int r = 0; r < ROWS; r++) begin
            real dx = real'(c) * 0.866 - spot_x[k];
            real dy = real'(r) + (c % 2 == 1 ? 0.5 : 0.0) - spot_y[k];
            if (dx * dx + dy * dy < 0.55 || previous[c][r] && random_below(4) == 0 && dx * dx + dy * dy < 3.0)
              f[c][r] = 1'b1;
          end
        spot_x[k] += step_x[k];
        spot_y[k] += step_y[k];
        left[k]--;
        if (left[k] == 0 || spot_x[k] < -1.0 || spot_x[k] > 17.5 || spot_y[k] < -1.0 || spot_y[k] > 22.5) begin
          spot_x.delete(k);
          spot_y.delete(k);
          step_x.delete(k);
          step_y.delete(k);
          left.delete(k);
        end
      end

      // noise
      for (int n = random_below(2 * noise + 1); n > 0; n--)
        f[random_below(COLUMNS)][random_below(ROWS)] = 1'b1;
      previous = f;
      send_frame(f);
    end
  endtask

  task automatic run_shower();

    // ordinary nights, checked exactly
    shower_frames(260, 4, 3);
    run_out();
    check_counters("shower");
    note($sformatf("shower: RUNS_DROPPED %0d LABELS_EXHAUSTED %0d FREE_LOW_WATER %0d, %0d triggers",
                   last_counter[2], last_counter[3], last_counter[9], last_counter[5]));

    // a bright night whose noise asks for more labels than come back
    model.overload = 1;
    shower_frames(50, 24, 3);
    wait_beats();
    model.overload = 0;
    run_out();
    check_counters("bright shower");
    note($sformatf("bright shower: RUNS_DROPPED %0d LABELS_EXHAUSTED %0d FREE_LOW_WATER %0d",
                   last_counter[2], last_counter[3], last_counter[9]));
    clear_status();
    label_census("shower");
    check_counters("shower end");
  endtask

  // FRESH a, ADD a, ADD a, FRESH b and JOIN a b back to back, so that the JOIN's read of a can
  // fall on the edge of the last ADD's write. Fresh runs in column 6 move the JOIN one to three operations later,
  // and one after it gives the JOIN a FRESH to pair with. The nine-pixel cluster fires on the JOIN.
  task automatic back_to_back_join();
    frame_t f;
    mark_triggers();
    for (int variant = 0; variant < 7; variant++) begin
      int between = variant < 4 ? variant : variant - 4;
      f = '0;
      f[3][10] = 1'b1;
      f[4][10] = 1'b1;
      f[5][10] = 1'b1;
      f[5][14] = 1'b1;
      for (int k = 0; k < between; k++)
        f[6][2 * k] = 1'b1;
      f = set_run(f, 6, 10, 14);
      if (variant >= 4)
        f[6][18] = 1'b1;
      send_frame(f);
      send_empty(2);
    end
    wait_beats();
    expect_model_triggers(7, "back-to-back join");
  endtask

  // Cluster b fires on its own FRESH (five pixels in column 4) and is linked under a, the run
  // before it in the same column and so the lower label, by the run at column 5. Fresh runs
  // around them put the link 1 to 6 entries after FRESH b, from before the flag to after it. With
  // a backlog, four JOINs of the previous frame's pixels go first, so the link is made long
  // before the record unit writes b, and FRESH b can pair with one of them.
  task automatic flag_meets_link(bit backlog);
    frame_t f;
    frame_t helpers;
    mark_triggers();
    for (int offset = 1; offset <= 6; offset++) begin
      int trailing = offset - 1 < 2 ? offset - 1 : 2;
      int leading = offset - 1 - trailing;
      helpers = '0;
      f = '0;
      if (backlog)
        for (int k = 0; k < 4; k++) begin
          helpers[0][4 * k] = 1'b1;
          helpers[1][4 * k + 1] = 1'b1;
          f[0][4 * k + 1] = 1'b1;
        end
      f[4][6] = 1'b1;
      f = set_run(f, 4, 8, 12);
      for (int k = 0; k < trailing; k++)
        f[4][16 + 2 * k] = 1'b1;
      for (int k = 0; k < leading; k++)
        f[5][2 * k] = 1'b1;
      f = set_run(f, 5, 6, 8);
      send_frame(helpers);
      send_frame(f);
      send_empty(2);
    end
    wait_beats();
    expect_model_triggers(6, backlog ? "flag and link behind joins" : "flag and link");
  endtask

  // a track that fires at once and then has a run in every frame for 19 more frames
  task automatic long_lived_cluster();
    frame_t f;
    mark_triggers();
    send_frame(set_run('0, 1, 8, 12));
    for (int k = 1; k < 20; k++) begin
      f = '0;
      f[k < 17 ? 1 + k : 18][10] = 1'b1;
      send_frame(f);
    end
    send_empty(2);
    wait_beats();
    expect_model_triggers(1, "long-lived cluster");
  endtask

  // Three pairs of tracks, each pair expiring in one frame, while five columns of pixels that
  // are born in pairs and joined a frame later keep the record unit busy with JOINs.
  task automatic expiry_among_joins();
    frame_t f;
    int pair_columns [3][2] = '{'{2, 14}, '{6, 18}, '{10, 2}};
    mark_triggers();
    for (int t = 0; t < 22; t++) begin
      f = '0;
      if (t < 3) begin
        f = set_run(f, pair_columns[t][0], 15, 19);
        f = set_run(f, pair_columns[t][1], 15, 19);
      end
      if (t >= 9)
        for (int c = 0; c < COLUMNS; c += 4)
          for (int band = 0; band < 3; band++) begin
            int base = 1 + 5 * band;
            int phase = (t + band) % 3;
            if (phase == 0) begin
              f[c][base] = 1'b1;
              f[c][base + 2] = 1'b1;
            end else if (phase == 1) begin
              f[c][base + 1] = 1'b1;
            end
          end
      send_frame(f);
    end
    wait_beats();
    expect_model_triggers(6, "expiry among joins");
  endtask

  // The run at column 8 touches B (column 7), A (column 8) and C (column 9) of the previous frame,
  // so its second equivalence is an entry of its own, which links C under A. A is the oldest
  // cluster, lit since three frames before. The joined cluster's last frame is the run's, and a
  // wrong one sends the record before its expiry frame, so the case is repeated at six spacings
  // against the sweep.
  task automatic equivalence_only_join();
    frame_t f;
    mark_triggers();
    for (int spacing = 2; spacing < 8; spacing++) begin
      f = '0;
      f[8][3] = 1'b1;
      send_frame(f);
      send_frame(f);
      send_frame(f);
      f[7][8] = 1'b1;
      f[9][12] = 1'b1;
      send_frame(f);
      send_frame(set_run('0, 8, 4, 13));
      send_empty(spacing);
    end
    wait_beats();
    expect_model_triggers(6, "equivalence-only join");
  endtask

  // Arrival frames 1, 2, 2, 2, 1 along axis 0 (one row, columns 3 to 7) and along axis 1 (one
  // column, rows 4 to 8). Only the ends of the long axis count, and both were there in the first
  // frame, so each cluster passes the track test on its JOIN.
  task automatic rise_and_fall();
    frame_t f;
    mark_triggers();
    f = '0;
    f[3][12] = 1'b1;
    f[7][12] = 1'b1;
    send_frame(f);
    f = '0;
    f[4][12] = 1'b1;
    f[5][12] = 1'b1;
    f[6][12] = 1'b1;
    send_frame(f);
    send_empty(2);
    f = '0;
    f[15][4] = 1'b1;
    f[15][8] = 1'b1;
    send_frame(f);
    send_frame(set_run('0, 15, 5, 7));
    send_empty(2);
    wait_beats();
    expect_model_triggers(2, "arrival rising then falling");
  endtask

  // Up to four runs in each of three neighbouring columns, one to three rows long. Dense windows
  // have four runs a column, one row apart and up to six rows long, so that one run can touch
  // five or more clusters and a column can ask for more than four equivalences.
  function automatic frame_t random_window(int c, bit dense);
    frame_t f;
    f = '0;
    for (int cc = c - 1; cc <= c + 1; cc++) begin
      int row = random_below(3);
      int runs = dense ? 4 : 1 + random_below(4);
      for (int k = 0; k < runs; k++) begin
        int length = 1 + random_below(dense && k > 0 ? 6 : 3);
        if (row + length > ROWS)
          break;
        f = set_run(f, cc, row, row + length - 1);
        row += length + 1 + (dense ? 0 : random_below(3));
      end
    end
    return f;
  endfunction

  // Random windows over two frames, every other one dense, with both thresholds at 1, so that
  // every cluster fires on its first write and its whole record is sent and checked. A case every seven frames keeps the
  // record port ahead of the expiries.
  task automatic labeler_patterns(int cases);
    write_threshold(TRACK_MIN_PIXELS, 1);
    write_threshold(TRACK_MIN_SPAN, 1);
    for (int n = 0; n < cases; n++) begin
      int c = 1 + random_below(COLUMNS - 2);
      send_frame(random_window(c, n % 2 == 1));
      send_frame(random_window(c, n % 2 == 1));
      send_empty(5);
    end
    run_out();
    write_threshold(TRACK_MIN_PIXELS, 5);
    write_threshold(TRACK_MIN_SPAN, 5);
  endtask

  // Frame f-1 holds lone pixels in columns 9 to 11, given as a row list per column, and frame f
  // holds runs in column 10 that touch chosen ones among them.
  task automatic touch_window(int left_rows [$], int middle_rows [$], int right_rows [$], int low [$], int high [$]);
    frame_t f;
    f = '0;
    foreach (left_rows[i])
      f[9][left_rows[i]] = 1'b1;
    foreach (middle_rows[i])
      f[10][middle_rows[i]] = 1'b1;
    foreach (right_rows[i])
      f[11][right_rows[i]] = 1'b1;
    send_frame(f);
    f = '0;
    foreach (low[i])
      f = set_run(f, 10, low[i], high[i]);
    send_frame(f);
    send_empty(5);
  endtask

  // Runs in column 10 that touch several clusters of frame f-1, as the k-th run of the column
  // behind lone pixels at rows 0, 2 and 4, with both thresholds at 1 so that every cluster's
  // record is checked whole. A wrong smallest label or a wrong equivalence among the four kept
  // of the column leaves two clusters apart or joins a third.
  task automatic touch_cases();
    int none [$];
    int left_rows [$];
    int middle_rows [$];
    int right_rows [$];
    int low [$];
    int high [$];
    write_threshold(TRACK_MIN_PIXELS, 1);
    write_threshold(TRACK_MIN_SPAN, 1);

    // the run touches the first two runs of column 9
    for (int k = 0; k < 4; k++) begin
      low.delete();
      high.delete();
      for (int i = 0; i < k; i++) begin
        low.push_back(2 * i);
        high.push_back(2 * i);
      end
      low.push_back(8);
      high.push_back(9);
      left_rows = '{7, 9};
      touch_window(left_rows, none, none, low, high);
    end

    // four equivalences in the column, one of them ahead of the run with the other three, and a
    // fourth run in column 11 that no run touches
    left_rows = '{7, 11};
    middle_rows = '{9, 13};
    right_rows = '{7, 11, 15, 19};
    for (int k = 1; k < 4; k++) begin
      low.delete();
      high.delete();
      for (int i = 0; i < k - 1; i++) begin
        low.push_back(2 * i);
        high.push_back(2 * i);
      end
      low.push_back(7);
      high.push_back(7);
      low.push_back(10);
      high.push_back(13);
      touch_window(left_rows, middle_rows, right_rows, low, high);
    end

    // the fourth run of the column with equivalences from columns 10 and 11 only, with column 9
    // empty or holding four runs that it does not touch
    low = '{0, 2, 4, 18};
    high = '{0, 2, 4, 21};
    middle_rows = '{17, 21};
    right_rows = '{19};
    touch_window(none, middle_rows, right_rows, low, high);
    left_rows = '{7, 9, 11, 13};
    touch_window(left_rows, middle_rows, right_rows, low, high);

    // the fourth run touching the last two runs of column 9, so that column 9's fourth run gives
    // an equivalence
    low = '{0, 2, 4, 15};
    high = '{0, 2, 4, 19};
    left_rows = '{7, 11, 15, 19};
    middle_rows = '{17};
    right_rows = '{15, 19};
    touch_window(left_rows, middle_rows, right_rows, low, high);

    run_out();
    write_threshold(TRACK_MIN_PIXELS, 5);
    write_threshold(TRACK_MIN_SPAN, 5);
  endtask

  // Five to eleven runs in column c, one or two rows long and one row apart, with up to two
  // runs in each column beside it
  function automatic frame_t crowded_window(int c);
    frame_t f;
    f = '0;
    for (int cc = c - 1; cc <= c + 1; cc++) begin
      if (cc == c) begin
        int row = random_below(2);
        int runs = 5 + random_below(7);
        for (int k = 0; k < runs; k++) begin
          int length = 1 + random_below(2);
          if (row + length > ROWS)
            break;
          f = set_run(f, cc, row, row + length - 1);
          row += length + 1;
        end
      end else begin
        int runs = random_below(3);
        for (int k = 0; k < runs; k++) begin
          int row = random_below(ROWS - 2);
          f = set_run(f, cc, row, row + random_below(3));
        end
      end
    end
    return f;
  endfunction

  // Columns with more than four runs. Only the first four count, so the hits of the others
  // must reach no record, no count and no link, in the column after or in the next frame.
  // Both thresholds are at 1, so every cluster's record is checked whole.
  function automatic int runs_in(logic [ROWS-1:0] bits);
    int count = 0;
    for (int row = 0; row < ROWS; row++)
      if (bits[row] && (row == 0 || !bits[row - 1]))
        count++;
    return count;
  endfunction

  task automatic send_crowded(frame_t f, ref int columns, ref int left_out);
    for (int c = 0; c < COLUMNS; c++)
      if (runs_in(f[c]) > 4) begin
        columns++;
        left_out += runs_in(f[c]) - 4;
      end
    send_frame(f);
  endtask

  task automatic crowded_columns(int cases);
    frame_t f;
    int columns = 0;
    int left_out = 0;
    write_threshold(TRACK_MIN_PIXELS, 1);
    write_threshold(TRACK_MIN_SPAN, 1);

    // eleven lone pixels in column 10, then pixels beside and below the seven dropped ones
    f = '0;
    for (int row = 0; row < ROWS; row += 2)
      f[10][row] = 1'b1;
    f[11][15] = 1'b1;
    f[9][19] = 1'b1;
    send_crowded(f, columns, left_out);
    f = '0;
    f[10][9] = 1'b1;
    f[10][13] = 1'b1;
    f = set_run(f, 10, 17, 18);
    send_frame(f);
    send_empty(5);

    for (int n = 0; n < cases; n++) begin
      int c = 1 + random_below(COLUMNS - 2);
      send_crowded(crowded_window(c), columns, left_out);
      send_crowded(crowded_window(c), columns, left_out);
      send_empty(5);
    end
    run_out();
    note($sformatf("%0d columns with more than four runs, %0d runs past the fourth", columns, left_out));
    write_threshold(TRACK_MIN_PIXELS, 5);
    write_threshold(TRACK_MIN_SPAN, 5);
  endtask

  // Triggers found faster than rec_trigger can send them. With both thresholds at 1, each of 20
  // isolated pixels a frame fires, against 13.5 pulses a frame on the pin, so after two frames 15
  // pulses wait and further triggers are counted but not sent. The pulses then form one train
  // that ends 15 pulses after the last trigger, which follows the last pixel by the trigger
  // latency, as the first follows the first. The length is allowed 3 pulses either way, because
  // the last triggers are dropped in the cycles without a launch, and the clocks' phase moves each
  // end of the train by up to a core cycle. An empty frame follows at once, so that the last
  // pixel's beat leaves the pads at the usual time. CONTROL bit 0 is cleared 24 core cycles after
  // the last pixel, once every trigger has been found and while pulses still wait, and the
  // waiting pulses must still be sent. Record output is off, since the records would overflow
  // the output queue.
  task automatic trigger_flood();
    frame_t f;
    logic [15:0] count_before;
    logic [15:0] count_after;
    int found;
    int expected;
    int gaps = 0;
    int sampled;
    int after_latch = 0;
    real latched;
    run_out();
    write_control(16'h0001);
    write_threshold(TRACK_MIN_PIXELS, 1);
    write_threshold(TRACK_MIN_SPAN, 1);
    read_register(TRIGGERS, count_before);
    mark_triggers();
    collected_pulses.delete();
    first_hit_beat = -1.0;
    collect_triggers = 1;
    fork
      write_control(16'h0000, 16'h0000, 8'h00, 1);
      begin
        wait (ring_parked);
        sampled = beats_sampled;
        for (int k = 0; k < 6; k++) begin
          f = '0;
          for (int c = 0; c < COLUMNS; c++)
            f[c][6 * (k % 3) + 3 * (c % 2)] = 1'b1;
          send_frame(f);
        end
        send_empty(1);
        wait (beats_sampled == sampled + 6 * COLUMNS);
        latch_release_at = $realtime + 24.0 * core_period;
      end
    join
    latched = latch_release_at;
    wait_beats();
    #(trigger_window + 10.0 * core_period);
    collect_triggers = 0;
    expect_model_triggers(120, "trigger flood");
    read_register(TRIGGERS, count_after);
    found = int'(16'(count_after - count_before));
    expected = int'((last_hit_beat - first_hit_beat) / (2.0 * core_period) + 0.5) + 16;
    for (int i = 1; i < collected_pulses.size(); i++)
      if (collected_pulses[i] - collected_pulses[i - 1] > 2.0 * core_period + 0.01)
        gaps++;
    foreach (collected_pulses[i])
      if (collected_pulses[i] > latched)
        after_latch++;
    note($sformatf("trigger flood: TRIGGERS rose by %0d, %0d pulses with %0d gaps, %0d expected, %0d after CONTROL bit 0 was cleared",
                   found, collected_pulses.size(), gaps, expected, after_latch));
    if (after_latch < 5)
      report_error($sformatf("trigger flood: %0d pulses after CONTROL bit 0 was cleared with pulses waiting", after_latch));
    if (found != 120)
      report_error($sformatf("trigger flood: TRIGGERS rose by %0d for 120 tracks", found));
    if (gaps > 0)
      report_error($sformatf("trigger flood: %0d gaps in the pulse train while pulses wait", gaps));
    if (collected_pulses.size() < expected - 3 || collected_pulses.size() > expected + 3)
      report_error($sformatf("trigger flood: %0d pulses, expected %0d within 3 for 15 waiting pulses",
                             collected_pulses.size(), expected));
    pulses_lost += found - collected_pulses.size();
    send_empty(EXPIRY_FRAMES + 8);
    wait_beats();
    #(2.0 * SWEEP_CYCLES * core_period);
    write_control(16'h0003);
    write_threshold(TRACK_MIN_PIXELS, 5);
    write_threshold(TRACK_MIN_SPAN, 5);
    run_out();
  endtask

  // A track completed by column 19, after which pix_clk stops for 2 us. The beat of column 19
  // stays at the pads until the clock runs again, so the trigger must not come before the next
  // frame, and must come within 22 core cycles of that frame's first beat.
  task automatic trigger_after_stop();
    real restart;
    int sampled;
    run_out();
    collected_pulses.delete();
    collect_triggers = 1;
    send_frame(line('0, 12, 15, 19));
    wait_beats();
    #(2000.0);
    if (collected_pulses.size() != 0)
      report_error($sformatf("%0d trigger pulses while the last beat of the track waits at the pads",
                             collected_pulses.size()));
    sampled = beats_sampled;
    send_frame(line('0, 3, 3, 3));
    wait (beats_sampled > sampled);
    restart = $realtime;
    #(trigger_window);
    collect_triggers = 0;
    note($sformatf("trigger after a stopped pix_clk: %0d pulses, the first %0.2f core cycles after the clock ran again",
                   collected_pulses.size(), collected_pulses.size() > 0 ? (collected_pulses[0] - restart) / core_period : -1.0));
    if (collected_pulses.size() != 1)
      report_error($sformatf("%0d trigger pulses once pix_clk runs again, expected 1", collected_pulses.size()));
    else if (collected_pulses[0] - restart > 22.0 * core_period)
      report_error($sformatf("trigger %0.2f core cycles after pix_clk ran again", (collected_pulses[0] - restart) / core_period));
    run_out();
  endtask

  // Record output disabled while records wait in the output queue. Seven tracks expire in one
  // frame. The latch that clears CONTROL bit 1 is shifted in beforehand and held until 180 core
  // cycles after the first record starts on the port. By then the sweep has queued all seven, even
  // those it finds only on its next pass (128 cycles, and about 7 for each output request), and
  // the seventh starts only at 192 cycles. The queued records must still be sent whole, and no
  // other may start.
  task automatic output_off_with_queue();
    frame_t f;
    int received;
    run_out();
    f = '0;
    for (int k = 0; k < 7; k++)
      f = set_run(f, 1 + 3 * k, 2 + 2 * k, 8 + 2 * k);
    mark_triggers();
    received = records_received;
    fork
      write_control(16'h0001, 16'h0000, 8'h00, 1);
      begin
        wait (ring_parked);
        send_frame(f);
        send_empty(EXPIRY_FRAMES + 13);
        wait (model.outstanding_records() == 7);
        wait (record_byte_count > 0);
        latch_release_at = record_start + 180.0 * core_period;
      end
    join
    expect_model_triggers(7, "output off with records queued");
    note($sformatf("record output disabled with %0d records queued", backlog_at_pause));
    if (backlog_at_pause < 1)
      report_error("bench: no record was left queued when record output was disabled");
    wait_beats();
    #(400.0 * core_period);
    if (records_received - received != 7)
      report_error($sformatf("%0d of 7 queued records sent after record output was disabled", records_received - received));
    write_control(16'h0003);
    run_out();
  endtask

  // Clusters older than 127 frames. A: the six pixels of column 7, rows 4 to 9, lit in 140
  // frames; one trigger in the first and one record with every frame field but last at the first
  // frame. B: a slow track, the neighbours (4,10), (5,10), (6,11), (7,11) and (8,12) along axis 0
  // lit for 33 frames each, one after the other; it fires when the fifth arrives, 132 frames
  // after the first, and its record has lo0 = 4 from the first frame and hi0 = 8 from the
  // fifth pixel's.
  task automatic old_clusters();
    logic [7:0] start;
    int received;
    track_record_t r;
    frame_t f;
    int pixels [5][2] = '{'{4, 10}, '{5, 10}, '{6, 11}, '{7, 11}, '{8, 12}};
    run_out();
    wait_beats();
    start = model.frame_number() + 8'd1;
    received = records_received;
    mark_triggers();
    for (int k = 0; k < 140; k++)
      send_frame(set_run('0, 7, 4, 9));
    run_out();
    expect_model_triggers(1, "cluster lit in 140 frames");
    r = last_record_received;
    if (records_received - received != 1)
      report_error($sformatf("%0d records of the cluster lit in 140 frames, expected 1", records_received - received));
    else if (r.count != 10'd840 || r.first != start || r.last != start + 8'd139 || r.tlo0 != start
             || r.thi0 != start || r.tlo1 != start || r.thi1 != start || r.tlo2 != start || r.thi2 != start)
      report_error($sformatf("cluster lit in 140 frames from frame %0d: %s", start, describe(r)));
    wait_beats();
    start = model.frame_number() + 8'd1;
    received = records_received;
    mark_triggers();
    for (int k = 0; k < 165; k++) begin
      f = '0;
      f[pixels[k / 33][0]][pixels[k / 33][1]] = 1'b1;
      send_frame(f);
    end
    run_out();
    expect_model_triggers(1, "slow track over 165 frames");
    r = last_record_received;
    if (records_received - received != 1)
      report_error($sformatf("%0d records of the slow track, expected 1", records_received - received));
    else if (r.count != 10'd165 || r.first != start || r.last != start + 8'd164 || r.lo0 != 6'd4
             || r.tlo0 != start || r.hi0 != 6'd8 || r.thi0 != start + 8'd132)
      report_error($sformatf("slow track from frame %0d: %s", start, describe(r)));
  endtask

  task automatic run_directed();
    frame_t f;
    int baseline;

    // labels handed out in order from a whole free map
    spread_label_cases();

    // R4: one-pixel-wide tracks over five consecutive columns, in one frame and over five frames
    mark_triggers();
    send_frame(line('0, 12, 3, 7));
    send_empty(2);
    f = '0;
    f[3][12] = 1'b1;
    f[4][12] = 1'b1;
    f[5][11] = 1'b1;
    f[6][11] = 1'b1;
    f[7][10] = 1'b1;
    send_frame(f);
    send_empty(2);
    for (int k = 0; k < 5; k++) begin
      f = '0;
      f[3 + k][12] = 1'b1;
      send_frame(f);
    end
    send_empty(2);
    wait_beats();
    expect_model_triggers(3, "straight tracks");

    // both ends arrive after the first frame, so no trigger
    baseline = model.triggers_high;
    f = '0;
    f[5][12] = 1'b1;
    send_frame(f);
    f = '0;
    f[4][12] = 1'b1;
    f[6][12] = 1'b1;
    send_frame(f);
    f = '0;
    f[3][12] = 1'b1;
    f[7][12] = 1'b1;
    send_frame(f);
    send_empty(2);
    wait_beats();
    if (model.triggers_high != baseline)
      report_error("bench case without monotone arrival fires in the model");

    // R5: a run joining a fresh label of the previous column and two clusters of frame f-1
    f = '0;
    f[6][10] = 1'b1;
    f[5][11] = 1'b1;
    send_frame(f);
    send_frame(line('0, 10, 1, 5));
    send_empty(2);

    // two runs of one column on one label
    send_frame(set_run('0, 5, 3, 12));
    f = set_run('0, 5, 2, 4);
    send_frame(set_run(f, 5, 8, 10));
    send_empty(2);

    // R2: two root links, the first label killed ending two links below the last root
    f = '0;
    f[10][6] = 1'b1;
    send_frame(f);
    f[6][6] = 1'b1;
    send_frame(f);
    f[2][6] = 1'b1;
    send_frame(f);
    send_frame(line('0, 6, 2, 10));
    f = '0;
    f[2][6] = 1'b1;
    send_frame(f);
    send_empty(2);
    run_out();
    check_counters("R4, R5 and R2 cases");

    // R3: runs at c-1 and c+1 of frame f-1 joined by a run at c, many times over the sweep
    for (int t = 0; t < 42; t++) begin
      f = '0;
      for (int s = 0; s < 12; s++) begin
        int c = 2 + 5 * (s % 4);
        int y = 8 * (s / 4);
        int length = ((t + s) % 8 == 0) ? 5 : 3;
        if (((t - s) % 3 + 3) % 3 == 0 && t < 40) begin
          f = set_run(f, c - 1, y, y + length - 1);
          f = set_run(f, c + 1, y, y + length - 1);
        end else if (((t - s) % 3 + 3) % 3 == 1 && t > 0) begin
          f = set_run(f, c, y, y + 2);
        end
      end
      send_frame(f);
    end
    run_out();
    check_counters("R3 joins");

    // more than four equivalences in a column
    f = '0;
    f[11][4] = 1'b1;
    f[11][12] = 1'b1;
    send_frame(f);
    f = '0;
    f[9][2] = 1'b1;
    f[9][6] = 1'b1;
    f[9][10] = 1'b1;
    f[9][14] = 1'b1;
    send_frame(set_run(f, 10, 2, 20));
    send_empty(2);

    // the whole camera lit for three frames: saturated count and the full range of every axis
    for (int k = 0; k < 3; k++) begin
      f = '0;
      for (int c = 0; c < COLUMNS; c++)
        f = set_run(f, c, 0, ROWS - 1);
      send_frame(f);
    end
    send_empty(2);
    run_out();
    check_counters("equivalence limit and full camera");
    clear_status();

    // a trigger in every frame while a record is on the record port
    send_frame(set_run('0, 12, 3, 9));
    send_empty(EXPIRY_FRAMES - 1);
    for (int k = 0; k < 8; k++)
      send_frame(set_run('0, 2 * k, 12, 18));
    run_out();
    check_counters("triggers during a record");

    // thresholds
    write_threshold(TRACK_MIN_SPAN, 8);
    mark_triggers();
    send_frame(line('0, 18, 12, 16));
    send_empty(2);
    send_frame(line('0, 18, 2, 10));
    send_empty(2);
    wait_beats();
    expect_model_triggers(1, "span threshold");
    settle();
    write_threshold(TRACK_MIN_SPAN, 5);

    // A span threshold lowered while a cluster of span 4 lives tests nothing by itself: the
    // cluster gets no further run, so it must expire without a trigger or a record.
    f = line('0, 12, 3, 6);
    f[4][13] = 1'b1;
    mark_triggers();
    fork
      write_threshold(TRACK_MIN_SPAN, 4, 16'h0000, 8'h00, 1);
      begin
        int sampled;
        wait (ring_parked);
        sampled = beats_sampled;
        send_frame(f);
        send_empty(EXPIRY_FRAMES + 8);
        wait (beats_sampled == sampled + 2 * COLUMNS);
        latch_release_at = $realtime;
      end
    join
    wait_beats();
    expect_model_triggers(0, "span threshold lowered over a living cluster");
    settle();
    write_threshold(TRACK_MIN_SPAN, 5);

    // trigger pin disabled: the cluster is still flagged and sent
    write_control(16'h0002);
    send_frame(set_run('0, 14, 2, 7));
    send_empty(2);
    settle();
    write_control(16'h0003);

    // record output disabled while a flagged cluster expires
    run_out();
    write_control(16'h0001);
    send_frame(set_run('0, 8, 9, 15));
    send_empty(EXPIRY_FRAMES + 8);
    wait_beats();
    #(200.0 * core_period);
    write_control(16'h0003);
    run_out();
    check_counters("thresholds and enables");

    // cases from the protocol models
    back_to_back_join();
    run_out();
    flag_meets_link(0);
    flag_meets_link(1);
    run_out();
    long_lived_cluster();
    run_out();
    expiry_among_joins();
    run_out();
    check_counters("protocol model cases");

    // equivalence-only join, arrival rising then falling, and a chain linked late in the frame
    equivalence_only_join();
    run_out();
    rise_and_fall();
    run_out();
    model.quiet = 1;
    late_chain_case();
    model.quiet = 0;
    write_threshold(TRACK_MIN_PIXELS, 5);
    run_out();
    note($sformatf("chain linked late in the frame: trigger %0.2f core cycles after the beat", worst_latency));
    check_counters("equivalence-only join, rising and falling arrival, late chain");

    // every label choice and equivalence of random neighbouring runs
    labeler_patterns(80);
    check_counters("labeler patterns");
    touch_cases();
    check_counters("runs touching several clusters");
    crowded_columns(40);
    check_counters("columns with more than four runs");
    trigger_flood();
    check_counters("trigger flood");
    trigger_after_stop();
    check_counters("trigger after a stopped pixel clock");
    output_off_with_queue();
    check_counters("record output disabled with records queued");
    old_clusters();
    check_counters("clusters older than 127 frames");
    label_census("directed");
    check_counters("directed end");
  endtask

  // Four pixels in every column, then a run in every column that touches all four, which gives
  // three JOINs a column and no FRESH behind them. The record unit takes two cycles a JOIN, so
  // the record queue fills, the merge unit stalls and the op queue fills to its last entry.
  task automatic join_burst();
    frame_t f;
    f = '0;
    for (int c = 0; c < COLUMNS; c++)
      for (int k = 0; k < 4; k++)
        f[c][(c % 2 == 0 ? 0 : 12) + 2 * k] = 1'b1;
    send_frame(f);
    f = '0;
    for (int c = 0; c < COLUMNS; c++)
      f = set_run(f, c, c % 2 == 0 ? 1 : 13, c % 2 == 0 ? 5 : 17);
    send_frame(f);
    send_empty(2);
  endtask

  task automatic run_overload();
    frame_t f;
    frame_t previous;

    // twelve tracks in one frame, which expire together while the queues are full
    mark_triggers();
    f = '0;
    for (int k = 0; k < 6; k++) begin
      f = set_run(f, 1 + 3 * k, 0, 4);
      f = set_run(f, 1 + 3 * k, 8, 12);
    end
    send_frame(f);
    send_empty(4);
    wait_beats();
    expect_model_triggers(12, "twelve tracks");

    // a burst of joins, then three runs in every column, each continuing its own cluster
    model.overload = 1;
    join_burst();
    for (int t = 0; t < 12; t++) begin
      f = '0;
      for (int c = 0; c < COLUMNS; c++)
        for (int k = 0; k < 3; k++)
          f[c][(c % 2 == 0 ? 2 : 5) + 7 * k] = 1'b1;
      send_frame(f);
    end
    previous = f;

    // isolated fresh runs, more than the labels that come back
    for (int t = 0; t < 16; t++) begin
      f = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        int wanted = 3;
        int start = random_below(ROWS);
        for (int k = 0; k < ROWS && wanted > 0; k++) begin
          int r = (start + 5 * k) % ROWS;
          if (pixel_free(f, previous, c, r)) begin
            f[c][r] = 1'b1;
            wanted--;
          end
        end
      end
      previous = f;
      send_frame(f);
    end
    wait_beats();
    model.overload = 0;
    run_out();
    check_counters("overload");
    if (last_counter[2] == 0 || last_counter[3] == 0)
      report_error($sformatf("overload dropped %0d runs for credit and %0d for labels; both should be above zero",
                             last_counter[2], last_counter[3]));
    note($sformatf("overload: RUNS_DROPPED %0d LABELS_EXHAUSTED %0d RECORDS_DROPPED %0d FREE_LOW_WATER %0d",
                   last_counter[2], last_counter[3], last_counter[7], last_counter[9]));
    clear_status();
    label_census("overload");
    check_counters("overload end");
    record_drop_limit();
  endtask

  // RECORDS_DROPPED stops at 0xffff. With both thresholds at 1 a single pixel is a track, so
  // isolated pixels, four and three in turn, expire as 3.5 records a frame, while the record port
  // sends one in 32 core cycles. The sweep asks for one record at a time, which holds the chip to
  // about 4.2 records a frame, and at 4 a frame the labels ran short a few times in 21,000 frames.
  // The phase only counts its records, and rec_trigger is disabled because the triggers would come
  // faster than the pin can show them.
  task automatic record_drop_limit();
    frame_t f;
    frame_t previous;
    logic [15:0] value;
    logic [15:0] exhausted_before;
    int reads = 0;
    int sent = 0;
    int received;
    read_register(LABELS_EXHAUSTED, exhausted_before);
    write_control(CONTROL_DEFAULT & ~16'h0001);
    write_threshold(TRACK_MIN_PIXELS, 1);
    write_threshold(TRACK_MIN_SPAN, 1);
    model.count_only = 1;
    previous = '0;
    while (reads < 4) begin
      f = '0;
      sent++;
      for (int c = 0; c < COLUMNS - (sent % 2) * 5; c += 5) begin
        int start = random_below(ROWS);
        for (int k = 0; k < ROWS; k++) begin
          int r = (start + 5 * k) % ROWS;
          if (pixel_free(f, previous, c, r)) begin
            f[c][r] = 1'b1;
            break;
          end
        end
      end
      previous = f;
      send_frame(f);
      if (beat_queue.size() < 40 * COLUMNS)
        continue;

      // Reads are taken only with a full beat queue, so that traffic goes on through each of them.
      // The margin of 200 covers records still in the sweep, the output queue and the serializer.
      if (model.records_low - (records_received - received_at_reset) > COUNTER_MAX + 200) begin
        read_register(RECORDS_DROPPED, value);
        if (value !== 16'hffff)
          report_error($sformatf("RECORDS_DROPPED reads %04h with over %0d records dropped", value, COUNTER_MAX + 200));
        reads++;
      end else begin
        wait (beat_queue.size() < 20 * COLUMNS);
      end
    end

    // empty frames until the record port has been idle for eight frames
    wait_beats();
    run_out(EXPIRY_FRAMES + 20);
    do begin
      received = records_received;
      send_empty(8);
      wait_beats();
    end while (records_received != received);
    model.count_only = 0;
    read_register(LABELS_EXHAUSTED, value);
    if (value != exhausted_before)
      report_error($sformatf("bench: the record drop phase ran out of labels %0d times", value - exhausted_before));
    write_threshold(TRACK_MIN_PIXELS, 5);
    write_threshold(TRACK_MIN_SPAN, 5);
    write_control(CONTROL_DEFAULT);
    check_counters("record drop limit");
    note($sformatf("record drop limit: %0d frames, RECORDS_SENT %0d, RECORDS_DROPPED %0d with %0d records expired",
                   model.frames, last_counter[6], last_counter[7], model.records_low));
  endtask

  task automatic push_beat(bit marker, logic [21:0] bits, real not_before = 0.0);
    beat_queue.push_back({marker, bits});
    beat_not_before.push_back(not_before);
  endtask

  task automatic run_framing();
    frame_t f;
    logic [15:0] value;

    // beats ahead of the first marker after reset
    for (int i = 0; i < 7; i++)
      push_beat(1'b0, 22'h3f_ffff);
    mark_triggers();
    send_frame(set_run('0, 4, 2, 6));

    // beats past column 19
    f = set_run('0, 10, 2, 6);
    send_frame(f);
    for (int i = 0; i < 5; i++)
      push_beat(1'b0, 22'h01_f01f);
    send_empty(2);

    // a frame cut short by an early marker links nothing to the next frame
    send_frame(set_run('0, 3, 5, 9), 0.0, 12);
    send_frame(set_run('0, 3, 5, 9));
    send_frame(set_run('0, 3, 5, 9));
    send_empty(2);
    wait_beats();
    expect_model_triggers(4, "framing");

    // the pixel clock stopped between frames
    mark_triggers();
    for (int k = 0; k < 5; k++) begin
      f = '0;
      f[12 + k][8] = 1'b1;
      wait_beats();
      send_frame(f, $realtime + 300.0 + 70.0 * k);
    end
    run_out();
    expect_model_triggers(1, "stopped clock");
    check_counters("framing");
    clear_status();

    stopped_after_last_column();
    stopped_core_overflow();

    // labels of cut frames, dropped columns and link resets come back before any core reset
    clear_status();
    label_census("framing");
    check_counters("framing census");

    // a pixel clock far above the core's rate overflows the FIFO; a core soft reset recovers
    send_frame('0);
    wait_beats();
    pixel_period = 4.0;
    for (int i = 0; i < 200; i++)
      push_beat(1'b0, 22'h0);
    wait_beats();
    pixel_period = 10.0;
    #(100.0 * core_period);
    read_register(STATUS, value);
    if (value[4:3] !== 2'b11)
      report_error($sformatf("STATUS is %04h after the FIFO overflow, expected bits 3 and 4", value));
    pixel_free_running = 1;
    soft_reset(1, 0);
    mark_triggers();
    start_after_reset(set_run('0, 6, 10, 14));
    send_empty(2);
    wait_beats();
    expect_model_triggers(1, "after the overflow");
    run_out();
    check_counters("after the overflow");

    // a counter stops at 0xffff
    send_frame('0);
    for (int i = 0; i < COUNTER_MAX + 40; i++) begin
      push_beat(1'b0, 22'h0);
      if (beat_queue.size() > 4000)
        wait (beat_queue.size() < 2000);
    end
    send_empty(2);
    run_out();
    check_counters("framing end");
  endtask

  // A frame arrives while core_clk is held low, so the FIFO takes only the words it has room for
  // and drops the rest. Once the clock runs again, exactly those words must come out in order.
  // The write side sees the drained FIFO two pix_clk edges late, so the pending word and the first
  // zero beat after the frame are dropped as well.
  task automatic frame_into_held_core(frame_t f, int room);
    wait_beats();
    #(30.0 * core_period);
    @(negedge core_clk);
    core_clock_held = 1;
    fifo_room = room;
    send_frame(f);
    wait_beats();
    #(5.0 * pixel_period);
    port_free_until = $realtime + 4.0 * core_period;
    core_clock_held = 0;
    fifo_room = -1;
    overflow_flagged = 1;
    overflow_held = 1;
    #(30.0 * core_period);
    for (int i = 0; i < 3; i++)
      push_beat(1'b0, 22'h0);
  endtask

  // A pixel link reset that ends while pix_clk is stopped, so that the two beats that follow
  // release the pixel domain and the FIFO starts again from word 0.
  task automatic link_reset_stopped();
    int on_tag;
    int off_tag;
    real on_time;
    logic [15:0] answer;
    wait_beats();
    on_tag = ring_submit(1'b1, CONTROL, control_value | PIXEL_LINK_RESET);
    off_tag = ring_submit(1'b1, CONTROL, control_value);
    ring_wait_latched(on_tag, on_time);
    model.reset_link();
    overflow_held = 0;
    #(100.0);
    free_run_until = 1.0e18;
    #(1000.0);
    free_run_until = $realtime;
    ring_wait(on_tag, answer);
    if (answer !== (control_value | PIXEL_LINK_RESET))
      report_error($sformatf("pixel link reset write answers %04h", answer));
    ring_wait(off_tag, answer);
    if (answer !== control_value)
      report_error($sformatf("pixel link release write answers %04h", answer));
    push_beat(1'b0, 22'h0);
    push_beat(1'b0, 22'h0);
  endtask

  // The first fill after a link reset holds the first eight beats of the frame. In the second, a
  // full frame goes ahead, so its last beat is pending at the pixel pads and goes to word 19 of the
  // FIFO, and the last word that fits goes to word 26, which wraps round to the storage word just
  // before it.
  task automatic stopped_core_overflow();
    logic [15:0] answer;

    // a track at columns 3 to 7 that only the eighth word completes, continued in dropped words
    run_out();
    mark_triggers();
    link_reset_stopped();
    frame_into_held_core(line('0, 9, 3, 18), 8);
    run_out();

    // a track at column 19 ahead of the fill, and one at columns 2 to 6 in it
    link_reset_stopped();
    send_frame(set_run('0, 19, 12, 16));
    frame_into_held_core(line('0, 14, 2, 18), 7);
    send_empty(2);
    wait_beats();
    expect_model_triggers(3, "core clock held while the FIFO fills");
    run_out();
    check_counters("core clock held");

    // STATUS bit 3 stays set when written with one until a pixel link reset, and after it until
    // a write of one clears it
    write_register(STATUS, 16'h0008, answer);
    if (answer[3] !== 1'b1)
      report_error($sformatf("writing one to STATUS bit 3 before a pixel link reset answers %04h", answer));
    pixel_free_running = 1;
    soft_reset(0, 1);
    start_after_reset('0);
    run_out();
    read_register(STATUS, answer);
    if (answer[3] !== 1'b1)
      report_error($sformatf("STATUS reads %04h after a pixel link reset, expected bit 3 still set", answer));
    write_register(STATUS, 16'h0008, answer);
    if (answer[3] !== 1'b0)
      report_error($sformatf("writing one to STATUS bit 3 after a pixel link reset answers %04h", answer));
    overflow_flagged = 0;
    check_counters("pixel link reset after the FIFO overflow");
  endtask

  task automatic run_reuse();
    frame_t f;

    // a hot pixel in every frame, joined every 20 frames by a side run that took a fresh label
    for (int k = 0; k < 300; k++)
      for (int t = 0; t < 20; t++) begin
        f = '0;
        f[5][10] = 1'b1;
        if (t == 0)
          f[6][8] = 1'b1;
        if (t == 1)
          f = set_run(f, 6, 9, 10);
        send_frame(f);
        if (beat_queue.size() > 40 * COLUMNS)
          wait (beat_queue.size() < 20 * COLUMNS);
      end
    wait_beats();
    if (model.triggers_high != 0)
      report_error("bench: the hot pixel case fires in the model");
    run_out();
    check_counters("hot pixel");
    note($sformatf("hot pixel: LABELS_EXHAUSTED %0d FREE_LOW_WATER %0d after %0d fresh labels",
                   last_counter[3], last_counter[9], model.fresh_labels));
    label_census("hot pixel");
    check_counters("hot pixel end");
  endtask

  task automatic run_ring();
    logic [15:0] answer;
    logic [6:0] read_only [13];
    int tags [$];
    real frames_time [$];
    int frames_value [$];

    // the first frame after reset reads the reset value; FREE_LOW_WATER leaves out the prefetched labels
    expect_register(FREE_LOW_WATER, 16'(PREFETCHED_FREE), "first frame after reset");
    expect_register(CONTROL, CONTROL_DEFAULT, "reset value");
    expect_register(TRACK_MIN_PIXELS, 16'd5, "reset value");
    expect_register(TRACK_MIN_SPAN, 16'd5, "reset value");
    expect_register(STATUS, 16'd0, "reset value");
    expect_register(ID, CHIP_ID, "reset value");
    check_counters("reset values");

    // read and write registers
    foreach (CONTROL_VALUES[i])
      write_control(CONTROL_VALUES[i]);
    foreach (PIXEL_VALUES[i]) begin
      write_threshold(TRACK_MIN_PIXELS, PIXEL_VALUES[i]);
      expect_register(TRACK_MIN_PIXELS, 16'(PIXEL_VALUES[i]), "read back");
    end
    foreach (SPAN_VALUES[i]) begin
      write_threshold(TRACK_MIN_SPAN, SPAN_VALUES[i]);
      expect_register(TRACK_MIN_SPAN, 16'(SPAN_VALUES[i]), "read back");
    end

    // bits that a register does not define, and bits 23:16 of a request
    write_control(16'h0001, 16'hfcfc, 8'hff);
    expect_register(CONTROL, 16'h0001, "undefined bits written");
    write_control(16'h0003, 16'hfcfc, 8'h5a);
    write_threshold(TRACK_MIN_PIXELS, 682, 16'hfc00, 8'ha5);
    expect_register(TRACK_MIN_PIXELS, 16'd682, "undefined bits written");
    write_threshold(TRACK_MIN_PIXELS, 5, 16'hfc00, 8'h01);
    write_threshold(TRACK_MIN_SPAN, 42, 16'hffc0, 8'h80);
    expect_register(TRACK_MIN_SPAN, 16'd42, "undefined bits written");
    write_threshold(TRACK_MIN_SPAN, 5, 16'hffc0, 8'h3c);
    tags.push_back(ring_submit(1'b0, ID, 16'hffff, 1, 8'hff));
    tags.push_back(ring_submit(1'b0, TRACK_MIN_PIXELS, 16'hffff, 1, 8'h7e));
    ring_wait(tags[0], answer);
    ring_wait(tags[1], answer);
    if (answer !== 16'd5)
      report_error($sformatf("read of TRACK_MIN_PIXELS with bits 23:16 set answers %04h", answer));
    tags.delete();

    // some traffic, so that counters hold values
    send_frame(set_run('0, 4, 2, 8));
    send_frame(set_run('0, 4, 2, 8));
    send_empty(3);
    settle();
    check_counters("before writes to read-only registers");

    // read-only registers and unknown addresses ignore writes
    read_only = '{FRAMES, RUNS, RUNS_DROPPED, LABELS_EXHAUSTED, EQUIVALENCES_DROPPED, TRIGGERS, RECORDS_SENT,
                  RECORDS_DROPPED, COLUMNS_DROPPED, FREE_LOW_WATER, ENTRIES, ID, 7'h1b};
    foreach (read_only[i]) begin
      logic [15:0] before_value;
      read_register(read_only[i], before_value);
      write_register(read_only[i], 16'hffff, answer);
      if (answer !== before_value)
        report_error($sformatf("write to read-only register %02h answers %04h, it read %04h", read_only[i], answer, before_value));
    end
    for (int a = 0; a < 128; a++) begin
      if (a <= 3 || a >= 16 && a <= 26 || a == 127)
        continue;
      tags.push_back(ring_submit(1'b1, 7'(a), 16'hffff));
    end
    foreach (tags[i]) begin
      ring_wait(tags[i], answer);
      if (answer !== 16'h0)
        report_error($sformatf("write to unknown address %02h answers %04h", ring_request_of[tags[i]][30:24], answer));
    end
    tags.delete();
    for (int a = 4; a < 16; a++)
      tags.push_back(ring_submit(1'b0, 7'(a), 16'h0));
    foreach (tags[i]) begin
      ring_wait(tags[i], answer);
      if (answer !== 16'h0)
        report_error($sformatf("unknown address %02h reads %04h", ring_request_of[tags[i]][30:24], answer));
    end
    tags.delete();
    check_counters("after writes to read-only registers");

    // STATUS flags are cleared by writing ones
    send_frame('0);
    push_beat(1'b0, 22'h0);
    push_beat(1'b0, 22'h0);
    begin
      frame_t f;
      f = '0;
      f[11][4] = 1'b1;
      f[11][12] = 1'b1;
      send_frame(f);
      f = '0;
      f[9][2] = 1'b1;
      f[9][6] = 1'b1;
      f[9][10] = 1'b1;
      f[9][14] = 1'b1;
      send_frame(set_run(f, 10, 2, 20));
    end
    send_empty(2);
    settle();
    expect_register(STATUS, 16'h0030, "column and equivalence dropped");
    write_register(STATUS, 16'h0000, answer);
    if (answer !== 16'h0030)
      report_error($sformatf("writing zero to STATUS answers %04h", answer));
    tags.push_back(ring_submit(1'b1, STATUS, 16'hffc0, 1, 8'hff));
    ring_wait(tags[0], answer);
    tags.delete();
    if (answer !== 16'h0030)
      report_error($sformatf("writing ones to the undefined bits of STATUS answers %04h", answer));
    write_register(STATUS, 16'h0010, answer);
    if (answer !== 16'h0020)
      report_error($sformatf("clearing STATUS bit 4 answers %04h", answer));
    write_register(STATUS, 16'h0020, answer);
    if (answer !== 16'h0000)
      report_error($sformatf("clearing STATUS bit 5 answers %04h", answer));
    run_out();
    read_counters_into_bases();

    // counters read while frames arrive lie between their values at the two latches
    for (int i = 0; i < 40; i++)
      send_frame('0);
    for (int i = 0; i < 12; i++)
      tags.push_back(ring_submit(1'b0, FRAMES, 16'h0));
    fork
      begin
        int seen = model.frames;
        while (beat_queue.size() > 0 || seen != model.frames) begin
          @(beat_event);
          if (model.frames != seen) begin
            seen = model.frames;
            frames_time.push_back($realtime);
            frames_value.push_back(seen);
          end
        end
      end
    join_none
    foreach (tags[i]) begin
      real latched;
      real next_latch;
      int low;
      int high;
      ring_wait(tags[i], answer);
      latched = ring_latch_time[tags[i]];
      next_latch = i + 1 < tags.size() ? ring_latch_time[tags[i + 1]] : last_latch_time;
      low = frames_at(frames_time, frames_value, latched - 10.0 * core_period);
      high = frames_at(frames_time, frames_value, next_latch);
      if (int'(answer) < low || int'(answer) > high)
        report_error($sformatf("FRAMES read %0d between latches, expected %0d..%0d", answer, low, high));
    end
    wait_beats();
    run_out();

    // A latch on the edge after another, closer than the interface description allows. It takes
    // the answer to the ID read ahead of it as a read of ID. The answers around it are left free,
    // and the requests after it must be answered as usual.
    begin
      int first_tag;
      int second_tag;
      void'(ring_submit(1'b0, ID, 16'h0));
      first_tag = ring_submit(1'b0, ID, 16'h0);
      second_tag = ring_submit(1'b0, ID, 16'h0, 0);
      ring_answer_free[first_tag] = 1;
      ring_answer_free[second_tag] = 1;
      ring_wait(second_tag, answer);
      expect_register(ID, CHIP_ID, "after two latches on consecutive edges");
      expect_register(TRACK_MIN_SPAN, 16'(SPAN_VALUES[4]), "after two latches on consecutive edges");
    end
    check_counters("before test mode");
    test_mode_phase();
    check_counters("ring end");
  endtask

  // frames at the core rate, each with three beats past column 19 and a pixel that never fires
  task automatic core_rate_frames(int count, real not_before = 0.0);
    frame_t f;
    f = '0;
    f[10][10] = 1'b1;
    for (int t = 0; t < count; t++) begin
      send_frame(f, t == 0 ? not_before : 0.0);
      for (int i = 0; i < 3; i++)
        push_beat(1'b0, 22'h0);
    end
  endtask

  // Between frames in test mode the core takes a beat past column 19 at every core edge, so
  // COLUMNS_DROPPED only has to lie between its values at the request and at the answer.
  task automatic test_mode_counters(string where);
    logic [15:0] frames_value;
    logic [15:0] runs_value;
    logic [15:0] dropped_value;
    logic [15:0] status_value;
    logic [15:0] control_read;
    int dropped_low;
    dropped_low = model.columns_dropped;
    read_register(FRAMES, frames_value);
    read_register(RUNS, runs_value);
    read_register(COLUMNS_DROPPED, dropped_value);
    read_register(STATUS, status_value);
    read_register(CONTROL, control_read);
    expect_range(where, "FRAMES", int'(frames_value), model.frames, model.frames);
    expect_range(where, "RUNS", int'(runs_value), model.runs, model.runs);
    expect_range(where, "COLUMNS_DROPPED", int'(dropped_value), dropped_low, model.columns_dropped);
    expect_range(where, "STATUS", int'(status_value), 16'h0010, 16'h0010);
    expect_range(where, "CONTROL", int'(control_read), int'(control_value), int'(control_value));
  endtask

  // In test mode with scan_en low every domain runs on core_clk, so pixel beats and ring edges
  // move to 0.5 ns before the core edges, and the dut takes a beat at every core edge. The
  // record port carries scan outputs there and is not judged. CONTROL bits 8 and 9 must leave
  // the core and the pixel link running.
  task automatic test_mode_phase();
    int on_tag;
    logic [15:0] answer;
    real working_period;

    // enter under rst_n, released away from a core edge; core_clk takes the test period
    working_period = core_period;
    if (test_period > 0.0) begin
      @(posedge core_clk);
      port_free_until = 1.0e18;
      core_period = test_period;
    end
    @(posedge core_clk);
    pixel_period = core_period;
    pixel_phase = $realtime - 0.5;
    @(negedge core_clk);
    #(0.1);
    fork
      pulse_rst_n(41.0 * core_period);
      begin
        #(1.0);
        test_mode = 1'b1;
        port_free_until = 1.0e18;
        ring_period = core_period;
        ring_next_edge = pixel_phase + $ceil(($realtime + 150.0 - pixel_phase) / core_period) * core_period;
      end
    join
    port_free_until = 1.0e18;

    // frames, then the soft-reset bits held over several ring frames while frames go on
    pixel_free_running = 1;
    core_rate_frames(6, reset_allowance);
    wait (beat_queue.size() == 0);
    #(50.0 * core_period);
    test_mode_counters("test mode");
    on_tag = ring_submit(1'b1, CONTROL, control_value | CORE_SOFT_RESET | PIXEL_LINK_RESET);
    for (int i = 0; i < 6; i++)
      void'(ring_submit(1'b0, ID, 16'h0));
    core_rate_frames(12);
    ring_wait(on_tag, answer);
    if (answer !== (control_value | CORE_SOFT_RESET | PIXEL_LINK_RESET))
      report_error($sformatf("test mode: CONTROL write of %04h answers %04h", control_value | CORE_SOFT_RESET |
                             PIXEL_LINK_RESET, answer));
    expect_register(CONTROL, control_value | CORE_SOFT_RESET | PIXEL_LINK_RESET, "test mode, bits 8 and 9 held");
    write_register(CONTROL, control_value, answer);
    if (answer !== control_value)
      report_error($sformatf("test mode: CONTROL write of %04h answers %04h", control_value, answer));
    core_rate_frames(4);
    wait (beat_queue.size() == 0);
    #(50.0 * core_period);
    test_mode_counters("test mode, after CONTROL bits 8 and 9");

    // back to the working mode under rst_n
    pixel_free_running = 0;
    free_run_until = $realtime;
    #(10.0 * core_period);
    pixel_period = 10.0;
    pixel_phase = 2.5;
    @(negedge core_clk);
    #(0.1);
    fork
      pulse_rst_n(41.0 * core_period);
      begin
        #(1.0);
        test_mode = 1'b0;
        core_period = working_period;
        ring_period = 100.0;
        ring_next_edge = ring_phase + $ceil(($realtime + 60.0 - ring_phase) / 100.0) * 100.0;
      end
    join
    #(4.0 * ring_period);
    send_frame(set_run('0, 6, 3, 8));
    run_out();
  endtask

  function automatic int frames_at(real times [$], int values [$], real when);
    int value = values.size() > 0 ? values[0] - 1 : model.frames;
    foreach (times[i])
      if (times[i] <= when)
        value = values[i];
    return value;
  endfunction

  task automatic read_counters_into_bases();
    logic [15:0] v [16];
    read_counters(v);
    foreach (v[i])
      last_counter[i] = int'(v[i]);
    status_base[0] = last_counter[2];
    status_base[1] = last_counter[3];
    status_base[2] = last_counter[7];
    status_base[4] = last_counter[8];
    status_base[5] = last_counter[4];
  endtask

  // traffic with tracks in flight
  task automatic busy_frames(int count, real not_before = 0.0);
    for (int t = 0; t < count; t++) begin
      frame_t f;
      f = tile_frame(t, 14);
      if (t % 4 == 1)
        f = set_run(f, 17, 12, 17);
      send_frame(f, t == 0 ? not_before : 0.0);
    end
  endtask

  task automatic after_reset_frame(string where);
    mark_triggers();
    start_after_reset(set_run('0, 1, 12, 18));
    send_empty(1);
    wait_beats();
    expect_model_triggers(1, where);
  endtask

  task automatic run_resets();
    logic [15:0] value;
    real latched;
    int tag;

    // rst_n alone, mid-traffic, at its minimum length; a beat and a ring latch in the first cycle
    pixel_free_running = 1;
    busy_frames(30);
    wait (model.frames >= 20);
    #(73.0);
    pulse_rst_n(3.0 * ring_period);
    tag = ring_submit(1'b0, CONTROL, 16'h0, 0);
    after_reset_frame("first beat after rst_n");
    ring_wait_latched(tag, latched);
    if (latched > reset_allowance + 3.0 * ring_period)
      report_error($sformatf("bench: ring latch %0.1f ns after release", latched - reset_allowance));
    ring_wait(tag, value);
    if (value !== CONTROL_DEFAULT)
      report_error($sformatf("read in the first ring cycle after rst_n gives %04h", value));
    run_out();
    check_counters("rst_n alone");

    // core soft reset alone, mid-traffic, at its minimum length, keeping the ring registers
    write_threshold(TRACK_MIN_PIXELS, 6);
    pixel_free_running = 1;
    busy_frames(60);
    wait (model.frames >= 8);
    soft_reset(1, 0);
    after_reset_frame("first beat after the core soft reset");
    run_out();
    check_counters("core soft reset alone");
    write_threshold(TRACK_MIN_PIXELS, 5);

    // pixel link reset alone: the cut frame is not linked, the clusters baseline it live on
    link_reset_case();
    run_out();
    check_counters("pixel link reset alone");
    link_reset_near_marker();

    // both soft resets together, and rst_n while the core soft reset is held
    pixel_free_running = 1;
    busy_frames(60);
    wait (model.frames >= 6);
    soft_reset(1, 1);
    after_reset_frame("first beat after both soft resets");
    run_out();
    pixel_free_running = 1;
    busy_frames(30);
    wait (model.frames >= 5);
    tag = ring_submit(1'b1, CONTROL, control_value | CORE_SOFT_RESET);
    ring_wait_latched(tag, latched);
    model.in_reset = 1;
    #(100.0);
    enter_core_reset();
    port_held = 1;
    #(1000.0);
    port_held = 0;
    pulse_rst_n(3.0 * ring_period);
    after_reset_frame("first beat after rst_n over the core soft reset");
    expect_register(CONTROL, CONTROL_DEFAULT, "rst_n over the core soft reset");
    run_out();
    check_counters("resets together");

    // rst_n in each cycle of a record on the record port
    for (int k = 0; k < 16; k++) begin
      send_frame(set_run('0, 9, 4, 9));
      send_empty(EXPIRY_FRAMES + 6);
      wait (record_byte_count > 0);
      repeat (k) @(posedge rec_clk);
      #(1.0);
      pixel_free_running = 1;
      pulse_rst_n(3.0 * ring_period);
      after_reset_frame("record cut by rst_n");
    end
    run_out();
    check_counters("records cut by rst_n");

    // the core soft reset at several points of a record
    for (int k = 0; k < 16; k += 5) begin
      ring_gate = 0;
      pixel_free_running = 1;
      fork
        soft_reset(1, 0);
        begin
          wait (ring_parked);
          send_frame(set_run('0, 9, 4, 9));
          send_empty(EXPIRY_FRAMES + 6);
          wait (record_byte_count > 0);
          repeat (k) @(posedge rec_clk);
          #(1.0);
          ring_gate = 1;
        end
      join
      after_reset_frame("record cut by the core soft reset");
    end
    run_out();
    check_counters("records cut by the core soft reset");

    // rst_n in each core cycle of a ring request in flight
    for (int k = 0; k < 14; k++) begin
      tag = ring_submit(1'b0, ID, 16'h0);
      ring_wait_latched(tag, latched);
      #(k * core_period + 0.5);
      pixel_free_running = 1;
      pulse_rst_n(3.0 * ring_period);
      after_reset_frame("ring request cut by rst_n");
      expect_register(TRACK_MIN_SPAN, 16'd5, "after a ring request cut by rst_n");
    end

    // rst_n in each core cycle of a beat crossing into the core
    for (int k = 0; k < 7; k++) begin
      int target = model.frames + 1;
      send_frame(set_run('0, 15, 0, 4));
      wait (model.frames >= target);
      #(k * core_period + 0.5);
      pixel_free_running = 1;
      pulse_rst_n(3.0 * ring_period);
      after_reset_frame("beat cut by rst_n");
      settle();
      expect_register(FRAMES, 16'd2, "frames after a beat cut by rst_n");
    end
    run_out();
    check_counters("resets in transfers");
    label_census("resets");
    check_counters("resets end");
  endtask

  // The asserting latch is held until the cut frame has shown its hits, so that no marker or hit
  // lies near it; frames keep arriving in the reset and are dropped.
  task automatic link_reset_case();
    frame_t f;
    int on_tag;
    int off_tag;
    real on_time;
    real off_time;
    logic [15:0] answer;
    int cut_frame;

    f = '0;
    f = set_run(f, 7, 3, 7);
    send_frame(f);
    send_empty(3);
    wait_beats();
    pixel_free_running = 1;
    ring_gate = 0;
    on_tag = ring_submit(1'b1, CONTROL, control_value | PIXEL_LINK_RESET);
    off_tag = ring_submit(1'b1, CONTROL, control_value);
    wait (ring_parked);
    mark_triggers();
    send_frame(set_run('0, 2, 10, 14));
    cut_frame = model.frames + 1;
    busy_frames(40);
    wait (model.frames == cut_frame && model.column == 9);
    ring_gate = 1;
    ring_wait_latched(on_tag, on_time);
    model.in_reset = 1;
    model.reset_link();
    overflow_held = 0;
    ring_wait_latched(off_tag, off_time);
    reset_allowance = off_time + 3.0 * core_period + 2.0 * pixel_period;
    beat_queue.delete();
    beat_not_before.delete();
    fork
      begin
        #(reset_allowance - $realtime);
        model.in_reset = 0;
      end
    join_none
    send_frame(set_run('0, 2, 10, 14), reset_allowance);
    send_empty(1);
    wait_beats();
    pixel_free_running = 0;
    expect_model_triggers(2, "pixel link reset");
    ring_wait(on_tag, answer);
    ring_wait(off_tag, answer);
  endtask
