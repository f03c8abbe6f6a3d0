`timescale 1ns / 1ps

module llucmajor_trg_tb;

  import trg_model::*;

  // register map
  localparam logic [6:0] CONTROL = 7'h00;
  localparam logic [6:0] TRACK_MIN_PIXELS = 7'h01;
  localparam logic [6:0] TRACK_MIN_SPAN = 7'h02;
  localparam logic [6:0] STATUS = 7'h03;
  localparam logic [6:0] FRAMES = 7'h10;
  localparam logic [6:0] RUNS = 7'h11;
  localparam logic [6:0] RUNS_DROPPED = 7'h12;
  localparam logic [6:0] LABELS_EXHAUSTED = 7'h13;
  localparam logic [6:0] EQUIVALENCES_DROPPED = 7'h14;
  localparam logic [6:0] TRIGGERS = 7'h15;
  localparam logic [6:0] RECORDS_SENT = 7'h16;
  localparam logic [6:0] RECORDS_DROPPED = 7'h17;
  localparam logic [6:0] COLUMNS_DROPPED = 7'h18;
  localparam logic [6:0] FREE_LOW_WATER = 7'h19;
  localparam logic [6:0] ENTRIES = 7'h1a;
  localparam logic [6:0] ID = 7'h7f;
  localparam logic [15:0] CHIP_ID = 16'h7a01;
  localparam logic [15:0] CONTROL_DEFAULT = 16'h0003;
  localparam logic [15:0] CORE_SOFT_RESET = 16'h0100;
  localparam logic [15:0] PIXEL_LINK_RESET = 16'h0200;
  localparam int PREFETCHED_FREE = 247;
  localparam logic [15:0] CONTROL_VALUES [5] = '{16'h0000, 16'h0001, 16'h0002, 16'h0000, 16'h0003};
  localparam int PIXEL_VALUES [5] = '{1023, 341, 682, 1, 5};
  localparam int SPAN_VALUES [5] = '{63, 21, 42, 1, 5};

  typedef logic [COLUMNS-1:0][ROWS-1:0] frame_t;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic pix_clk = 1'b0;
  logic [21:0] pix_data = '0;
  logic pix_frame = 1'b0;
  wire rec_clk;
  wire [7:0] rec_data;
  wire rec_valid;
  wire rec_trigger;
  logic ring_clk = 1'b0;
  logic ring_din = 1'b0;
  logic ring_latch = 1'b0;
  wire ring_dout;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  llucmajor_trg dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .pix_clk    (pix_clk),
    .pix_data   (pix_data),
    .pix_frame  (pix_frame),
    .rec_clk    (rec_clk),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_trigger(rec_trigger),
    .ring_clk   (ring_clk),
    .ring_din   (ring_din),
    .ring_latch (ring_latch),
    .ring_dout  (ring_dout),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 7.407;
  real pixel_period = 10.0;
  real ring_period = 100.0;
  real pixel_phase = 2.5;
  real ring_phase = 61.0;
  real watchdog_us = 6000.0;

  chip_model model;
  int error_count = 0;

  // pseudo-random numbers of the bench's own, so that every simulator sees the same traffic
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int n);
    return int'(next_random() % n);
  endfunction

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40)
      $display("%0.3f ns: error: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // The two phases of core_clk are rounded to whole picoseconds apart, so that their sum is the
  // period itself and not a rounded half period twice. A held clock stays low on its own grid.
  // A new period takes effect at the next low phase.
  bit core_clock_held = 0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      high = $floor(core_period * 500.0) / 1000.0;
      #(core_period - high);
      if (!core_clock_held)
        core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // pixel beats, one per pix_clk edge, each sampled at the edge after it was driven
  logic [22:0] beat_queue [$];
  real beat_not_before [$];
  bit pixel_free_running = 0;
  real free_run_until = 0.0;
  int beats_sampled = 0;
  real first_hit_beat = -1.0;
  real last_hit_beat = -1.0;
  event beat_event;

  function automatic real next_pixel_grid(real t);
    return pixel_phase + $ceil((t - pixel_phase) / pixel_period - 1.0e-6) * pixel_period;
  endfunction

  // While the core clock is held, only the beats that still find room in the FIFO reach the model.
  int fifo_room = -1;

  function automatic void take_beat(logic [22:0] beat, real now);
    beats_sampled++;
    if (beat[21:0] != '0) begin
      if (first_hit_beat < 0.0)
        first_hit_beat = now;
      last_hit_beat = now;
    end
    if (fifo_room != 0)
      model.beat(beat[22], beat[21:0], now);
    if (fifo_room > 0)
      fifo_room--;
    ->beat_event;
  endfunction

  initial begin : pixel_driver
    logic [22:0] beat;
    real edge_time;
    bit stopped;
    stopped = 1;
    edge_time = 0.0;
    beat = '0;
    forever begin
      if (stopped) begin
        wait (beat_queue.size() > 0 || pixel_free_running || free_run_until > $realtime);
        edge_time = next_pixel_grid($realtime + 0.8 * pixel_period);
        if (!pixel_free_running && beat_queue.size() > 0 && beat_not_before[0] > edge_time)
          edge_time = next_pixel_grid(beat_not_before[0]);
        beat = '0;
        if (beat_queue.size() > 0 && beat_not_before[0] <= edge_time + 0.001) begin
          beat = beat_queue.pop_front();
          void'(beat_not_before.pop_front());
        end
        {pix_frame, pix_data} = beat;
      end
      #(edge_time - $realtime);
      pix_clk = 1'b1;
      take_beat(beat, $realtime);
      #(0.2 * pixel_period);
      edge_time = edge_time + pixel_period;
      beat = '0;
      stopped = 0;
      if (beat_queue.size() > 0 && beat_not_before[0] <= edge_time + 0.001) begin
        beat = beat_queue.pop_front();
        void'(beat_not_before.pop_front());
      end else if (!pixel_free_running && $realtime >= free_run_until) begin
        stopped = 1;
      end
      {pix_frame, pix_data} = beat;
      #(0.3 * pixel_period);
      pix_clk = 1'b0;
    end
  end

  // register ring: requests are shifted most significant bit first and answered one latch later
  logic [31:0] ring_queue [$];
  int ring_queue_tag [$];
  bit ring_queue_shift [$];
  logic [31:0] ring_request_of [int];
  logic [15:0] ring_answer_of [int];
  bit ring_answered [int];
  bit ring_answer_free [int];
  real ring_latch_time [int];
  int ring_tags = 0;
  bit ring_gate = 1;
  int ring_edges_to_skip = 0;
  int ring_latches = 0;
  real last_latch_time = 0.0;
  int filler_tag = -100;
  bit ring_parked = 0;
  real ring_next_edge = -1.0;

  function automatic int ring_submit(logic write, logic [6:0] address, logic [15:0] data, bit shift = 1,
                                     logic [7:0] spare = 8'h00);
    int tag = ++ring_tags;
    logic [31:0] request;
    request = {write, address, spare, data};
    ring_request_of[tag] = request;
    ring_queue.push_back(request);
    ring_queue_tag.push_back(tag);
    ring_queue_shift.push_back(shift);
    return tag;
  endfunction

  function automatic void ring_answer(int tag, logic [31:0] response);
    if (tag == -1) begin
      if (response !== 32'h0)
        report_error($sformatf("first ring response after reset is %08h, not zero", response));
      return;
    end
    if (!ring_request_of.exists(tag))
      return;
    begin
      logic [31:0] request = ring_request_of[tag];
      if (ring_answer_free.exists(tag)) begin
        ring_answer_of[tag] = response[15:0];
        ring_answered[tag] = 1;
        return;
      end
      if (response[31:24] !== request[31:24] || response[23:16] !== 8'h00)
        report_error($sformatf("ring response %08h does not answer request %08h", response, request));
      if (!request[31] && request[30:24] == ID && response[15:0] !== CHIP_ID)
        report_error($sformatf("ID reads %04h", response[15:0]));
      ring_answer_of[tag] = response[15:0];
      ring_answered[tag] = 1;
    end
  endfunction

  // a request cut by rst_n is never answered
  function automatic void ring_lose(int tag);
    if (tag > 0 && !ring_answered.exists(tag))
      ring_answered[tag] = 0;
  endfunction

  // the ring domain leaves reset two ring_clk edges after rst_n rises, and those edges do nothing
  always @(posedge rst_n)
    ring_edges_to_skip = 2;

  initial begin : ring_driver
    logic [31:0] shifting;
    int shifting_tag;
    int bits_left;
    int capture_left;
    logic [31:0] captured;
    int previous_tag;
    int answering_tag;
    real edge_time;
    shifting = '0;
    shifting_tag = 0;
    bits_left = -1;
    capture_left = 0;
    captured = '0;
    previous_tag = -1;
    answering_tag = -1;
    edge_time = ring_phase;
    forever begin
      #(edge_time - $realtime);

      // response bit before the edge
      if (capture_left > 0) begin
        captured = {captured[30:0], ring_dout};
        capture_left--;
        if (capture_left == 0)
          ring_answer(answering_tag, captured);
      end

      ring_clk = 1'b1;
      if (!rst_n || ring_edges_to_skip > 0) begin
        if (rst_n)
          ring_edges_to_skip--;
        if (bits_left != -1)
          ring_lose(shifting_tag);
        ring_lose(previous_tag);
        if (capture_left > 0)
          ring_lose(answering_tag);
        bits_left = -1;
        capture_left = 0;
        previous_tag = -1;
        ring_parked = 0;
      end else if (ring_latch) begin
        ring_latches++;
        last_latch_time = $realtime;
        ring_latch_time[shifting_tag] = $realtime;
        answering_tag = previous_tag;
        previous_tag = shifting_tag;
        capture_left = 32;
        captured = '0;
        bits_left = -1;
      end

      // inputs for the next edge
      #(0.2 * ring_period);
      if (bits_left == -1 && rst_n && ring_edges_to_skip == 0) begin
        if (ring_queue.size() > 0) begin
          shifting = ring_queue.pop_front();
          shifting_tag = ring_queue_tag.pop_front();
          bits_left = ring_queue_shift.pop_front() ? 32 : 0;
        end else if (previous_tag > 0 && !ring_answered.exists(previous_tag)) begin
          shifting = {1'b0, ID, 8'h00, 16'h0000};
          shifting_tag = --filler_tag;
          ring_request_of[shifting_tag] = shifting;
          bits_left = 32;
        end
      end
      if (bits_left > 0) begin
        ring_din = shifting[bits_left - 1];
        ring_latch = 1'b0;
        bits_left--;
      end else if (bits_left == 0) begin
        ring_din = 1'b0;
        ring_latch = 1'b1;
        bits_left = -2;
      end else begin
        ring_din = 1'b0;
        ring_latch = 1'b0;
      end
      #(0.3 * ring_period);
      ring_clk = 1'b0;
      edge_time = edge_time + ring_period;
      if (ring_next_edge > $realtime) begin
        edge_time = ring_next_edge;
        ring_next_edge = -1.0;
      end

      // a gated latch edge waits in the low phase
      if (ring_latch && !ring_gate) begin
        #(edge_time - $realtime);
        ring_parked = 1;
        wait (ring_gate);
        ring_parked = 0;
        edge_time = $realtime;
      end
    end
  end

  task automatic ring_wait(int tag, output logic [15:0] value);
    wait (ring_answered.exists(tag));
    value = ring_answer_of.exists(tag) ? ring_answer_of[tag] : 16'hxxxx;
  endtask

  task automatic ring_wait_latched(int tag, output real when);
    wait (ring_latch_time.exists(tag));
    when = ring_latch_time[tag];
  endtask

  task automatic read_register(logic [6:0] address, output logic [15:0] value);
    int tag = ring_submit(1'b0, address, 16'h0000);
    ring_wait(tag, value);
  endtask

  task automatic write_register(logic [6:0] address, logic [15:0] data, output logic [15:0] value);
    int tag = ring_submit(1'b1, address, data);
    ring_wait(tag, value);
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] expected, string where);
    logic [15:0] value;
    read_register(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %02h reads %04h, expected %04h", where, address, value, expected));
  endtask

  // record port, sampled at the falling edge of rec_clk
  logic [127:0] record_bytes = '0;
  int record_byte_count = 0;
  real record_start = 0.0;
  real last_rec_rise = -1.0;
  int records_received = 0;
  track_record_t last_record_received;
  int records_matched = 0;
  int records_loose = 0;
  int records_not_zero = 0;
  int trigger_pulses = 0;
  // Nothing at the record port is judged before the first reset, since gate-level runs
  // start from random register contents.
  real port_free_until = 1.0e18;
  // core_clk period in the test-mode phase of the ring run; by default the working period.
  // A run with cell and wire delays sets the tester's 40 ns with +test_period_ns=40.
  real test_period = 0.0;
  initial
    void'($value$plusargs("test_period_ns=%f", test_period));
  // The record port is judged in a core reset from this long after rst_n falls: the time that
  // the reset takes to reach the pins. A run with cell and wire delays sets it with
  // +reset_settle_ns=N.
  real reset_settle_ns = 0.5;
  initial
    void'($value$plusargs("reset_settle_ns=%f", reset_settle_ns));
  bit port_held = 0;
  real change_times [$];
  real worst_latency = 0.0;
  real best_latency = 1.0e9;
  int latency_samples = 0;
  real trigger_window = 0.0;
  int root_seen [$];
  int root_first [$];
  int root_last [$];
  bit output_paused = 0;
  int paused_backlog = 0;
  bit collect_triggers = 0;
  real collected_pulses [$];

  always @(posedge rec_clk) begin
    if (rst_n && last_rec_rise > 0.0 && $realtime > port_free_until
        && ($realtime - last_rec_rise > 2.0 * core_period + 0.01 || $realtime - last_rec_rise < 2.0 * core_period - 0.01))
      report_error($sformatf("rec_clk period %0.3f ns", $realtime - last_rec_rise));
    last_rec_rise = $realtime;
  end

  // In a run with cell and wire delays the record outputs follow rec_clk at the pins by the
  // chip's clock-to-output time. +record_change_ns=N lets them change up to N ns after a rising
  // edge of rec_clk; by default they must change on the edge itself, as in a run without delays.
  real record_change_ns = 0.0;
  initial
    void'($value$plusargs("record_change_ns=%f", record_change_ns));

  always @(rec_valid or rec_trigger or rec_data) begin
    if (record_change_ns > 0.0) begin
      if (($realtime < last_rec_rise || $realtime > last_rec_rise + record_change_ns) && $realtime > port_free_until
          && rst_n)
        report_error($sformatf("record port changed at %0.3f ns, %0.3f ns after the last rising edge of rec_clk",
                               $realtime, $realtime - last_rec_rise));
    end else begin
      change_times.push_back($realtime);
    end
  end

  always @(negedge rec_clk) begin
    foreach (change_times[i])
      if (change_times[i] != last_rec_rise && change_times[i] > port_free_until && rst_n)
        report_error($sformatf("record port changed at %0.3f ns, not on a rising edge of rec_clk", change_times[i]));
    change_times.delete();
    if (rst_n && $realtime > port_free_until)
      sample_record_port();
  end

  always @(negedge core_clk)
    if ((!rst_n || port_held) && $realtime > port_free_until
        && (rec_valid !== 1'b0 || rec_trigger !== 1'b0 || rec_data !== 8'h00 || rec_clk !== 1'b0))
      report_error($sformatf("record port in reset shows clock %b valid %b trigger %b data %02h", rec_clk, rec_valid,
                             rec_trigger, rec_data));

  function automatic void sample_record_port();
    if ($isunknown({rec_valid, rec_trigger}))
      report_error("unknown rec_valid or rec_trigger");
    if (rec_valid === 1'b1) begin
      // only the records queued before the output was disabled may start
      if (output_paused && record_byte_count == 0) begin
        if (paused_backlog > 0)
          paused_backlog--;
        else
          report_error("record started while record output is disabled");
      end
      if ($isunknown(rec_data))
        report_error("unknown rec_data while rec_valid");
      if (record_byte_count == 0)
        record_start = last_rec_rise;
      record_bytes[8 * record_byte_count +: 8] = rec_data;
      record_byte_count++;
      if (record_byte_count == 16) begin
        record_byte_count = 0;
        take_record(track_record_t'(record_bytes), record_start);
      end
    end
    if (rec_trigger === 1'b1)
      take_trigger(last_rec_rise);
  endfunction

  // scoreboard
  function automatic void take_record(track_record_t r, real start);
    int best = -1;
    records_received++;
    last_record_received = r;
    if (r.fired !== 1'b1)
      report_error($sformatf("record with fired %b: %s", r.fired, describe(r)));
    if (r.zero !== '0) begin
      if (records_not_zero == 0)
        report_error($sformatf("record bits 127:125 are %0h, not zero: %s", r.zero, describe(r)));
      records_not_zero++;
    end
    if (model.count_only) begin
      if (r.count != 1 || r.first != r.last)
        report_error($sformatf("record of more than one pixel in a counting phase: %s", describe(r)));
      return;
    end
    foreach (model.expected_done[i]) begin
      if (model.expected_done[i] || !same_content(r, model.expected_record[i]))
        continue;
      if (best < 0 || model.expected_start[i] < model.expected_start[best])
        best = i;
    end
    if (best >= 0) begin
      model.expected_done[best] = 1;
      records_matched++;
      if (start < model.expected_start[best])
        report_error($sformatf("record came %0.1f ns before its cluster expired: %s", model.expected_start[best] - start, describe(r)));
      if (start > model.expected_deadline[best] && !output_paused)
        report_error($sformatf("record came %0.1f ns after its deadline: %s", start - model.expected_deadline[best], describe(r)));
      check_root(int'(r.root), model.expected_first[best], model.expected_last[best]);
      return;
    end
    if (loose_candidate(r)) begin
      records_loose++;
      return;
    end
    report_error($sformatf("unexpected record: %s", describe(r)));
    foreach (model.expected_done[i])
      if (!model.expected_done[i] && error_count <= 40)
        note($sformatf("  due: %s", describe(model.expected_record[i])));
  endfunction

  function automatic bit loose_candidate(track_record_t r);
    foreach (model.loose_record[i])
      if (is_piece_of(r, model.loose_record[i], model.frame_number()))
        return 1;
    foreach (model.live[i]) begin
      int id = model.live[i];
      if (model.alive[id] && model.find(id) == id && !model.exact[id] && is_piece_of(r, model.record[id], model.frame_number()))
        return 1;
    end
    return 0;
  endfunction

  // A root label is held from some run of its cluster until at least 12 frames after the cluster's
  // last run, so two clusters whose last runs are under 12 frames apart cannot share it.
  function automatic void check_root(int root, int first, int last);
    foreach (root_seen[i])
      if (root_seen[i] == root && last - root_last[i] < EXPIRY_FRAMES && root_last[i] - last < EXPIRY_FRAMES)
        report_error($sformatf("root label %0d sent for two clusters alive together (frames %0d..%0d and %0d..%0d)",
                               root, root_first[i], root_last[i], first, last));
    root_seen.push_back(root);
    root_first.push_back(first);
    root_last.push_back(last);
  endfunction

  function automatic void take_trigger(real when);
    int best = -1;
    trigger_pulses++;
    if (collect_triggers) begin
      collected_pulses.push_back(when);
      return;
    end
    foreach (model.trigger_time[i]) begin
      if (model.trigger_time[i] >= when || when - model.trigger_time[i] > trigger_window)
        continue;
      best = i;
      break;
    end
    if (best >= 0) begin
      if (model.trigger_must[best] && model.trigger_quiet[best]) begin
        real cycles = (when - model.trigger_time[best]) / core_period;
        latency_samples++;
        if (cycles > worst_latency)
          worst_latency = cycles;
        if (cycles < best_latency)
          best_latency = cycles;
        if (cycles > 22.0)
          report_error($sformatf("trigger %0.2f core cycles after the beat at %0.3f ns, with empty queues",
                                 cycles, model.trigger_time[best]));
      end
      model.trigger_time.delete(best);
      model.trigger_must.delete(best);
      model.trigger_quiet.delete(best);
      return;
    end
    if (when - model.inexact_activity <= trigger_window || when <= port_free_until)
      return;
    report_error($sformatf("unexpected trigger at %0.1f", when));
  endfunction

  // deadlines of expected triggers and records
  initial begin : deadlines
    forever begin
      #100.0;
      if (model == null)
        continue;
      while (model.trigger_time.size() > 0 && $realtime - model.trigger_time[0] > trigger_window) begin
        if (model.trigger_must[0] && $realtime > port_free_until + trigger_window && !collect_triggers)
          report_error($sformatf("no trigger for the beat at %0.3f ns", model.trigger_time[0]));
        model.trigger_time.delete(0);
        model.trigger_must.delete(0);
        model.trigger_quiet.delete(0);
      end
      if (!output_paused)
        foreach (model.expected_done[i])
          if (!model.expected_done[i] && $realtime > model.expected_deadline[i]) begin
            model.expected_done[i] = 1;
            if (model.expected_must[i] && !model.expected_droppable[i])
              report_error($sformatf("missing record: %s", describe(model.expected_record[i])));
          end
    end
  end

  // a record cut by a reset must have started as one that was due
  function automatic void abort_record();
    bit known;
    logic [127:0] mask;
    if (record_byte_count == 0)
      return;
    mask = '0;
    for (int b = 0; b < record_byte_count; b++)
      mask[8 * b +: 8] = 8'hff;
    mask[127:111] = '0;
    known = model.loose_record.size() > 0;
    foreach (model.expected_done[i])
      if (!model.expected_done[i] && ((model.expected_record[i] ^ record_bytes) & mask) == '0)
        known = 1;
    if (!known)
      report_error($sformatf("a record cut by reset after %0d bytes matches no record that was due", record_byte_count));
    record_byte_count = 0;
  endfunction

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    report_error($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  `include "llucmajor_trg_tests.svh"

endmodule
