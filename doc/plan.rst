Llucmajor-TRG specification
===========================

Llucmajor-TRG is the track trigger of an air-fluorescence telescope camera.
The camera has 440 photomultiplier pixels, 20 columns by 22 rows on a
hexagonal grid, and its front-end boards send one column of 22 hit bits per
100 MHz beat, 20 beats per 200 ns frame. The chip labels the hit runs of each
column, joins touching runs across columns and frames into clusters, keeps a
128-bit record per cluster, raises a trigger when a cluster looks like a
track, and sends the record of every triggered cluster once the cluster has
ended. The core runs at 135 MHz, 27 cycles per frame.

The chip is built flat in IHP SG13G2 as one level, ``llucmajor_trg``, with its
pad ring, eight two-port SRAMs and the core module ``trg_core``. What is seen at
the pins and in the ring registers is given in the interface description
(``doc/interface.rst``). This document gives the function and the
implementation plan behind it.

Data flow
---------

.. code-block:: text

   pix pads -> pixel capture -> async FIFO -> labeler -> op queue -> merge unit -> record queue -> record unit -> output queue -> rec pads
                  (pix_clk)                     |  ^                    |                             |  trigger ------------------> rec_trigger
                                           frame store                  label table <-----------------+
                                           (fs0, fs1)                   parent table (pt0, pt1)       records (rc0..rc3)

======================  ==========  ===========================================================
unit                    clock       job
======================  ==========  ===========================================================
pixel capture           pix_clk     registers each beat at the pads and writes it to the FIFO
async FIFO              both        8 words of 23 bits, Gray pointers, two-stage synchronizers
labeler                 core_clk    one column per cycle: runs, links, labels, equivalences
frame store             core_clk    hits and labels of the last 12 frames, slot-valid vector
op queue                core_clk    16 entries between labeler and merge unit
label table             core_clk    state and root of every label, free map, sweep
merge unit              core_clk    one entry per cycle: roots, union, record operations
record queue            core_clk    16 record operations between merge and record unit
record unit             core_clk    128-bit record per root, folds, track test, trigger
output queue            core_clk    ``OUT_QUEUE_DEPTH`` records, serializer, ``rec_clk``
register ring           ring_clk    32-bit shift register and its handshake into the core
======================  ==========  ===========================================================

The hexagonal grid
------------------

Pixel (c, r) sits in column c (0 to 19, west to east) and row r (0 to 21).
Odd columns are shifted half a pixel towards higher rows. Two pixels touch
when they are neighbours on the grid:

* (c, r-1) and (c, r+1) in the same column,
* (c-1, r), (c+1, r), (c-1, r+s) and (c+1, r+s) in the neighbouring columns,
  with s = +1 for odd c and s = -1 for even c.

For extents the record uses three axes, all non-negative six-bit numbers:

=====  ==========================  ========
axis   coordinate                  range
=====  ==========================  ========
0      c                           0 to 19
1      r - floor(c/2) + 10         1 to 31
2      r + c - floor(c/2) + 10     10 to 41
=====  ==========================  ========

A run is a maximal set of hit pixels in consecutive rows of one column, given
by its first and last row. Along axis 0 a run covers [c, c], along axis 1
[r0 - floor(c/2) + 10, r1 - floor(c/2) + 10] and along axis 2
[r0 + c - floor(c/2) + 10, r1 + c - floor(c/2) + 10].

Two runs touch when a pixel of one touches a pixel of the other:

* run A (rows a0 to a1) in column c and run B (rows b0 to b1) in column c-1
  of the same frame touch when [a0 + min(0, s), a1 + max(0, s)] overlaps
  [b0, b1], with s taken for column c;
* a run A of frame f touches a run B of frame f-1 in column c when
  [a0 - 1, a1 + 1] overlaps [b0, b1] (the same pixel or a row neighbour), and
  a run B of frame f-1 in column c-1 or c+1 under the rule above with s taken
  for column c.

Frames and columns
------------------

The core counts frames. Each beat with ``pix_frame`` high is column 0 of a
new frame; the frame number (8 bits, wrapping) then advances and the frame
slot (0 to 11) advances modulo 12. The following beats are columns 1, 2 and
so on. A beat after column 19 and before the next marker is dropped and counted
in COLUMNS_DROPPED. After any reset of the core or of the pixel link the core
drops every beat up to the first marker, without counting.

