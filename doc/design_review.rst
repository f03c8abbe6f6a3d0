Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
saw only the requirements and the plan. Each finding below is a case that
fails on the plan as it stood, with the change that answers it and the test or
run that covers it. A second reading of the plan found six more cases (S1 to
S6), which changed the label table and the record unit. Each row's test names a
testbench run (``make bench``; ``tb/README.rst`` lists what each run checks) or a
flow run in ``runs/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Expiry read each root's last frame from the record SRAM on idle read
       slots only. At 27 entries a frame there are none, so nothing expired and
       the free map emptied in about 10 us.
     - high
     - A label table in flip-flops holds each root's last frame, and a sweep
       finds expired clusters without record reads.
     - run ``test=workload``
   * - R2
     - A descending sweep could not free a label two links below its root
       (12 to 9 to 5), which then leaked.
     - high
     - Every label's root entry points straight at the root, and children are
       freed twelve frames after their own link, so depth plays no part.
     - run ``test=directed`` (R2 case); message model
   * - R3
     - Forwarding matched parent values. A read and a write of one SRAM word on
       one edge is undefined, and a garbage value could join the wrong cluster.
     - high
     - No look-up reads a parent word any more. The sweep never reads a word on
       the edge it is written and ignores any word written before its
       judgement. The SRAM model returns X and fails an assertion on a
       same-edge read and write.
     - run ``test=directed`` (runs at c-1 and c+1 joined at c, 160 times
       across the sweep); every run, through the SRAM model's assertion
   * - R4
     - The record unit read a root's record before the two updates ahead of it
       were written, so a one-pixel track over five columns ended with 3 of 5
       pixels.
     - high
     - Two-deep address-matched forwarding into the combine stage for both
       operands of a fold; a read on the edge of a write to its word is not
       issued at all.
     - run ``test=directed`` (five-column track)
   * - R5
     - One equivalence per entry lost a union when a run touched three labels.
     - high
     - A run with k distinct labels gives k-1 entries, at most four
       equivalences a column.
     - run ``test=directed`` (three clusters)
   * - R6
     - After a reset or an early marker, old frame-store words were read as
       frame f-1.
     - high
     - Slot-valid vector cleared by rst_n and the core soft reset; a short
       frame leaves its slot invalid; the core restarts at a marker; fresh
       labels write their record whole.
     - runs ``test=resets``, ``test=framing`` (early marker); gate-level runs
       from random starts
   * - R7
     - A full op queue dropped an entry after its run had a label and was
       stored.
     - high
     - The labeler keeps credit and drops a run before it takes a label; its
       hits are removed from the stored word; drops are counted.
     - run ``test=overload``
   * - R8
     - Housekeeping ran on idle slots only, so labels lived too long at half
       load.
     - high
     - The sweep has its own SRAM ports and visits two labels a cycle; the slot
       budget and the fresh-label rate are in the specification; an empty map
       drops and counts.
     - runs ``test=workload`` and ``test=shower`` (low-water mark)
   * - R9
     - In scan shift the reset synchronizers and soft-reset bits cleared the
       chains.
     - high
     - In test mode the synchronizer wrapper passes rst_n through and the soft
       resets are forced off.
     - scan-shift simulation through all eight chains on the final netlist
       (``make own-checks``, run 008)
   * - R10
     - The 22-cycle budget left out hops and the pad; a four-level chain took
       23 to 26 cycles.
     - high
     - Look-ups answer roots at once, so no entry hops at any depth; the budget
       counts the pad and the second read of a join.
     - runs ``test=workload`` and ``test=directed`` (a label four links
       below its root; ``FIGURE trigger_cycles``)
   * - R11
     - A fold needs a second record read, so 27 joins a frame need more slots
       than the frame has.
     - medium
     - See S6.
     - run ``test=workload`` (``FIGURE ops_per_frame``)
   * - R12
     - The output pads' Liberty capacitance limit lies below the 10 pF board
       load.
     - medium
     - 10 pF stays in the constraints; the pads' outside pins are listed as
       macro pins held to their tables.
     - sign-off electrical check at every corner (run 008)
   * - R13
     - The SRAMs' internal clock delay was taken as zero.
     - high
     - Internal delay per corner is the middle of the address setup and hold
       window; the tree clocks SRAM pins early.
     - clock-arrival table at each corner (run 008)
   * - R14
     - The power estimate was below what the SRAMs alone draw.
     - medium
     - Power derived per SRAM from Liberty energies, an estimate until the
       sign-off power run.
     - sign-off power and IR drop on the workload (run 008)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A hot pixel holds root 0 for ever. A side run takes a fresh label and is
       linked under 0, and the pattern repeats every 20 frames. The sweep
       freed a child only when its root was dead, so each repeat lost a label
       and the map emptied after 255 repeats.
     - high
     - A child is freed twelve frames after its own link, whatever its root
       does. The labeler resolves labels to roots before storing them, so no
       stored word names a child after its link.
     - run ``test=reuse``
   * - S2
     - The merge unit wrote frame f-1 labels back after frame f had read them,
       under backlog and even at the end of every frame.
     - high
     - The labeler stores its own labels with the hits at once, and every
       reader resolves them through the root table.
     - runs ``test=workload``, ``test=overload``
   * - S3
     - The sweep could free a flagged root before its record had been read for
       the output queue, and the track was lost.
     - high
     - A flagged root is freed only when the record unit reports its record
       queued or counted as dropped.
     - run ``test=overload`` (twelve tracks expiring while 60 JOINs fill the
       record queue)
   * - S4
     - Scan capture was timed in no mode, so paths between the former domains
       could fail hold on the tester.
     - high
     - The clock muxes follow test_mode alone, and the shift mode is timed
       with scan_en free, which covers capture too.
     - timing of the ``shift`` mode at every corner (run 008)
   * - S5
     - A two-hop join took 23 cycles and longer chains more.
     - high
     - The root table in flip-flops answers every look-up with a root, so no
       entry hops; the fold's second read is in the budget (20 cycles).
     - runs ``test=workload`` and ``test=directed`` (chain made late in a
       frame, latency checked against 22 cycles)
   * - S6
     - Joins need two record reads, so 27 joins a frame take 54 cycles and the
       op queue overflows, while ``ops_per_frame`` was measured on traffic
       without joins.
     - high
     - A record queue of 16 sits ahead of the record unit; a FRESH write
       travels with the first read of a JOIN, so reads and writes each run at
       one a cycle; joins never outnumber the fresh labels that began their
       clusters. ``ops_per_frame`` is measured on traffic with joins.
     - run ``test=workload``

