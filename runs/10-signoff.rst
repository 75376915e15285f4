Run 10: the last whole sign-off run
===================================

Run 10 is a whole ``signoff run signoff/pcc.toml`` at commit f0192c3 on run
8's layout, which run 9 had rebuilt byte for byte from a clean checkout,
with the gate simulation miss of run 9 listed in ``signoff/pending``. It
took 36 minutes at 8 threads::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        15 of 15 items passed, 99 s
  PASS  coverage     3 of 3 items passed, 213 s
  OPEN  gatesim      20 of 22 items passed, 1035 s
  PASS  mutants      2 of 2 items passed, 1235 s
  PASS  drc          3 of 3 items passed, 2128 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN pcc (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults

Every check but the gate simulation passed, the locked limits and the
frozen outline among them, and the record matched run 8's figures within
2%. The open item is ``test=ring`` from random start states on both
netlists, which also fails on the RTL from those states (run 9's record).
The design is therefore not signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 10
   * - verdict
     - FAIL (mutants)
     - OPEN (gatesim, listed)
   * - mutants caught, all and control
     - 25 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - gate simulation
     - 22 of 22
     - 20 of 22 (``test=ring`` from random starts)
   * - setup slack, func, ss (ns)
     - +0.596
     - +0.596
   * - hold slack, ff (ns)
     - +0.148
     - +0.148