Labeler
-------

For each column c of frame f the labeler does the following.

1. It finds the runs of the 22 hit bits from row 0 upwards and keeps the
   first four. Further runs are dropped.
2. It collects, for each kept run, the labels of the touching runs: first the
   runs of column c-1 of frame f (in run order), then the stored runs of frame
   f-1 in column c-1, c and c+1 (in that order, each in run order). Labels read
   from frame f-1 are first replaced by their current root from the label
   table. The labels of column c-1 of frame f are used as the labeler gave
   them, so a run that touches two runs of column c-1 whose labels are already
   linked still gives the equivalence, which counts in ENTRIES and among the
   column's four. A frame f-1 slot whose valid bit is clear has no runs.
3. A run with no touching label takes a fresh label. A run with touching
   labels takes the smallest of them. Each other distinct touching label
   gives an equivalence (run label, other label), in the order of step 2.
4. The column keeps at most four equivalences, in run order. Further ones are
   dropped and counted in EQUIVALENCES_DROPPED.
5. Each kept run gives one op-queue entry that carries the run and its first
   equivalence. Each further equivalence of the run gives an entry that carries
   the equivalence alone.
6. The column's entries are written to the op queue together, in run order. The
   labeler keeps credit for the queue: a run whose entries do not all fit in
   the free entries is dropped, with its equivalences, before it takes a label,
   and counted in RUNS_DROPPED. A run that needs a fresh label while none is
   available is dropped and counted in LABELS_EXHAUSTED.
7. The labeler writes the column to the frame store: the hit bits of the runs
   it kept and did not drop, the number of those runs, and their labels in run
   order (a dropped run's hits are removed, so stored runs and stored labels
   always correspond).

Each column c reads the frame f-1 word of column c+5, which column c+4 first
needs as its word c+1. Columns 15 to 19 read words 0 to 4
of their own frame for the next one, which were written long before. The read
data is registered at the SRAM pins and lands two cycles after the read. The
landed word goes to ring place (c+5) mod 5 of a ring of five words, which
still holds word c until column c+1 has been accepted, so the word waits in the
read register until the next column is accepted. After column 19, or after the
last column of a frame cut short, that is column 0 of the next frame. In the cycle in which it leaves, its labels are
resolved to roots through the label table, and the word and its roots are
registered. The ring takes them in the next cycle. The 256-way root look-up
thus has a cycle of its own between two registers. With a column in every
cycle, the word read for column c moves as follows:

=====  ===================================================================
cycle  word c+5
=====  ===================================================================
t      column c is accepted and reads the word
t+1    the SRAM reads
t+2    the word is in the read register, and since column c+1 was
       accepted in t+1 its labels are looked up and registered
t+3    the ring takes the word and its roots
t+4    column c+4 arrives and finds it as its word c+1
=====  ===================================================================

Reading ahead keeps the root look-up and the smallest-root search outside the
one-cycle loop on the previous column's labels. A column that arrives in cycle
t has its entries at the head of the op queue in cycle t+3.

The labels that the labeler stores are roots as the label table saw them when
their word left the read register, or fresh labels. Links made in that cycle or
later leave them stale, and every reader resolves them again through the label
table.

Frame store
-----------

The frame store is two 256x32 two-port SRAMs at one address,
slot x 20 + column (0 to 239).

======  ======================================  ===========
SRAM    word                                    instance
======  ======================================  ===========
hits    bits 21:0 hits, 24:22 run count         ``fs0``
labels  bits 8k+7:8k label of run k (0 to 3)    ``fs1``
======  ======================================  ===========

Port A reads and port B writes. A write and a read of one word never fall on
one edge, because the labeler writes the current frame's slot and reads the
previous one, apart from words 0 to 4 of the current slot, which were written
more than ten cycles before. A 12-bit slot-valid vector in flip-flops marks
the slots whose 20 columns were all written in order. The bit of a slot is
cleared when column 0 of a new frame starts writing it, and set when column 19
is accepted after columns 0 to 18, two cycles before its word is written (no
read of that word comes before column 14 of the next frame). A frame cut short by an early marker therefore leaves its slot
invalid, and the next frame links nothing to it. rst_n and the core soft reset
clear the vector. The SRAM contents are never cleared and never read through an
invalid slot.

