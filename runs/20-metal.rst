Run 20: release 1.3 as a metal-only change on release 1.2, and its whole sign-off
==================================================================================

Run 20 is ``make`` at 8 threads at commit b52a211 (with the testbench of
fdff700, then in the working tree): release 1.2's layout
rebuilt from commit 7ef00ad in history (``make base``, 14 minutes from
scratch, final DEF ``ea1c6e52...`` as in ``eco/base_def.sha256``), and the
lock detectors of release 1.3 connected from its spare cells
(``make metal-layout``, under 2 minutes). ``signoff run signoff/pcc.toml
--record`` then judged that layout, with its hand-off views from ``make
metal-handoff``. The sign-off ended::

  PASS  frozen       6 of 6 items passed, 627 s
  PASS  equiv        6 of 6 items passed, 370 s
  PASS  rtl          7 of 7 items passed, 1310 s
  PASS  slack        42 of 42 items passed, 428 s
  PASS  clocks       28 of 28 items passed, 686 s
  PASS  lvs          11 of 11 items passed, 1468 s
  PASS  drc          3 of 3 items passed, 2350 s
  FAIL  electrical   9 of 19 items passed, 420 s
          fail slew/func/ss_100C_1v60: 280 pins over; worst spare_c56_buf8/A 2.763 ns (at most 0.75)
          fail capacitance/func/ss_100C_1v60: 17 pins over; worst spare_c62_a21oi/Y 85.8 fF (at most 44.87)
          fail slew/func/tt_025C_1v80: 101 pins over; worst spare_c56_buf8/A 1.612 ns (at most 0.75)
  figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1045
           ... power_mw=147.60 ir_drop_pct=0.272 setup_slack_ns=0.094971 hold_slack_ns=0.130925
  SIGNOFF FAIL pcc (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record

What the change took
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spare cells connected
     - 413 of 1,656: 377 gates (95 of them buffers or inverter pairs) and
       36 flops, in 44 of the 92 clusters
   * - spares left, by kind
     - a21oi 54, and2 83, buf_2 52, buf_8 49, inv_2 70, inv_8 68, mux2 83,
       nand2 108, nor2 119, o21ai 60, or2 87, flops 245 (``make
       metal-spares``)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (sign-off frozen: base_layers, ports, pins, pin_order,
       outline, clock_tree)
   * - nets changed, rerouted
     - 1,211: 377 new, 148 base nets that gained a spare load or lost a
       spare tie or a base pin, and 686 base nets whose li1 or met1 wires
       covered a spare pin of the patch; 1,045 of them with new wiring
   * - wire of the changed nets
     - 132.7 mm against 73.7 mm before; met1 26.8, met2 35.6, met3 43.3,
       met4 27.0 mm
   * - masks that differ from release 1.2's GDS
     - mcon, met1, via, met2, via2, met3, via3, met4; every cell placement
       the same (``eco/mask_diff.py``, 146 s)
   * - router DRC, antennas
     - 0, 0 (antennas cured by metal bridges only)

How it got there
----------------

The first detector (a run of 64 small errors to set and of 64 large ones
to clear) fitted in 14 clusters, but the errors that the bench logged
showed that it could not clear after a delay step and set before
convergence, because both phase detectors are products. The leaky level
that replaced it costs twice the gates. Synthesized onto the spare kinds
for area it took about 210 gates, which spread over 35 to 45 clusters.

At the sample rate the level's carry paths, over spares up to 900 um
apart, arrived 26 ns late; in ``sym`` (18.2 ns) still 4.8 ns late. In
``upd`` with its marks taken into ``upd`` first, every path of the level
logic has a whole 36.4 ns cycle and met. The small test of the error then
missed by up to 4.6 ns, because the error arrives 8.5 ns into its cycle and
the test wandered across clusters; splitting it into two halves and
keeping the cones of ``smp`` flops within 250 um of their taps closed it.
The patch also needed ``rst_dp`` out of its answer term (the equivalence
check found that the first patch ORed the flags in during a datapath
reset).

Two checks could not take the change as first built. Sign-off's
equivalence against a full synthesis of the head left 353 to 481 multiplier
registers undecided, because that synthesis rebuilds 5,495 register cones
of the datapath differently from release 1.2's, even when told to build its
operators like release 1.2's run (``-like``). The check now goes against
release 1.2's synthesized netlist with the patch merged
(``eco/metal_synth.py``), which it proved in 58 s; the rtl check proves the
layout against the RTL. The placement of the patch differed from run to
run until Python's hash seed and the order of the cost sums were fixed.

Timing and electrical
---------------------

Figures of run 20 beside run 18 (release 1.2), both whole sign-off runs.
Slack is the worst over each mode and corner, in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 18)
     - release 1.3 (run 20)
   * - setup, func, ss / tt / ff
     - +0.229 / not recorded / not recorded
     - +0.095 / +0.703 / +0.857
   * - hold, func, ss / tt / ff
     - not recorded / not recorded / +0.131
     - +0.427 / +0.214 / +0.131
   * - setup, shift (40 ns), ss
     - not recorded
     - +6.275
   * - clock skew, latency (sign-off clocks group)
     - met, 28 items
     - met, 28 items; skew 0.222 ns, latency 3.98 ns at ss
   * - utilization
     - 64.2%
     - 64.2% (the same cells)
   * - power on the workload (tt)
     - 147.1 mW
     - 147.6 mW
   * - static IR drop
     - 0.27%
     - 0.27%
   * - wire length
     - 5,169 mm
     - 5,228 mm

The worst func setup path is no longer the scan input behind chain 7's
lockup latch: it runs from ``u_timing_loop.product_q[1]`` to
``u_timing_loop.prop[4]`` through the error nets, which now also drive the
detector's spare gates. The clock trees are release
1.2's, untouched, and meet their targets.

The electrical group fails. The spare gates are the smallest drive of the
library, and 184 patch nets cross between clusters on a 200 um grid; 103 of
them are driven by a one-drive gate. Buffers near each driver (a ``buf_8``,
a ``buf_2`` or an ``inv_2`` and ``inv_8`` pair within 120 um) took the slew
misses at ss only from 305 pins to 280, because the clusters within reach
have 30 buffers and 32 strong inverters left. Every miss lies on a net of
the change, and timing is met on all of them.

Not run
-------

``make signoff --release`` in a clean clone was not run and no tag was set,
since the layout is not signed off. The timing tables and the power split
of the integration notes still describe release 1.2's layout.
