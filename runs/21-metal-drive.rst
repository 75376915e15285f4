Run 21: release 1.3 with a placement that knows drive, SIGNOFF PASS
=====================================================================

Run 21 is ``make metal-layout THREADS=8``, ``make metal-handoff`` and
``make views`` at commit af4594f (views committed in e061686), then
``signoff run signoff/pcc.toml --record -j 12`` on that layout at commit
e061686. The base is release 1.2's final database, rebuilt from commit
7ef00ad in history and checked against ``eco/base_def.sha256``, as in run
20. The sign-off took 40 minutes and ended::

  PASS  frozen       6 of 6 items passed, 429 s
  PASS  equiv        6 of 6 items passed, 266 s
  PASS  rtl          7 of 7 items passed, 1096 s
  PASS  electrical   19 of 19 items passed, 383 s
  PASS  slack        42 of 42 items passed, 391 s
  PASS  clocks       28 of 28 items passed, 606 s
  PASS  lvs          11 of 11 items passed, 1298 s
  PASS  drc          3 of 3 items passed
  figures: ... setup_slack_ns=0.22723 hold_slack_ns=0.13091 power_mw=147.63 wire_length_um=5.237e+06
  SIGNOFF PASS pcc: 31 passed; not applicable: levels, faults, record

The frozen check found no change to the base layers, ports, pins, pin
order, outline or clock trees (cells added, removed, moved and resized all
0). The rtl check proves 7,887 of the 10,580 registers' next states against
the RTL and holds the other 2,693 (the carrier loop's multiplier registers)
by 64 random runs of 20,000 cycles with no difference, as sign-off's note
says; run 20 had 2,690 such points. The equiv check proves all 10,580
against the synthesized netlist.

What changed since run 20
-------------------------

Run 20's placement of the patch on the spares knew wire length, clock
weight and distance from the taps, but not the drive of a cell, and 280
pins missed the 0.75 ns slew limit at ss. ``eco/metal_assign.py`` now
plans drive with the placement:

* Each driver's limit is the load at which its output transition at ss
  reaches 0.6 ns from a 0.4 ns input, read from the slow library's tables
  (16 fF for ``a21oi_1``, ``o21ai_1`` and ``xor2_1``, 19 for ``nor2_1``, 37
  for ``nand2_1``, 78 for ``buf_2``, 243 for ``buf_8``). A net's load is
  estimated at 0.26 fF for each um of half perimeter and its pins' own.
* A net over its driver's limit takes a buffer from its driver's cluster:
  a ``buf_8`` or ``buf_2``, an ``inv_8`` or ``inv_2`` behind a ``nand2`` or
  ``inv_2``, or for light loads an ``and2``, ``or2`` or ``mux2`` with an
  input tied. Each cluster has one of each buffer kind, and the annealing
  counts them: a cluster asked for more costs as much as a long wire
  between clusters would in slew. A ``nor2`` may now also stand on an
  ``a21oi`` and a ``nand2`` on an ``o21ai``.
* Where a cluster has no buffer left, a lighter one serves as a relay if it
  holds the load within 0.66 ns on the mean wire capacitance that the
  change's extracted nets showed (0.21 to 0.23 fF a um).
* Taps load base nets. Run 20's worst setup path ran through an error tap
  whose ``inv_2`` driver carried 155 fF after the patch. Taps now take only
  base nets with 40 fF of room where the port has such, the other
  polarity behind a spare inverter where only that has room, and a spare
  buffer where the room is under 100 fF.
* The search runs from eight seeds side by side, and the one with the
  fewest nets over their drivers' limits, then the fewest taps over their
  room, then the lowest cost, is kept (seed 6 here).

How it got there
----------------

The search was judged by ``signoff run --only slack,electrical`` on each
layout, 4 to 5 minutes each. Planning buffers in the driver's cluster took
the misses at ss from 280 pins to 19, and the tap rule took setup from
-0.145 ns (the error tap above) to +0.124 and then +0.21 ns. A first model
of each cluster's buffers counted buf_2 and buf_8 alike and picked the
inverter pairs' first stage in another order than the count assumed; with
both fixed, 1 to 2 nets per layout stayed over, all one-drive gates
reaching into the next cluster 190 to 200 um away. A cap of 160 or 200 fF
on every net, tried against a far end that read 0.77 ns behind a ``buf_8``
and in the same runs as the tap rule, left 47 to 94 nets and taps over
their limits; the cap was dropped, and the far end passes in this layout. The relays,
and the pair that may now take an ``inv_8`` behind an ``inv_2``, closed the
rest; the last miss before this layout was a relay judged on 0.70 ns,
which read 0.755 ns at ss, so relays are now judged on 0.66 ns.

What the change took
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - spare cells connected
     - 413: 377 gates (95 buffers) and 36 flops, in 44 clusters
     - 539: 503 gates and 36 flops, in 57 clusters; of the gates, 264
       cells of the mapped patch, 7 tap inverters, 24 tap buffers and 208
       cells of 158 buffers (50 of them inverter pairs, 5 relays)
   * - spares left, by kind (``make metal-spares``)
     - see run 20
     - a21oi 51, and2 73, buf_2 41, buf_8 40, inv_2 55, inv_8 58, mux2 74,
       nand2 88, nor2 110, o21ai 53, or2 77, xor2 65, flops 240
   * - nets changed, rerouted
     - 1,211, 1,045
     - 1,581 (503 new), 1,366
   * - wire of the changed nets
     - 132.7 mm (73.7 mm before)
     - 171.4 mm (103.5 mm before): met1 38.7, met2 43.8, met3 54.6, met4
       34.2 mm
   * - masks that differ from release 1.2's GDS (``make metal-masks``)
     - mcon, met1, via, met2, via2, met3, via3, met4
     - the same eight; every cell placement the same (132 s)
   * - scan chains (``make metal-scan``)
     - the same
     - the same flops in the same order through the three lockup latches;
       the shift delivers every bit on all eight chains, and both bad
       inputs fail
   * - pins and outline (``make abstract-check``)
     - equal to release 1.1's
     - equal to release 1.1's (154 pins)

Timing and electrical
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 18)
     - release 1.3, run 20
     - release 1.3, run 21
   * - setup, func, ss / tt / ff (ns)
     - +0.229 / +0.710 / +0.860
     - +0.095 / +0.703 / +0.857
     - +0.227 / +0.708 / +0.858
   * - hold, func, ss / tt / ff (ns)
     - +0.427 / +0.215 / +0.131
     - +0.427 / +0.214 / +0.131
     - +0.427 / +0.214 / +0.131
   * - setup, shift at 40 ns, ss (ns)
     - +6.275
     - +6.275
     - +6.279
   * - worst path between functional registers, func_plain at ss (ns)
     - +0.697
     - not recorded
     - +0.451, ``u_timing_loop.product_q[1]`` to ``prop[1]``
   * - smp, sym, upd insertion / skew at ss (ns)
     - 4.018 / 0.142, 3.989 / 0.158, 3.998 / 0.086
     - met (sign-off clocks group)
     - 4.026 / 0.134, 4.013 / 0.170, 4.010 / 0.092
   * - slew misses at ss / tt / ff
     - 0 / 0 / 0
     - 280 / 101 / 10
     - 0 / 0 / 0
   * - worst spare output transition at ss (ns)
     - no spare connected
     - 2.763
     - 0.705, a relay (``spare_c47_and2``, 46 fF, 204 um)
   * - utilization
     - 64.2%
     - 64.2%
     - 64.2%
   * - power on the workload at tt (mW)
     - 147.1
     - 147.6
     - 147.6
   * - static IR drop
     - 0.27%
     - 0.27%
     - 0.27%

Release 1.2's tt and ff figures and its clock figures come from the timing
tables of its layout (run 18); the other columns from the sign-off runs and
from ``make metal-timing-tables`` on run 21's layout (``runs/timing.rst``).
The trees are release 1.2's, untouched; their arrivals moved by up to 24
ps, as the new wires couple to them. The worst path between functional
registers now runs through the timing loop's error nets, which drive the
detector's taps; it has 0.451 ns to spare.

Not run and weak
----------------

* The relays hold their nets within 45 ps of the limit at ss (0.705 ns),
  and the planning estimates are only an estimate: 2 nets of this layout
  stand over their drivers' planned limits and 3 taps over their base
  nets' estimated room, all of which pass at extraction. A new fix on
  these spares would be judged by extraction in the same way.
* The search is a randomized annealing from eight fixed seeds. Its result
  repeats exactly (``PYTHONHASHSEED=0``, fixed seeds and sums in a fixed
  order; ``make metal-layout`` in two folders gave the same DEF), but
  another patch may need other seeds or more of them.
* ``make signoff --release`` in a clean clone is not part of this run.
