Run 6: the layout without the npc.2 pair
========================================

Run 6 is ``make gds`` at commit c6faba4, which takes ``o21ai_0`` and
``and2_0`` out of the cell set after the 21 ``npc.2`` markers of run 5. The
whole flow took 19 minutes at 8 threads. We then ran the sign-off's layout,
deck and timing groups on it (``--only drc,lvs,routing,antenna,slack,clocks,
electrical,parasitics,corners,placement,macros,grid``), not a whole run::

  PASS  slack        42 of 42 items passed, 385 s
  PASS  clocks       28 of 28 items passed, 848 s
  PASS  lvs          11 of 11 items passed, 954 s
  PASS  routing      6 of 6 items passed, 968 s
  PASS  drc          3 of 3 items passed, 1592 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (run 5's sign-off)
     - run 6
   * - ``npc.2`` markers
     - 21
     - 0
   * - setup slack, func, ss (ns)
     - +0.442
     - +0.483
   * - hold slack, ff (ns)
     - +0.158
     - +0.141
   * - die (mm2)
     - 5.089
     - 5.109
   * - cell area (um2)
     - 1,115,955
     - 1,100,071
   * - latency spread at ss after routing, own clock script (ns)
     - 0.175
     - 0.449

The die grew slightly because the core follows the synthesized area, which
moved with the cell set. The clock tree changed with the placement. The
history SRAMs' clock pins now arrive 0.449 ns after ``u_clocks.rst_dp`` at
the slow corner, against a target of 0.3 ns, and after the tree (on
placement estimates) the skew between two history SRAMs is 0.640 ns against
0.6. Both stand in ``signoff/pending``. Sign-off's own clock check, which
holds registers on port paths to their mean arrival, passed. The bench,
coverage, mutants and the logic checks were not rerun on this layout; they
passed on the RTL and on run 4, and the RTL did not change.
