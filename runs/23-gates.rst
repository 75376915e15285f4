Run 23: release 1.4 with clock gates, SIGNOFF PASS
===================================================

Run 23 is ``make gds THREADS=8``, ``make handoff`` and ``make views`` on
the head's RTL at commit 6b70f9a (views committed in 46b2f1c), then
``signoff run signoff/pcc.toml --record -j 12`` on that layout at commit
46b2f1c. The layout is release 1.3's function laid out anew at the frozen
outline, floorplan and pins, with the symbol map's clock gated by the map
write strobe and each history SRAM clock pin gated by its port's select
(design specification, Power). The flow took 8 minutes from the clock tree
to the stream, and the sign-off 30 minutes::

  PASS  bench        16 of 16 items passed, 63 s
  PASS  equiv        6 of 6 items passed, 191 s
  PASS  electrical   19 of 19 items passed, 357 s
  PASS  slack        42 of 42 items passed, 359 s
  PASS  clocks       28 of 28 items passed, 615 s
  PASS  power        4 of 4 items passed, 626 s
  PASS  mutants      2 of 2 items passed, 887 s
  PASS  rtl          7 of 7 items passed, 1046 s
  PASS  drc          3 of 3 items passed, 1812 s
  PASS  goals        10 of 10 items passed, 0 s
  figures: ... synth_cells=89743 cell_area_um2=1.149e+06 wire_length_um=5.3796e+06 power_mw=119.69
           setup_slack_ns=0.69594 hold_slack_ns=0.14098
  SIGNOFF PASS pcc: 30 passed; not applicable: frozen, levels, faults, record

The goal on ``power_mw`` (at most 125.0 mW) passed with 119.69 mW. The rtl
check proves the layout against the RTL except 2,677 of 32,201 compare
points (the carrier loop's multiplier registers), which it holds by 20,000
random cycles, as its note says. ``--record`` wrote the figures to
``runs/signoff.csv``.

How the layout got there
------------------------

The gates cost clock tree depth, and the tree builder pads every branch
to the latest one, so each trial was judged by the clock targets after
the tree (``make cts``, ``scripts/clock_report.tcl`` at ss) and, where it
routed, by a partial sign-off of power, slack, clocks and the layout
groups. The trials ran on the flow's own placement, in build/flow or in a
scratch copy of its stitched database.

.. list-table::
   :header-rows: 1

   * - trial
     - map gating
     - insertion after the tree, ss (ns)
     - what decided
   * - 1
     - a gate for each of the 256 entries, behind the ``sym`` gate
     - 5.311 to 5.639 (17 levels, 1,778 buffers)
     - an entry's 16 flops lay 350 um apart, as the placer lays the map
       out by bit, so each gate got a subtree of its own
   * - 2
     - the same, with the map placed in 64 or 16 tiles of four or 16
       entries (placement regions)
     - 4.65 to 4.70 (64 tiles)
     - the trial route at placement lost 690 to 2,180 gcell edges (2 in
       release 1.2): the map's data and read nets crossed every tile
   * - 3
     - one gate behind the ``sym`` gate, at the map's centre
     - every register about 0.6 ns later than in release 1.2 by the same
       placement estimate
     - the map's 4,096 flops hung one gate and a subtree below a ``sym``
       leaf
   * - 4
     - one gate beside the ``sym`` gate, on the hub; register clock slew
       aimed at 0.50 ns at ss
     - 4.075, routed 3.759
     - sign-off's clocks group failed: 3,850 register clock pins over
       150 ps at tt (174 ps), the power check read 115.31 mW
   * - 5
     - as 4, register clock pins held to 0.24 ns at ss
       (``-max_sink_slew``)
     - 4.472, routed 4.202
     - all ten groups of a partial sign-off passed; this is run 23's
       layout

The SRAM gates took the place of release 1.2's pin buffers. In the first
layout a pin buffer stood between each gate and its pin and then became a
delay cell, and the SRAM pins were the latest ``sym`` sinks, 0.3 ns behind
the flops; the gate alone holds the pin back enough (Clock tree, SRAM
clock pins). Trial 4's aim of 0.50 ns cut the tree to 9 levels, and aims
of 0.28 to 0.36 ns still left up to 5,700 pins over 150 ps at tt; a limit
on the register pins alone keeps the sharp edges that sign-off asks for
and lets the builder choose the upper levels.

Figures beside release 1.3
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 21)
     - release 1.4 (run 23)
   * - power on the workload, tt (mW)
     - 147.63
     - 119.69
   * - clock network (mW)
     - 16.75
     - 12.53
   * - setup slack, func at ss, tt, ff (ns)
     - +0.227, +0.708, +0.858
     - +0.696, +1.079, +1.123
   * - hold slack, func at ss, tt, ff (ns)
     - +0.427, +0.214, +0.131
     - +0.464, +0.238, +0.141
   * - setup slack, shift at ss (ns)
     - +6.279
     - +5.813
   * - clock insertion at ss, after the ECO step (ns)
     - 4.026
     - 4.202
   * - clock skew and spread at ss, after the ECO step (ns)
     - 0.170 and 0.147
     - 0.185 and 0.148
   * - register clock slew at tt, sign-off (ps)
     - 
     - 121
   * - cells, synthesized and placed
     - 89,850 and 115,397 (release 1.2's base)
     - 89,743 and 118,482 (19 clock gates, 1,836 spares)
   * - utilization
     - 64.2%
     - 64.2%
   * - static IR drop
     - 0.27%
     - 0.22%
   * - wire length (mm)
     - 5,237
     - 5,380
   * - router violations, DRC
     - 0
     - 0

Not run here: the release run from a clean clone, which follows as run
24, and CI in a fresh clone. The savings by measure and the split by unit
and tree are in the design specification (Power).
