Llucmajor-TRG interface
=======================

This is what the camera board sees of the chip: its pins, its ring registers,
and the order of results wherever two requests meet on one label, record or
register. The function behind it is in the specification (``doc/plan.rst``).

Pins
----

=================  ===  =====  ==============  ==============================================
port               dir  width  clock           function
=================  ===  =====  ==============  ==============================================
``core_clk``       in   1                      core clock, 135 MHz
``rst_n``          in   1      async           chip reset, active low
``pix_clk``        in   1                      forwarded pixel clock, 100 MHz
``pix_data``       in   22     ``pix_clk``     column hit bits, bit r is row r; bits 7:0 are
                                               the scan inputs in test mode
``pix_frame``      in   1      ``pix_clk``     high on column 0 of each frame
``rec_clk``        out  1                      forwarded record clock, ``core_clk`` / 2
``rec_data``       out  8      ``rec_clk``     record bytes; scan outputs in test mode
``rec_valid``      out  1      ``rec_clk``     byte valid
``rec_trigger``    out  1      ``rec_clk``     track trigger
``ring_clk``       in   1                      register ring clock, 10 MHz
``ring_din``       in   1      ``ring_clk``    ring shift data in
``ring_latch``     in   1      ``ring_clk``    ring latch strobe
``ring_dout``      out  1      ``ring_clk``    ring shift data out
``scan_en``        in   1      static          scan shift enable, 0 in ``func``
``test_mode``      in   1      static          test mode, 0 in ``func``
=================  ===  =====  ==============  ==============================================

Pixel port
~~~~~~~~~~

``pix_data`` and ``pix_frame`` are sampled on the rising edge of ``pix_clk``.
They arrive 1.0 ns (min) to 4.0 ns (max) after that clock edge at the pads of the
board side, so they are captured on the next rising edge. One beat is one
column; ``pix_frame`` marks column 0. A frame has 20 beats; beats after the 20th
and before the next marker are dropped. Beats before the first marker after a
reset are dropped. The pixel clock may stop between frames. Each edge writes
the beat that the edge before sampled into the chip's FIFO, so when the clock
stops, the last beat waits at the pads until it runs again. A trigger that this
beat completes comes within 22 core cycles of the first edge after the restart.
A frame cut short
by an early marker is allowed, but at most one frame in any twelve may be
shorter than 20 beats, because the expiry of clusters counts frames.

Record port
~~~~~~~~~~~

All record outputs change after the rising edge of ``rec_clk`` and are valid
for the board at the next rising edge (output delay up to 6.0 ns into 10 pF).
A record is 16 bytes, byte 0 first, in 16 consecutive ``rec_clk`` cycles with
``rec_valid`` high; bytes of one record are never interleaved with another. ``rec_trigger`` is
high for one ``rec_clk`` cycle per trigger and is independent of ``rec_valid``.
Two triggers in a row give two consecutive high cycles, so the board counts
cycles with ``rec_trigger`` high. In a core reset (``rst_n`` or the core soft
reset) ``rec_valid`` and ``rec_trigger`` are low, ``rec_data`` is zero and
``rec_clk`` stays low.

=========  ==========  =====================================================
bits       field       meaning
=========  ==========  =====================================================
9:0        count       pixel count, saturating at 1023
17:10      first       frame number of the first pixel
25:18      last        frame number of the last pixel
31:26      lo0         lowest axis-0 coordinate (column)
37:32      hi0         highest axis-0 coordinate
43:38      lo1         lowest axis-1 coordinate
49:44      hi1         highest axis-1 coordinate
55:50      lo2         lowest axis-2 coordinate
61:56      hi2         highest axis-2 coordinate
69:62      tlo0        frame in which lo0 was first reached
77:70      thi0        frame in which hi0 was first reached
85:78      tlo1
93:86      thi1
101:94     tlo2
109:102    thi2
110        fired       always 1 in a sent record
118:111    root        the cluster's label when the record was last written
124:119    order       per axis k, bit 2k: the low end (lo_k) was reached in the
                       first frame; bit 2k+1: the high end (hi_k) was
127:125    zero
=========  ==========  =====================================================

The axes and the rules that fill these fields are in the specification. Frame
numbers count markers since reset, modulo 256; the first frame after reset is 1.

Register ring
~~~~~~~~~~~~~

At each rising edge of ``ring_clk`` with ``ring_latch`` low, the 32-bit shift
register moves one place towards its bit 31 and takes ``ring_din`` into bit 0.
``ring_dout`` is bit 31, so bits leave most significant first. At a rising edge
with ``ring_latch`` high the register does not shift. Its content is taken as a
request and the register is loaded with the response to the previous request.

=========  ================================================================
bits       request
=========  ================================================================
31         1: write, 0: read
30:24      register address
23:16      zero (ignored)
15:0       write data (ignored for a read)
=========  ================================================================

The response has the same layout: bit 31 and the address of the request it
answers, zero in bits 23:16, and in bits 15:0 the register's value just after
the request was carried out (for a write to STATUS, the flags left after
clearing; for a read-only or unlisted address, its value as read). The board
shifts 32 bits, raises ``ring_latch`` for one edge, and reads the response
while it shifts the next request in, so a frame is 33 edges and latch edges
are at least 33 edges apart. ``ring_clk`` may stop between any two edges. The
first response after reset reads as zero. The ring domain leaves reset two
``ring_clk`` edges after ``rst_n`` rises; those edges do not shift.

========  ====================  ======  ======  ===============================================
address   register              access  reset   meaning
========  ====================  ======  ======  ===============================================
0x00      CONTROL               rw      0x0003  bit 0 trigger enable, bit 1 record output
                                                enable, bit 8 core soft reset, bit 9 pixel
                                                link reset
