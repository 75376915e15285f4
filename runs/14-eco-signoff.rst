Run 14: release 1.1, the functional ECO, SIGNOFF PASS
=====================================================

Run 14 is ``make eco-gds`` at 8 threads on release 1.0's final database
(``build/flow``, whose DEF ``make eco-base-check`` holds to release 1.0's
hash), with ``eco/rtl.patch`` and ``eco/model.patch`` at commit aaa99f4,
then ``make eco-handoff`` and the whole sign-off of ``signoff/pcc.toml``
with ``--record`` at commit 903e1d5 (the views) on the same build, which
took 43 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  bench        16 of 16 items passed, 90 s
  PASS  equiv        6 of 6 items passed, 442 s
  PASS  slack        42 of 42 items passed, 474 s
  PASS  frozen       5 of 5 items passed, 674 s
  PASS  gatesim      24 of 24 items passed, 1230 s
  PASS  rtl          7 of 7 items passed, 1422 s
  PASS  drc          3 of 3 items passed, 2558 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS pcc: 31 passed; not applicable: levels, faults, record

The ECO
-------

Synthesis of the patched RTL (``make eco-synth``) restructures logic all
over the design, so the registers whose next state changed are found by
cone structure first and then by 65,536 random vectors at the named leaves.
71 registers changed: the 48 bits of the interpolator's weight registers
(``u_interp.weight``, fed by both weight tables) and the 32 bits of the
timing error products (``u_timing_loop.product_i``, ``product_q``), less
bits that are equal in both tables. Their new logic is 2,022 cells, and
1,743 cells of release 1.0's netlist fed them. The patch stage needed seven
rounds of repair and routing to bring setup back to the flow's margin,
because the copied logic comes from synthesis unbuffered at its smallest
sizes. A first pass left one new net at 0.785 ns of slew at sign-off
against 0.75 ns (aaa99f4 repairs the new logic to 10% inside the limit).

``make eco-gds`` took about 3 minutes at 8 threads (patch 125 s, timing
27 s, stream 19 s). ``eco-report`` against release 1.0's final DEF:

.. list-table::
   :header-rows: 1

   * - cells (fill aside)
     - patch
     - timing ECO
     - total
   * - added
     - 2,351
     - 13
     - 2,364
   * - removed
     - 2,021
     - 0
     - 2,021
   * - resized
     - 19
     - 11
     - 30
   * - moved
     - 8
     - 0
     - 8

98.17% of release 1.0's 112,071 cells (98.42% with fill and taps) and
97.26% of its 122,566 routed nets stand unchanged, and 1,316 nets (1.07%)
were routed again. Sign-off's frozen check counts 2,360 added, 2,020
removed, 30 resized and 8 moved, and finds ports, pins, pin order, outline
and clock tree unchanged. Removed, moved and resized cells are 1.83% of the
112,404 placed cells (the ECO's target is 2%), and the added cells 2.10%.
Counted together, added and removed cells come to 3.9%, so the change sits
at the size where a new layout starts to pay. We kept the ECO because it
leaves 98% of the signed-off cells and 97% of the routed nets as they were.
A hand-written patch that kept the normal table's logic and added only a
new gap table behind a select would have added fewer cells. It was not
tried.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 11)
     - release 1.1 (run 14)
   * - setup slack, func at ss (ns)
     - +0.596
     - +0.164
   * - hold slack, ff (ns)
     - +0.148
     - +0.148
   * - worst slip error, test=slip_seeds
     - 0.255 (seed 15, fails)
     - 0.177 (seed 51)
   * - weakest window after a slip
     - 27.0 dB (seed 37, fails)
     - 33.7 dB (seed 43)
   * - workload power (mW)
     - 144.2
     - 145.2
   * - cell area (um2)
     - 1,108,220
     - 1,113,310
   * - wire length (mm)
     - 5,141
     - 5,245
   * - IR drop per rail
     - 0.27%
     - 0.27%
   * - synthesized cells (files.synth)
     - 90,131
     - 89,537

The worst setup path now runs from ``u_timing_loop.mu`` through the new
table logic to ``u_interp.weight``. Setup fell from +0.596 to +0.164 ns,
because the least-squares table has less regular entries than the cubic
one and its logic is deeper. ``synth_cells`` counts the resynthesized
netlist of the patched RTL, which sign-off's equivalence check compares
with the final netlist, not the cells of the layout.

The ECO's own checks on the same build all passed: the equivalence of the
netlist written from the ECO's DEF with the patched RTL (``make eco-equiv``,
proved in 105 s), and of the resynthesized netlist (``eco-equiv-synth``),
the scan chains flop by flop and the shift through all eight
(``eco-scan``), the four-state reset check on the patched RTL
(``eco-xcheck``), the base check (``eco-base-check``, which also failed on
a DEF with one byte changed) and the stop cases (``eco-cases``). The
floorplan check passes on the ECO's DEF. No flop was added, so no chain
changed.

Not run here: a second proof that release 1.0's netlist differs from the
patched RTL (``eco-equiv-base``, about 15 minutes) was run on the first
trial only, and ended undecided, which the target counts as the expected
failure.
