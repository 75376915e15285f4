Eurydome-PCC integration notes
==============================

``pcc`` is the paired-carrier echo canceller of the modem. It is delivered as
one flat hard block of 2,414.08 x 2,108.00 um on sky130hd, with ten SRAM
macros inside, its own ``sym`` and ``upd`` clocks and its own power grid up to
met5. The chip team places it, feeds its straps on met5, routes to its pins
and times it from the views that ``make handoff`` builds. The ports and
registers are specified in *Eurydome-PCC interface*, and the clocks, resets
and data path in *Eurydome-PCC design specification*.

Figures below come from release 1.6's layout, which the flow lays out anew
from the RTL at release 1.1's outline and pins, and from its sign-off,
run 27: the scan chains, the spare cells, the power split, the static
drop, and the timing and clock tables. Release 1.5's figures (run 25) are
in this file at tag ``v1.5``, and release 1.4's (run 23) and 1.3's (run 21)
at their tags. Figures that involve the SRAMs rest on their typical-only
Liberty view, with the 10% derate of the constraints, and are estimates.

Ports
-----

Every signal pin touches the die edge. The sample side faces the west edge,
the modulator the north edge, and the register ring and test ports the
south edge. Nothing enters from the east, where the history macros stand.
Budgets are the external delays of the func constraints, counted from the
mean clock arrival at the block's registers (so the tree's insertion delay
is already inside the block's share).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position (um)
     - clock
     - budget outside the block (ns)
   * - west
     - ``smp_clk``, ``smp_rst_n``
     - met3
     - y 1,020 and 1,084
     - 
     - ``smp_rst_n`` as the samples
   * - west
     - ``sample_valid``, ``sample_i``, ``sample_q``
     - met3
     - y 840 to 871, ``sample_valid`` at 1,502
     - ``smp``
     - input max 4.1, min 0
   * - west
     - ``residual_valid``, ``residual_i``, ``residual_q``
     - met3
     - y 691 to 895, ``residual_valid`` at 1,494
     - ``smp``
     - output max 3.6, min 0
   * - north
     - ``symbol_valid``, ``symbol_code``
     - met2
     - x 1,112 to 1,128
     - ``sym``
     - input max 10.0, min 0
   * - north
     - ``symbol_phase``
     - met2
     - x 330
     - ``smp``
     - output max 3.6, min 0
   * - south
     - ``ring_clk``, ``ring_rst_n``
     - met2
     - x 117 and 137
     - 
     - ``ring_rst_n``: 25 ns wiring bound, no hold check
   * - south
     - ``ring_in_valid``, ``ring_in_data``
     - met2
     - x 118 to 179
     - ``ring``
     - input max 25.0, min 0
   * - south
     - ``ring_out_valid``, ``ring_out_data``
     - met2
     - x 123 to 162
     - ``ring``
     - output max 25.0, min 0
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - met2
     - x 180 to 262
     - ``smp`` (chain 7: ``ring``)
     - as the samples and residuals in func, 10 ns in shift
   * - west and east
     - ``VDD``, ``VSS``
     - met5
     - 38 and 39 horizontal straps across the block
     - 
     - 

The inputs assume a ``sky130_fd_sc_hd__buf_4`` driver and the outputs a load
of 10 fF. The ring and test pins lie 117 to 263 um from the south-west
corner.

Clocks
------

``smp_clk`` (110 MHz) comes from the modem clock generator and is the only
clock that the datapath needs. ``sym`` and ``upd`` are made inside the block
by clock gates on the ``smp`` tree, so the chip sees them only through
``symbol_phase``. The modulator finds the block's ``sym`` edges from
``symbol_phase``: a ``sym`` edge ends every ``smp`` cycle in which
``symbol_phase`` is high. It launches each symbol at one ``sym`` edge and
the block takes it at the next, 18.18 ns later, of which 10 ns are the
modulator's and the wiring's. ``ring_clk`` (20 MHz) is asynchronous to
``smp_clk``.

