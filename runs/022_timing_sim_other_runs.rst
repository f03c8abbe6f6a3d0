Run 022: the bench's other runs with the final layout's delays (probe)
======================================================================

On 2026-12-24, from 23:51 to 23:58 UTC, the other eight runs of the bench
ran with ``tools/timing_sim.sh`` at commit 901cfd3 on run 020's build, with the
SDF files that run 021 had written and the same plusargs as ``make
timing-sim``, three at a time at four threads each, from a scratch script that
is not committed. ``make timing-sim`` does not run them; this record is what
they showed.

.. code-block:: text

   run                 corner   bench        violations   outside the synchronizers
   shower +seed=1      slow     BENCH PASS   1487         0
   shower +seed=2      slow     BENCH PASS   1487         0
   directed            slow     BENCH PASS   3337         0
   overload +seed=3    slow     BENCH PASS   913          0
   framing             slow     BENCH PASS   7659         1
   reuse               slow     BENCH PASS   12845        0
   resets              slow     BENCH PASS   3205         943
   resets +seed=5      slow     BENCH PASS   3205         943
   shower +seed=1      fast     BENCH PASS   949          0
   shower +seed=2      fast     BENCH PASS   949          0
   directed            fast     BENCH PASS   1612         0
   overload +seed=3    fast     BENCH PASS   732          0
   framing             fast     BENCH PASS   3238         0
   reuse               fast     BENCH PASS   5160         0
   resets              fast     BENCH PASS   1468         238
   resets +seed=5      fast     BENCH PASS   1468         238

Every run gave BENCH PASS at both corners. Six pass the judgement of ``make
timing-sim``; ``framing`` at the slow corner and ``resets`` at both fail it.

* ``resets``, slow corner: a second run of it dumped ``rst_n``, the last stage
  of each reset synchronizer and the two soft-reset bits of CONTROL. Each of its
  940 violations outside the synchronizers after 301 ns (826 after ``rst_n``
  fell, 108 after the core soft reset rose, 6 after the pixel link reset rose)
  lies 5.2 to 10.8 ns after a reset was asserted: the asynchronous clear
  reaches registers and SRAM pins while their clocks run, which no timing check
  of a register held in reset guards. The judgement has no rule for reset
  assertion, so these fail it.
* ``resets``, fast corner: 238 violations. Set against the slow run's reset
  times, 133 lie within 20 ns of an assertion and the rest do not; the bench's
  reset times follow the chip's answers, so they differ between the corners.
  The same dump at the fast corner was tried twice and ended both times at its
  time limit (15 and 25 minutes; with the dump the simulator ran far slower,
  and the slow-corner dump run had taken about half an hour against two
  minutes without it). Not explained.
* ``framing``, slow corner: one setup violation at 286,484.131 ns on the clock
  gate ``u_core.u_pixel.u_fifo.g_word[3].u_clock_gate.u_gate`` of the FIFO's
  write side. Not examined.
* ``shower +seed=2`` and ``resets +seed=5`` gave the same counts as their other
  seeds. Whether ``+seed`` reaches the bench's generator under this simulator
  was not checked.

These stay open: the two resets runs and the framing run are not in ``make
timing-sim``, and a rule for reset assertion would need the reset times from
the bench.
