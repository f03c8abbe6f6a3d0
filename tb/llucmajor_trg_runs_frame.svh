// Frame-store cases of the framing and resets runs

  // Column 19 reads word 4 of its own slot for the next frame. One beat past column 19 pushes
  // column 19 into the FIFO before pix_clk stops, so that word lands with no column behind it and
  // must wait at the frame-store output until the next marker is accepted.
  task automatic stopped_after_last_column();
    mark_triggers();
    wait_beats();
    send_frame(set_run('0, 4, 2, 6));
    push_beat(1'b0, 22'h0);
    send_frame(set_run('0, 4, 7, 7), $realtime + 600.0);
    send_empty(1);
    wait_beats();
    expect_model_triggers(1, "pix_clk stopped after column 19");
  endtask

  // beats around a pixel link reset
  // Two whole frames with one lone pixel in every beat and two in the second marker, so that RUNS
  // tells how many of them the core took. Nothing touches or fires.
  localparam int WINDOW_BEATS = 2 * COLUMNS;
  localparam int WINDOW_MARKER = COLUMNS;
  localparam int SPACER_FRAMES = 18;
  localparam int LATCH_POINTS = 8;
  localparam real LATCH_FIRST = -22.75;
  localparam real LATCH_STEP = 3.7;
  localparam real MARKER_LEAD = 5.0;

  function automatic logic [21:0] window_bits(int index);
    logic [21:0] bits = '0;
    if (index < WINDOW_MARKER)
      bits[index % 2 == 0 ? 1 : 11] = 1'b1;
    else
      bits[index % 2 == 0 ? 6 : 16] = 1'b1;
    if (index == WINDOW_MARKER)
      bits[20] = 1'b1;
    return bits;
  endfunction

  function automatic int window_runs(int taken);
    return taken > WINDOW_MARKER ? taken + 1 : taken;
  endfunction

  function automatic int window_frames(int taken);
    return (taken > 0 ? 1 : 0) + (taken > WINDOW_MARKER ? 1 : 0);
  endfunction

  // time from t to the next rising edge of core_clk
  function automatic real core_lead(real reference, real t);
    return reference + $ceil((t - reference) / core_period + 1.0e-6) * core_period - t;
  endfunction

  function automatic real lead_error(real reference, real t);
    real difference = core_lead(reference, t) - MARKER_LEAD;
    return difference < 0.0 ? -difference : difference;
  endfunction

  // The pixel link reset empties the FIFO, and the core then drops every beat up to a marker that
  // the pixel domain sends after the release. The beats that the core takes are therefore always
  // the first ones of those sent, and the second marker is never taken once a beat ahead of it has
  // been dropped.
  //
  // The marker's pix_clk edge is placed about 5 ns before a core_clk edge, so that the word ahead
  // of it and the marker leave the FIFO in consecutive core cycles. The asserting latch is placed at
  // eight points half a core cycle apart around the marker, so that in some of them the reset
  // reaches the core between those two words, whatever the latency of the ring handshake.
  task automatic link_reset_near_marker();
    frame_t first;
    frame_t second;
    int on_tag;
    int runs_tag;
    int frames_tag;
    int off_tag;
    int target;
    int base_frames;
    int base_runs;
    int taken;
    int earliest;
    int latest;
    real reference;
    real first_edge;
    real start;
    real ahead;
    real marker_edge;
    real on_time;
    real off_time;
    logic [15:0] runs_value;

    first = '0;
    second = '0;
    for (int i = 0; i < WINDOW_MARKER; i++) begin
      first[i] = window_bits(i);
      second[i] = window_bits(i + WINDOW_MARKER);
    end
    ahead = (SPACER_FRAMES + 1) * COLUMNS * pixel_period;

    wait_beats();
    @(posedge core_clk);
    reference = $realtime;
    for (int point = 0; point < LATCH_POINTS; point++) begin

      // requests of one case, the first one held for its latch time
      ring_gate = 0;
      on_tag = ring_submit(1'b1, CONTROL, control_value | PIXEL_LINK_RESET);
      runs_tag = ring_submit(1'b0, RUNS, 16'h0);
      frames_tag = ring_submit(1'b0, FRAMES, 16'h0);
      off_tag = ring_submit(1'b1, CONTROL, control_value);

      // Empty frames keep the link busy while the request shifts in, and keep the frames cut by
      // the resets more than twelve frames apart.
      first_edge = next_pixel_grid(point == 0 ? $realtime + pixel_period : reset_allowance);
      start = first_edge;
      for (int k = 1; k < 3; k++)
        if (lead_error(reference, first_edge + k * pixel_period + ahead) < lead_error(reference, start + ahead))
          start = first_edge + k * pixel_period;
      target = model.frames + SPACER_FRAMES;
      send_frame('0, start);
      send_empty(SPACER_FRAMES - 1);
      send_frame(first);
      send_frame(second);
      pixel_free_running = 1;

      // the window, hidden from the model until RUNS shows what was taken
      wait (model.frames == target && model.column == COLUMNS - 1);
      model.in_reset = 1;
      base_frames = model.frames;
      base_runs = model.runs;
      marker_edge = $realtime + (WINDOW_MARKER + 1) * pixel_period;
      if (marker_edge - start - ahead > 0.01 || start + ahead - marker_edge > 0.01)
        report_error("bench: the window does not follow the empty frames");
      #(marker_edge + LATCH_FIRST + LATCH_STEP * point - $realtime);
      if (!ring_parked)
        report_error("bench: the pixel link reset is not ready for its latch time");
      wait (ring_parked);
      ring_gate = 1;
      ring_wait_latched(on_tag, on_time);

      // beats sampled 100 ns before the latch are taken, those 100 ns after it are not
      earliest = 0;
      latest = 0;
      for (int i = 0; i < WINDOW_BEATS; i++) begin
        real sampled = marker_edge + (i - WINDOW_MARKER) * pixel_period;
        if (sampled < on_time - 100.0)
          earliest = i + 1;
        if (sampled < on_time + 100.0)
          latest = i + 1;
      end

      ring_wait(runs_tag, runs_value);
      taken = -1;
      for (int i = 0; i <= WINDOW_BEATS; i++)
        if (window_runs(i) == int'(runs_value) - base_runs)
          taken = i;
      if (taken < 0) begin
        report_error($sformatf("pixel link reset %0.2f ns from a marker: RUNS rose by %0d, which no prefix of the window gives",
                               on_time - marker_edge, int'(runs_value) - base_runs));
        taken = WINDOW_MARKER + 1;
      end else if (taken < earliest || taken > latest) begin
        report_error($sformatf("pixel link reset %0.2f ns from a marker: the core took %0d beats, expected %0d..%0d",
                               on_time - marker_edge, taken, earliest, latest));
      end
      note($sformatf("pixel link reset %0.2f ns from a marker: the core took %0d of %0d beats", on_time - marker_edge,
                     taken, WINDOW_BEATS));

      // the model takes the beats that the core took
      model.in_reset = 0;
      for (int i = 0; i < taken; i++)
        model.beat(i == 0 || i == WINDOW_MARKER, window_bits(i), $realtime);
      model.reset_link(1);
      overflow_held = 0;

      ring_wait_latched(off_tag, off_time);
      reset_allowance = off_time + 3.0 * core_period + 2.0 * pixel_period;
      // The copies are declared ahead of the forked block, so that they take their values before
      // the loop goes on to the next case.
      fork
        automatic int on_request = on_tag;
        automatic int frames_request = frames_tag;
        automatic int off_request = off_tag;
        automatic int expected = base_frames + window_frames(taken);
        automatic real offset = on_time - marker_edge;
        automatic logic [15:0] on_value = control_value | PIXEL_LINK_RESET;
        automatic logic [15:0] off_value = control_value;
        begin
          logic [15:0] value;
          ring_wait(on_request, value);
          if (value !== on_value)
            report_error($sformatf("pixel link reset write answers %04h", value));
          ring_wait(frames_request, value);
          if (int'(value) != expected)
            report_error($sformatf("pixel link reset %0.2f ns from a marker: FRAMES is %0d, expected %0d", offset,
                                   int'(value), expected));
          ring_wait(off_request, value);
          if (value !== off_value)
            report_error($sformatf("pixel link release write answers %04h", value));
        end
      join_none
    end

    // The first frame after the release has a pixel on the first window frame's pixel in column 0.
    // That frame keeps its valid slot when the core took it whole, and with two pixels and a span
    // of one the pair then fires; with the frame cut, neither pixel fires.
    write_threshold(TRACK_MIN_PIXELS, 2);
    write_threshold(TRACK_MIN_SPAN, 1);
    mark_triggers();
    start_after_reset(set_run('0, 0, 1, 1));
    send_frame(set_run('0, 1, 12, 18));
    send_empty(1);
    wait_beats();
    expect_model_triggers(taken == WINDOW_MARKER ? 2 : 1, "after a pixel link reset near a marker");
    run_out();
    write_threshold(TRACK_MIN_PIXELS, 5);
    write_threshold(TRACK_MIN_SPAN, 5);
  endtask
