Run 27: release 1.6, lock detectors that follow the echo's level, SIGNOFF PASS
==============================================================================

Release 1.6 changes datapath logic in both loops, which no metal-only fix
on release 1.5's spares could carry, so the block is laid out anew by
``make gds`` at release 1.1's outline and pins. Run 27 is ``make gds
THREADS=8`` and ``make handoff`` on the sources of commit 8400d2e, then
``signoff run signoff/pcc.toml --record -j 8`` on that layout with the
sources of 5aab09f, which differ only in a print of the bench. The layout
took 19 minutes, the sign-off 68 minutes beside other simulations::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 312 s
  PASS  bench        16 of 16 items passed, 351 s
  PASS  crossings    6 of 6 items passed, 474 s
  PASS  slack        42 of 42 items passed, 928 s
  PASS  power        4 of 4 items passed, 1238 s
  PASS  rtl          7 of 7 items passed, 2136 s
  PASS  lvs          11 of 11 items passed, 2142 s
  PASS  mutants      2 of 2 items passed, 2928 s
  PASS  gatesim      24 of 24 items passed, 2960 s
  PASS  drc          3 of 3 items passed, 3792 s
  PASS  goals        10 of 10 items passed, 0 s
  figures: ... synth_cells=91317 wire_length_um=5.1924e+06 power_mw=118.17
           setup_slack_ns=0.77933 hold_slack_ns=0.13255
  SIGNOFF PASS pcc: 30 passed; not applicable: frozen, levels, faults, record

The goal on ``power_mw`` (at most 125.0 mW) passed with 118.17 mW.
``--record`` wrote the figures to ``runs/signoff.csv``. The rtl check
proves the design against the RTL and holds 2,735 of 32,579 compare points
by 20,000 random cycles, the loops' new products among them
(``u_carrier_loop.product_iq`` and others), as its note says.

The change
----------

The detectors called an error small inside a fixed window, -16 to 15,
which does not follow the echo. Each error is now judged against the
squared magnitude of the 10-bit estimate term that the loop multiplied the
residual by (design specification, Lock detectors), the carrier error
takes the whole residual, and both errors keep their scale, so the loops
keep their gains. The bench's new lock range test reads ``STATUS`` at three
echo levels; on release 1.5's detectors it fails as it should (verification
notes, Lock range).

Two faults of the first version were found by the bench before any
layout was judged. Its thresholds took the estimate at the sample's scale,
where it carries two bits more, so they were four times too loose: the
weak echo's flags did not clear, nor did the delay and carrier steps of
``drift`` and ``carrier``. And it counted a sample with a scale of 0 as a
large error, which cleared the carrier flag in the transmit gaps of
``carrier``; such a sample now does not count.

.. list-table:: Lock range, seeds 1 to 17, both placements of the test
   :header-rows: 1

   * - case
     - echo (LSB RMS a component)
     - ``TIMING_LOCK`` set (cycles)
     - ``CARRIER_LOCK`` set (cycles)
     - clear after the step (cycles)
   * - weak echo, then a 5-sample step and a carrier turn
     - 183 to 202
     - 1,056 to 1,133
     - 1,045 to 1,122
     - timing 688 to 858, carrier 947 to 1,300
   * - strong echo
     - 1,228 to 1,316
     - 1,111 to 2,272
     - 1,045 to 1,122
     - 
   * - moderate echo, far-end 17 dB below
     - 564 to 611
     - 1,777 to 2,898
     - 1,177 to 1,490
     - 

The weak echo's carrier flag cleared 1,236 and 1,300 cycles after the step
at seeds 8 and 13 of the test run alone, over the test's limit of 1,225
(1,200 and the ``STATUS`` lag); both stay listed as misses. Sign-off's runs
(seed 1) pass.

Clock tree
----------

The first placements of the new RTL missed the 4.5 ns insertion target
after the tree, by a depth that followed small changes of placement:

.. list-table::
   :header-rows: 1

   * - placement
     - skew limit (ns)
     - path depth
     - clock buffers
     - insertion at ss after the tree, smp / sym / upd (ns)
   * - first RTL, error and scale taken into ``upd``
     - 0.15
     - 
     - 775
     - 4.730 / 4.770 / 4.682
   * - small test judged in ``smp``
     - 0.15
     - 
     - 631
     - 4.338 / 4.361 / 4.312
   * - same, scale 0 not counted
     - 0.15
     - 11 to 14
     - 679
     - 4.681 / 4.749 / 4.640
   * - same placement
     - 0.45
     - 9 to 11
     - 644
     - 4.320 / 4.346 / 4.128
   * - final RTL (run 27)
     - 0.45
     - 8 to 11
     - 705
     - 4.063 / 4.067 / 4.068

The tree builder reported that it kept 320 to 370 ps of its skew limit
back for legalizing and routing, which took the whole 0.15 ns limit, so it
balanced every branch exactly by padding it. With a limit of 0.45 ns (its
own note called about 406 to 458 ps enough) the trial placement routed to
4.10 ns insertion, 0.216 ns skew and 0.207 ns crossing spread at ss, and
run 27's layout to 3.84 ns and 0.146 ns after the ECO step (design
specification, Clock tree).

Results
-------

.. list-table:: Release 1.6 beside release 1.5 (runs 27 and 25)
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup slack, func at ss, tt, ff (ns)
     - +0.696, +1.064, +1.114
     - +0.779, +1.427, +1.347
   * - hold slack, func at ss, tt, ff (ns)
     - +0.465, +0.239, +0.142
     - +0.444, +0.226, +0.133
   * - setup slack, shift at ss, tt, ff (ns)
     - +5.813, +14.640, +16.036
     - +6.050, +14.396, +15.830
   * - hold slack, shift at ss, tt, ff (ns)
     - +0.566, +0.272, +0.143
     - +0.531, +0.249, +0.133
   * - cells, synthesized and placed
     - 89,766 and 118,482
     - 91,317 and 117,031
   * - registers
     - 10,600
     - 10,704
   * - power on the workload at tt (mW)
     - 119.71
     - 118.17
   * - static IR drop
     - 0.22%
     - 0.24%
   * - wire length (mm)
     - 5,385
     - 5,192
   * - mutants, control mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - lines and branches reached
     - 
     - 99.1%, 98.4%
   * - sign-off verdict
     - SIGNOFF PASS, 31 checks (run 25)
     - SIGNOFF PASS, 30 checks (frozen is not applicable)

The project's own checks on this layout: the crossing check (134 crossing
endpoints, 8 synchronized, 126 held words; the constraints without the
lock synchronizers' first stages fail), the four-state reset check and the
datapath reset check with their bad cases, and the slip probe at seeds 1,
15, 22 and 37 with its bad case. Not run on this layout by hand: the scan
shift, spare check and abstract check, which ``make signoff`` runs
(run 28).