The block's trees start at the pins, so the chip's clock tree must balance
``smp_clk`` to the block against its own registers with the insertion delay
that the timing section gives. The divided clocks follow ``smp`` within the
spread given there, so nothing else needs to be balanced. From release 1.4
the symbol map and the history SRAM ports are clocked through gates inside
the block (design specification, Power); the top sees no change from them.

Power-up and reset
------------------

1. Start ``smp_clk`` and ``ring_clk``.
2. Hold ``smp_rst_n`` low for at least 16 ``smp_clk`` cycles and
   ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles, with ``test_mode``
   at 0.
3. Release ``ring_rst_n`` only after ``smp_rst_n`` has been low for its
   minimum length, then release ``smp_rst_n``, or both together.
   ``symbol_phase`` starts at phase 0 in the cycle after ``smp_rst_n`` is
   first sampled high.
4. Poll ``STATUS`` until ``READY`` and ``CLEARED`` are 1.
5. Write every map entry that the constellation uses, and make sure the
   entry of ``BLANK_CODE`` is zero. The map is undefined after power-up.
6. Write ``DELAY_OFFSET``, ``LMS_STEP`` and the loop gains, then
   ``CONTROL`` to start cancellation, adaptation and the loops.

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum low time
     - clears
   * - ``smp_rst_n``
     - synchronous to ``smp_clk``, registered once
     - 16 ``smp`` cycles
     - pointers, fill count, tap line, products, loops, interpolator, working
       copies and the datapath copies of the registers; then every
       coefficient is written to zero (``CLEARED``)
   * - ``ring_rst_n``
     - asynchronous assertion, release through two ``ring_clk`` stages
     - 4 ``ring`` cycles
     - the ring-side register copies and the forwarding register

Outside scan, a datapath reset alone keeps the map and restores the other
registers from the ring side's copies, so step 5 need not be repeated. A
ring reset alone reloads the defaults into the datapath once it is released.

Register ring
-------------

Every word for this node must be repeated until it comes back with ``ACK``.
Writes to the datapath registers complete in under a microsecond, and map and
distance accesses need at least two passes of the word round the ring.

Lock status
~~~~~~~~~~~

From release 1.5 software polls ``STATUS`` for lock: bit 5 is
``TIMING_LOCK`` and bit 6 ``CARRIER_LOCK`` (interface specification,
Registers). They are answered at once, like ``READY``, and lag the lock
detectors' flags by two or three ``ring_clk`` cycles through their
synchronizers. A bit reads 0 while ``READY`` is 0 and from the moment its
loop's ``CONTROL`` bit is written to 0. Software that turns a loop on waits
for its bit before it turns the LMS on or reports the canceller as
converged: after the loop is turned on a bit takes at least 1,020 ``smp``
cycles to set, and in the bench's runs it set within 2,900 cycles of
being turned on after convergence (9,300 with a far-end 14 dB below the
echo). A bit that returns to 0 means a loss of lock (a carrier or delay
step beyond what the loop follows, cleared within 1,300 cycles);
software should then turn the LMS off and wait for the bit again, because a
beating carrier drives the taps away from the echo. The detectors judge
each error against the echo's own level, so the bits hold over the echo
levels and far-end levels that the design specification gives (Lock
detectors); a far-end carrier close to the echo's level keeps
``CARRIER_LOCK`` at 0.

``DISTANCE`` bits 13 and 14 carry the same flags as in releases 1.3 and 1.4,
so software written for those releases works unchanged. A ``DISTANCE`` read
is fetched over the crossing and needs at least two passes of the word, a
``STATUS`` read one.

Scan
----

``test_mode`` and ``scan_en`` are static in functional operation and must be
held at 0. For scan, stop the clocks, set ``test_mode`` to 1 (both divider
gates open, both resets held off), then ``scan_en`` to 1 (the map and SRAM
clock gates open too), and shift at up to
25 MHz with ``smp_clk`` and ``ring_clk`` driven in phase from one tester
clock. Leave shift in the reverse order. Before functional use, apply both
resets as in steps 2 and 3 of the power-up sequence (Power-up and reset),
then steps 4 to 6 with every map entry written again. A shift loads pattern
data into every flop, including the ring side's register copies (chain 7),
the crossing toggles and the map's 4,096 flops, whose gate is open while
``scan_en`` is 1. A datapath reset alone can reload the scrambled copies
into the datapath and report ``READY``, and it keeps the scrambled map.

