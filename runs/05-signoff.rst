Run 5: the first whole sign-off run
===================================

We ran ``signoff run signoff/pcc.toml`` whole, once, at commit 54bf88e on
the routed layout of run 4 (its DEF and GDS, RTL of ddc0314 with
``NUM_TAPS`` 38), in both modes and at all three corners. It took 27
minutes and ended ``SIGNOFF FAIL`` with 25 checks passed and five failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - bench
     - 13 of 14 runs
     - ``test=resets`` stopped on an RTL assertion in the tap update after
       scan shift
   * - coverage
     - error
     - the same run, which coverage repeats
   * - mutants
     - passed (86.7%, control 95%)
     - failed only because the pending row for mutants was no longer needed
   * - drc
     - 21 markers of ``npc.2``
     - ``o21ai_0`` and ``and2_0`` standing one site apart
   * - record
     - error
     - ``runs/signoff.csv`` not written yet (needs ``--record``)

Everything else passed: design, size, structure, crossings, equiv, rtl,
gatesim, placement, macros, grid, routing, antenna, power, ir, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals. Some lines of the report::

  PASS  slack        42 of 42 items passed, 314 s
  PASS  clocks       28 of 28 items passed, 488 s
  PASS  rtl          7 of 7 items passed, 841 s
          note: not a full proof: 2679 of 32077 compare points rest on 20000 random cycles
  PASS  lvs          11 of 11 items passed, 979 s
  FAIL  drc          3 of 4 items passed, 1592 s
          fail rule/npc.2: 21 of 'npc.2 : min. npc spacing ... 0.27um' at (207.08, 232.36) in pcc, ...

.. list-table:: Main figures of run 5
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 88,944
   * - placed cells (with taps, fill aside)
     - 116,486
   * - die
     - 2414.08 x 2108.00 um (5.09 mm2)
   * - utilization
     - 63.5%
   * - worst setup slack, func, ss_100C_1v60
     - +0.442 ns
   * - worst setup slack, shift, ss_100C_1v60
     - +7.892 ns
   * - worst hold slack (ff_n40C_1v95)
     - +0.158 ns
   * - clock latency, skew (sign-off's figures)
     - 4.112 ns, 0.217 ns
   * - power (workload, typical corner)
     - 143.4 mW, of which 42.8 mW macros (estimate)
   * - static IR drop
     - 0.26% (4.7 mV)
   * - router violations
     - 0

Power and IR drop rest on the SRAMs' typical-only views and the macro
powers of the specification, so they are estimates.

Fixes that followed
-------------------

The assertion in the tap update checked that each gradient lands in a cycle
of phase 2 or 3. That holds in functional operation, but not in scan shift
or in the cycles between leaving scan shift and the datapath reset that the
specification requires, and the bench drives both. It was removed in
2dfc660 (no synthesized logic changes), and the bench then passed 15 of 15
runs at that commit.

The ``npc.2`` markers each lie between an ``o21ai_0`` and an ``and2_0`` with
one free site between them (for example ``o21ai_0`` at x = 172.96 um and
``and2_0`` at 174.80 um). The flow already pads the tie cell for the same
rule. We took both cells out of the cell set in c6faba4 and ran the flow
again (run 6).

The record check needs a whole run with ``--record`` on the final layout,
which is listed as open.
