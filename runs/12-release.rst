Run 12: release 1.0
===================

Run 12 is the release run of commit a08b51b, tagged ``v1.0``. It has two
parts, both on the same clean build.

``make signoff`` in a fresh clone of the tag (an empty build folder) rebuilt
synthesis, the layout and the hand-off views, ran the whole sign-off and
then the project's own reset, scan shift and clock scripts. It took 52
minutes at 8 threads and exited 0::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 282 s
  PASS  gatesim      22 of 22 items passed, 540 s
  PASS  drc          3 of 3 items passed, 2106 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcc: 30 passed; not applicable: lock, frozen, levels, faults
  xcheck: PASS
  scan: chain lengths 975 976 1745 1746 1745 1746 1434 175
  scan: PASS
  CLOCK TARGETS PASS at ss_100C_1v60

The final DEF is byte-identical to run 11's, and the rebuilt abstract and
Liberty models equal the committed ones in ``views/``. Each of the project's
scripts also failed, as it must, on its bad input (the unreset waiting flag
for the reset check, an empty chain and a cut chain for the scan check).
The record matched ``runs/signoff.csv`` on all 18 items. The lock check had
nothing to compare in that clone, because the locked limits lie beside the
project's own checkout only.

``signoff run signoff/pcc.toml --release`` then ran on the same build from a
checkout of the tag beside the locked limits::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  bench        15 of 15 items passed, 68 s
  PASS  coverage     3 of 3 items passed, 166 s
  PASS  slack        42 of 42 items passed, 348 s
  PASS  clocks       28 of 28 items passed, 596 s
  PASS  gatesim      22 of 22 items passed, 642 s
  PASS  mutants      2 of 2 items passed, 938 s
  PASS  lvs          11 of 11 items passed, 1082 s
  PASS  drc          3 of 3 items passed, 1966 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcc: 31 passed; not applicable: frozen, levels, faults

It took 33 minutes at 8 threads and ended SIGNOFF PASS with every release
bar met and nothing open. The lock check compared the locked limits with the
project's copies and passed. ``signoff/pending`` is empty. Neither part ran
with ``--record``. The release run's 16 figures equal those in
``runs/signoff.csv`` (written by run 11), so that file stands for this run
too.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - verdict
     - PASS (30 checks)
     - PASS (31 checks, lock included), release
   * - setup slack, func, ss (ns)
     - +0.596
     - +0.596
   * - hold slack (ns)
     - +0.148
     - +0.148
   * - workload power, tt (mW)
     - 144.2
     - 144.2
   * - synthesized cells
     - 90,131
     - 90,131

Left unchecked or estimated, as in run 11: paths and power that touch the
SRAMs rest on their typical-only view, glitch power is left out, the DRC deck
did not check density, and the RTL comparison rests on random cycles for
2,679 of 32,077 compare points.
