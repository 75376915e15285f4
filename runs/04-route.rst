Run 4: scan chains, clock trees and the first routed layout
===========================================================

Run 4 is ``make gds`` at commit e1365a2 with ``NUM_TAPS`` at 38. It took
the RTL of ddc0314 (the ring forwarding register held out of reset in test
mode) from synthesis through stitching, the clock trees, global and
detailed routing, the ECO stage, fill and the stream. Timing below comes
from the flow's own sessions, with both corners loaded for repair. Figures
after routing are on wires extracted with the kit's max RC rules (slow
corner) and min RC rules (fast corner).

Scan chains
-----------

Stitching found 1,951 flops on ``smp``, 6,982 on ``sym``, 1,434 on ``upd``
and 175 on ``ring``. The ring keeps chain 7. The other seven chains went
two to ``smp``, four to ``sym`` and one to ``upd``, each new chain to the
tree whose chains were longest, so no chain changes tree and no lockup
latch was needed. The longest chain holds 1,746 flops. The eight
synchronizer pairs stand stage after stage, so no chain ends on a first
stage. The chain order is in ``build/flow/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - chain
     - tree
     - flops
   * - 0, 1
     - smp
     - 975, 976
   * - 2 to 5
     - sym
     - 1,745 to 1,746
   * - 6
     - upd
     - 1,434
   * - 7
     - ring
     - 175

``scan_en`` reaches 10,431 scan enable pins through a tree of 1,254 buffers
and inverters, 14 levels deep, that placement and repair built.

Clock trees
-----------

One tree of 1,037 buffers serves ``smp`` and, behind the two divider
gates, ``sym`` and ``upd``. The tree builder reported 3.82 to 3.98 ns of
latency and 152 ps of skew. The ring tree has 26 buffers. Hold repair added
51 buffers.

The clock script failed after the tree, on placement estimates::

  FAIL clocks_insertion ss_100C_1v60 sym: 4.635 ns at u_history.ram[7].u_ram.u_macro/clk0 (target 4.500 ns)
  FAIL clocks_spread ss_100C_1v60 smp to sym: 0.394 ns from u_clocks.rst_dp$_SDFF_PP0_/CLK to u_history.ram[7].u_ram.u_macro/clk0 (target 0.300 ns)

The history SRAMs' clock pins come last. Their branches run through small
buffers into the channels, and the builder's own skew (152 ps) does not
show them. Raising every buffer that serves SRAM clock pins alone to
``clkbuf_8`` made it worse (4.929 ns, spread 0.689 ns), because the larger
inputs slowed the shared buffers above, so that change was dropped.

On extracted wires after routing all three targets are met at every
corner:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion smp / sym / upd (ns)
     - skew smp / sym / upd (ns)
     - worst spread (ns)
   * - ss_100C_1v60
     - 4.053 / 4.201 / 4.158
     - 0.101 / 0.285 / 0.102
     - 0.175 (sym to smp)
   * - tt_025C_1v80
     - 2.238 / 2.320 / 2.287
     - 0.042 / 0.151 / 0.057
     - 0.087 (sym to smp)
   * - ff_n40C_1v95
     - 1.498 / 1.541 / 1.512
     - 0.021 / 0.102 / 0.036
     - 0.052 (smp to sym)

Each divided clock's latency at its crossing registers is listed register
by register in ``build/flow/reports/clocks_route_CORNER.tsv``. At the slow
corner the ``sym`` crossing registers lie between 3.92 and 4.19 ns and the
``upd`` ones between 4.06 and 4.16 ns.

The first check after routing read 0.537 ns of ``smp`` to ``sym`` spread
and 3.0 ns of insertion. That session had called ``extract_parasitics``
but never read the SPEF, so the timer saw no wire at all. Routed stages
and the clock script now write and read the SPEF of each corner.

The clock script was run once on the tree of this run at the typical
corner with the spread target tightened by ``CLOCK_MAX_SPREAD=0.05`` and
no pending list. It exited with 1::

  FAIL clocks_spread tt_025C_1v80 smp to sym: 0.247 ns from u_clocks.rst_dp$_SDFF_PP0_/CLK to u_history.ram[7].u_ram.u_macro/clk1 (target 0.050 ns)
  CLOCK TARGETS FAIL at tt_025C_1v80: clocks_spread

Given a DEF that does not exist it prints ``FAIL run: no file ...`` and
exits with 1 as well.

Routing
-------

.. list-table::
   :header-rows: 1

   * - stage
     - smp WNS (ns)
     - ring WNS (ns)
     - worst hold (ns)
     - cell area (um2)
   * - clock tree
     - +0.425
     - -1.182
     - +0.101
     - 1,107,397
   * - global route
     - +0.402
     - -1.162
     - +0.112
     - 1,114,820
   * - detailed route
     - +0.212
     - -1.121
     - +0.075
     - 1,115,180

``sym`` and ``upd`` keep over 0.8 ns of setup slack throughout. Global
routing ended without overflow on met1 to met4 (the tightest gcell at 115%
of what detailed routing can fill, 0.6% of the die above 100%). Antenna
repair found 281 violations on the global routes and added 73 diodes, 47
repeaters and 10 load gates, after which ``check_antennas`` found none.
Detailed routing went from 4,741 violations in its first pass to 0, with
no antenna violation left. Cells, taps and macros fill 63.5% of the core.

The only setup miss is every ``ring`` flop's scan enable::

  port -> u_ring   -1.121  scan_en  u_ring.request_address[7]$_DFFE_PP_/SCE

The ``set_max_delay -ignore_clock_latency 9.09`` from ``scan_en`` to
``ring`` counts from an input delay of 4.1 ns that, once the tree stands,
refers to an ``smp`` register 3.9 ns into the tree. The bound is then
spent before the enable leaves the port. This belongs to the constraints.

ECO, fill and stream
--------------------

The ECO stage read the routed database with both extractions, repaired
setup and hold, placed the 182 new cells with every other cell locked and
routed the touched nets again (47 violations in the first pass, 0 at the
end, no antenna violation). Hold rose to +0.160 ns or better on every
clock, and setup stayed at +0.214 ns on ``smp`` and -1.121 ns on the
``ring`` scan enables. Cell area is 1,115,955 um2. Filler cells then
closed the rows, and the stream (``build/flow/pcc.gds``, 553 cells) holds
the final DEF with the kit's cell and SRAM layouts and every top-level pin
on its drawing datatype too.

What was not checked
--------------------

Shift mode was not timed by the flow, and the scan chains were not
simulated here. DRC and LVS of the stream were not run.

Sign-off on this layout
-----------------------

``signoff run signoff/pcc.toml --only slack,electrical,clocks,routing,antenna``
read the final DEF of this run::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   19 of 19 items passed
  FAIL  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -1.1344 ns (at least 0), scan_en to u_ring.result_written[10]$_DFFE_PP_/SCE; 175 of 36283 endpoints miss, by 181 ns in all
  PASS  routing      6 of 6 items passed
  PASS  clocks       28 of 28 items passed
  figures: wire_length_um=4.9995e+06 period_ns=9.09 setup_slack_ns=-1.1344 hold_slack_ns=0.15775

The only miss is the ``scan_en`` bound to the ring flops described above,
which sign-off reads 13 ps worse than the flow. Hold is met at every
corner with 0.158 ns to spare, shift mode included.