0x01      TRACK_MIN_PIXELS      rw      5       track test: least pixel count (10 bits)
0x02      TRACK_MIN_SPAN        rw      5       track test: least span along the long axis
                                                (6 bits)
0x03      STATUS                rw1c    0       sticky flags: bit 0 run dropped for credit,
                                                bit 1 run dropped for want of a fresh
                                                label, bit 2 record dropped, bit 3 pixel
                                                FIFO overflow, bit 4 column dropped, bit
                                                5 equivalence dropped; bit 1 is also set
                                                while no label is FREE, and
                                                bit 3 stays set until a core or pixel link
                                                reset
0x10      FRAMES                ro      0       frame markers seen
0x11      RUNS                  ro      0       runs kept by the labeler
0x12      RUNS_DROPPED          ro      0       runs dropped for op-queue credit
0x13      LABELS_EXHAUSTED      ro      0       runs dropped for want of a fresh label
0x14      EQUIVALENCES_DROPPED  ro      0       equivalences beyond four per column
0x15      TRIGGERS              ro      0       track triggers
0x16      RECORDS_SENT          ro      0       records queued for the record port
0x17      RECORDS_DROPPED       ro      0       records dropped on a full output queue
0x18      COLUMNS_DROPPED       ro      0       beats beyond column 19
0x19      FREE_LOW_WATER        ro      256     least number of FREE labels seen; 256
                                                while in reset, 247 from the first read
                                                after it (the eight labels of the
                                                prefetch buffer and the one being moved
                                                into it are not free)
0x1a      ENTRIES               ro      0       op-queue entries retired by the merge unit
0x7f      ID                    ro      0x7a01  chip identifier
========  ====================  ======  ======  ===============================================

Counters are 16 bits and stop at 0xffff. The core soft reset clears them and
STATUS, and sets FREE_LOW_WATER to 256; the ring registers CONTROL,
TRACK_MIN_PIXELS and TRACK_MIN_SPAN keep their values, and only ``rst_n``
resets them. Addresses not listed read as zero and ignore writes, and so do
the bits that a register does not define (CONTROL bits 7:2 and 15:10, bits
15:10 of TRACK_MIN_PIXELS, 15:6 of TRACK_MIN_SPAN and 15:6 of STATUS). In
test mode bits 8 and 9 of CONTROL are written and read back as usual but have
no effect.

A column's runs past its fourth are dropped without a count. Each of the
others is counted once, in RUNS when the labeler passes it on, or else in
RUNS_DROPPED or LABELS_EXHAUSTED. TRIGGERS counts the triggers found while
CONTROL bit 0 is set, so it stands still while the bit is clear, although a
track found then is still flagged and its record sent. Each trigger counted
becomes one pulse on ``rec_trigger``. The pin sends one pulse per ``rec_clk``
cycle and up to 15 pulses wait for it. A trigger found while 15 wait is
counted but never sent, so TRIGGERS then runs ahead of the pulses on the pin. A write of one can't clear STATUS bit 3 until a core
or pixel link reset has ended the FIFO overflow. A core soft reset clears the
bit too, while after a pixel link reset it stays set until a write of one
clears it.

Meeting requests
----------------

=================================================  ==============================================
case                                               outcome
=================================================  ==============================================
two runs of one column touch one label             both take that label; one record, updated by
                                                   both runs in run order
a labeler look-up and a link on one root           the labeler can still see both old roots for
                                                   up to four columns and send an equivalence
                                                   between them; the merge unit finds one root
                                                   and links nothing, and the entry counts in
                                                   ENTRIES and among the four equivalences that
                                                   the column keeps
a run and a link in flight name one root           the run is added to the survivor; the look-up
                                                   in the merge unit sees the link
a fold and a run on one root                       both land in the survivor's record, in
                                                   op-queue order
two links in a row kill and reuse one root         the second sees the first; the record of the
                                                   dead root is folded exactly once
a sweep read and a link on one parent word         the sweep result is ignored and the label is
                                                   judged in the next pass
expiry and a late run on one root                  cannot meet: a root expires only after 12
                                                   frames without a run
a fresh label and a FRESH taken ahead of a JOIN    invisible: no earlier operation names the label
two triggers in one ``rec_clk`` cycle              both are counted; the pin shows one pulse per
                                                   ``rec_clk`` cycle and the rest follow one per
                                                   cycle, up to 15 waiting; a trigger found while
                                                   15 wait is counted and not sent
CONTROL bit 0 cleared while pulses wait            the waiting pulses are still sent; triggers
                                                   found after the write are neither counted nor
                                                   sent
CONTROL bit 1 cleared while records are queued     the queued records and the one on the port are
                                                   sent whole; a record whose root the sweep finds
                                                   expired after the write is neither queued nor
                                                   counted
a threshold write while clusters live              the track test of each record write uses the
                                                   thresholds of that core cycle; the write tests
                                                   no cluster by itself, so a cluster fires under
                                                   a lowered threshold only at its next run
a STATUS clear and a new event of that flag in     the flag stays set
one core cycle
a trigger while a record is being sent             independent pins, both appear
a ring latch during a transfer                     the request completes in the core before the
                                                   next latch; a read of a counter returns its
                                                   value at some core cycle between the two
                                                   latches
a record in mid-transfer at a core reset           ``rec_valid`` falls at once and the record is
                                                   lost; the next record after reset starts
                                                   with byte 0
the first beats after ``rst_n`` or the pixel       dropped up to the first marker; a marker
link reset ends                                    sampled 3 or more ``pix_clk`` edges after the
                                                   release is taken
records of several expired clusters                the order is free: the sweep finds them in
                                                   the order of its position, not of expiry
=================================================  ==============================================
