Hold on the record port
=======================

The record outputs are timed against the forwarded ``rec_clk``, which the divider register
drives out through its own pad. Hold repair in the two-corner session asked for about 2 ns on
``rec_trigger``, which looked like the mixed corner latencies of a generated clock that the
closing notes describe, and a hold exception on these outputs was tried in the layout SDC.
Timing the routed layout one corner at a time showed that the miss was real:

.. code-block:: text

   rec_trigger (output)                   10.391    8.423   -1.968 (VIOLATED)   slow
   rec_trigger (output)                    4.413    3.366   -1.047 (VIOLATED)   fast

Two causes add up. The pad's rising delay into 10 pF (5.1 ns at the slow corner) is about
1 ns longer than its falling delay, and the clock checks on its rising edge. The divider's
output also drove the output queue's byte select through two shared inverters before it
reached the pad, which put 1.2 ns between the divider and the pad against 0.8 ns on the data
side.

The exception was dropped, so hold repair delays the record outputs again, and the
``rec_clk`` pad got a buffer of its own on the divider's output (``rec_clk_pad_driver``).
The divider and the ten output registers stay on two equal buffers from one tree net.

=========================  ==============  ==============  ===============
record-port hold (ns)      slow            fast            rec setup slow
=========================  ==============  ==============  ===============
exception, shared driver   -1.968          -1.047          +7.724
repaired, own driver       +2.366          +0.748          +2.224
=========================  ==============  ==============  ===============

Repair sees the fast corner with the slow corner's latency up to the divider, so it pads
more than one corner at a time needs. The setup budget of two core periods leaves room for it.