The eight chains are balanced, so a pattern takes 1,374 shift cycles in
release 1.6 (1,358 in releases 1.4 and 1.5, 1,353 in releases 1.2 and 1.3,
1,746 up to release 1.1). The flow stitches release 1.6's chains anew, so
the positions of release 1.5 no longer apply. The lock synchronizers
``u_ring.u_lock_sync`` are ordinary RTL flops of chain 7 now, counted from
``scan_in[7]``: flops 38 and 39 hold the carrier flag's two stages and
flops 164 and 165 the timing flag's, so each first stage's scan successor
is its own second stage. Three chains pass from one clock tree to the next
through a lockup latch clocked by the launching tree, which adds no shift
cycle:

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock trees, from ``scan_in`` to ``scan_out``
     - flops
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``smp``, ``upd`` (latch ``scan_lockup_0_smp``)
     - 1,374
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - ``upd``, ``sym`` (latch ``scan_lockup_1_upd``)
     - 1,373
   * - 2 to 6
     - ``scan_in[2:6]`` to ``scan_out[2:6]``
     - ``sym``
     - 1,374, 1,373, 1,373, 1,374, 1,373
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``ring``, ``smp`` (latch ``scan_lockup_7_ring``)
     - 1,373 (183 ``ring``, then 1,190 ``smp``)

``scan_in[7]`` is timed against ``ring_clk``. ``scan_out[7]`` leaves an
``smp`` flop and is timed against ``smp_clk``, with the budget of
``scan_out[0:6]``, so the top must capture it with those outputs. The
chains hold the 283 spare flops too (design specification, Spare cells),
and the test program must be generated from release 1.6's chain file,
which the flow writes to ``build/flow/scan_chains.txt``. Fault coverage is
not measured: there is no ATPG tool on the project's machine.

Spare cells
-----------

The base layers hold 1,856 spare cells in 92 clusters of 20 and one
cluster of 16 at the register bank's ``STATUS`` read, for a fix in metal
and via masks only (design specification, Spare cells). On this layout no
point of the standard-cell area lies more than 140.6 um from a grid
cluster. Their inputs are tied through a tie cell of each cluster and
their outputs are open, so they draw leakage only. The 283 spare flops
are clocked and scan tested like the other registers: 61 on ``smp``, 127
on ``sym``, 91 on ``upd`` and 4 on ``ring``, and the ring cluster has one
flop on each tree besides its four ``ring`` flops. The top needs to do
nothing about them.

Release 1.6 uses none of them. The lock synchronizers and the ``STATUS``
read logic, which release 1.5 made from 42 spares, are part of the RTL, so
every spare is free for a later fix. The pins and outline equal release
1.1's, as those of every release since.

Power
-----

The grid is fed on met5 only. ``VDD`` has 38 horizontal straps and ``VSS``
39, each 3.2 um wide at a pitch of 54.4 um, from die edge to die edge. The sign-off's static
analysis feeds every strap at both ends (x = 1.6 um and x = 2,412.5 um),
which gives 76 feed points for ``VDD`` and 78 for ``VSS``, so the top must
connect both ends of every strap. On the workload below, run 27's static
analysis gives a drop inside the block of 0.24% (4.4 mV) on ``VDD``, the
worse rail, and 0.23% (4.2 mV) on ``VSS``, with ideal supplies at the feed
points. The largest current in one segment of the grid is 1.80 mA on
``VDD``, in a met5 strap, and 2.11 mA on ``VSS``, in a met4 stripe where
it meets a strap near the east edge. The 3% budget of the specification is
this level's alone, so the chip grid up to the feed points is not allowed
for in it.

