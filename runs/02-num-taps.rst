Run 2: the tap count nearest 90,000 cells
=========================================

The design specification (Sizing) sets ``NUM_TAPS`` to the even value that
brings the first full synthesis nearest to 90,000 cells. We synthesized
commit 79063ea with ``make synth NUM_TAPS=N`` for the values around the
estimate, with everything else as in run 1:

.. list-table::
   :header-rows: 1

   * - ``NUM_TAPS``
     - cells
     - registers
     - area with macros (um2)
     - from 90,000
   * - 32 (run 1)
     - 81,378
     - 9,941
     - 2,821,248
     - -8,622
   * - 36
     - 87,600
     - 10,378
     - 2,876,903
     - -2,400
   * - 38
     - 88,664
     - 10,542
     - 2,895,847
     - -1,336
   * - 40
     - 92,518
     - 10,706
     - 2,930,698
     - +2,518

Each tap adds about 1,100 to 1,600 cells, and the step from one build to
the next varies because synthesis trades each clock's spare time for area.
38 taps come nearest, so the RTL default should move from 32 to 38.

Run 2 then took 38 taps through placement (``make place NUM_TAPS=38``).
The core grows to 2393.38 x 2086.24 um (4.993 mm2, aspect 1.15) and the die
to 2413.62 x 2108.00 um (5.09 mm2). Every clock still meets setup at placement:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ns)
     - TNS (ns)
   * - smp
     - +0.468
     - 0
   * - sym
     - +0.811
     - 0
   * - upd
     - +1.246
     - 0
   * - ring
     - +1.853
     - 0

Placement ended at 109,466 cells (1,069,887 um2) and 62.6% utilization.
The trial global route had no overflow, with 25% of the tracks used. The
slowest path runs from ``u_timing_loop.mu`` to ``u_interp.weight`` (the
weight table lookup), followed by the rotator product in the carrier loop.
This run was not checked by the early sign-off, since its netlist differs
from the RTL default.