Review of the revised plan
--------------------------

The changes that answer S1 to S6 were reviewed in the same way, from the
requirements and the revised specification alone. The two protocol
models (``make model``) then ran the protocol at four labels and found the
cases marked M.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A trigger fired on root X just after M2 had linked X under S, so the
       flag landed on a child and S expired unflagged; the record was never
       sent.
     - high
     - The record unit flags the root of every record it writes with the
       fired bit set, a JOIN carries the fired bits into the survivor, and a
       link carries the dead root's flag.
     - protocol models; run ``test=directed`` (model cases 2 and 3)
   * - T2
     - Column 0 of a frame waited for frame f-1 words read after column 19,
       pushing the trigger latency past 22 cycles.
     - high
     - Words are read ahead (five columns since the look-up got its own
       register stage); columns 15 to 19 read words 0 to 4 for the next frame.
     - run ``test=workload`` (``FIGURE trigger_cycles``)
   * - T3 (M)
     - A JOIN's survivor read fell on the edge of the last write to it and
       left the forwarding window before the combine.
     - high
     - Four record stages with three writes in flight, and the survivor is
       forwarded in the JOIN's first combine cycle and held.
     - pipeline model; run ``test=directed``
   * - T4
     - A prefetched label and a link in one cycle could give a fresh label
       another cluster's root.
     - medium
     - A link rewrites only ROOT and CHILD labels, and the prefetch wins.
     - message model
   * - T5
     - Joins far from any fresh label cannot pair, so the record port runs
       below 27 operations a frame on join-heavy traffic.
     - medium
     - A JOIN pairs with the first FRESH anywhere in the record queue, which
       removed the drops of the workload at 27 entries a frame. Joins with no
       FRESH queued behind them still cost a cycle; the specification states
       the rate, 27 / (1 + j).
     - run ``test=workload`` (no drops at 27 a frame)
   * - T6
     - A burst of four isolated runs a column right after reset empties the
       eight-label prefetch buffer, which refills one label a cycle, while
       240 labels are free.
     - medium
     - Not fixed; the op-queue credit drops runs in the same burst a few
       columns later. Listed as open.
     - run ``test=overload`` (LABELS_EXHAUSTED)
   * - T7
     - The track test sees only the ends of the long axis, so arrival times
       1, 2, 2, 2, 1 pass.
     - medium
     - Not fixed; stated in the specification. Per-axis order bits were
       added to the record.
     - run ``test=directed`` (arrival frames 1, 2, 2, 2, 1 pass, as
       specified); listed as open
   * - T8
     - The label table's look-ups do not fit the planned channel and double
       the cell estimate.
     - medium
     - The core was sized from the first synthesis (1.87 mm) and the estimate
       corrected.
     - run 001
   * - T9
     - Data and forwarded clock leave on one core edge, so skew can break the
       board's hold.
     - medium
     - The divider and the record-port registers share one clock leaf, and
       the constraints check hold against ``rec_clk`` at the pad.
     - sign-off timing of the record port at every corner (run 008)
   * - T10
     - The power estimate was below the sum of its own parts.
     - low
     - Restated as about 90 mW typical, an estimate until the sign-off power
       run.
     - sign-off power (run 008)
   * - T11 (M)
     - Markers on every beat make 12 frames shorter than the queue lag, so a
       root could expire with its operations in flight.
     - low
     - At most one short frame in twelve, stated in the interface
       description; the lag bound is derived in the specification.
     - message model (expiry against lag)
   * - T12 (M)
     - A cluster refreshed only by links, or a second output request for a
       root whose read is in flight, freed a label still in use.
     - high
     - Every run refreshes ``last``; one output request at a time, and the
       sweep waits for it.
     - message and pipeline models