The workload power at the typical corner (``tt_025C_1v80``) is 118.2 mW on
the bench run ``test=workload`` with all four controls on (run 27). That
is 1.5 mW below release 1.5's 119.7 mW (run 25), and 0.9 mW of the
difference is the clock network, which draws 11.6 mW against 12.5 mW. The
split below is made by ``make power-split`` from the same netlist,
parasitics and activity as sign-off's power check, and its total equals
sign-off's. Each register counts to the domain of its clock, each clock
net, buffer and clock gate to the clock that it carries, and each gate of
logic to the domain of the registers that it feeds. The SRAMs' power is
the Liberty's internal power plus the figure that the specification's
limits state for each macro (2.5 mW for a history macro, 2.0 mW for a
coefficient macro), so it is an estimate, as is the whole total.

.. list-table::
   :header-rows: 1

   * - domain or part
     - registers (mW)
     - clock network (mW)
     - logic (mW)
     - total (mW)
   * - ``smp``
     - 13.5
     - 5.6
     - 19.5
     - 38.6
   * - ``sym``
     - 9.8
     - 4.5
     - 28.3
     - 42.6
   * - ``upd``
     - 1.9
     - 1.3
     - 2.2
     - 5.4
   * - ``ring``
     - 0.16
     - 0.12
     - 0.01
     - 0.29
   * - logic shared by two or more domains
     - 
     - 
     - 1.8
     - 1.8
   * - history SRAMs (8, on ``sym``)
     - 
     - 
     - 
     - 23.2
   * - coefficient SRAMs (2, on ``upd``)
     - 
     - 
     - 
     - 6.2
   * - other cells (ports, ties, scan enable, taps, fill)
     - 
     - 
     - 0.16
     - 0.16
   * - total
     - 
     - 
     - 
     - 118.2

What the top can expect of the block's power and heat:

* On the workload (training and tracking, both loops and the LMS on) the
  block draws 118.2 mW at tt, of which 24.0 mW is the SRAMs' stated figure
  and 5.3 mW their Liberty power, and 11.6 mW the clock network. Nothing
  in the block stops its clocks, so the figure holds while ``smp_clk``
  runs, with or without traffic on the ports.
* The figure is an estimate. The SRAM part rests on the macros' typical
  view and the limits' stated figures. Of the saving that release 1.4's
  clock gates made against release 1.3 (147.6 mW), 13.4 mW is the history
  macros' Liberty power on idle edges, which the real macro may not save
  in full (design review, row 39). The simulation counts no glitches, so
  the multipliers' switching is a lower bound.
* Each map write clocks the map's 4,096 flops once. A configuration writes
  at most 256 entries, so it adds nothing that shows in the average. With
  CONTROL bits off the block draws less, but that was not measured, nor
  were the slow and fast corners.
* The block spreads its power over 5.09 mm2, about 23 mW/mm2 on average.
  The filter's multipliers over the middle of the die and the history
  SRAM columns at the east edge draw most of it (design specification,
  Power).

Timing
------

The tables come from ``make timing-tables`` on release 1.6's final layout,
which run 27 signs off. Each mode and corner is timed in a session of its
own, with only that corner's Liberty loaded, wires extracted with that
corner's RC rules (max at ss, nominal at tt, min at ff), propagated clocks,
and the committed SDC read as sign-off reads it, with its 5% derate early
and late. The mode ``func_plain`` reads ``func.sdc`` without sign-off's
mode variables, as an integrator's tools do (see Hand-off views). The
register-by-register lists are left under ``build/flow/reports/timing``.
The hold rows include removal checks.

