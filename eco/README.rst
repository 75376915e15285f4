ECO stages
==========

Release 1.6 is laid out anew by the flow from ``rtl/``, and the Makefile
no longer includes the ECO stages (``eco/base.mk``, ``eco/eco.mk`` and
``eco/metal.mk``) nor runs them in CI. They stay here as they ran, and they
run at commit 130791b (release 1.5), where ``make`` builds release 1.5 from
release 1.4's base with the fix ``eco/status``. The rest of this page
describes them as of that commit.

A change after layout freeze goes into a release's final layout, so that
the signed-off layout stays as it is wherever the change does not reach.
There are two modes. The metal-only mode connects spare cells that the base
layers already hold, and changes the metal and via masks alone. The
cell-adding mode copies the changed logic into the database as new cells,
which needs new base layers. Both start from the release's final layout,
which the flow of this checkout builds (``make base`` runs the flow and
checks the DEF against ``eco/base_def.sha256``). For release 1.5 that is
release 1.4's layout, which ``make base`` rebuilds from its commit
(c5c4303) in a folder of its own, ``build/base``. The commit is named by its
hash, since a clone may have no tags.

Metal-only change
-----------------

Release 1.3 was made in this mode on release 1.2's layout: the lock
detectors of the two loops and the lock bits of ``DISTANCE``, a fix that
release 1.4 carries in its RTL (the fix's folder, ``eco/lock``, is in tag
``v1.3``). Release 1.5 is made in it on release 1.4's layout: the two lock
flags synchronized into ``STATUS`` (``eco/status``). With ``METAL_FIX``
empty, ``make metal-cases`` runs the check and the patch step's bad cases
on the base itself. A fix consists of three files in its folder, which
``METAL_FIX`` names:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``patch.sv``
     - the new logic as RTL, with ports for what it reads from the base and
       what it drives, and the design's own modules where it can use them
   * - ``taps.txt``
     - for each port, the base net (a register, a pin or a function of
       registers and input ports that simulation finds), the clock tree of
       its flops, or the base pin that it drives; and the spare that a
       patch cell must take, where the constraints name it
   * - ``fix.mk``
     - the patch's top and files, and the values it takes from the RTL

The stages, each with a checkpoint in ``METAL_DIR`` that runs again only
when the content of an input or a setting changes:

.. list-table::
   :header-rows: 1

   * - target
     - work
   * - ``metal-map``
     - synthesis of the patch onto the cell kinds of the spare clusters,
       flops as plain flops
   * - ``metal-taps``
     - the base nets of each port: a register and its buffered copies, or
       every net whose response to 1,024 pseudo-random vectors equals the
       expression (or its complement)
   * - ``metal-assign``
     - each cell of the patch on a spare of its kind or of a stand-in (an
       ``a21oi`` or ``o21ai`` with one input tied is a ``nand2`` or a
       ``nor2``), each flop on a spare flop of the named clock tree, by
       annealing on wire length (the nets of faster clocks weighted up) and
       on drive: each net's load against its driver's limit from the slow
       library's tables, and a buffer from the driver's own cluster for
       each net over it, with every cluster's buffers counted; then those
       buffers (``buf_8``, ``buf_4``, ``buf_2``, an inverter pair, or an
       ``and2``, ``or2`` or ``mux2`` with an input tied), taps only on base
       nets with room (through a spare buffer where the room is small); eight
       searches side by side, the best kept; the connection file and a
       report of the spares used and left and of the estimated loads
   * - ``metal-patch``
     - the connections applied to the base database: only pins of spare
       cells change, apart from base inputs that move onto a new net; spare
       ties that lose their loads and base nets whose wires on li1 or met1
       cover a spare pin of the patch are routed again
   * - ``metal-route``
     - the changed nets routed on met1 to met4 with every other net held as
       fixed shapes, spliced into the patched DEF, then a design-rule check
       of the whole die and an antenna check of the changed nets; antennas
       are cured by metal bridges only
   * - ``metal-report``
     - ``eco/metal_check.py``: cells (fill and taps included) and every net
       outside the changed list against the base, byte for byte
   * - ``metal-gds``, ``metal-layout``
     - stream, database and the base files that the checks read beside the
       DEF
   * - ``metal-masks``
     - ``eco/mask_diff.py``: the GDS layers that differ from the base's, and
       every cell placement compared
   * - ``metal-scan``
     - the chains of the base's stitch, through the lockup latches, and a
       shift through every chain
   * - ``metal-cases``
     - the bad inputs of the patch step and of the check

No cell is added, removed, moved or resized, so timing repair after the
route can use spare cells and wiring only. Sign-off's own ``[frozen]``
check judges the result against the base's DEF (release 1.3's
``signoff/pcc.toml`` shows the ``[frozen]`` table). ``eco/metal_synth.py``
merges the mapped patch into the base's synthesized netlist on that
netlist's own nets, which is the netlist that sign-off proves the layout
against.

