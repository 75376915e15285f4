Run 7: the fixed outline and the designed clock tree
====================================================

Run 7 is ``make gds`` with its own build folders, with the files of commit
4123ee6 (a rerun at that commit gave a byte-identical DEF): the
frozen outline as fixed settings, the RTL with the interpolator's gap
table (90,141 cells), and the new clock step. The whole flow took about
20 minutes at 8 threads. We then ran every sign-off group except the
function checks (bench, coverage, mutants, gatesim) and the record::

  FAIL  electrical   17 of 19 items passed, 364 s
          fail slew/func/ss_100C_1v60: 5 pins over; worst u_clocks.u_sym_gate.u_cell/SCE 1.142 ns (at most 0.75), ...
  PASS  slack        42 of 42 items passed, 369 s
  PASS  clocks       28 of 28 items passed, 653 s
  PASS  rtl          7 of 7 items passed, 1133 s
  PASS  lvs          11 of 11 items passed, 1320 s
  PASS  drc          3 of 3 items passed, 2027 s
  figures: synth_cells=90131 die_area_um2=5.0889e+06 ... setup_slack_ns=0.50357 hold_slack_ns=0.14377

22 groups passed. ``goals`` could not judge the bench figures, since the
bench was left out of this run, and the outline goals passed.

Clock tree
----------

Run 6's tree came from one stock call with a skew limit of 0.2 ns. Reading
its paths showed three causes for the misses. The tree used data buffers,
``bufbuf`` cells and low-power clock inverters next to clock cells, so its
balance at one corner did not hold at another. The builder spent skew on
purpose, and clocked the history SRAMs' write ports up to 0.45 ns ahead of
the flops, which helped their read paths but broke the crossing spread at
``u_clocks.rst_dp``. And the divider gates stood beside the clock port at
the west edge, 550 um from the centre of the ``sym`` sinks, so each divided
tree spanned the die from one end.

We tried the changes one at a time on run 6's stitched placement, judged
after the tree on placement estimates at ss (own clock script):

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ns)
     - ``sym`` skew (ns)
     - ``smp`` to ``sym`` spread (ns)
   * - stock (run 6)
     - 4.479
     - 0.640
     - 0.395
   * - clock cells only, no skew on purpose, limit 0.15 ns
     - 4.577
     - 0.201
     - 0.274
   * - the same, gates at the centre of their sinks
     - 4.571
     - 0.202
     - 0.160
   * - the same, clusters of 40 sinks within 120 um
     - 4.330
     - 0.189
     - 0.120

Ignoring the sinks' own insertion delays, which we also tried, broke the
balance between gated and free branches (3.3 ns of spread), and a buffer
every 150 um doubled the insertion delay. The last row is the design that
the specification's Clock tree section describes, with the trunk on a rule
of double width and spacing on met3 and met4 added. Setup after the
step's timing repair went from +0.376 to +0.29 ns on that placement, with
the tree left as built.

Slew on ``test_mode``
---------------------

Moving the divider gates to mid-die left their test enable (``SCE``) at the
end of an 850 um net driven by an ``inv_2``. ``test_mode`` is held at 0 by
case analysis in the flow's constraints, and the placement estimate gives
such a net no wire at all, so no repair saw it. Commit fe9b029 frees
``test_mode`` for the slew repair of the clock step and estimates the wires
again first. That makes run 8.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - die (mm2)
     - 5.109
     - 5.089 (frozen)
   * - synthesized cells
     - 89,633
     - 90,141
   * - setup slack, func, ss (ns, sign-off)
     - +0.483
     - +0.504
   * - hold slack, ff (ns, sign-off)
     - +0.141
     - +0.144
   * - insertion delay at ss, routed (ns, own script)
     - 3.922
     - 3.687
   * - latency spread at ss, routed (ns, own script)
     - 0.449
     - 0.239
   * - largest slew on a pin (ns, sign-off)
     - within limits
     - 1.142 on both divider gates' ``SCE``

Not run on this layout: bench, coverage, mutants and gatesim (the bench
passed on the RTL at commit 836ea77), and the record.