.. list-table:: Timing of the final layout by mode and corner
   :header-rows: 1
   :widths: 6 10 5 7 7 7 40 8

   * - mode
     - corner
     - check
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - worst path
     - launch and capture clock
   * - func
     - ss_100C_1v60
     - setup
     - 0.779
     - 0.000
     - 0
     - ``u_carrier_loop.sine[1]$_DFF_P_/Q`` to ``u_carrier_loop.zq_sin[21]$_DFF_P_/D``
     - smp to smp
   * - func
     - ss_100C_1v60
     - hold
     - 0.445
     - 0.000
     - 0
     - ``u_ring.u_ring_reset.sync_rst_n$_DFF_PP0_/Q`` to ``u_ring.ring_out_data[0]$_DFF_PP0_/RESET_B``
     - ring to ring
   * - func
     - tt_025C_1v80
     - setup
     - 1.427
     - 0.000
     - 0
     - ``scan_lockup_7_ring/Q`` to ``u_carrier_loop.theta[4]$_DFF_P_/SCD``
     - ring to smp
   * - func
     - tt_025C_1v80
     - hold
     - 0.226
     - 0.000
     - 0
     - ``u_ring.u_ring_reset.sync_rst_n$_DFF_PP0_/Q`` to ``u_ring.ring_out_data[0]$_DFF_PP0_/RESET_B``
     - ring to ring
   * - func
     - ff_n40C_1v95
     - setup
     - 1.347
     - 0.000
     - 0
     - ``scan_lockup_7_ring/Q`` to ``u_carrier_loop.theta[4]$_DFF_P_/SCD``
     - ring to smp
   * - func
     - ff_n40C_1v95
     - hold
     - 0.133
     - 0.000
     - 0
     - ``ring_in_data[31]`` to ``u_ring.ring_out_data[31]$_DFF_PP0_/D``
     - ring to ring
   * - shift
     - ss_100C_1v60
     - setup
     - 6.050
     - 0.000
     - 0
     - ``u_tap_update.slot_taken[11]$_DFF_P_/Q`` to ``u_tap_update.write_data_q[27]$_DFFE_PP_/D``
     - upd to upd
   * - shift
     - ss_100C_1v60
     - hold
     - 0.531
     - 0.000
     - 0
     - ``ring_in_data[31]`` to ``u_ring.ring_out_data[31]$_DFF_PP0_/D``
     - ring to ring
   * - shift
     - tt_025C_1v80
     - setup
     - 14.396
     - 0.000
     - 0
     - ``u_ring.request_address[6]$_DFFE_PP_/Q`` to ``u_ring.cfg_blank[1]$_DFFE_PP_/D``
     - ring to sym
   * - shift
     - tt_025C_1v80
     - hold
     - 0.249
     - 0.000
     - 0
     - ``ring_in_data[31]`` to ``u_ring.ring_out_data[31]$_DFF_PP0_/D``
     - ring to ring
   * - shift
     - ff_n40C_1v95
     - setup
     - 15.830
     - 0.000
     - 0
     - ``u_ring.request_address[6]$_DFFE_PP_/Q`` to ``u_ring.cfg_blank[1]$_DFFE_PP_/D``
     - ring to sym
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.133
     - 0.000
     - 0
     - ``ring_in_data[31]`` to ``u_ring.ring_out_data[31]$_DFF_PP0_/D``
     - ring to ring
   * - func_plain
     - ss_100C_1v60
     - setup
     - 0.779
     - 0.000
     - 0
     - ``u_carrier_loop.sine[1]$_DFF_P_/Q`` to ``u_carrier_loop.zq_sin[21]$_DFF_P_/D``
     - smp to smp
   * - func_plain
     - ss_100C_1v60
     - hold
     - 0.445
     - 0.000
     - 0
     - ``u_ring.u_ring_reset.sync_rst_n$_DFF_PP0_/Q`` to ``u_ring.ring_out_data[0]$_DFF_PP0_/RESET_B``
     - ring to ring
   * - func_plain
     - tt_025C_1v80
     - setup
     - 2.493
     - 0.000
     - 0
     - ``scan_en`` to ``spare_c18_sdffr/SCE``
     - smp to smp
   * - func_plain
     - tt_025C_1v80
     - hold
     - 0.226
     - 0.000
     - 0
     - ``u_ring.u_ring_reset.sync_rst_n$_DFF_PP0_/Q`` to ``u_ring.ring_out_data[0]$_DFF_PP0_/RESET_B``
     - ring to ring
   * - func_plain
     - ff_n40C_1v95
     - setup
     - 3.231
     - 0.000
     - 0
     - ``scan_en`` to ``spare_c18_sdffr/SCE``
     - smp to smp
   * - func_plain
     - ff_n40C_1v95
     - hold
     - 0.133
     - 0.000
     - 0
     - ``ring_in_data[31]`` to ``u_ring.ring_out_data[31]$_DFF_PP0_/D``
     - ring to ring