Op queue
--------

Sixteen entries in flip-flops, written by up to eight entries a cycle in order
and read by the merge unit one a cycle. An entry holds:

=========  =====  ==========================================
field      bits   meaning
=========  =====  ==========================================
has_run    1      the entry carries a run
fresh      1      the run's label is fresh
label      8      the run's label (also the equivalence's first)
has_eq     1      the entry carries an equivalence
eq_label   8      the equivalence's other label
column     5      column of the run
row_lo     5      first row of the run
row_hi     5      last row of the run
frame      8      frame number of the column
=========  =====  ==========================================

An entry written into an empty queue is read in the next cycle.

Label table
-----------

The label table holds, in flip-flops, for each of the 256 labels:

============  =====  =======================================================
field         bits   meaning
============  =====  =======================================================
state         2      FREE, RESERVED, ROOT or CHILD
root          8      current root of the label
last          5      frame number (low five bits) of the last run of a root's cluster
flagged       1      the root's record has fired the track test
============  =====  =======================================================

Every label's root entry points straight at its cluster's root, so a look-up
takes one read and no entry ever hops through a chain of parents. A link that
kills root d in favour of survivor s rewrites, in the same cycle, the root of
every ROOT or CHILD label whose root is d. FREE and RESERVED labels are left
alone, so a label that the prefetch takes in the same cycle keeps itself as
its root. The label table answers six look-ups each cycle, four for the
labeler and two for the merge unit.

The flag is set by the record unit whenever it writes a record whose fired
bit is 1, at the written root, and a link carries the dead root's flag to the
survivor. A flag that arrives for a root in the cycle in which M2 kills that
root goes to the survivor. Nothing clears it but freeing. A JOIN
writes the survivor with the fired bits of both records, so a trigger that
fired on a root just before it was linked still flags the survivor.

The free map is the set of FREE labels. Each cycle the lowest free label is
found into a staging register, and in the next cycle it enters a prefetch
buffer of eight labels if there is room, so nine labels are held out of the
map once the buffer is full. Taking a label out of the map sets its state to RESERVED, its root to itself, its last frame
to the current frame and clears its flag, so that any look-up of the label
answers itself even before the merge unit has seen the label's first entry.
The labeler can take up to four buffered labels a cycle, lowest first, in run
order.

The parent table keeps, for each label that a link made a CHILD, its survivor
(bits 7:0) and the frame number of the link (bits 15:8). It is two 256x16
two-port SRAMs ``pt0`` and ``pt1`` that port B of both writes with the same
word at each link. Port A of ``pt0`` and of ``pt1`` serve the sweep, which
reads two words a cycle. The sweep is the only reader of the parent table,
and it uses only the link frame. Nothing reads the survivor field. In a
union-find that follows chains of parents it would be the pointer, but here the
root table in flip-flops answers every look-up with a root, so no chain is ever
followed. The parent table is given as two 256x16 copies, and the low byte holds
the survivor instead of a constant so that each word records its link whole.
No logic depends on it. A parent word is read only for a label whose state
is CHILD, and a label becomes CHILD only through the link that writes its
word, so no word from power-up or from a label's earlier life is used.

The sweep visits the labels in ascending order, two a cycle (an even label on
``pt0`` and the next odd label on ``pt1``), a pass every 128 cycles. For each
label it judges:

* ROOT: expired when the current frame number minus ``last`` is at least 12
  (modulo 32). An expired root that is not flagged is freed. An expired flagged
  root asks the record unit for one read of its record into the output queue;
  the label is freed when that read has put the record into the output queue or
  counted it as dropped.
* CHILD: freed when the current frame number minus the link frame is at least
  12 (modulo 256).
* FREE and RESERVED: nothing.

Only one output request is outstanding at a time, and the sweep waits while
it is, so it never meets a root whose record read is in flight and never asks
for one record twice.

An entry waits at most 16 entries in the op queue, 16 operations in the
record queue and the stages between, about 40 core cycles or two frames, so the
expiry of 12 frames leaves a margin of ten frames for a root whose last run is
still on its way. The interface description limits short frames to one in
twelve for the same reason.

A sweep read whose word port B wrote in the same cycle, or in any cycle up to
its judgement, is ignored and the label is judged again in the next pass. The
SRAM does not resolve a read and a write of one word on one edge, and its model
in the wrapper returns X in that case.