Release 1.3's stages at 8 threads (``METAL_DIR/logs/times.txt``): taps
10 s, placement on the spares 202 s (eight searches side by side),
connections 1 s, route with the held nets 11 s, check 12 s, stream 15 s,
masks report 134 s. The patch takes 539 spares in 57 clusters and changes
1,581 nets; every cell and every other net of the base stays as it was
(run 21).

Release 1.5's stages at 8 threads: taps 7 s, placement 79 s, connections
1 s, route 11 s, check 12 s, stream 15 s, masks report 123 s. Its patch
takes 42 spares in 10 clusters (15 gates of the mapped patch, 4 flops, 10
planned buffers, 12 tap buffers and a tap inverter) and changes 228 nets,
194 of them with new wiring (run 25).

The first placement (run 20) knew wire length, clock weight and distance
from the taps but not the drive of a cell: 103 nets between clusters were
driven by one-drive gates, and 280 pins missed the slew limit at ss. The
placement now plans the buffers with the cells. A net's load is estimated
at 0.26 fF for each um of half perimeter and its pins' capacitance (the
extracted nets of the change average 0.21 to 0.23), and a driver's limit is
its load at 0.6 ns from a 0.4 ns input at ss; a cluster has one ``buf_8``,
one ``buf_2``, one ``inv_8`` and one ``inv_2``, so it can drive about four
nets out of itself, and the search keeps each cluster within that. Where a
cluster has none left, a lighter gate holds the net as a relay if its load
on the mean wire stays within 0.66 ns. The estimates rank the searches;
sign-off's extraction judges the layout. Release 1.4's clusters add two
``buf_4`` each (design specification, Spare cells), and from release 1.5
the placement plans them too: a net's buffer is now the weakest of
``buf_2`` (78 fF at ss), ``buf_4`` and ``buf_8`` (243 fF) that holds its
load, so a cluster drives about six nets out of itself before a relay is
needed. Release 1.5's patch took 7 ``buf_4`` and no relay.

Cell-adding change
------------------