.. list-table:: Clock arrivals of the final layout by corner
   :header-rows: 1
   :widths: 10 5 7 8 7 14 14

   * - corner
     - clock
     - register and SRAM clock pins
     - insertion (ns)
     - skew (ns)
     - latency at smp and sym crossing registers (ns)
     - latency at smp and upd crossing registers (ns)
   * - ss_100C_1v60
     - smp
     - 2146
     - 3.773
     - 0.125
     - 3.650 to 3.773
     - 3.664 to 3.771
   * - ss_100C_1v60
     - sym
     - 7125
     - 3.837
     - 0.215
     - 3.623 to 3.837
     -
   * - ss_100C_1v60
     - upd
     - 1553
     - 3.798
     - 0.148
     -
     - 3.650 to 3.798
   * - ss_100C_1v60
     - ring
     - 183
     - 1.263
     - 0.015
     -
     -
   * - tt_025C_1v80
     - smp
     - 2146
     - 2.108
     - 0.077
     - 2.032 to 2.107
     - 2.051 to 2.108
   * - tt_025C_1v80
     - sym
     - 7125
     - 2.125
     - 0.136
     - 1.989 to 2.125
     -
   * - tt_025C_1v80
     - upd
     - 1553
     - 2.092
     - 0.081
     -
     - 2.011 to 2.092
   * - tt_025C_1v80
     - ring
     - 183
     - 0.720
     - 0.014
     -
     -
   * - ff_n40C_1v95
     - smp
     - 2146
     - 1.406
     - 0.055
     - 1.352 to 1.405
     - 1.358 to 1.406
   * - ff_n40C_1v95
     - sym
     - 7125
     - 1.416
     - 0.092
     - 1.324 to 1.416
     -
   * - ff_n40C_1v95
     - upd
     - 1553
     - 1.386
     - 0.050
     -
     - 1.336 to 1.386
   * - ff_n40C_1v95
     - ring
     - 183
     - 0.495
     - 0.013
     -
     -

The worst func setup path at ss runs between functional registers in the
carrier loop (``u_carrier_loop.sine[1]`` to ``u_carrier_loop.zq_sin[21]``,
+0.779 ns). At tt and ff it is the path from chain 7's lockup latch to the
scan input of the first ``smp`` flop behind it
(``u_carrier_loop.theta[4]``), ring to ``smp``. That path exists only in
shift, where ``ring_clk`` and ``smp_clk`` are one tester clock, but the
scan flops' setup check on ``SCD`` does not depend on ``scan_en``, so func
timing holds it to the unrelated ``ring`` and ``smp`` edges. In
``func_plain`` the worst path at ss is the same as in ``func``. At tt and
ff it is ``scan_en`` into the test enable of a spare flop
(``spare_c18_sdffr``, +2.493 ns at tt), a path that sign-off removes by
holding ``scan_en`` at 0.

The crossing registers are those that launch or capture on a path between
``smp`` and ``sym`` or between ``smp`` and ``upd`` (4,579 of them). Their
latencies, all three clocks together, lie within 0.214 ns of one another
at ss, 0.136 ns at tt and 0.092 ns at ff. The divided clocks are balanced
with ``smp`` inside the block, so only ``smp_clk`` and ``ring_clk`` need
balancing against the chip's own registers, with the insertion delays
above.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/handoff``. It starts from the final database and stream of the flow,
so it runs the flow first where that is out of date. It then checks the
stream and abstract against the final DEF and compares each Liberty model
with the block, and it fails unless every file is present and non-empty and
both checks pass. The abstract and the three Liberty models are also
committed in ``views/``. ``make views`` renews those copies, and sign-off
holds them equal to the ones that a clean build gives.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - left out
   * - ``pcc.gds``
     - the merged stream, with every port as a pin shape (datatype 16), drawn
       metal (20) and a text label of its name (5) on its layer, one label
       for each met5 strap
     - 
   * - ``pcc.lef``
     - outline, signal pins as placed on met2 and met3, ``VDD`` and ``VSS``
       as the met5 straps, obstructions over the die on li1 to met4 with a
       cutout of minimum spacing round each pin on met2 and met3
     - no obstruction on met5, where the top routes between the straps
   * - ``pcc.v``, ``pcc_pg.v``
     - routed netlist, without and with supply pins
     - fill, tap and diode cells appear without connections in ``pcc.v``
   * - ``pcc_<corner>.spef``
     - extracted wires at ss (max RC), tt (nominal) and ff (min RC)
     - 
   * - ``pcc_<corner>.lib``
     - timing model of the block as one cell, func mode
     - see below
   * - ``func.sdc``, ``shift.sdc``
     - the committed constraints of both modes, which the integrator takes
     - see below
   * - ``pcc_func_routed.sdc``, ``pcc_shift_routed.sdc``
     - each mode as loaded on the routed layout at ss, with propagated
       clocks and the port budgets resolved against the clock tree
     - 