A freed label can no longer be named. A root expires only when its cluster has
had no run for 12 frames, so no stored word of the last 12 frames and no queued
entry names it. A child is stored by the labeler at the latest in the frame
after its link (a look-up in the cycle of the link still returns the old root),
because the labeler resolves every label to its root before it uses it, and the
frame store holds 12 frames, so after 12 frames no readable word names it. The
labeler reads only frame f-1, so this leaves a margin of 10 frames.

Merge unit
----------

The merge unit takes one op-queue entry a cycle in two stages.

* M1: look up the roots of ``label`` and ``eq_label``, corrected for the
  change that M2 writes in the same cycle (a fresh label answers itself, and a
  root that M2 kills answers the survivor).
* M2: for a fresh run, set the label to ROOT. If the entry carries an
  equivalence and the two roots differ, link the larger root under the smaller:
  the dead root becomes CHILD, every ROOT or CHILD label whose root is the
  dead root gets the survivor, and the parent table is written with the
  survivor and the current frame number. A run sets ``last`` of its root (the
  survivor for a JOIN) to the entry's frame, whatever the operation. Then hand
  the record unit one operation.

==========  ===================================  ===================================
operation   when                                 record work
==========  ===================================  ===================================
FRESH       fresh run                            write the run's record whole
ADD         run, no link                         read root, add run, write root
JOIN        link, with or without a run          read survivor, read dead root,
                                                 fold and add run, write survivor
(none)      equivalence of one cluster, no run   nothing
==========  ===================================  ===================================

The merge unit stalls while the record queue is full.

Record unit
-----------

Four 256x32 two-port SRAMs ``rc0`` to ``rc3`` hold one 128-bit record per root
at the root's label; ``rc0`` holds bits 31:0 and ``rc3`` bits 127:96. Port A
reads and port B writes.

=========  ==========  ===================================================
bits       field       meaning
=========  ==========  ===================================================
9:0        count       pixel count, saturating at 1023
17:10      first       frame number of the first pixel
25:18      last        frame number of the last pixel
31:26      lo0         lowest axis-0 coordinate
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
110        fired       the track test has held
118:111    root        the cluster's root label when the record was written
124:119    order       per axis k, bit 2k (low end first): tlo_k equals first;
                       bit 2k+1 (high end first): thi_k equals first
127:125    (zero)
=========  ==========  ===================================================

A run of frame t gives the record R(run): count is the run's length, first =
last = t, each axis' lo and hi are the run's range along it, every tlo and thi
is t, fired is 0.

Two records A (the older) and B combine into C as follows, in the operation of
an entry of frame t. Every frame held in A and B lies at or before t, and frame
numbers are ordered by their age (t - x) mod 256: x is earlier than y when its
age is larger, and frames of equal age are the same frame. A record of a
cluster older than 255 frames holds its frames modulo 256: a run leaves its
first, tlo and thi as they are, but a JOIN, which compares ages modulo 256, may
take the other record's later frames as the earlier ones.

* count = min(A.count + B.count, 1023),
* first = the earlier of A.first and B.first (A.first when equal),
  last = the later of A.last and B.last (A.last when equal),
* for each axis k: lo = min(A.lo, B.lo) and tlo = the tlo of the record with
  the smaller lo, or the earlier of both tlo when the lo are equal; hi and thi
  likewise with max,
* fired = A.fired or B.fired, root = the survivor.

ADD writes combine(root record, R(run)). JOIN writes
combine(combine(survivor record, dead record), R(run)) without the run when
the entry has none, both combinations at the frame of the JOIN's entry, so the
survivor's and the dead root's records are ordered by the same ages. FRESH
writes R(run).

The track test is made on every record that the unit writes. Let L be the axis
with the largest hi - lo, the lowest index on a tie. The test holds when
count is at least TRACK_MIN_PIXELS (5 after reset), hi_L - lo_L + 1 is at least
TRACK_MIN_SPAN (5 after reset), and one of the two order bits of axis L is set,
that is, one end of the cluster's long axis was there from its first frame and
the arrival times do not decrease towards the other end. A track whose pixels
all arrive in one frame passes. The test sees only the two ends of the axis, so
a cluster whose middle arrives after both ends (frames 1, 2, 2, 2, 1 along the
axis) passes too. When the test holds on a
record whose inputs had fired = 0 (including a fired bit that forwarding adds
one cycle late), fired is set in the written record, the
label table flags the root, and ``rec_trigger`` gives one pulse (if enabled in
CONTROL). A record whose inputs had fired already does not trigger again.