Release 1.1 was made in this mode on release 1.0's layout (runs 14 and 15),
and its patches were folded into the sources for release 1.2, which was
laid out anew. The trial and figures below come from that first use, so
"1.0" in them names the base of the time. The RTL change is kept as patches
in ``eco/*.patch`` (``patch -p1`` format, against ``rtl/``, ``tb/`` and
``scripts/tables.py``). There is no such patch at the head.

The ECO synthesizes the patched RTL with the flow's own script and settings,
finds the registers whose next state changed, and copies their new logic
into the base database. The old logic that then drives nothing is taken
out. Only the new cells move, and only the nets whose pins changed are
routed again. From the routed database on, the flow's own timing ECO,
filler and stream steps run unchanged.

Running the cell-adding mode
----------------------------

The base must be built first (``make base``). Then::

    make eco-gds

builds every stage into ``build/eco``. ``ECO_DIR`` moves the folder and
``ECO_PATCHES`` names other patches, for example a trial::

    make eco-gds ECO_DIR=build/eco_try ECO_PATCHES=build/eco_try/try.patch

Each stage leaves a checkpoint in ``ECO_DIR`` and runs again only when the
content of one of its inputs or settings has changed, as in the flow. Logs
and the wall time of each stage are in ``ECO_DIR/logs``.

.. list-table::
   :header-rows: 1

   * - target
     - checkpoint
     - work
   * - ``eco-source``
     - ``src/patches.txt``
     - copy of ``rtl/``, ``tb/`` and ``design.json`` with the patches applied
   * - ``eco-synth``
     - ``synth/pcc.v``
     - synthesis of the patched RTL, with its stages and register record
   * - ``eco-patch``
     - ``cones/plan.txt``, ``flow/route.odb``
     - changed registers, new logic placed and routed in the base database
   * - ``eco-timing``
     - ``flow/eco.odb``
     - the flow's timing ECO on the routed database
   * - ``eco-finish``
     - ``flow/pcc.odb``, ``flow/pcc.def``
     - filler cells and the final DEF
   * - ``eco-gds``
     - ``flow/pcc.gds``
     - stream, and the report of what was touched
   * - ``eco-report``
     - ``flow/reports/eco_touched.rpt``
     - cells and nets changed against the base

A patch must apply without fuzz, and a patch of ``scripts/tables.py`` must
carry the table package that the patched script writes, or ``eco-source``
stops.

Finding the changed logic
-------------------------

The two netlists are compared register by register, since registers keep
their RTL names. Each next-state pin (every signal input of a register,
clock gate or macro but its clock) gets a signature of the logic that
drives it: gate functions without drive strength, buffers passed through,
and leaves named by register, macro pin, port or constant. Net and gate
names play no part.

Synthesis of the patched RTL also restructures logic that the patch did
not touch. In the trial below, 9,655 pins had a new structure and the same
function. A pin whose structure differs is therefore simulated in both
netlists with the same 65,536 pseudo-random vectors at its named leaves,
and it counts as changed only if the responses differ. Simulation cannot
prove that two cones agree, so ``eco-equiv`` proves the result.

The stage stops if a register, clock gate or macro stands in only one
netlist (a new flop would have to join a scan chain), if a register changes
type, or if the logic of an output port changes. The report
``flow/reports/eco_registers.rpt`` lists the changed registers with the
size of their new and old cones.

Patching the database
---------------------

``eco/patch.tcl`` works on ``build/flow/pcc.odb``, after ``eco-patch`` has
checked the base's final DEF against ``eco/base_def.sha256``:

1. Filler cells go, and an incremental global route starts.
2. The union of the changed cones is built with names that start with
   ``eco_``. Register leaves take the Q net of the base register (a scan flop
   whose functional pin is D), port leaves the net behind the port buffer,
   and each constant a tie cell of its own.
3. Each changed pin moves to its new logic. Base cells that then drive
   nothing are removed, again and again, except macros, registers, clock
   cells, taps and dont_touch cells. Diodes on a removed net go with it.
4. The new cells are placed by the placer, timing driven, at the flow's
   placement density, with every standing cell locked, and then legalized.
5. The wires of every net whose pins changed are removed, and those nets
   are routed again.
6. Electrical and setup repair of the new logic follow on extracted wires,
   with another route after each round, until the routed setup slack
   reaches the flow's setup margin (at most seven rounds, and a positive
   slack is accepted). Synthesis leaves the cone unbuffered and at its
   smallest sizes, and the first routed slack of the trial was -3.1 ns.
7. Antennas are repaired if any are found. The stage fails unless the
   router reports no DRC violation.

Checks
------

Each check must also fail on a bad input, which it makes itself or takes
from ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - bad input
   * - ``eco-base-check``
     - the base DEF has the sha256 of the current release
     - a copy of the DEF with byte 1000 changed
   * - ``eco-equiv``
     - the netlist written from the ECO's final DEF is equivalent to the
       patched RTL, with the flow's routed-netlist settings
     - ``eco-equiv-base``: the base netlist against the patched RTL, about
       15 minutes
   * - ``eco-scan``
     - every chain of the ECO's DEF holds the flops of the base stitch in the
       same order, and a shift through the chains passes
     - the chain file with flops 6 and 7 of chain 3 swapped
   * - ``eco-cases``
     - ``eco-source`` stops on a stale patch, ``eco-patch`` on a register
       that only one netlist holds
     - ``tests/cases/eco_stale.patch``, and the new netlist with
       ``u_interp.weight[2][11]`` renamed

The equivalence check runs in the patched copy of the sources, because its
reference is built from the files that ``design.json`` names there.

Trial run
---------

The trial patch moved the gap table of ``scripts/tables.py`` a sixteenth of
a sample late (Lagrange weights through offsets -1, 0, 2 and 3 at
v/128 + 1/16) and regenerated the table package. It was run at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - changed registers
     - 47 of the 48 ``u_interp.weight`` bits (bit 11 of weight 2 is the
       same in both tables)
   * - new logic, old logic removed
     - 1,268 cells, 1,647 cells (with the buffers and diodes of layout)
   * - cells added by the patch, by the timing ECO
     - 1,435 (167 of them by repair), 9 hold buffers
   * - cells resized by the patch, by the timing ECO
     - 7 (five of them registers at the cone's ends), 3
   * - standing cells moved
     - 1 (a register that repair made larger)
   * - nets rerouted
     - 363 (0.30 % of 1.0's routed nets), and 1,646 removed, 1,444 new
   * - 1.0's cells unchanged
     - 98.99 % with fill and taps, 98.52 % without
   * - 1.0's routed nets unchanged
     - 98.36 %
   * - router DRC, antenna violations, placement
     - 0, 0, clean
   * - equivalence with the patched RTL
     - proved in 70 s, and 1.0's netlist not proved (no answer after
       880 s)
   * - scan chains
     - the same flops in the same order, and the shift passes

Slack of the trial at the corners that the timing ECO reports (setup at the
slow corner, hold at the fast one), in ns:

.. list-table::
   :header-rows: 1

   * - clock
     - setup 1.0
     - setup ECO
     - hold 1.0
     - hold ECO
   * - smp
     - 0.425
     - 0.058
     - 0.153
     - 0.155
   * - sym
     - 0.738
     - 0.738
     - 0.155
     - 0.155
   * - upd
     - 1.550
     - 1.544
     - 0.171
     - 0.171
   * - ring
     - 6.631
     - 6.631
     - 0.162
     - 0.162

The worst path of smp now runs from ``u_timing_loop.mu`` into the new
logic. The new gap table is slower than the old one (synthesis estimated
0.09 ns to spare against 0.25 ns), and the ECO does not reach the slack
that 1.0's full placement gave that cone. A sign-off run on the ECO's
layout was not made.

Stage times at 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - sources, synthesis, cones
     - 1 s, 10 s, 15 s
   * - patch (seven rounds of repair and route)
     - 115 s
   * - timing ECO, fill, stream
     - 24 s, 1 s, 19 s
   * - report of what was touched
     - 13 s
   * - ``eco-equiv``, ``eco-equiv-base``
     - 70 s, 15 min
   * - ``eco-scan``, ``eco-base-check``, ``eco-cases``
     - 24 s, 1 s, 5 s