The integrator takes ``func.sdc`` and ``shift.sdc`` as committed. Note that
``func.sdc`` reads differently at sign-off and in the layout flow. Sign-off
sets its mode variables, and the file then holds ``scan_en`` at 0. Read
without them, as a top's tools read it, ``scan_en`` stays free, its shift
paths are timed in func mode, and a bound of one ``sym`` period applies from
``scan_en`` to the ring flops. ``make timing-tables`` times both readings on
the final layout at ss, tt and ff (modes ``func`` and ``func_plain`` in the
Timing section), and both pass. Their hold slacks are equal, and so is
their setup slack at ss (+0.779 ns). At tt and ff the worst ``func_plain``
path is ``scan_en`` into a spare flop's test enable, which ``func`` does
not time (see Timing).

A cutout is only as wide as the layer's minimum spacing, because the router
ran other nets between the pins near the edge. The top must therefore reach
each pin with a straight wire from outside the outline, on the pin's layer.

Liberty models
--------------

Each model is written in a session of its own with only its corner loaded,
because with several corners loaded the fast model would take the slow
clock-to-output and hide hold misses at the top. The models are written from
a copy of ``func.sdc`` without ``set_driving_cell``, because the driving cell
of the clock port would otherwise be counted into every arc. They hold
``scan_en`` and ``test_mode`` at 0, so neither has an arc and the shift mode
is not modelled. Shift timing at the top must use the netlist and SPEF.

The comparison (``build/handoff/liberty_compare_<corner>.rpt``) times every
port twice at each corner, once on the routed block with its SPEF and once on
the model alone, with port delays of 0 and no uncertainty. On release 1.6's
views the setup and hold requirements of all inputs but ``ring_rst_n``
agree within 0.1 ps. Two differences remain.

.. list-table::
   :header-rows: 1

   * - what
     - ss
     - tt
     - ff
     - what the top must do
   * - ``ring_rst_n``: the model has a recovery check against ``ring_clk``
       in place of the 25 ns wiring bound
     - -1.07 ns
     - -0.60 ns
     - -0.41 ns
     - keep ``set_max_delay -ignore_clock_latency 25.0 -from ring_rst_n``
       and ``set_false_path -hold`` on it, as ``func.sdc`` does
   * - clock-to-output, model against block: the model leaves out the 5%
       derate of the constraints
     - -0.32 ns (max), +0.31 (min)
     - -0.17, +0.17
     - -0.11, +0.11
     - derate the block instance by 5% early and late at the top, or keep
       0.32 ns of margin on its outputs at ss

The ``sym`` inputs (``symbol_valid``, ``symbol_code``) have the right setup
and hold values in the model, but they are related to ``smp_clk``, so a top
that times them against a single ``smp`` period is pessimistic by one
``smp`` period. ``func.sdc`` gives them one ``sym`` period.

``func.sdc`` has six exceptions given with ``-to`` or ``-through``, all on the
ring crossings inside the block, which the model writer leaves out.
``scripts/exception_ports.tcl`` shows that no port path falls under any of
them (``build/handoff/func_exceptions.rpt``), so the models lose nothing
there.

Layout pictures
---------------

