Run 8: the whole sign-off run on the final layout
=================================================

Run 8 is ``make gds`` at commit fe9b029, which repairs the slew on
``test_mode``'s nets that run 7 missed (the clock step frees ``test_mode``
from case analysis for its slew repair and inserted 11 buffers in 7 nets).
We then ran the whole sign-off with ``--record`` on it (``signoff run
signoff/pcc.toml --record`` with this run's build folders), which took 37
minutes at 8 threads::

  PASS  electrical   19 of 19 items passed, 416 s
  PASS  slack        42 of 42 items passed, 419 s
  PASS  clocks       28 of 28 items passed, 731 s
  FAIL  mutants      1 of 2 items passed, 1104 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  drc          3 of 3 items passed, 2204 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL pcc (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every layout, timing, logic and deck check passed, with the outline goals
of the frozen die. The project's own clock script met its three targets at
ss, tt and ff after the tree and on the extracted final layout (design
specification, Clock tree), and both equivalence proofs of CI ended
EQUIVALENT on this run's netlists, in about 60 and 70 s.

The mutation check failed. Its draw follows the RTL, and the gap table
brought one new survivor: a bit of the gap table's ``w_m1`` stuck at 1.
The runs reach only the gap rows near ``mu`` = 9/8, where that weight is
negative and the bit is already 1. The four survivors of run 5 are still
there (a register decode constant in the ring, the carrier loop's rounding
offset, the filter tree's saturation and the upd gate's test enable), so
the bench went from 26 of 30 to 25 of 30. The fix is better tests, not a
change to the design or the draw.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7 (partial sign-off)
     - run 8
   * - setup slack, func, ss (ns)
     - +0.504
     - +0.596
   * - hold slack, ff (ns)
     - +0.144
     - +0.148
   * - largest slew over the limit
     - 1.142 ns on the divider gates' ``SCE``
     - none
   * - power on the workload (mW, estimate)
     - 144.6
     - 144.2
   * - static IR drop (estimate)
     - 
     - 0.27% (4.9 mV)
   * - mutants caught, all and control
     - not run
     - 25 of 30 (83.3%), control 19 of 20 (95%)