The unit works in four stages: R1 issues the read on port A, R2 registers the
read data at the SRAM pins, R3 forwards and combines, and R4 makes the track
test and writes on port B. A read does not see the three writes still in flight
(the one in R4 on its own edge, and the two before it), so R3 takes each operand
from the newest write whose address matches, for both operands of a fold. The
fired bit of an operand forwarded from R4 is not final yet, so it is added from
that write one cycle later. When R4 writes the word that R1 would read on the
same edge, R1 does not enable port A and the operand comes from forwarding. A
JOIN reads twice, so it uses two R1 cycles: the survivor in the first, the dead
root in the second. The survivor is forwarded when its read passes R3, in the
JOIN's first R3 cycle, which writes nothing, and held for the second. A FRESH operation needs no read; when the head of the record
queue is the first cycle of a JOIN, the first FRESH anywhere behind it in the
record queue goes alongside it and is written in the cycle in which the JOIN
writes nothing. A fresh label is named by no earlier operation, so this change of
order is never seen.

An output request for an expired flagged root takes an R1 slot ahead of the
record queue, but never between the two reads of a JOIN. Its record goes to the
output queue, or is dropped and counted in RECORDS_DROPPED when the queue is
full, or is neither queued nor counted when CONTROL disables record output, and
the label table then frees the root.

Output queue and record port
----------------------------

The output queue holds ``OUT_QUEUE_DEPTH`` records (8, allowed 4 to 12) in
clock-gated flip-flops. The serializer sends a record as 16 bytes on
``rec_data``, byte 0 (bits 7:0) first, each byte with ``rec_valid`` high for one
``rec_clk`` cycle, and starts the next record in the next ``rec_clk`` cycle.
``rec_clk`` is ``core_clk`` divided by two; every record-port output changes on
the core edge that raises ``rec_clk``. ``rec_trigger`` bypasses the queue and is
high for one ``rec_clk`` cycle per trigger. Triggers can be found once a core
cycle, twice as fast as the pin sends them, so up to 15 pulses wait in a
counter. A trigger found while 15 wait is counted in TRIGGERS and not sent.
CONTROL bit 1 gates only the entry into the queue: records already queued are
sent whole after the bit is cleared. Records leave in the order in which
the sweep found their roots expired. A root is judged once a pass, so a cluster
that expired up to a pass (4.7 frames) after another can send its record first.

Register ring
-------------

The ring is a 32-bit shift register between ``ring_din`` and ``ring_dout`` in
the ``ring_clk`` domain. Its frame format, the register map and the timing of a
read are given in the interface description. A latch hands the request to the
core through a toggle handshake with two-stage synchronizers each way, and the
response is loaded into the shift register at the next latch.

Clocks
------

==========  =========  ===============  =========================================
clock       period     source           use
==========  =========  ===============  =========================================
core_clk    7.407 ns   pad, south-west  core, SRAMs, ``rec_clk`` divider
pix_clk     10.0 ns    pad, west        pixel capture and FIFO write side
ring_clk    100 ns     pad, north       register ring shift register
rec_clk     14.815 ns  core / 2         forwarded on the ``rec_clk`` pad
==========  =========  ===============  =========================================

The limits bound each period from above, so the constraints write 7.407 ns and
the divided clock follows from it. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps. Crossings are bounded by one core period.

Modes
-----

``func`` (``test_mode`` = 0, ``scan_en`` = 0) is the working mode. In test mode
(``test_mode`` = 1) clock muxes behind a wrapper give the pixel and ring domains
``core_clk``. The muxes are selected by ``test_mode`` alone, so the capture
cycle of a scan test (``scan_en`` = 0) also runs every domain on ``core_clk``.
``scan_en`` opens every clock gate and selects the scan inputs. Eight chains
run from ``pix_data[7:0]`` to ``rec_data[7:0]``, balanced by length, with a
lockup latch where a chain changes clock tree. The ``shift`` mode is timed at
25 MHz with ``test_mode`` = 1 and ``scan_en`` left free, so that it covers both
the shift and the capture paths between the former domains. Changing mode needs
a reset.

