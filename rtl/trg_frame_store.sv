// Frame-store control: frame and column counting, the slot-valid vector, and
// the frame f-1 words that the labeler needs. Each accepted column reads the
// word five columns ahead, so that the words of columns c-1, c and c+1 already
// sit in a five-word ring, with their labels resolved to roots, when column c
// arrives. The last five columns of a frame read words 0 to 4 of their own
// slot, which the next frame needs first.
module trg_frame_store
  import trg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_resync,
  input  logic                  col_valid,
  input  logic                  col_marker,
  output logic                  accept,
  output logic [4:0]            accept_column,
  output logic [7:0]            accept_frame,
  output logic [7:0]            accept_address,
  output logic [2:0][ROWS-1:0]  window_hits,
  output logic [2:0]            window_valid,
  output logic [11:0][7:0]      window_roots,
  output logic [7:0]            frame_number,
  output logic                  ev_frame,
  output logic                  ev_column_dropped,
  output logic                  fs_a_en,
  output logic [7:0]            fs_a_addr,
  // The labeler reads back only the hit bits of fs0; the run count is for
  // other readers of the frame store.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           fs0_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           fs1_a_rdata,
  output logic [7:0]            lookup_label [4],
  input  logic [7:0]            lookup_root [4]
);

  localparam logic [4:0] PAST_END = 5'(COLUMNS);
  localparam logic [7:0] LAST_BASE = 8'((SLOTS - 1) * COLUMNS);

  logic             in_frame;
  logic [4:0]       column;
  logic [2:0]       place;
  logic [3:0]       slot;
  logic [7:0]       slot_base;
  logic [7:0]       previous_base;
  logic [SLOTS-1:0] slot_valid;

  // beat classification
  logic start;
  logic follow;
  logic overrun;

  assign start = col_valid & col_marker & ~link_resync;
  assign follow = col_valid & ~col_marker & ~link_resync & in_frame & (column != PAST_END);
  assign overrun = col_valid & ~col_marker & ~link_resync & in_frame & (column == PAST_END);
  assign accept = start | follow;

  // next slot
  logic [3:0] next_slot;
  logic [3:0] previous_slot;
  logic [7:0] next_base;
  logic       previous_valid;

  assign next_slot = (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
  assign previous_slot = (slot == 4'd0) ? 4'(SLOTS - 1) : slot - 4'd1;
  assign next_base = (slot_base == LAST_BASE) ? 8'd0 : slot_base + 8'(COLUMNS);

  // A marker makes the current slot the previous one. Where a column is
  // accepted, its marker alone tells a new frame, so the selects below leave
  // link_resync and the frame state out of their paths.
  logic current_slot_valid;
  logic previous_slot_valid;

  always_comb begin
    current_slot_valid = 1'b0;
    previous_slot_valid = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot == 4'(i)) begin
        current_slot_valid = slot_valid[i];
      end
      if (previous_slot == 4'(i)) begin
        previous_slot_valid = slot_valid[i];
      end
    end
  end

  assign previous_valid = col_marker ? current_slot_valid : previous_slot_valid;

  // accepted column
  // place is the column modulo 5, the ring place of its word.
  logic [2:0] accept_place;

  assign accept_column = col_marker ? 5'd0 : column;
  assign accept_place = col_marker ? 3'd0 : place;
  assign accept_frame = col_marker ? frame_number + 8'd1 : frame_number;
  assign accept_address = col_marker ? next_base : slot_base + 8'(column);

  // counters and slot-valid vector
  // A slot turns valid when its column 19 is accepted, two cycles before that
  // word is written. No read of that word comes before column 14 of the next
  // frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      column <= '0;
      place <= '0;
      slot <= '0;
      slot_base <= '0;
      previous_base <= LAST_BASE;
      slot_valid <= '0;
      frame_number <= '0;
    end else begin
      if (link_resync) begin
        in_frame <= 1'b0;
      end else if (start) begin
        in_frame <= 1'b1;
      end

      if (start) begin
        column <= 5'd1;
        place <= 3'd1;
        slot <= next_slot;
        slot_base <= next_base;
        previous_base <= slot_base;
        frame_number <= frame_number + 8'd1;
      end else if (follow) begin
        column <= column + 5'd1;
        place <= (place == 3'd4) ? 3'd0 : place + 3'd1;
      end

      for (int i = 0; i < SLOTS; i++) begin
        if (start && next_slot == 4'(i)) begin
          slot_valid[i] <= 1'b0;
        end else if (follow && column == PAST_END - 5'd1 && slot == 4'(i)) begin
          slot_valid[i] <= 1'b1;
        end
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_frame <= 1'b0;
      ev_column_dropped <= 1'b0;
    end else begin
      ev_frame <= start;
      ev_column_dropped <= overrun;
    end
  end

  // read five columns ahead
  // Columns 15 to 19 have no word c+5 in frame f-1. They read words 0 to 4 of
  // their own slot instead, which columns 0 to 3 of the next frame look at.
  logic       read_early;
  logic [7:0] read_base;

  assign read_early = accept_column < 5'(COLUMNS - 5);
  assign read_base = col_marker ? slot_base : previous_base;
  assign fs_a_en = accept & (~read_early | previous_valid);
  assign fs_a_addr = read_early ? read_base + 8'(accept_column) + 8'd5
                                : slot_base + 8'(accept_column - 5'(COLUMNS - 5));

  // capture timing
  // The word read for column c lands two cycles later and goes to the ring
  // place of word c, which column c+1 still needs as its word c-1. So it waits
  // at the SRAM output until column c+1 is accepted. The only read that can
  // replace it there is the one of column c+1, which lands two cycles later.
  // A captured word is registered with its roots first, and the ring takes it
  // in the next cycle, so that the 256-way look-up has a cycle of its own.
  logic       issued_valid;
  logic [2:0] issued_index;
  logic       landing_valid;
  logic [2:0] landing_index;
  logic       landing_freed;
  logic       held_valid;
  logic [2:0] held_index;
  logic       capture;
  logic [2:0] capture_index;

  assign capture = (landing_valid & (landing_freed | accept)) | (held_valid & accept);
  assign capture_index = held_valid ? held_index : landing_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_index <= '0;
      landing_valid <= 1'b0;
      landing_index <= '0;
      landing_freed <= 1'b0;
      held_valid <= 1'b0;
      held_index <= '0;
    end else begin
      issued_valid <= fs_a_en;
      issued_index <= accept_place;
      landing_valid <= issued_valid;
      landing_index <= issued_index;
      landing_freed <= accept;
      if (landing_valid && !landing_freed && !accept) begin
        held_valid <= 1'b1;
        held_index <= landing_index;
      end else if (accept) begin
        held_valid <= 1'b0;
      end
    end
  end

  held_or_landing : assert property (@(posedge clk) disable iff (!rst_n)
    !(held_valid && landing_valid));

  // labels of the landed word
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lookup_label[k] = fs1_a_rdata[8*k +: 8];
    end
  end

  // resolved word
  // The data registers load in every cycle, so that the look-up reaches them
  // through no enable.
  logic                 resolved_valid;
  logic [2:0]           resolved_index;
  logic [ROWS-1:0]      resolved_hits;
  logic [3:0][7:0]      resolved_roots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolved_valid <= 1'b0;
      resolved_index <= '0;
      resolved_hits <= '0;
      resolved_roots <= '0;
    end else begin
      resolved_valid <= capture;
      resolved_index <= capture_index;
      resolved_hits <= fs0_a_rdata[ROWS-1:0];
      for (int k = 0; k < 4; k++) begin
        resolved_roots[k] <= lookup_root[k];
      end
    end
  end

  // word ring
  logic [4:0][ROWS-1:0] ring_hits;
  logic [4:0][3:0][7:0] ring_roots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_hits <= '0;
      ring_roots <= '0;
    end else if (resolved_valid) begin
      ring_hits[resolved_index] <= resolved_hits;
      ring_roots[resolved_index] <= resolved_roots;
    end
  end

  // window of columns c-1, c and c+1
  // The valid bits are kept apart from the hits, so that the slot-valid
  // select runs beside the run finders of the labeler instead of ahead of them.
  // Ring place i holds word c-1 when column c is at place i+1, and word c+1
  // when it is at place i-1, both modulo 5.
  assign window_valid[0] = previous_valid & (accept_column != 5'd0);
  assign window_valid[1] = previous_valid;
  assign window_valid[2] = previous_valid & (accept_column != PAST_END - 5'd1);

  always_comb begin
    window_hits = '0;
    window_roots = '0;
    for (int i = 0; i < 5; i++) begin
      if (accept_place == 3'((i + 1) % 5)) begin
        window_hits[0] = ring_hits[i];
        window_roots[3:0] = ring_roots[i];
      end
      if (accept_place == 3'(i)) begin
        window_hits[1] = ring_hits[i];
        window_roots[7:4] = ring_roots[i];
      end
      if (accept_place == 3'((i + 4) % 5)) begin
        window_hits[2] = ring_hits[i];
        window_roots[11:8] = ring_roots[i];
      end
    end
  end

endmodule
