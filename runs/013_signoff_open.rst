Run 013: whole sign-off of commit ecb43d2
=========================================

``make signoff`` ran from a clean clone of commit ecb43d2 (release 1.0's files
with run 012's slack figures recorded) with an empty build folder, 43 minutes in
all. The layout is the same as run 012's.

.. code-block:: text

   SIGNOFF OPEN llucmajor_trg (not signed off): 29 passed; open: gatesim;
   not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1182 s
   PASS  lvs          25 of 25 items passed, 1659 s
   PASS  record       18 of 18 items passed

Every check of the command passed except the two ring runs, which stay open in
``signoff/pending`` as a fault of the command's simulator (run 009). Every own
check passed: clock arrival, hold buffers, current density, scan shift through
eight chains, the views at three corners, and the ring run on both netlists
from all ones and two random starts. Because of the open ring runs the chip is
not signed off. ``make signoff`` exits with an error, since the verdict is not a
pass.
