// Runs of the top-level bench, chosen by +test=NAME. They live in a class, because Verilator
// inlines module tasks at every call and the bench would grow to hundreds of megabytes of C++.
class bench_runs;

  // register state that the bench expects
  logic [15:0] control_value = CONTROL_DEFAULT;
  int status_base [6] = '{0, 0, 0, 0, 0, 0};
  int pulses_at_reset = 0;
  int pulses_lost = 0;
  int received_at_reset = 0;
  int last_counter [int];
  real reset_allowance = 0.0;
  bit overflow_flagged = 0;
  bit overflow_held = 0;

  // frames
  function automatic frame_t set_run(frame_t f, int c, int lo, int hi);
    for (int r = lo; r <= hi; r++)
      f[c][r] = 1'b1;
    return f;
  endfunction

  task automatic send_frame(frame_t f, real not_before = 0.0, int length = COLUMNS);
    for (int c = 0; c < length; c++) begin
      beat_queue.push_back({c == 0, c < COLUMNS ? f[c] : 22'h0});
      beat_not_before.push_back(c == 0 ? not_before : 0.0);
    end
  endtask

  task automatic send_empty(int count);
    for (int i = 0; i < count; i++)
      send_frame('0);
  endtask

  task automatic wait_beats();
    wait (beat_queue.size() == 0);
    #(2.0 * pixel_period);
  endtask

  task automatic settle();
    wait_beats();
    #(80.0 * core_period);
  endtask

  // empty frames until every expected record is out
  task automatic run_out(int count = EXPIRY_FRAMES + 8);
    send_empty(count);
    wait_beats();
    while (model.outstanding_records() > 0)
      #(50.0 * core_period);
    #(80.0 * core_period);
  endtask

  // register writes that the model follows
  // Undefined and spare bits go out with the request and must change nothing. With hold set, the
  // latch edge waits until another thread sets latch_release_at and that time has come.
  real latch_release_at = 0.0;
  int backlog_at_pause = 0;

  task automatic write_control(logic [15:0] value, logic [15:0] undefined = 16'h0000, logic [7:0] spare = 8'h00,
                               bit hold = 0);
    logic [15:0] answer;
    int tag;
    real when;
    if (hold) begin
      latch_release_at = 0.0;
      ring_gate = 0;
    end
    tag = ring_submit(1'b1, CONTROL, value | undefined, 1, spare);
    if (hold) begin
      wait (ring_parked);
      wait (latch_release_at > 0.0);
      if (latch_release_at > $realtime)
        #(latch_release_at - $realtime);
      ring_gate = 1;
    end
    ring_wait_latched(tag, when);
    control_value = value;
    model.trigger_enable = value[0];
    model.output_enable = value[1];
    if (!value[1] && !output_paused) begin
      paused_backlog = queued_records(when);
      backlog_at_pause = paused_backlog;
    end
    output_paused = !value[1];
    ring_wait(tag, answer);
    if (answer !== value)
      report_error($sformatf("CONTROL write of %04h (bits 23:16 %02h) answers %04h, expected %04h", value | undefined, spare,
                             answer, value));
  endtask

  // Records that the sweep has certainly queued by the time given, less the one on the port. A
  // record due less than a sweep pass before may or may not be queued, which no case allows.
  function automatic int queued_records(real when);
    int count = 0;
    foreach (model.expected_done[i])
      if (!model.expected_done[i]) begin
        if (when - model.expected_start[i] < (SWEEP_CYCLES + 10) * core_period)
          report_error("bench: a record is due less than a sweep pass before record output is disabled");
        count++;
      end
    return record_byte_count > 0 ? count - 1 : count;
  endfunction

  task automatic write_threshold(logic [6:0] address, int value, logic [15:0] undefined = 16'h0000,
                                 logic [7:0] spare = 8'h00, bit hold = 0);
    logic [15:0] answer;
    int tag;
    real when;
    if (hold) begin
      latch_release_at = 0.0;
      ring_gate = 0;
    end
    tag = ring_submit(1'b1, address, 16'(value) | undefined, 1, spare);
    if (hold) begin
      wait (ring_parked);
      wait (latch_release_at > 0.0);
      if (latch_release_at > $realtime)
        #(latch_release_at - $realtime);
      ring_gate = 1;
    end
    ring_wait_latched(tag, when);
    if (address == TRACK_MIN_PIXELS)
      model.min_pixels = value;
    else
      model.min_span = value;
    ring_wait(tag, answer);
    if (answer !== 16'(value))
      report_error($sformatf("threshold %02h write of %04h (bits 23:16 %02h) answers %04h, expected %04h", address,
                             16'(value) | undefined, spare, answer, 16'(value)));
  endtask

  // resets
  function automatic void enter_core_reset();
    abort_record();
    model.reset_core();
    pulses_at_reset = trigger_pulses;
    pulses_lost = 0;
    paused_backlog = 0;
    received_at_reset = records_received;
    overflow_flagged = 0;
    overflow_held = 0;
    foreach (status_base[i])
      status_base[i] = 0;
    root_seen.delete();
    root_first.delete();
    root_last.delete();
  endfunction

  // pix_clk runs through every reset: the pixel domain leaves reset only on its own edges
  task automatic pulse_rst_n(real length);
    real released;
    free_run_until = 1.0e18;
    rst_n = 1'b0;
    model.in_reset = 1;
    port_free_until = $realtime + reset_settle_ns;
    enter_core_reset();
    control_value = CONTROL_DEFAULT;
    model.trigger_enable = 1;
    model.output_enable = 1;
    output_paused = 0;
    model.min_pixels = 5;
    model.min_span = 5;
    #(length);

    // a release on a pix_clk edge would be a race in a simulation without delays
    if ($realtime - next_pixel_grid($realtime - pixel_period) < 0.5 || next_pixel_grid($realtime) - $realtime < 0.5)
      #(1.0);
    rst_n = 1'b1;
    released = $realtime;
    free_run_until = released + 3.0 * pixel_period;
    port_free_until = released + 10.0 * core_period;
    reset_allowance = released + 3.0 * pixel_period - 0.01;
    fork
      begin
        #(3.0 * pixel_period - 0.01);
        model.in_reset = 0;
      end
    join_none
  endtask

  // A soft reset reaches the core through the ring handshake, so beats and outputs near the
  // asserting latch are left unjudged for 100 ns, and the release is taken as 3 core cycles after
  // the releasing latch. The task returns at that latch.
  task automatic soft_reset(bit core, bit link);
    int on_tag;
    int off_tag;
    real on_time;
    real off_time;
    logic [15:0] on_value;
    logic [15:0] off_value;
    on_value = control_value | (core ? CORE_SOFT_RESET : 16'h0) | (link ? PIXEL_LINK_RESET : 16'h0);
    off_value = control_value;
    on_tag = ring_submit(1'b1, CONTROL, on_value);
    off_tag = ring_submit(1'b1, CONTROL, off_value);
    ring_wait_latched(on_tag, on_time);
    free_run_until = 1.0e18;
    model.in_reset = 1;
    if (link) begin
      model.reset_link();
      overflow_held = 0;
    end
    if (core) begin
      port_free_until = on_time + 100.0;
      #(100.0 - ($realtime - on_time));
      enter_core_reset();
      port_held = 1;
    end
    ring_wait_latched(off_tag, off_time);
    port_held = 0;
    if (core)
      port_free_until = off_time + 100.0;
    reset_allowance = off_time + 3.0 * core_period + 2.0 * pixel_period;
    free_run_until = reset_allowance + pixel_period;
    fork
      begin
        #(reset_allowance - $realtime);
        model.in_reset = 0;
      end
      begin
        automatic int first = on_tag;
        automatic int second = off_tag;
        automatic logic [15:0] expected_on = on_value;
        automatic logic [15:0] expected_off = off_value;
        logic [15:0] on_answer;
        logic [15:0] off_answer;
        ring_wait(first, on_answer);
        ring_wait(second, off_answer);
        if (on_answer !== expected_on || off_answer !== expected_off)
          report_error($sformatf("soft reset writes answered %04h and %04h", on_answer, off_answer));
      end
    join_none
  endtask

  // first frame after a reset, its marker in the first pix_clk cycle that may carry one
  task automatic start_after_reset(frame_t first);
    int target = model.frames + 1;
    beat_queue.delete();
    beat_not_before.delete();
    pixel_free_running = 1;
    send_frame(first, reset_allowance);
    wait (model.frames >= target);
    pixel_free_running = 0;
  endtask

  // counters and flags against the model
  task automatic read_counters(output logic [15:0] values [16]);
    logic [6:0] addresses [16];
    int tags [16];
    addresses = '{FRAMES, RUNS, RUNS_DROPPED, LABELS_EXHAUSTED, EQUIVALENCES_DROPPED, TRIGGERS, RECORDS_SENT,
                  RECORDS_DROPPED, COLUMNS_DROPPED, FREE_LOW_WATER, ENTRIES, STATUS, CONTROL, TRACK_MIN_PIXELS,
                  TRACK_MIN_SPAN, ID};
    foreach (addresses[i])
      tags[i] = ring_submit(1'b0, addresses[i], 16'h0);
    foreach (addresses[i])
      ring_wait(tags[i], values[i]);
  endtask

  function automatic void expect_range(string where, string name, int value, int low, int high);
    if (value < low || value > high)
      report_error($sformatf("%s: %s is %0d, expected %0d..%0d", where, name, value, low, high));
  endfunction

  task automatic check_counters(string where);
    logic [15:0] v [16];
    int received_before = records_received - received_at_reset;
    int received_after;
    int runs_value;
    int dropped;
    int exhausted;
    int sent;
    int records_dropped;
    read_counters(v);
    received_after = records_received - received_at_reset;
    runs_value = int'(v[1]);
    dropped = int'(v[2]);
    exhausted = int'(v[3]);
    sent = int'(v[6]);
    records_dropped = int'(v[7]);
    foreach (v[i])
      last_counter[i] = int'(v[i]);

    expect_range(where, "FRAMES", int'(v[0]), model.frames, model.frames);
    if (!model.drops_possible) begin
      expect_range(where, "RUNS_DROPPED", dropped, 0, 0);
      expect_range(where, "LABELS_EXHAUSTED", exhausted, model.labels_exhausted, model.labels_exhausted);
    end
    expect_range(where, "RUNS", runs_value, model.saturate(model.runs_offered - dropped - exhausted),
                 model.saturate(model.runs_offered - dropped - exhausted));
    expect_range(where, "EQUIVALENCES_DROPPED", int'(v[4]), model.drops_possible ? 0 : model.equivalences_dropped_low,
                 model.equivalences_dropped_high);
    expect_range(where, "TRIGGERS against pulses on rec_trigger", int'(v[5]), trigger_pulses - pulses_at_reset + pulses_lost,
                 trigger_pulses - pulses_at_reset + pulses_lost);
    expect_range(where, "TRIGGERS", int'(v[5]), model.triggers_low, model.triggers_high);
    expect_range(where, "RECORDS_SENT", sent, received_before, received_after);
    if (!model.records_droppable)
      expect_range(where, "RECORDS_DROPPED", records_dropped, 0, 0);
    expect_range(where, "RECORDS_DROPPED", records_dropped, model.saturate(model.records_low - sent),
                 model.loose_clusters_expired > 0 ? COUNTER_MAX : model.saturate(model.records_high - sent));
    expect_range(where, "COLUMNS_DROPPED", int'(v[8]), model.columns_dropped, model.columns_dropped);
    expect_range(where, "FREE_LOW_WATER", int'(v[9]), 0, model.drops_possible ? PREFETCHED_FREE
                 : PREFETCHED_FREE - (model.max_live < PREFETCHED_FREE ? model.max_live : PREFETCHED_FREE));
    expect_range(where, "ENTRIES", int'(v[10]), model.drops_possible ? 0 : model.saturate(model.entries_low - model.entries_removed),
                 model.saturate(model.entries_high - model.entries_removed));
    check_status(where, v[11], dropped, exhausted, records_dropped, int'(v[8]), int'(v[4]));
    expect_range(where, "CONTROL", int'(v[12]), int'(control_value), int'(control_value));
    expect_range(where, "TRACK_MIN_PIXELS", int'(v[13]), model.min_pixels, model.min_pixels);
    expect_range(where, "TRACK_MIN_SPAN", int'(v[14]), model.min_span, model.min_span);
    expect_range(where, "ID", int'(v[15]), int'(CHIP_ID), int'(CHIP_ID));
  endtask

  function automatic void check_status(string where, logic [15:0] status, int dropped, int exhausted,
                                       int records_dropped, int columns, int equivalences);
    logic [15:0] expected;
    expected = '0;
    expected[0] = dropped > status_base[0];
    expected[1] = exhausted > status_base[1] || status[1] && last_counter[9] == 0;
    expected[2] = records_dropped > status_base[2];
    expected[3] = overflow_flagged;
    expected[4] = columns > status_base[4];
    expected[5] = equivalences > status_base[5];
    if (status !== expected)
      report_error($sformatf("%s: STATUS is %04h, expected %04h", where, status, expected));
  endfunction

  // clear STATUS after check_counters has read the counters it stands for
  task automatic clear_status();
    logic [15:0] answer;
    write_register(STATUS, 16'h003f, answer);
    if (!overflow_held)
      overflow_flagged = 0;
    if (answer !== {12'h000, overflow_flagged, 3'b000})
      report_error($sformatf("STATUS reads %04h after clearing every flag", answer));
    status_base[0] = last_counter[2];
    status_base[1] = last_counter[3];
    status_base[2] = last_counter[7];
    status_base[4] = last_counter[8];
    status_base[5] = last_counter[4];
  endtask

  // number of expected triggers, to confirm that a case is built as intended
  int mark_low = 0;
  int mark_high = 0;

  function automatic void mark_triggers();
    mark_low = model.triggers_low;
    mark_high = model.triggers_high;
  endfunction

  function automatic void expect_model_triggers(int count, string what);
    if (model.triggers_low - mark_low != count || model.triggers_high - mark_high != count)
      report_error($sformatf("bench case %s gives %0d..%0d triggers in the model, not %0d", what,
                             model.triggers_low - mark_low, model.triggers_high - mark_high, count));
  endfunction

  // Every label comes back: after a quiet stretch, 256 isolated runs within 11 frames all take
  // fresh labels, and the 257th finds the map empty.
  task automatic label_census(string where);
    frame_t previous;
    int placed = 0;
    int exhausted_before;
    logic [15:0] value;
    run_out(EXPIRY_FRAMES + 8);
    read_register(LABELS_EXHAUSTED, value);
    exhausted_before = int'(value);
    previous = '0;
    for (int j = 0; j < 11 && placed < LABELS + 1; j++) begin
      frame_t f = '0;
      for (int c = 0; c < COLUMNS && placed < LABELS + 1; c++) begin
        int wanted = (c % 5 == 0) ? 2 : 1;
        int start = random_below(ROWS);
        for (int k = 0; k < ROWS && wanted > 0 && placed < LABELS + 1; k++) begin
          int r = (start + 3 * k) % ROWS;
          if (pixel_free(f, previous, c, r)) begin
            f[c][r] = 1'b1;
            wanted--;
            placed++;
          end
        end
      end
      previous = f;
      send_frame(f);
    end
    if (placed != LABELS + 1)
      report_error("bench census could not place its runs");
    send_empty(2);
    settle();
    model.labels_exhausted++;
    model.entries_removed++;
    if (model.max_live > LABELS)
      model.max_live = LABELS;
    read_register(LABELS_EXHAUSTED, value);
    if (int'(value) != exhausted_before + 1)
      report_error($sformatf("%s: label census found %0d runs without a label, expected 1", where, int'(value) - exhausted_before));
    read_register(FREE_LOW_WATER, value);
    if (value !== 16'h0)
      report_error($sformatf("%s: FREE_LOW_WATER is %0d after the census, expected 0", where, value));
    run_out(EXPIRY_FRAMES + 8);
  endtask

  function automatic bit pixel_free(frame_t f, frame_t previous, int c, int r);
    for (int d = -1; d <= 1; d++) begin
      int cc = c + d;
      if (cc < 0 || cc >= COLUMNS)
        continue;
      for (int rr = 0; rr < ROWS; rr++) begin
        if (previous[cc][rr] && (cc == c ? (rr >= r - 1 && rr <= r + 1) : pixels_touch(c, r, cc, rr)))
          return 0;
        if (f[cc][rr] && (cc == c ? (rr >= r - 1 && rr <= r + 1) : pixels_touch(c, r, cc, rr)))
          return 0;
      end
    end
    return 1;
  endfunction

  // start of every run
  task automatic start_run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    model = new();
    model.core_period = core_period;
    model.lag_window = 50.0 * core_period;
    trigger_window = 150.0 * core_period;

    // rst_n falls after time 0, so that every asynchronous reset sees its edge
    #1.0;
    pulse_rst_n(3.0 * ring_period);
    #(4.0 * ring_period);
  endtask

  task automatic finish_run();
    #(20.0 * core_period);
    foreach (model.expected_done[i])
      if (!model.expected_done[i] && model.expected_must[i] && !model.expected_droppable[i])
        report_error($sformatf("record never came: %s", describe(model.expected_record[i])));
    if (records_not_zero > 1)
      report_error($sformatf("%0d records in all had bits 127:125 set", records_not_zero));
    note($sformatf("%0d records matched exactly, %0d as pieces, %0d trigger pulses, %0d beats, %0d ring latches",
                   records_matched, records_loose, trigger_pulses, beats_sampled, ring_latches));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  task automatic main();
    start_run();
    case (test_name)
      "workload": run_workload();
      "shower": run_shower();
      "directed": run_directed();
      "overload": run_overload();
      "framing": run_framing();
      "reuse": run_reuse();
      "ring": run_ring();
      "resets": run_resets();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  `include "llucmajor_trg_runs.svh"
  `include "llucmajor_trg_runs_table.svh"
  `include "llucmajor_trg_runs_frame.svh"

endclass

bench_runs runs;

initial begin
  runs = new();
  runs.main();
end