Review of the frame-store register stage
----------------------------------------

The register stage after the root look-up (five-word ring, words read five
columns ahead) was reviewed from the requirements, the specification and the
interface description alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - U1
     - The text set a slot valid when column 19 is written, after column 0
       of the next frame has used it, so every frame boundary would lose its
       links.
     - high
     - Text only: the bit is set when column 19 is accepted, two cycles
       ahead of the write, as built.
     - run ``test=workload`` (links across every boundary)
   * - U2
     - The word read by column 19, or by the last column of a short frame,
       waited for a column c+1 that never comes.
     - medium
     - Text only: the next accepted column of either frame releases it, as
       built. A short frame's slot is invalid, so its stale places are
       masked.
     - runs ``test=workload`` and ``test=framing`` (a frame cut short)
   * - U3
     - A link in the cycle of a look-up leaves both old roots in the ring for
       up to four columns, so the labeler sends an equivalence between two
       labels of one cluster, which counts in ENTRIES and in the four kept
       equivalences.
     - medium
     - Stated in the interface description's meeting table; the merge unit
       links nothing for it. The window was one cycle shorter before.
     - not covered by a directed test
   * - U4
     - After a short frame a read of its slot could meet the write of the
       same word.
     - low
     - None needed: port A reads the previous slot only while its valid bit
       is set, so a short frame's slot is never read.
     - SRAM model assertion in every run
   * - U5
     - The text said a word arrives five columns before use (it is four) and
       gave an 11-frame margin for stored children (it is 10).
     - low
     - Text corrected.
     - none needed

Findings of the layout runs
---------------------------

