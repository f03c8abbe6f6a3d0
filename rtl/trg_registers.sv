// Ring registers in the core clock domain.
module trg_registers (
  input  logic        clk,
  input  logic        chip_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [9:0]  write_data,
  output logic [15:0] read_data,
  output logic        soft_core_reset,
  output logic        soft_link_reset,
  output logic        trigger_enable,
  output logic        output_enable,
  output logic [9:0]  track_min_pixels,
  output logic [5:0]  track_min_span,
  input  logic [8:0]  free_count,
  input  logic        fifo_overflow,
  input  logic        ev_frame,
  input  logic [2:0]  ev_runs_kept,
  input  logic [2:0]  ev_runs_dropped,
  input  logic [2:0]  ev_labels_exhausted,
  input  logic [3:0]  ev_eq_dropped,
  input  logic        ev_column_dropped,
  input  logic        ev_trigger,
  input  logic        ev_record_sent,
  input  logic        ev_record_dropped,
  input  logic        ev_entry_retired
);

  localparam logic [6:0] CONTROL              = 7'h00;
  localparam logic [6:0] TRACK_MIN_PIXELS     = 7'h01;
  localparam logic [6:0] TRACK_MIN_SPAN       = 7'h02;
  localparam logic [6:0] STATUS               = 7'h03;
  localparam logic [6:0] FRAMES               = 7'h10;
  localparam logic [6:0] RUNS                 = 7'h11;
  localparam logic [6:0] RUNS_DROPPED         = 7'h12;
  localparam logic [6:0] LABELS_EXHAUSTED     = 7'h13;
  localparam logic [6:0] EQUIVALENCES_DROPPED = 7'h14;
  localparam logic [6:0] TRIGGERS             = 7'h15;
  localparam logic [6:0] RECORDS_SENT         = 7'h16;
  localparam logic [6:0] RECORDS_DROPPED      = 7'h17;
  localparam logic [6:0] COLUMNS_DROPPED      = 7'h18;
  localparam logic [6:0] FREE_LOW_WATER       = 7'h19;
  localparam logic [6:0] ENTRIES              = 7'h1a;
  localparam logic [6:0] ID                   = 7'h7f;

  localparam logic [15:0] CHIP_ID = 16'h7a01;

  logic        core_reset_bit;
  logic        link_reset_bit;
  logic [5:0]  status;
  logic [5:0]  status_events;
  logic [5:0]  status_clear;
  logic [8:0]  free_low_water;
  logic [15:0] frames;
  logic [15:0] runs;
  logic [15:0] runs_dropped;
  logic [15:0] labels_exhausted;
  logic [15:0] equivalences_dropped;
  logic [15:0] triggers;
  logic [15:0] records_sent;
  logic [15:0] records_dropped;
  logic [15:0] columns_dropped;
  logic [15:0] entries;

  // control and thresholds
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      trigger_enable <= 1'b1;
      output_enable <= 1'b1;
      core_reset_bit <= 1'b0;
      link_reset_bit <= 1'b0;
      track_min_pixels <= 10'd5;
      track_min_span <= 6'd5;
    end else if (write_enable) begin
      case (address)
        CONTROL: begin
          trigger_enable <= write_data[0];
          output_enable <= write_data[1];
          core_reset_bit <= write_data[8];
          link_reset_bit <= write_data[9];
        end
        TRACK_MIN_PIXELS: begin
          track_min_pixels <= write_data[9:0];
        end
        TRACK_MIN_SPAN: begin
          track_min_span <= write_data[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // soft resets
  assign soft_core_reset = core_reset_bit & ~test_mode;
  assign soft_link_reset = link_reset_bit & ~test_mode;

  // status flags
  // A new event wins over a clear in the same cycle. The FIFO overflow flag is
  // a level that only a reset of the pixel link clears, so its bit stays set
  // until then.
  assign status_events = {
    ev_eq_dropped != 4'd0,
    ev_column_dropped,
    fifo_overflow,
    ev_record_dropped,
    ev_labels_exhausted != 3'd0 || free_count == 9'd0,
    ev_runs_dropped != 3'd0
  };

  assign status_clear = (write_enable && address == STATUS) ? write_data[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // free label low water
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_low_water <= 9'd256;
    end else if (free_count < free_low_water) begin
      free_low_water <= free_count;
    end
  end

  // event counters
  trg_event_counter #(.STEP_BITS(1)) u_frames (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (ev_frame),
    .count (frames)
  );

  trg_event_counter #(.STEP_BITS(3)) u_runs (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (ev_runs_kept),
    .count (runs)
  );

  trg_event_counter #(.STEP_BITS(3)) u_runs_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (ev_runs_dropped),
    .count (runs_dropped)
  );

  trg_event_counter #(.STEP_BITS(3)) u_labels_exhausted (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (ev_labels_exhausted),
    .count (labels_exhausted)
  );

  trg_event_counter #(.STEP_BITS(4)) u_equivalences_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (ev_eq_dropped),
    .count (equivalences_dropped)
  );

  trg_event_counter #(.STEP_BITS(1)) u_triggers (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (ev_trigger),
    .count (triggers)
  );

  trg_event_counter #(.STEP_BITS(1)) u_records_sent (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (ev_record_sent),
    .count (records_sent)
  );

  trg_event_counter #(.STEP_BITS(1)) u_records_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (ev_record_dropped),
    .count (records_dropped)
  );

  trg_event_counter #(.STEP_BITS(1)) u_columns_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (ev_column_dropped),
    .count (columns_dropped)
  );

  trg_event_counter #(.STEP_BITS(1)) u_entries (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (ev_entry_retired),
    .count (entries)
  );

  // read back
  always_comb begin
    case (address)
      CONTROL:              read_data = {6'd0, link_reset_bit, core_reset_bit, 6'd0, output_enable, trigger_enable};
      TRACK_MIN_PIXELS:     read_data = {6'd0, track_min_pixels};
      TRACK_MIN_SPAN:       read_data = {10'd0, track_min_span};
      STATUS:               read_data = {10'd0, status};
      FRAMES:               read_data = frames;
      RUNS:                 read_data = runs;
      RUNS_DROPPED:         read_data = runs_dropped;
      LABELS_EXHAUSTED:     read_data = labels_exhausted;
      EQUIVALENCES_DROPPED: read_data = equivalences_dropped;
      TRIGGERS:             read_data = triggers;
      RECORDS_SENT:         read_data = records_sent;
      RECORDS_DROPPED:      read_data = records_dropped;
      COLUMNS_DROPPED:      read_data = columns_dropped;
      FREE_LOW_WATER:       read_data = {7'd0, free_low_water};
      ENTRIES:              read_data = entries;
      ID:                   read_data = CHIP_ID;
      default:              read_data = 16'h0000;
    endcase
  end

endmodule