``make picture`` draws the layout pictures in ``runs/`` from the final DEF,
and the committed pictures show release 1.6's layout, the one that run 27
signs off. ``runs/layout.png`` shows the placement density in 40 um bins
over the macro outlines. ``runs/layout_units.png`` (``make
picture-units``) shows every standard cell in the colour of its unit, the
SRAM macros by name and the signal pins where they meet the die edge, with
the interface of each edge in the legend. Tap and fill cells are left out. A
cell whose name keeps its RTL path (registers, macros, clock gates) belongs
to the unit that the path begins with, and every other cell takes the unit
of the nearest such cell in its fan-out, counted in cells, or failing that
in its fan-in. The filter holds 53,424 cells. The 26 grey ones are antenna
diodes on nets that input pins drive, directly or through buffers, so no
named cell lies on either side of them. The spare cells are drawn apart,
one marker for each of the 93 clusters, coloured by the tree of their
flops (61 on ``smp``, 127 on ``sym``, 91 on ``upd`` and 4 on ``ring``),
and the ring cluster, with its seven flops on all four trees, is ringed.
No spare is marked as used, because release 1.6 connects none.

``runs/layout_clocks.png`` (``make picture-clocks``) shows the routed wires
of the clock nets over the macro outlines. Each clock of the func
constraints is traced from its port or gate output through buffers and
inverters, which gives the ``smp`` tree from ``smp_clk``, the ``sym`` tree
from its divider gate, the map's branch of ``sym`` from the map gate, the
``upd`` tree from its divider gate (the three gates marked) and the
``ring`` tree, each in its own colour, and reaches every net that the DEF
marks as a clock. The 16 SRAM port gates are marked at the macro clock
pins. Trunk wires, which have the non-default rule, are drawn thick, and
all wires are drawn wider than routed so that they show at this scale. The
sinks found (2,150 on ``smp``, 7,125 on ``sym``, 1,554 on ``upd`` and 184
on ``ring``) agree with the clock table in the Timing section once the
three gates count as ``smp`` sinks and each lockup latch as a sink of the
tree that clocks it.

Known limits
------------

* Timing and power that involve the SRAMs rest on their typical-only
  Liberty view with a 10% derate at every corner, and are estimates.
* The Liberty models carry neither the ``ring_rst_n`` bound nor the 5%
  derate on clock-to-output, and they model the func mode only (see above).
* The abstract's pin cutouts allow only a straight approach on the pin's
  layer from outside the outline.
* Scan chains are stitched and shifted in simulation on the final netlist.
  No test patterns or fault coverage are delivered.
* In func timing at tt and ff the worst setup path is the scan input
  behind chain 7's lockup latch, timed between the unrelated ``ring`` and
  ``smp`` edges. It carries no data in functional operation.
* The workload power (118.2 mW at tt) is an estimate, and 13.4 mW of
  release 1.4's saving rests on the history SRAMs' Liberty, which charges
  an idle clock edge as a read (design review, row 39).
* Run 27's rtl check proves the layout against the RTL except 2,735 of
  32,579 compare points, which it holds by 64 random runs of 20,000
  cycles. Most of them are the filter's products and partial sums, and
  the rest lie mainly in the interpolator, the tap update and both loops.
  The equiv check proves the layout against the
  synthesized netlist in full.
* At a transmit slip the estimate error of one residual is larger than in
  steady state, because one filter output is missing across an advance.
  In release 1.6 the worst over 23 bench seeds is 0.204 of the echo's RMS
  amplitude, against the design specification's bound of 0.25, and the
  echo is at least 34.1 dB down in the windows after a slip (run 27). Release 1.0
  reached 0.255 and 27.0 dB (design review, rows 22 and 23). The loops
  ignore these residuals, but the demodulator sees them.
* The gap weights assume a smooth echo (a Gaussian autocorrelation 1.3
  samples wide). An echo with much more energy near half the sample rate
  will see a larger error at an advance than the figures above.
* The lock flags hold over the working range of the design specification
  (Lock detectors). A far-end signal within 12 dB of the echo keeps
  ``TIMING_LOCK`` at 0, and within 10 dB both flags, although the loops
  may still track.
* The symbol map is undefined after power-up. Software must write every
  entry that it uses before it turns cancellation or the LMS on.