The whole sign-off of run 008 and the reading of its layout gave findings L1 to
L10; L11 came from the sign-off tool's notes on the kit, read again before run 014.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - The fs1 read register fed the 256-way root look-up and the wire back to
       the labeler in one cycle, 0.19 ns short at the slow corner.
     - high
     - The looked-up roots are registered before the word ring, which grew
       to five words read five columns ahead.
     - sign-off slack, run 012
   * - L2
     - The flow read setup 0.44 ns better than sign-off, hidden by a 0.4 ns
       margin: the slow corner's capacitance is 1.12 times nominal, and the
       platform gave vias a tenth of their resistance.
     - medium
     - Layer values fitted to the sign-off extraction; setup margin 0.2 ns,
       and 0.45 ns for the repair after routing, which extracts at nominal.
     - table in run 009
   * - L3
     - Shift-mode removal at the fast corner missed by 0.015 ns, and keeping
       the delay cells then broke the release bound of rst_n.
     - medium
     - Delay for removal per reset branch, capped by the release bound.
     - sign-off slack, run 012
   * - L4
     - The ring run failed on both netlists in test mode.
     - medium
     - None in the design: the sign-off command's simulator keeps a shared
       term at its time-zero value. Listed in pending as a fault of the tool.
     - own check ``make ring-netlist``, run 012
   * - L5
     - Fill touched the I/O cells' metal, and six 800 um windows between the
       SRAM pairs had under 25% Metal2.
     - high
     - Fill reads every cell's metal, and Metal2 and Metal3 take strips of
       the smallest width, each gap on its own grid.
     - sign-off DRC and LVS, run 012
   * - L6
     - Global routing ended 3,163 tracks over the adjusted capacity.
     - medium
     - Adjustments set to what the detailed router lost (0.2 on Metal2 and
       Metal3 in run 009, 0.1 from the track fill read by
       ``scripts/track_fill.py`` in run 015), rail-to-stripe stacks two cuts
       wide, and no rail stacks under the two stripes at the parent-table
       SRAMs' east end; global routing ends with no overflow.
     - runs 009, 012 and 015
   * - L7
     - With the new parasitics the record-port leaf came out 0.5 ns late and
       the skew reached 0.631 ns.
     - medium
     - The leaf aims 0.3 ns ahead of the flip-flops' mean.
     - ``make clock-arrival``, runs 011 and 012
   * - L8
     - Coverage was not in CI after the RTL freeze.
     - low
     - Added to the function step.
     - CI
   * - L9
     - The parent words' survivor field is written and never read.
     - low
     - Stated in the specification: the root table answers every look-up,
       so nothing follows parents; the field stays in the 16-bit word.
     - none needed
   * - L10
     - The layout picture named no SRAM and did not mark the cell area.
     - low
     - Drawn from the final GDS with the SRAM names and the standard-cell
       area.
     - ``make layout-picture``
   * - L11
     - No check read the antenna rule with a diode counted only from the
       layer that joins it to the gate; the kit's deck counts a diode that
       only a higher metal joins, so a lower-metal wire at an SRAM's edge
       could break the rule unseen.
     - medium
     - Own check with a run-time copy of the kit's deck that counts the diode
       only from that layer on; 0 markers on the final GDS.
     - ``make antenna-strict`` and ``make antenna-test``, run 014

Findings of the bench
---------------------

B1 came from the bench phase that drives RECORDS_DROPPED to its limit, written
in run 027. B2 to B4 came from reading the output unit and the pixel capture
against the interface description while the cases of run 039 were written. All
four changed the specification's text and the bench, and no logic.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - B1
     - With more than about 4.2 flagged clusters expiring a frame, the sweep,
       which has one output request out at a time, holds their labels past 12
       frames plus one pass, and the map ran short (four single-pixel tracks a
       frame, 18 runs without a label in 21,000 frames). The specification
       gave 15 fresh labels a frame without this limit.
     - low
     - Text only: the limit is stated. The record port drains 0.84 records a
       frame, so such a load drops records whatever the sweep does, and only
       fresh labels for other clusters are at risk.
     - run ``test=overload`` (record drop phase), run 027
   * - B2
     - The interface description said that TRIGGERS counts the pulses that
       ``rec_trigger`` sends. Triggers can be found once a core cycle and the
       pin sends one every two, and the output unit keeps at most 15 waiting
       pulses, so in a burst of over 15 more triggers than pulses a trigger is
       counted and never sent.
     - low
     - Text: the limit of 15 waiting pulses and the count of unsent triggers
       are stated. The board can tell lost pulses by comparing TRIGGERS with
       its own count.
     - run ``test=directed`` (trigger flood), run 039
   * - B3
     - Nothing stated what happens to records already queued, and to waiting
       trigger pulses, when CONTROL bit 1 or bit 0 is cleared.
     - low
     - Text: the queued records and the waiting pulses are still sent; the
       bits gate only what enters the queue and the count.
     - run ``test=directed`` (record output disabled with records queued,
       trigger flood), run 039
   * - B4
     - A beat enters the FIFO at the ``pix_clk`` edge after the one that
       samples it, so when the clock stops after a frame its last beat waits
       at the pads, and a trigger that it completes waits as long. The
       latency table assumed one more pixel cycle.
     - low
     - Text: stated in the interface description and the latency section.
       The camera sends frames back to back while it takes data, so only the
       last frame before a pause is held.
     - run ``test=directed`` (trigger behind a stopped pixel clock), run 039
