Run 1: first placement of the full RTL
======================================

Run 1 is ``make place`` at commit 79063ea, with every unit of the design
list committed and ``NUM_TAPS`` at its RTL default of 32. It is the first
synthesis of the complete design and the first placement. Nothing failed,
and every clock meets setup at placement with margin, so the floorplan and
the flow settings stay as they are for now.

Synthesis
---------

Synthesis gave 81,378 cells, 9,941 of them registers, and 2,821,248 um2
with the ten macros (813,637 um2 of standard cells). Its own estimate met
the 9.09 ns clock with 0.18 ns to spare. A second build that keeps the
datapath units apart (``make synth-units``) counts by unit. It has 2.4%
more cells than the flat build, since logic no longer crosses the unit
borders, so the shares are close but the total is not the recorded one.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2, macros included)
   * - ``u_filter``
     - 39,567
     - 363,037
   * - ``u_symbol_map``
     - 13,213
     - 195,559
   * - ``u_tap_update``
     - 11,377
     - 490,986
   * - ``u_interp``
     - 7,359
     - 57,129
   * - ``u_carrier_loop``
     - 5,848
     - 44,051
   * - ``u_timing_loop``
     - 2,766
     - 21,427
   * - ``u_tap_line``
     - 1,006
     - 10,525
   * - top, ``u_clocks`` and ``u_ring``
     - 1,080
     - 11,655
   * - ``u_history``
     - 668
     - 1,631,983
   * - ``u_cancel``
     - 426
     - 3,558

Floorplan, grid and scan swap
-----------------------------

The floorplan stage printed::

  Floorplan: cells 813637 um2, macros 2007611 um2, core 2331.74 x 2086.24 um (4.865 mm2), aspect 1.12

So cells and macros fill 58.0% of the core. The core height is the history
stack (four macros of 446.46 um and five channels of 60 um, rounded up to
whole rows), and the width follows from the area. The die is 2351.98 x
2108.00 um (4.958 mm2). Tap insertion placed 37,033 taps. The grid gave 76
feed points on ``VDD`` and 78 on ``VSS`` at the ends of the met5 straps.
The scan swap replaced all 9,941 flops: 5,582 ``dfxtp`` by ``sdfxtp``,
4,324 ``edfxtp`` by ``sedfxtp`` and 35 ``dfrtp`` by ``sdfrtp``.

Placement
---------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - WNS (ns)
     - TNS (ns)
     - endpoints
   * - smp
     - 9.09
     - +0.233
     - 0
     - 6,053
   * - sym
     - 18.18
     - +0.958
     - 0
     - 24,132
   * - upd
     - 36.36
     - +1.944
     - 0
     - 3,859
   * - ring
     - 50.0
     - +1.649
     - 0
     - 630

Placement grew the design from 81,378 to 100,867 cells. Almost all of that
(19,591 cells) is the buffering that timing-driven global placement builds
for the wide nets that synthesis leaves to layout (278 nets, among them the
256-pin write data of the symbol map). Repair added 500 buffers more, and
the port buffers and tie cells 180. Cell area is 982,432 um2, and cells,
taps and macros fill 62.4% of the core. The trial global route found no
overflow on met1 to met4, with 23% of the tracks used and 0.1% of the die
above what detailed routing can fill.

The slowest paths by unit (start, end, slack in ns):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack
     - path
   * - ``u_tap_update``
     - ``u_tap_update``
     - +0.233
     - ``derotated_i`` to ``g_channel[0].term_i``, a product and its adder (smp)
   * - ``u_carrier_loop``
     - ``u_tap_update``
     - +0.343
     - ``residual_cos`` to ``rotate_qc`` (smp)
   * - ``u_timing_loop``
     - ``u_interp``
     - +0.377
     - ``mu`` to ``weight``, the weight table lookup (smp)
   * - ``u_interp``
     - ``u_carrier_loop``
     - +0.434
     - ``z_i`` to ``zi_sin``, the rotator product (smp)
   * - ``u_cancel``
     - ``u_timing_loop``
     - +0.521
     - ``res_q`` to ``product_q`` (smp)
   * - ``u_filter``
     - ``u_filter``
     - +0.958
     - ``product_q`` to ``partial_q``, a ripple of full adders that synthesis
       stretched over the 18.18 ns of sym

Every smp path among the loops, the interpolator and the update unit is
within 0.7 ns of the clock. These are the paths to watch once the clock
tree and real wires come in.

What was not checked
--------------------

``signoff run signoff/pcc.toml --early build/flow/place.def`` on this run
passed placement (taps), constrained, sdc and exceptions. There is no
clock tree, routing or extraction yet, so hold, clock latency and skew, and
router DRC are not judged. Hold is read at the slow corner only, where the
worst path had -0.004 ns before any hold repair. The fast corner was not
loaded.