Resets
------

``rst_n`` asserts asynchronously everywhere and is released through a
synchronizer in each domain (two flip-flops). The ring's CONTROL register also
holds two soft resets:

* the core soft reset clears the core pipeline, both queues, the label table
  and free map, the slot-valid vector, the output queue and the counters, and
  resets the FIFO and the pixel domain with it;
* the pixel link reset resets the pixel domain and both FIFO pointers; the core
  then drops columns up to the next frame marker.

A soft reset is asserted while its bit is 1. Neither touches the SRAM contents
or the ring registers. In test mode the synchronizer wrapper passes ``rst_n``
straight through and the soft-reset bits are forced off, so shifting cannot
reset the chains.

While a domain is in reset its port accepts nothing: beats are not written to
the FIFO, ``rec_valid`` and ``rec_trigger`` are low, and the ring neither shifts
nor latches.

===========================  ==================================================
reset                        minimum length
===========================  ==================================================
``rst_n``                    3 cycles of the slowest running clock (300 ns in
                             ``func``, 120 ns in test mode)
core soft reset              held from one latch to the next, at least 33
                             ``ring_clk`` cycles, far above the 3 core and 3
                             pixel cycles it needs
pixel link reset             as the core soft reset
===========================  ==================================================

The first beat after a reset ends is accepted when its ``pix_clk`` edge comes
at least 3 ``pix_clk`` cycles after ``rst_n`` rises: two edges release the
pixel synchronizer, and the core's own release must also have passed, which at
some phases of the two clocks takes a third edge. A register read in the
first ring frame after reset is carried out as usual.

Latency and throughput
----------------------

=====================================================  ============
step                                                   core cycles
=====================================================  ============
pixel pad to FIFO write (one 10 ns pixel cycle)        1.4
FIFO synchronizer and read                             4
labeler and op queue                                   3
merge unit                                             2
record queue                                           1
record unit and track test                             4
second read of a JOIN                                  1
trigger register and alignment to ``rec_clk``          2
output pad into 10 pF (4.2 ns at the slow corner)      0.6
total                                                  19.0
=====================================================  ============

No entry hops, because the label table answers every look-up with a root, so
the total holds for any chain of links. The bound is 22 cycles without queue
contention.

The first step needs the next ``pix_clk`` edge, which writes the beat held in
the pad registers into the FIFO. When the pixel clock stops after a beat, that
beat waits at the pads until the clock runs again, and its latency counts from
the first edge after the restart.

The merge unit retires one entry a cycle. The record unit needs one write per
operation and reads once for ADD and twice for JOIN. A FRESH needs no read, and
when one lies anywhere behind a JOIN in the record queue it travels with the
JOIN's first read, so the pair takes two cycles for two operations. An unpaired
JOIN takes two cycles. The record unit therefore needs, per frame, one cycle per
operation plus one per unpaired JOIN plus one per output read. At 27 operations
a frame the record queue absorbs the extra cycles of a burst of joins; joins
with no FRESH queued behind them (fresh runs early in a frame, joins of older
clusters late) lower the sustained rate below 27, to 27 / (1 + j) for a
fraction j of unpaired joins. ``FIGURE ops_per_frame`` is measured on a workload
with real joins.

Slot budget per frame (27 core cycles):

==============================  =============================================
user                            slots
==============================  =============================================
labeler                         20 columns, one a cycle, 7 idle
merge unit                      up to 27 entries
record port A                   27 reads: ADD 1, JOIN 2, FRESH 0, output 1
record port B                   27 writes
parent port B                   one write per link
parent port A (sweep)           54 labels, a full pass in 4.7 frames
==============================  =============================================

A label is held for at most 12 frames after its cluster's last run plus one
sweep pass (4.7 frames), so at the full rate of 27 fresh labels a frame the map
would need 27 x 16.7 = 451 labels. The 256 labels sustain
256 / 16.7 = 15 fresh labels a frame on average, with bursts of up to 27 a frame
while the map holds out. LABELS_EXHAUSTED and the free-map low-water register
show when the map runs short.

