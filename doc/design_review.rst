Eurydome-PCC design review
==========================

The plan was reviewed before design work against the statement of work, by
reading only. Each fault below was shown with a worked case. The plan was
then fixed as the last columns say, and the design specification carries the
fixed behaviour. A second reading of the fixed plan found five more cases
(rows 17 to 21), and runs of the slip checks over more seeds after release
1.0 found two (rows 22 and 23). The release review of 1.1 found six
more (rows 24 to 29), closed in release 1.2. Release 1.3 added rows 30 to
35, release 1.4 rows 36 to 40, release 1.5 row 41 and release 1.6 row
42. A row is closed only when the test or run that covers it
exists and passes. The status column names the bench run (``test=...``)
or check that covers each row, at commit f340b20 for the bench and, for
rows 20, 22 and 23, on release 1.1's sources (run 14).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - With an up-counting 2-bit divider, ``upd`` rose on a ``sym`` falling
       edge, so a working copy reached the products in one ``smp`` cycle
       while the constraints granted two.
     - high
     - Both divided clocks are clock-gate branches of ``smp``. The ``upd``
       enable is a subset of the ``sym`` enable and the generated clocks are
       given by ``-edges``. No multicycle path remains.
     - assertion in ``pcc_clocks`` (every run); generated clocks in the
       timing reports
     - closed: every bench run
   * - 2
     - Behind a counter and a clock mux the ``sym`` registers sat about
       1.7 ns after the counter's clock, so ``smp`` skew and crossing spread
       could not both be met.
     - high
     - ``sym`` and ``upd`` are ``sdlclkp`` gates held open by ``test_mode``
       in ``shift``, so one root serves all three clocks in both modes. The
       clock step moves each gate to the centre of its own sinks and builds
       one balanced tree with no skew on purpose (design specification,
       Clock tree).
     - the latency, skew and spread script after the clock tree and on the
       extracted final layout, at ss, tt and ff
     - closed: runs 8 and 11 (the same layout) meet all three targets at
       every corner after the tree and after routing (spread 0.23 ns at ss,
       routed)
   * - 3
     - Holding the divider in reset stopped ``sym`` and ``upd``, so their
       synchronous resets never acted and working copies kept their
       power-up values.
     - high
     - The counter runs in reset and loads phase 0 at release. The minimum
       reset length gives every ``upd`` register at least two edges.
     - bench reset runs at minimum length from a random start, on RTL and
       both netlists
     - closed: ``test=resets``, gate simulation in run 5
   * - 4
     - Under steady Doppler of one sign one map lookup per symbol could not
       feed the double shifts, so the read-ahead ran dry.
     - high
     - Two history reads (adjacent pointers lie in different macros) and two
       map lookups per symbol.
     - bench run with sustained advancing drift, bit for bit
     - closed: ``test=drift``
   * - 5
     - With the fraction at its wrap, slips alternate, and a rule of "every
       second slip moves the tap line" left the filter two samples off.
     - high
     - The shift count follows from direction and pairing (slip table of the
       design specification, corrected again in row 17).
     - bench run of alternating slips, two inside one interpolator window
     - closed: ``test=alternate`` (two slips cannot fall inside one window, since a slip stays pending until its mark reaches ``Y2``)
   * - 6
     - A GEO orbit's daily range change (about 7,700 symbols two-way) carried
       the read distance past either end of the history.
     - high
     - The distance is held in a window. Slips that would leave it are
       refused and set ``WINDOW_LOW`` or ``WINDOW_HIGH``, and a
       ``DELAY_OFFSET`` write sets the distance.
     - bench runs drifting into each end, and an offset write under drift
     - closed: ``test=window``
   * - 7
     - A residual taken at each ``upd`` edge is always of one sample phase,
       so the taps of the other phase wandered (-9.2 dB on one phase against
       43 dB on the other in a numerical model).
     - high
     - Each slot follows an output of its own tap parity through the
       interpolator.
     - bench echo with different even and odd taps, residual power of both
       phases, also after an odd number of slips
     - closed: ``test=drift``
   * - 8
     - Two columns of four history macros with channels did not fit the
       planned core, and six macros kept a used pin face on the die edge.
     - high
     - Core of about 2,470 x 2,100 um, a 60 um channel on every used macro
       face, test pins on the south edge.
     - floorplan check in CI and the layout picture
     - closed: floorplan check in CI
   * - 9
     - The LMS needs the derotated residual, but the only rotator acts on
       the estimate; with a 10 kHz offset the taps diverged.
     - medium
     - The update unit derotates each residual with the cosine and sine that
       rotated its estimate.
     - bench run with a carrier offset in which the taps converge
     - closed: ``test=carrier``
   * - 10
     - A ring reset 45 ns after a write's toggle let the datapath take the
       old value, the default or a mix of bits.
     - medium
     - Held data and toggles are outside ``ring_rst_n``, and the datapath's
       last-seen toggle follows the request during its own reset.
     - bench ring reset in each cycle of a transfer
     - closed: ``test=ring_resets``
   * - 11
     - A ring-side copy of the map doubled its 4,096 flops.
     - medium
     - The map lives only in ``sym``, and a map read is fetched and answered
       on the master's repeat.
     - bench map read and write with the repeat
     - closed: ``test=ring``
   * - 12
     - A one-cycle slip strobe in the ``smp`` cycle that does not end on a
       ``sym`` edge was never seen while the fraction had already wrapped.
     - medium
     - Every request into ``sym`` is held until a ``sym`` edge takes it, and
       the fraction steps only when the slipped data reaches the window.
     - bench slips whose wrap falls on each sample phase
     - closed: ``test=slips`` fails unless advances and retards were each requested in both sample phases, and adds moves until they are
   * - 13
     - The sizing rule could pick an odd ``NUM_TAPS``, but the tap line and
       both trees are built on ``NUM_TAPS/2``.
     - medium
     - ``NUM_TAPS`` is even, checked at elaboration.
     - elaboration assertion in ``pcc``; the synthesis count
     - closed: elaboration assertion, synthesis at 38 taps
   * - 14
     - After a hold or a double shift the LMS paired residuals with a
       neighbouring symbol for the whole estimate pipeline (about 13
       cycles), not only the interpolator's span.
     - low
     - Residuals are ignored for 48 cycles after each applied slip and 128
       after an offset write.
     - bench slip runs, bit for bit
     - closed: slip runs, bit for bit
   * - 15
     - The carrier-loop count used two sets of end points, so its 10 cycles
       were 11.
     - low
     - Both bounds count from a port register to the first dependent residual
       leaving its register. The carrier loop is 10 cycles.
     - ``FIGURE carrier_latency_cycles`` against 12
     - closed: 10 cycles in ``test=workload``
   * - 16
     - Rebuilding a gap as silence needs a code whose map entry is zero.
     - low
     - The blank code's map entry must be zero, and a constellation that
       uses all 256 codes cannot mark a gap.
     - bench transmit gap with the blank code
     - closed: ``test=carrier``
   * - 17
     - The slip table moved the estimate by the wrong amount in all four
       cases. From the normal pairing with samples 0 and 1 sent, "shift
       twice" on an advance gave 5 and 6 instead of 3 and 4, and a retard
       gave 3 and 4 instead of 1 and 2.
     - high
     - Every slip flips the pairing. Advance from flipped shifts twice,
       retard from normal holds, the other two cases shift once.
     - bench slip runs checked against an ideal interpolated echo, not only
       the model
     - closed: ``test=slips``
   * - 18
     - An update from one residual ignores the interpolator. At a fraction of
       0.75 the weights -0.039, 0.273, 0.820 and -0.055 turn an alternating
       tap error into -0.56 of itself, so each update grew it.
     - high
     - The gradient of each slot sums the four derotated residuals of its
       output, each weighted by the interpolator weight that the output had
       in that estimate.
     - bench LMS convergence at fractions 0.25, 0.5 and 0.75
     - closed: ``test=fraction``
   * - 19
     - A datapath reset caught an acknowledged map write in the
       synchronizer, so the write was lost with no copy to reload.
     - medium
     - Map writes and reads are acknowledged only on the master's repeat,
       once the datapath reports them done. A discarded access leaves no
       result, so the repeat starts it again.
     - bench datapath reset in each cycle of a map write
     - closed: ``test=resets``
   * - 20
     - The pairing, phase select and fraction all changed on one ``sym``
       edge, ahead of the slipped data, so the phase select reversed pairs
       and the fraction was a sample off for the pipeline's depth.
     - medium
     - The shift count, pairing and slip mark travel with their data. The
       phase select uses the pairing of the pair it outputs, and the
       fraction steps when the marked output reaches the window base. An
       advance leaves one output unformed, so while the gap lies at the
       estimate point the weights come from the gap table (Lagrange
       weights through the window's actual offsets).
     - bench residual through a slip against the estimate error bound
     - closed in release 1.1: with the Lagrange gap weights of release 1.0
       the advance residual fell from 1.06 to 0.155 of the echo RMS at seed
       1 (bound 0.25), but seed 15 gave 0.255. With rows 22 and 23,
       ``test=slip_seeds`` passes at seeds 15, 22, 37 and 41 to 60
   * - 21
     - Near a whole-sample delay with 0.01 sample of jitter the fraction
       wrapped back and forth, each slip costing an estimate error and a
       pipeline of ignored residuals.
     - medium
     - The fraction runs from -1/8 to 9/8 before a slip, a quarter-sample
       hysteresis, and the interpolator table covers -1/4 to 5/4.
     - bench steady echo near a whole-sample delay with jitter
     - closed: ``test=alternate``
   * - 22
     - At an advance the estimate point lies 1/8 sample from the unformed
       output, and a cubic through the outputs at -1, 0, 2 and 3 misses the
       echo there by up to 0.255 of its RMS amplitude (seed 15, at the
       bound of 0.25). The error depends on the symbols around the gap, so
       seeds differ only by where the slips fall.
     - medium
     - The gap table holds least-squares weights for a smooth echo, with a
       Gaussian autocorrelation 1.3 samples wide, in place of the Lagrange
       weights. The change goes in as the functional ECO of release 1.1.
     - bench ``test=slip_seeds`` (the estimate error bound at every slip)
     - closed in release 1.1: at seeds 15, 22, 37 and 41 to 60 the largest
       slip error is 0.177 of the echo RMS (seed 51), and seed 15's fell
       from 0.255 to 0.110
   * - 23
     - The timing error took the residual cut to 8 bits (``r >>> 6``), which
       is only 0 or -1 once the echo is cancelled. The timing loop then
       followed its own quantization noise, with 0.05 to 0.07 sample RMS of
       fraction error, and the window after a slip fell to 28.0 dB (seed 22)
       and 27.0 dB (seed 37) against the bench's 28 dB.
     - medium
     - Each timing error product takes the whole residual and is rounded to
       a 64th. The change goes in as the functional ECO of release 1.1.
     - bench ``test=slip_seeds`` (the 28 dB window after every slip)
     - closed in release 1.1: the weakest window after a slip is 33.7 dB
       (seed 43), and seeds 22 and 37 rose from 28.0 and 27.0 dB to 38.3
       and 34.9 dB
   * - 24
     - Release 1.1's function stood only as patches in ``eco/`` on a copy
       of release 1.0's sources, so ``rtl/`` held the wrong design for an
       integrator.
     - high
     - The patches are folded into ``rtl/``, ``tb/`` and
       ``scripts/tables.py``; the folded files equal the patched copy, and
       synthesis gives the same netlist.
     - run 17 (comparison, synthesis, bench)
     - closed in release 1.2 (run 17)
   * - 25
     - The same RTL laid out anew with release 1.0's tree design missed
       insertion (4.667 ns) and spread (0.578 ns) at ss (run 16): the pin
       placer moved ``smp_clk``, the tree builder moved the divider gates,
       leaves held 16 sinks, and routing left some branches and the SRAM
       pins early.
     - high
     - Pins frozen at release 1.1's places, a clock hub at the centre of
       the sinks, gates and SRAM pin buffers held in place, larger
       clusters, spare flops on their neighbours' trees, and a trim of
       early leaves on the routed database (design specification, Clock
       tree).
     - project clock script after the tree and after the ECO step, at ss,
       tt and ff; sign-off clocks group
     - closed in release 1.2 (run 18)
   * - 26
     - No spare cells, so the next fix after tape-out needed new base
       layers.
     - medium
     - 1,656 spare cells in 92 clusters on a 200 um grid, denser over the
       datapath, tied through their own tie cells, within 141 um of any
       point (design specification, Spare cells).
     - ``make spare-check`` (and its bad case), sign-off LVS, DRC,
       antenna and power
     - closed in release 1.2 (run 18)
   * - 27
     - Each chain kept to one clock tree, 175 to 1,746 flops long, so shift
       time was set by a chain a third longer than the mean.
     - medium
     - Eight chains of 1,352 or 1,353 flops, spare flops included, with a
       lockup latch at each of the three tree changes (design
       specification, Scan chains).
     - floorplan and chain check, ``make scan-shift``, sign-off shift mode
       at ss, tt and ff
     - closed in release 1.2 (run 18)
   * - 28
     - A new layout could move pins and change the outline that the top
       was built for.
     - high
     - The floorplan makes every pin from release 1.1's abstract.
     - ``make abstract-check`` on the built and the committed abstract
     - closed in release 1.2 (run 18)
   * - 29
     - Release 1.1's worst setup path (``u_timing_loop.mu`` into the gap
       table logic, +0.164 ns) lost 0.39 ns from the tree's repair on
       placement estimates to extraction, because repair after global
       route stopped at a 0.05 ns margin.
     - medium
     - Repair after global route aims at 0.35 ns.
     - sign-off slack group
     - closed in release 1.2 (run 18)
   * - 30
     - Nothing told software whether the timing and carrier loops hold
       lock, which it needs before it turns the LMS on or reports the
       canceller as converged.
     - high
     - A lock detector on each loop's own phase-detector error (design
       specification, Lock detectors), with the flags in ``DISTANCE`` bits
       13 and 14, built in release 1.3 from the spare cells of release
       1.2's base layers in metal and vias only.
     - bench (lock checks in every run that turns a loop on, carrier and
       delay steps beyond tracking), targeted lock mutants, sign-off
       frozen, equiv, rtl and slack groups on the metal-only layout
     - closed in release 1.3: run 21, the whole sign-off of the
       metal-only layout, SIGNOFF PASS (the first layout, run 20, missed
       the slew limit; row 33)
   * - 31
     - ``STATUS`` is answered by the ring side from synchronized copies,
       and release 1.2's base has no spare flop on the ring tree, so the
       flags could not reach ``STATUS`` through a two-stage synchronizer.
       A fetched ``STATUS`` read would have changed the read timing of
       every run and hidden ``BUSY`` while ready.
     - medium
     - The flags come with the fetched ``DISTANCE`` read, which already
       crosses by the response handshake (interface specification,
       Registers).
     - bench: the model's ring words, lock bits included, against the
       design's
     - closed in release 1.3 as a deviation: the bits are not in
       ``STATUS``. Release 1.4 keeps release 1.3's function, so the bits
       stay in ``DISTANCE``; its base layers add a spare cluster with four
       ``ring`` flops at the ``STATUS`` read (design specification, Spare
       cells). Closed in release 1.5, which puts the bits in ``STATUS``
       through two-stage synchronizers on those four flops as a metal-only
       change (row 41); ``DISTANCE`` keeps them
   * - 32
     - A run of small errors, the first detector rule, set the flag before
       convergence (runs of up to 149 small errors while the estimate is
       still near zero) and never cleared it after a delay step (runs of
       at most 39 large errors out of lock), because both phase detectors
       are products and give small errors in a quarter to a half of their
       samples even far from lock.
     - high
     - A leaky level (+1 for a small error, -2 for a large one, 8 bits,
       flag at the top and cleared at zero), which follows the share of
       small errors; over the logged errors of every run it never set out
       of lock nor cleared in steady state.
     - bench lock checks; the statistics of the logged errors
     - closed in release 1.3
   * - 33
     - Spare gates are the smallest drives of the library. In the first
       layout of release 1.3 (run 20) the detectors took 413 spare cells
       (377 gates, 95 of them buffers, and 36 flops) in 44 clusters on a
       200 um grid, so 184 of their nets crossed clusters, and 103 of
       those were driven by a one-drive gate, which cannot hold a 0.75 ns
       slew over 200 um at ss: 280 pins missed the limit at ss.
     - high
     - The placement on the spares reads each driver's limit from the
       slow library (its load at 0.6 ns from a 0.4 ns input) and gives
       every net over it a buffer from the driver's own cluster, counting
       each cluster's one ``buf_8``, ``buf_2``, ``inv_8`` and ``inv_2`` in
       the search; a lighter gate relays where a cluster has none left.
       The change now takes 539 spares in 57 clusters, 158 buffers among
       them, and no cell of the base layers.
     - sign-off electrical group at ss, tt and ff (run 21)
     - closed in release 1.3. Release 1.4's clusters carry two ``buf_4``
       more each (row 40 for the placement script)
   * - 34
     - The placement's loads are estimates (0.26 fF a um of half
       perimeter; the extracted nets of the change average 0.21 to 0.23),
       and five nets hang on relays, lighter gates judged on the mean wire
       at 0.66 ns. The worst spare output reads 0.705 ns at ss against the
       0.75 ns limit, and 2 nets stand over their planned limits while
       passing at extraction.
     - medium
     - None for release 1.3, whose layout passes at extraction. A next fix
       on these spares is judged by sign-off's extraction in the same way
       (``signoff run --only slack,electrical`` on each layout).
     - sign-off electrical group (runs 21 and 25)
     - open, as a weakness of the metal-only flow; unchanged in release
       1.4, whose base has no fix on it. In release 1.5 the placement had
       ``buf_4`` to plan with (row 40) and used no relay; no net stood over
       its driver's planned limit, one tap over its base net's estimated
       room, and the electrical group passed at ss, tt and ff on the
       layout's extraction. The loads are still estimates
   * - 35
     - Taps load base nets. In run 20 the timing loop's error bit 10 was
       tapped on an ``inv_2`` output that then carried 155 fF, and the
       base path through it lost 0.13 ns of setup; with a first
       drive-aware placement the same tap took setup to -0.145 ns.
     - high
     - Taps are taken only on base nets whose drivers have 40 fF of room,
       on the other polarity behind a spare inverter where only that has
       room, and behind a spare buffer where the room is under 100 fF.
       Setup at ss is +0.227 ns (release 1.2: +0.229 ns); the worst path
       between functional registers still runs through the error nets,
       with +0.451 ns (release 1.2: +0.697 ns).
     - sign-off slack group (run 21), timing tables
     - closed in release 1.3
   * - 36
     - Release 1.3 drew 147.6 mW on the workload at tt, which the outdoor
       unit's thermal budget cannot carry: the 4,096 map flops took every
       ``sym`` edge (11.1 mW and 4.2 mW of leaves) though the map is
       written only by the register bank, and every clock pin of the ten
       SRAMs took every edge, which their Liberty charges in full (13.4 mW
       on idle history ports).
     - high
     - A gate on the map's clock, enabled by the write strobe and cut from
       ``smp`` beside the ``sym`` gate, and a gate on each history SRAM
       clock pin, opened by the port's select (design specification,
       Power). The function is release 1.3's, bit for bit.
     - sign-off power check and its goal of 125.0 mW, the locked bench,
       ``make gate-check`` and the gate mutants, the clock targets
     - closed in release 1.4 (run 23)
   * - 37
     - A gate for each map entry left the 16 flops of an entry some 350
       um apart, because the placer lays the map out by bit, and the
       tree reached 5.3 to 5.6 ns at ss; placement regions that kept each
       entry together sent the data and read nets across the map and
       the trial route lost 690 to 2,180 gcell edges.
     - high
     - One gate for the whole map, at the centre of its flops and on the
       hub beside the ``sym`` gate, so the map's branch is no deeper than
       the ``sym`` tree (design specification, Clock tree).
     - clock targets after the tree and after the ECO step at ss, tt and
       ff; sign-off clocks group
     - closed in release 1.4
   * - 38
     - A slew aim of 0.40 to 0.50 ns at ss cut the tree by two levels
       but left 3,850 register clock pins over sign-off's 150 ps at tt
       (174 ps at worst).
     - medium
     - The registers' clock pins are held to 0.24 ns at ss
       (``-max_sink_slew``): 0.125 ns at worst at tt after the tree.
     - sign-off clocks group (slew items)
     - closed in release 1.4
   * - 39
     - The history SRAM gates save 13.4 mW only by the macros' Liberty,
       which charges an idle edge as a read. How much a deselected edge
       costs in the real macro is not known here.
     - medium
     - None: the power figures that rest on the SRAM views are marked as
       estimates (integration notes, Power).
     - sign-off power check (estimate)
     - open, as an estimate
   * - 40
     - The spare placement of the metal-only mode (``eco/metal_assign.py``)
       plans with ``buf_8``, ``buf_2`` and an inverter pair; it does not
       know the two ``buf_4`` that release 1.4 adds to each cluster.
     - low
     - None in release 1.4, which has no fix on its base. Release 1.5
       teaches the script the ``buf_4`` before its fix: a net's buffer is
       the weakest of ``buf_2``, ``buf_4`` and ``buf_8`` that holds its
       load, and each cluster's count of them limits the plan.
     - release 1.5's placement (run 25): 7 ``buf_4`` of 23 buffers, no
       relay
     - closed in release 1.5
   * - 41
     - Release 1.5 moves the lock flags into ``STATUS`` on release 1.4's
       base layers. The base has no net for the ``STATUS`` read decode,
       the forwarding register's bit 6 stands about 840 um from the ring
       cluster, and the constraints must name the new synchronizers'
       first stages, which exist only as spare flops.
     - medium
     - The fix decodes the read from the base's node test and address
       terms (15 spare gates), names the four ring flops of the ring
       cluster as the two synchronizers in its taps so that the
       constraints can bound the first stages, and pairs them so that each
       first stage's scan successor is its second stage. ``DISTANCE``
       keeps the bits.
     - bench run ``ring_resets`` (``STATUS`` lock test) and the 12
       ``STATUS`` mutants; sign-off (run 25: frozen, crossings, equiv,
       rtl, slack, electrical); ``make crossing-check``
     - closed in release 1.5
   * - 42
     - The first detector rule called an error small when it lay between
       -16 and 15, a window that does not follow the echo's level. A weak
       echo (about 190 LSB RMS a component) gave small errors whatever the
       phase, so neither flag cleared after a delay step and a carrier
       beat; a strong echo (about 1,250 LSB) or a far-end 17 dB below a
       moderate echo gave mostly large carrier errors in lock, so
       ``CARRIER_LOCK`` never set. The carrier error took the residual's
       floored 8-bit cut, which is -1 for half of the residuals in lock.
     - high
     - Each error is judged against the squared magnitude of the estimate
       term that it was formed with (``|tau| < 1/2`` sample,
       ``|sin(phi)| < 1/4``), the carrier error takes the whole residual,
       and both loops' estimate terms have 10 bits (design specification,
       Lock detectors, Timing loop, Carrier loop).
     - bench run ``carrier`` (the lock level test: weak echo with a loss of
       lock, strong echo, moderate echo under a far-end 17 dB below), the
       lock mutants
     - closed in release 1.6 (run 27)
