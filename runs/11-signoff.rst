Run 11: SIGNOFF PASS
====================

Run 11 is ``make gds`` from an empty build folder at commit 5bec13d (the
flow's inputs have not changed since), then ``make handoff`` and the whole
sign-off with ``--record`` at commit c911063, which took 41 minutes at 8
threads::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  bench        15 of 15 items passed, 70 s
  PASS  coverage     3 of 3 items passed, 202 s
  PASS  slack        42 of 42 items passed, 394 s
  PASS  clocks       28 of 28 items passed, 652 s
  PASS  gatesim      22 of 22 items passed, 918 s
  PASS  ir           2 of 2 items passed, 935 s
  PASS  mutants      2 of 2 items passed, 1045 s
  PASS  lvs          11 of 11 items passed, 1193 s
  PASS  drc          3 of 3 items passed, 1889 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pcc: 30 passed; not applicable: frozen, levels, faults, record

The gate simulation of ``test=ring`` from random starts, open since run 9,
was a testbench fault. The run's copy checks turned cancellation and the LMS
on before it had written the symbol map, which the specification leaves
undefined after power-up. The device and the model then mapped symbols
through their own random contents, the first LMS updates of taps 4 to 17
differed by a few hundred LSB, and a residual came out one LSB off near
cycle 31,000. From zeros and from all ones both had the same map, so the
run passed. A probe that logged every coefficient write of the device and
of the model showed the first difference right after the first datapath
reset, long before cancellation was trained.

The bench now writes all 256 entries before the copy checks (c7a3afd), and
it fails any run that turns cancellation or the LMS on while a code that it
sends, or the gap code, is unwritten. That rule failed ``test=ring`` and
``test=scan`` before the fix, and every run passes after it, in the RTL
bench from zeros, all ones and random starts, and in sign-off's gate
simulation on both netlists. The two pending rows were then removed, and
``signoff/pending`` is empty.

The record's 16 figures came out equal to run 8's to the last digit, so
``runs/signoff.csv`` is unchanged. The new ``rebuilt`` check held the
committed abstract and Liberty models equal to those that ``make handoff``
built from this layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - verdict
     - OPEN (gatesim, listed)
     - PASS
   * - gate simulation
     - 20 of 22 (``test=ring`` from random starts)
     - 22 of 22
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage
     - pass
     - pass (lines 99.1%, branches 98.6%)
   * - setup slack, func, ss (ns)
     - +0.596
     - +0.596
   * - hold slack (ns)
     - +0.148
     - +0.148
   * - static IR drop, VDD and VSS
     - 0.27%
     - 0.270%, 0.270% (4.86 and 4.87 mV)
   * - workload power, tt (mW)
     - 144.2
     - 144.2

Left unchecked or estimated, as the run's notes say: paths and power that
touch the SRAMs rest on their typical-only view; the activity comes from a
simulation without cell delays, so glitch power is left out; the DRC deck
did not check density; the RTL comparison rests on 20,000 random cycles for
2,679 of 32,077 compare points; scan outputs are compared only with
``scan_en`` at 0, and the chains are flushed by the project's own
scan-shift script instead.