Flagged roots can be held longer. The sweep has one output request out at a
time and goes back to any flagged root that it finds meanwhile, so it passes
at most about 4.2 records a frame to the output queue or to RECORDS_DROPPED,
one every 6.4 core cycles (run 027, single-pixel tracks at five, six and eight
a frame over 3,000 frames). The record port sends 0.84 records a frame, so
records beyond that are dropped in any case. While more than about four
flagged clusters a frame expire, though, their labels wait longer than the
bound above, and fresh labels for other clusters can run short. In run 027,
four single-pixel tracks a frame ran out of labels 18 times in 21,000 frames,
and 3.5 a frame did not in 25,000.

The testbench prints ``FIGURE ops_per_frame``, the op-queue entries retired per
27 core cycles while the queue is never empty, and ``FIGURE trigger_cycles``,
the longest pad-to-trigger latency without contention in core cycles.

Floorplan
---------

The pads (17 of 80 um on the longest side, inside 140 um of seal ring and bond
pad and 180 um corners) need a die of at least 2.0 mm. The core is sized from
692,600 um2 of SRAM and the synthesized and scan-replaced cell area at 53%
utilization. The first synthesis of the whole RTL gave 1,156,000 um2 of cells
with scan, so the core is (692,600 + 1,156,000) / 0.53 = 3.49 mm2, a square of
1.87 mm, and the die 2.59 mm. The original estimate of 750,000 um2 of cells and
a 2.37 mm die did not count the label table's look-ups.
All SRAM pins lie on one long edge, so the SRAMs stand in face-to-face pairs
around logic channels, and the data flows from west to east.

==========================  ==================================================
region (core, y up)         contents
==========================  ==================================================
upper west                  ``fs0`` (R0, pins down) above ``fs1`` (MX, pins
                            up), labeler between, pixel capture and FIFO at
                            the west end
upper centre                ``pt0`` (R0) above ``pt1`` (MX), label table and
                            merge unit between, op queue at its west end
upper east                  output queue, serializer, ``rec_clk`` divider near
                            the east pads; register ring near the north-east
lower half                  ``rc0``, ``rc1`` (R0, pins down) above ``rc2``,
                            ``rc3`` (MX, pins up), one record channel across
                            the core
==========================  ==================================================

Halos are 20 um and the channels 150 to 200 um. The core clock pad stands by the
south-west corner, so a trunk on Metal4 and Metal5 carries ``core_clk`` to a tap
near the core centre, from which the tree reaches the SRAM clock pins and
flops. The SRAM read path binds timing (5.3 ns clock to output at the slow
corner), so read data is registered at the pins. The SRAMs sample their inputs
well after their clock pin (address setup -0.73 ns and hold +0.85 ns at the slow
corner, -0.23 and +0.34 at the fast), so each macro's internal delay is taken
per corner as the middle of that window, about 0.8 ns slow and 0.3 ns fast. The
skew table adds it to the SRAM pin arrival, and the tree clocks the SRAM pins
about 0.5 ns early.

Power
-----

The core ring and grid are on TopMetal1 and TopMetal2, with Metal1 rails and
Metal5 straps across the SRAMs' Metal4 supply pins (VDD!, VDDARRAY!, VSS!).
Signals route on Metal1 to Metal5. From the SRAM Liberty energies at the
sustained rate (the four record SRAMs about 32 mW, the frame store 12 mW, the
parent copies up to 9 mW), about 16 mW of clock and about 20 mW of logic, the
core draws about 90 mW at the typical corner, 75 mA over 8 VDD pads (under
10 mA a pad), against a 3% static drop. These figures are estimates from
Liberty energies and the sustained rate; the sign-off power run on the final
netlist replaces them: it measured 71.8 mW at the typical corner on the sustained
workload (run 008), and a static drop of 0.27% on VDD and 0.22% on VSS. The straps over the record SRAMs are sized for about
7 mA each.

Sizes and margins
-----------------

==========================================  ==========================
figure                                      value
==========================================  ==========================
labels                                      256
label table flip-flops                      256 x 16 = 4,096
free map and prefetch                       256 + 64
op queue                                    16 x 42 bits
record queue                                16 x 41 bits
output queue                                ``OUT_QUEUE_DEPTH`` x 128 bits
logic cells planned                         about 31,000, ceiling 62,000
logic cells at the first synthesis          57,342 (71,698 with buffers, ties,
                                            pads and SRAMs), run 001
==========================================  ==========================
