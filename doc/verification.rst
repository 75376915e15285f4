Eurydome-PCC verification
=========================

Testbench
---------

The testbench (``tb/pcc_tb.sv``) drives ``pcc`` and the reference model
(``tb/pcc_model.sv``) from the same inputs. The model is written from the
design specification, register by register on the data path, and never from
the RTL. In every ``smp`` cycle the bench compares ``residual_valid``,
``symbol_phase`` and the residual data, and in every ring cycle the ring
output. The first mismatch ends the run, because later ones follow from it.
The model computes both interpolator tables from their Lagrange formulas, so
the rows that the runs reach are checked against the generated tables too.

The bench also builds an echo of its own. Each transmit symbol is spread by a
sum of Gaussian pulses at a delay that follows the read distance, with a gain,
a carrier phase and optional drift, jitter or smooth moves of the delay. A
far-end carrier and noise can be added on top. The estimate error of a
residual is the residual minus what was added to the echo, which is the
ideal echo minus the cancelled estimate. The runs judge it per sample phase
as the echo power over the error power (in dB), and around slips per
residual.

Runs
~~~~

Each run is chosen with ``+test=NAME``. All of them start from random inputs
and apply both resets at their minimum length before use.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - stimulus
     - checked besides the model
   * - ``workload``
     - all four controls on, far-end carrier, noise, a slow carrier offset
       and drift, and one sample turned off the estimate's direction that a
       shadow model does not see
     - echo at least 20 dB below on each sample phase, and the three figures
   * - ``resets``
     - datapath resets in mid-traffic, in each of 48 cycles of an offset
       write, a map write and a map read, and inside the reload
     - defaults and pass-through after power-up, copies answered during the
       reset, no acknowledge while not ready, the reload of every register,
       the map kept, the taps learnt again
   * - ``ring_resets``
     - each reset alone, a ring reset under traffic and in each half ring
       cycle of the same three transfers
     - the datapath keeps its settings until the reload, no word forwarded
       during a ring reset, every transfer acknowledged once done
   * - ``ring``
     - every register, unlisted addresses and aliases, words for other
       nodes, the whole map, busy crossings, repeats, map rewrites under
       traffic and an oversized map
     - read data, clamping, ``BUSY``, forwarding, every copy after each
       write, and tree sums and residuals beyond the end of their range
   * - ``drift``
     - different even and odd taps, then a steady advancing drift of
       2e-4 sample per cycle, then delay steps of 0.1 and 3 samples
     - echo at least 25 dB below on each sample phase, a distance that
       only falls, and the timing lock flag through both steps
   * - ``window``
     - drift into each end of the read window, then an offset write
     - ``WINDOW_LOW`` or ``WINDOW_HIGH`` set, the distance held at 16 or
       8176, and both bits cleared by the write
   * - ``alternate``
     - jitter and a slow swing at a whole-sample delay, then eight sweeps of
       half a sample either way
     - no slip under jitter, one slip per sweep in alternate directions
   * - ``slips``
     - one slip of each kind with trained taps and the LMS and timing loop
       on, then up to eight more moves until each direction has been
       requested in both sample phases
     - echo at least 28 dB below after each slip, the distance, the estimate
       error bound and the phase cover (below)
   * - ``slip_seeds``
     - ``slips`` once for each seed of a list, each from a fresh bench state
       and both resets
     - as ``slips``, for every seed (below)
   * - ``fraction``
     - the fraction held at 0.25, 0.5 and 0.75 with an echo that only
       alternating taps can learn
     - echo at least 28 dB below after convergence
   * - ``carrier``
     - different even and odd taps under a carrier offset of 1e-4 cycle per
       sample, transmit gaps, the default and other loop gains, carrier
       shifts of 0 and 1, then steps of the offset by 1e-4 and 3e-3 on
       taps learnt again, and at its end the lock range test (Lock range)
     - echo at least 30 dB below, gaps rebuilt as silence with two blank
       codes, the carrier lock flag through both steps, and the
       ``STATUS`` lock bits of the lock range test
   * - ``scan``
     - shift mode entered in each phase, with both resets inside it, and
       entered in each phase during the coefficient clear
     - defaults after leaving the mode (residual data is not compared in
       shift mode), and ``CLEARED`` at the rate of an open ``upd`` gate

Register copies
~~~~~~~~~~~~~~~

In ``ring`` every write to a register from 0x000 to 0x005 is followed by a
read of all six copies. Each written value differs from every other copy in
each field that it could reach (the low five bits, and bits 12:8 for the
wide registers), so a write that also lands on a second copy is always
seen. Writes to 0x006 to 0x00F, to the same low addresses with upper
address bits set (0x04x, 0x20x, 0x38x), to another node and with ``ACK``
already set must leave every copy as it was.

Symbol map after power-up
~~~~~~~~~~~~~~~~~~~~~~~~~

The map is undefined after power-up, and the software must write every entry
that it uses before cancellation or the LMS is turned on. The bench keeps to
that rule and checks itself. It notes each map entry written since time zero
and the ``CONTROL`` and ``BLANK_CODE`` values left by its acknowledged writes
(both return to their defaults at a datapath reset). A run fails as soon as
cancellation or the LMS is on while a code that the traffic sends, or the
gap code, has an unwritten entry. ``ring`` therefore writes all 256 entries
before its copy checks, which turn both on with random gap codes, and
``scan`` writes a zero entry for each gap code that it sets.

Without those writes, ``ring`` and ``scan`` fail the rule at cycles 1,083
and 14,351. Before the rule existed, ``ring`` passed from zeros and from all
ones but failed from random starts, in the RTL bench and in both gate
simulations. The model and the device each map symbols through their own
random contents, and the first LMS updates of taps 4 to 17 then differed by
a few hundred LSB, which showed as a residual one LSB off near cycle 31,000.

Carrier gains
~~~~~~~~~~~~~

After the loop gains, ``carrier`` runs 2,000 cycles each with ``CARRIER_GAIN``
at KP 0, KP 1, KI 0 and KI 1. With a shift of 0 the term is ``err_c`` times
2^8 with nothing added, and with a shift of 1 the rounding half is the one
bit shifted out. Elsewhere the carrier loop runs only with shifts from 2 to
20. With KI at 0 or 1 the loop loses lock, so only the model judges those
residuals, and the carrier lock flag may clear there. With KP at 0 it holds
the echo about 33 dB below, and the flag must hold.

Shift mode
~~~~~~~~~~

Residual data is not compared in shift mode, so the one ``upd`` process whose
timing the bench sees there is the coefficient clear, through
``STATUS.CLEARED``. Both resets are held off in the mode, so ``scan``
releases a datapath reset in functional mode, enters shift mode 4 to 7
cycles later (one entry per phase) and polls ``STATUS``. With the ``upd``
gate held open the clear writes one address per ``smp`` cycle, so
``CLEARED`` must be read within 38 ``smp`` cycles and six ring cycles of
entering the mode (645 ns), and must still be 0 at the first read. With seed
1 it is read after 475 to 557 ns. A gate that passed only every fourth pulse
would need about 1.3 us.

Faults seen only during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register of the estimate path (a tree output or an interpolator product)
that loads its data instead of zero while ``rst_dp`` is high cannot be seen
at the ports. Its sources are cleared at the first edges of the reset, so it
holds zero again within four ``smp`` cycles, well inside the minimum of 16.
Even after a shorter reset the estimate would not show, because
``CONTROL`` returns to its default, so cancellation and both loops stay off
until the reload writes ``CONTROL`` hundreds of cycles later.

The datapath reset check (``make reset-clear``, ``tests/reset_clear``)
therefore looks inside. It is bound into ``pcc`` and names RTL registers,
so it runs on the RTL beside the sign-off. Because ``rst_dp`` is an
``smp`` register and the divider phase runs through the reset, it holds every ``smp`` register of
the estimate path at its reset value from the first ``smp`` edge with
``rst_dp`` high, the tap line and filter registers from the second, and the
update unit's working copies from the fourth. These are the filter outputs,
products, partial sums and tree outputs, the interpolator window, weights,
products and estimate, the rotator and carrier loop state (``theta``,
frequency, cosine at 1024 and sine), and the timing loop's ``mu`` and
``omega``. It runs ``resets`` and ``scan``, 1 to 2 s each, and fails if no
reset lasted four ``smp`` edges. A copy of the filter with ``tree_i``
loading during the reset fails it two edges in (``u_filter.tree_i[0] is
261, not 0``), and so does the interpolator with ``product_i`` loading,
while the bench alone passes both. These are the faults of the sign-off's
two reset survivors (a tree output and an interpolator product that load
during the reset). The sign-off's mutation check cannot take this checker
as a second bench, because it simulates the design flattened, where the
RTL's hierarchical names do not exist, so the two stay survivors there.

Slips
~~~~~

We place each slip at the ``smp`` cycle that ends on the ``sym`` edge
applying it, read from the model's request registers. Its window holds every
residual from 60 cycles before to 60 cycles after that cycle. This covers the
estimate pipeline from the read issue to the residual (21 cycles), the
interpolator window (3 more) and the 48 ignored residuals, so every residual
whose estimate the slip can touch is inside. Residuals outside every window
are the steady state.

From the reference measurement just after the timing loop is switched on to
the end of the run, ``slips`` fails on any residual whose estimate error is
larger than the estimate error bound of the design specification
(*Eurydome-PCC design specification*, Ignored residuals), taken against the
echo's RMS amplitude in that reference measurement. The check covers the
steady state as well as the windows, and the loops may still ignore the
residuals it judges. The run prints the largest error in each window and the
cycle it falls in.

The request of a slip is raised at the end of one ``smp`` cycle and is
applied at the next ``sym`` edge, one or two cycles later. The run records
``symbol_phase`` in the raising cycle and fails unless advances and retards
have each been raised in both phases. While a combination is missing after
the planned slips, the run moves the delay by 1.25 samples, up to eight
times and with lengths that differ. In run 27 the four planned slips of
seed 1 raise the advances in phases 1 and 0 and the retards in phases 1
and 0, so seed 1 makes no further move.

Run 27 gives the errors of seed 1 below. The figures in brackets are
relative to the echo's RMS amplitude of 929 LSB. The last column is an
experiment on release 1.0's sources, with the gap table taken out.

.. list-table::
   :header-rows: 1

   * - residuals
     - run 27
     - release 1.0, without the gap table
   * - steady state, RMS
     - 23.6 LSB (0.025)
     - 27.0 LSB (0.029)
   * - steady state, largest
     - 138.3 LSB (0.149)
     - 161.7 LSB (0.174)
   * - advance from normal, largest
     - 75.0 LSB (0.081) at +49
     - 346.2 LSB (0.373) at +22
   * - advance from flipped, largest
     - 57.1 LSB (0.061) at +22
     - 986.5 LSB (1.062) at +22
   * - retard from normal, largest
     - 104.7 LSB (0.113) at +22
     - 126.5 LSB (0.136) at -44
   * - retard from flipped, largest
     - 94.7 LSB (0.102) at +22
     - 86.0 LSB (0.093) at -52

On release 1.0's sources, taking the gap table out changed only the
residual at +22 of each advance, which is the estimate formed with the
advance mark in ``Y1``. Every other row was the same with the table.
Note that the advances reach only the gap table's rows near a fraction of
9/8 (176, 180 and 191 in the runs of seed 1 on release 1.0's sources), so
the rest of that table is not exercised.

The rows below 32 (a fraction below 0) cannot be reached by any stimulus.
An advance is requested only with ``mu`` at 9/8 or more, and the ignore
counter is loaded with 48 at the edge that applies it, so the timing error
is gated until the mark has passed ``Y2``. Apart from the few residuals
already in the loop when the counter is loaded, ``mu`` can then move only by
``omega`` (at most 2^-9 sample a cycle) until the gap row is loaded, and it
stays above 1. These are the only rows where ``w_m1`` is positive.

A bound over every setting gives the same. The gap row is loaded 16 or 17
``smp`` edges after the request, and in each edge ``mu`` moves by at most
``omega`` (2^-9 sample) and the proportional term (2^-8 sample), so by at
most 0.1 sample in all. The row loaded is therefore 163 or above, and the
clamp keeps it at 191 or below. In every row from 32 to 191, ``w_m1`` lies
between -512 and 0 in both releases (-169 to -141 in the reachable rows of
release 1.0, -264 to -218 in release 1.1's), so its bit 9 is 1 or the
weight is 0. A mutant that holds that bit at 1 on every read changes only
rows 0 to 32, which no stimulus reaches, and survives for that reason. In
the bench's runs of release 1.1 the gap row was 176 a hundred times and
179 and 191 once each.

Slips over several seeds
~~~~~~~~~~~~~~~~~~~~~~~~

``slip_seeds`` runs the procedure of ``slips`` once for each seed given with
``+seeds=LIST``, a comma-separated list of seeds and ranges such as
``15,22,37`` or ``3,8-12``. Each seed is judged exactly as ``slips`` judges
it, against the same estimate error bound and the same 28 dB floor. Every
failure names its seed, and the run ends with ``BENCH PASS`` only if every
seed passed. At the end it prints one line per seed with the largest
estimate error at a slip (in LSB and as a fraction of the echo's RMS
amplitude, with the slip and the cycle) and the weakest sample phase of the
four windows after the planned slips. The watchdog grows with the number of
seeds, and a list that cannot be read fails the run before anything starts.

The first seed starts at time zero. Before each later seed the bench applies
both resets, puts back every variable that a test changes, clears its symbol
history and reseeds its random numbers as ``slips`` does for that seed. The
part then starts at the next multiple of 45.45 us, where the ``smp`` and ring
edges stand as at time zero (5,000 ``smp`` cycles), and the ring clock starts
again from that seed's offset. Times and cycles in a part count from its
start, and a line before it gives the start in simulation time. Note that the
divider phase runs through reset while the bench draws its random inputs by
``symbol_phase``, so the resets are timed to leave the phase at 0 at the
start. With the phase one cycle off, seeds 1 and 15 drew other symbols.

A part prints the same lines as the run ``+test=slips +seed=N``, apart from
the seed named in its failures. We checked this for seeds 1, 15, 22 and 37,
each first and in a later place. The only lines that a later part lacks are
the SRAM model's warnings of a write and a read at the same address in the
first 330 ns. In a run of its own the design starts with the history's write
and read pointers both at zero, so they meet in every ``sym`` cycle until the
first datapath reset. In a later part they still hold their values from the
resets before it.

Release 1.0's sign-off ran ``slip_seeds`` with seeds 15, 22 and 37, at
which ``slips`` was seen to fail on its RTL. Since release 1.1 the bench
list in ``design.json`` adds seeds 41 to 60, which were kept apart as a
held-out check while the change was worked out. They were first run once,
on the final patches of release 1.1, and every one passed.

On release 1.0's RTL the run fails at all three seeds. Seed 1 is shown for
comparison, and the fractions are of the echo's RMS amplitude in the steady
state.

.. list-table::
   :header-rows: 1

   * - seed
     - largest estimate error at a slip
     - weakest window after a slip
     - result
   * - 1
     - 143.8 LSB (0.155) at +22 of slip 0, advance from normal
     - 28.4 dB, phase 0, advance from flipped
     - passes
   * - 15
     - 236.6 LSB (0.255) at +22 of slip 4, advance from normal
     - 32.0 dB, phase 0, retard from flipped
     - fails the bound of 235.1 LSB
   * - 22
     - 127.2 LSB (0.138) at -38 of slip 2, retard from normal
     - 28.0 dB, phase 0, advance from flipped
     - fails the 28 dB floor
   * - 37
     - 163.5 LSB (0.177) at +22 of slip 0, advance from normal
     - 27.0 dB, phase 0, retard from flipped
     - fails the 28 dB floor

Seed 15 fails at slip 4, the first slip of the moves for the phase cover.
Seed 22 misses the floor by less than 0.05 dB, so its log shows 28.0 dB.

In run 27 every seed passes. The table gives seeds 15, 22 and 37, and of
seeds 41 to 60 the one with the largest error (56) and the one with the
weakest window (54).

.. list-table::
   :header-rows: 1

   * - seed
     - largest estimate error at a slip
     - weakest window after a slip
   * - 15
     - 128.1 LSB (0.138) at +22 of slip 0, advance from normal
     - 37.1 dB, phase 1, advance from normal
   * - 22
     - 105.6 LSB (0.115) at +22 of slip 0, advance from normal
     - 34.1 dB, phase 0, retard from flipped
   * - 37
     - 87.0 LSB (0.094) at +22 of slip 2, retard from normal
     - 34.9 dB, phase 1, advance from normal
   * - 56
     - 189.5 LSB (0.204) at +22 of slip 10, retard from normal
     - 37.7 dB, phase 1, advance from normal
   * - 54
     - 145.7 LSB (0.158) at +22 of slip 3, retard from flipped
     - 34.7 dB, phase 1, advance from normal

Seed 58 comes closest to its bound, with 187.1 LSB (0.202) at +22 of
slip 3 against 229.5 LSB, and seed 56 has 43.6 LSB to spare. Seeds 45, 48
and 55 cover both phases with their planned slips, while seeds 49, 56 and 59
complete the cover only with the last of the eight moves. In run 27 the run
with all 23 seeds took 21.4 s of the bench's 40.

Lock flags
~~~~~~~~~~

The model keeps both lock detectors as the design specification gives
them. Each sample (its counted and clear marks, its error and its scale) is
registered in ``smp`` at +2, the counted and small marks at +3, and the
level and the flag run in ``upd``. The model answers ``DISTANCE`` with the
two flags, so the ring comparison holds the design's flags to the model's
bit for bit in every ``DISTANCE`` answer.
The runs that train the taps and turn a loop on (all but ``resets``,
``ring_resets``, ``ring`` and ``scan``) read ``DISTANCE`` over and over
during their longer waits, with 40 ring cycles between reads, so a flag
that sets or clears at another time than the model's shows as a mismatch.

The bench also follows the model's flags in every cycle and judges them
against the stimulus over the last 256 valid residuals. A loop counts as
converged while the estimate error is 20 dB below the echo and, for the
carrier loop, the estimate is turned by less than 5 degrees against the
echo. A disturbance is a stretch that a run marks as beyond what the loop
follows. Times are in ``smp`` cycles.

.. list-table::
   :header-rows: 1

   * - check
     - limit
   * - a flag sets once its loop has converged
     - 12,000 cycles
   * - a flag clears after the start of a disturbance
     - 2,000 cycles
   * - a flag never clears outside a disturbance, slips included
     - none allowed
   * - a flag is 0 with its loop off or during a datapath reset, and never
       set before ``READY``
     - 8 cycles after the loop is turned off or the reset starts
   * - a flag changes only at ``upd`` edges
     - none allowed
   * - ``DISTANCE`` bit 15 is 0, and a loop's bit is 0 while its
       ``CONTROL`` copy has the loop off
     - every answer, on the design alone

A level that takes one sample in four and rises by one per small error needs
1,020 cycles to set even when every error is small, and it gets there sooner
when it starts climbing before convergence. The limits date from release
1.5's absolute test, under which the carrier flag of ``workload`` needed up
to 9,956 cycles to set and the runs cleared within 1,281 cycles. The scaled
test sets much sooner: over seeds 1 to 17 of the runs below, every set after
convergence came within 1,184 cycles. We keep 12,000 cycles all the same. A
clear needs at least 128 large errors (512 cycles) and also waits for the
loop to drift out of lock after the step, and we keep 2,000 cycles for it. A
clear mark acts at the second ``upd`` edge after the ``smp`` edge that sets
it, so a flag may stand for up to 8 cycles after its loop is turned off or a
datapath reset starts.

A flag may set before its loop counts as converged, because the detector
judges the loop's phase error and not the taps. Both flags of ``workload``
set that way at every seed from 1 to 17, and so did two or three of the
three sets of the carrier flag in ``carrier``. Such sets are counted in the
run's lock line but are not failures.

Two disturbances end existing runs, after every line and figure that those
runs printed before, which stay exactly as they were. Both turn the LMS off
for the large step, so that the taps do not learn the new channel.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - disturbance
     - flag with seed 1
   * - ``carrier``
     - A datapath reset and 30,000 cycles of training with the carrier loop
       at KP 2 and KI 10, since the shifts of 0 and 1 spoil the taps and the
       loop. The offset of 1e-4 cycle per sample then steps by 1e-4 for
       4,000 cycles and back, which the loop follows, and then by 3e-3 for
       4,000 cycles. The proportional path follows about 8e-4, so the
       estimate beats. After the offset goes back the loop pulls in within
       8,000 cycles, and the LMS is turned on again.
     - held through the small step, cleared 672 cycles into the large one,
       set again during the pull-in
   * - ``drift``
     - After the drift, the echo delay steps by 0.1 sample for 4,000 cycles
       and back, which the loop follows, and then by 3 samples for 8,000
       cycles and back.
     - held through the small step, cleared 793 cycles into the large one

The timing loop at the gains of ``drift`` is hardly damped and still rings
by about a sample at the end of the run, so its flag is not checked to set
again. ``carrier`` also marks its KI shifts of 0 and 1 as a disturbance, and
there the flag clears 962 cycles after the shift of 0 is written.

Each of these runs prints one line with the sets, the clears and their
times. With seed 1 they are these.

.. list-table::
   :header-rows: 1

   * - run
     - timing flag set after convergence
     - carrier flag set after convergence
     - clears
   * - ``workload``
     - before convergence
     - before convergence
     - none
   * - ``drift``
     - 1,030
     - loop off
     - 793 cycles into the delay step
   * - ``window``
     - 1,030, twice
     - loop off
     - at each end of the window, where slipping stops
   * - ``alternate``
     - 1,028
     - loop off
     - none
   * - ``slips``
     - 1,034
     - loop off
     - none
   * - ``slip_seeds``
     - 1,032 at most, at every seed
     - loop off
     - none
   * - ``fraction``
     - 1,052 at most, three times
     - loop off
     - none
   * - ``carrier``
     - 1,028
     - three times before convergence
     - 672 into the carrier step, 962 after KI shift 0

Seeds 2 to 17 of the seven runs with lock checks (all of the above but
``slip_seeds``, with ``+seed=N``) pass as well. There the slowest set after
convergence took 1,184 cycles (the timing flag of ``fraction``, seed 17) and
the slowest clear 1,025 cycles (after KI shift 0, seed 6). The carrier step
cleared in 660 to 687 cycles and the delay step in 717 to 973.

Two checks read in lock once their run has printed everything else, so
the lines above stay as they were. ``workload`` then reads five map entries
with both flags set: the gap code's entry, which is 0, and the four entries
with I at -108. Bits 14:13 of all five are 0, so a flag that leaks into a
map answer shows in the ring comparison. The bench counts the model's map
answers given with both flags set and fails unless all five were.

A flag that sets one ``upd`` edge early differs from the model's for one
``upd`` cycle (36.4 ns), while back-to-back ``DISTANCE`` reads are about
400 ns apart, so a read would land in that cycle about once in eleven sets.
``alternate`` therefore turns the timing loop off and on again, and once the
level has passed 240 it lets samples through in only four cycles of every
200. Exactly one of the four is taken into ``upd``, so the level takes one
step per 200 cycles while ``DISTANCE`` is read back to back until the flag
is seen. The bench counts the answers taken after the level has stood at 254
at an ``upd`` edge and before the flag sets, and fails if there is none.
With seed 1 the flag is seen after 57 reads, 4 of them in that stretch.
The two checks add about 6,200 cycles to the bench.

STATUS lock bits
~~~~~~~~~~~~~~~~

Release 1.5 shows the two lock flags in ``STATUS`` as well, as bits 5
(``TIMING_LOCK``) and 6 (``CARRIER_LOCK``). The model passes each flag
through a two-stage ``ring_clk`` synchronizer of its own, beside those of
``READY``, the window bits and ``CLEARED``, and answers a bit as 1 only
while ``READY`` reads 1, the loop's bit of the ring side's ``CONTROL`` copy
is 1 and the synchronized flag is 1. The ring comparison therefore holds
every ``STATUS`` answer of every run to the model bit for bit. The bench's
existing ``STATUS`` expectations compare the whole word and are all taken
with both loops off, so they already require both bits to be 0. On its own,
the bench also fails any ``STATUS`` answer with a lock bit set while
``READY`` is 0 or while the loop's bit of the ``CONTROL`` copy is 0.
``+no_status_lock`` makes the model answer both bits as 0, as releases 1.3
and 1.4 do, and ``+no_lock`` now does so too.

A flag that changes at an ``upd`` edge is taken by the first stage at the
next ring edge and by the second stage at the one after, so the answer
registered at the third ring edge is the first to show it, two to three
ring cycles after the ``upd`` edge. Reads every other cycle, as
``wait_ready`` makes them, would miss a bit that comes one edge early half
of the time. The directed test therefore runs a poller that sends a
``STATUS`` read in every ring cycle. The test's register writes go in
between, each repeated until it is acknowledged and followed at once by a
read. Every answer is judged against the model's flags and ``CONTROL``
copy by the rule above, so a bit that shows a change at the second edge
(one stage) or the first (no synchronizer), or later than the third,
fails. An answer whose deciding ring edge lies within 10 ps of the
``upd`` edge is not judged, since the flag can then be taken either way.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - step
     - checked besides the poller's rule
   * - both resets from random inputs and the reload
     - both bits 0 while ``READY`` is 0
   * - training with both loops off
     - both bits 0 in ``STATUS`` and ``DISTANCE``
   * - the timing loop alone until its bit sets, then written off and at
       once on again, eight times
     - the carrier bit 0, the timing bit 0 in the read after the write to
       0, the old flag in at most two reads after the write to 1, the bit
       set again, and ``DISTANCE`` in agreement at the end
   * - the timing loop off and the carrier loop on in one write, then the
       carrier loop written off and on again, eight times
     - the same for the carrier bit, with the timing bit 0
   * - both loops on
     - both bits set in ``STATUS`` and ``DISTANCE``
   * - a ring reset in lock
     - both bits 0 through the reset and the reload, and the defaults
       after it
   * - new training, then three datapath resets in lock, each followed by
       training with the loops off and both loops on again
     - both bits 0 while ``READY`` is 0, and at least one read with
       ``READY`` at 0 while a flag and its ``CONTROL`` bit are set
   * - a carrier step of 3e-3 cycle per sample with the LMS and the timing
       loop off, as in ``carrier``, then back and locked again
     - the carrier bit clears, and ``DISTANCE`` bit 14 is 0 right after
   * - a delay step of 3 samples with the LMS and the carrier loop off, as
       in ``drift``
     - the timing bit clears, and ``DISTANCE`` bit 13 is 0 right after

``READY`` falls at the first ``sym`` edge of a datapath reset and the flags
two ``upd`` edges later, so only a few answers have ``READY`` at 0 while a
flag is still set, and only those can tell whether ``READY`` takes part in
the bit. Each reset is therefore started at a fixed phase count and in a
different third of a ring cycle. With seeds 1 to 8 of the test alone and
1 to 7 of ``ring_resets`` every run caught two to six such answers.

The sign-off takes twelve runs at most, and the bench already has twelve.
The test therefore runs at the end of ``ring_resets``, after every line
that the run printed before, which stay exactly as they were, and adds one
line of figures. ``+test=status_lock`` runs it alone, from power-up. It
adds about 195,000 ``smp`` cycles to ``ring_resets``. These are the figures
of ``ring_resets`` with seed 1.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``STATUS`` reads in the run
     - 5,503, of which 462 with ``READY`` at 0 and 4 of those with a flag
       and its ``CONTROL`` bit set
   * - lag of a set, ring cycles from the ``upd`` edge to the answer
     - timing 2.02 to 2.99 (15 sets), carrier 2.02 to 2.91 (13 sets)
   * - lag of a clear
     - timing 2.65 (delay step), carrier 2.47 (carrier step)
   * - reads right after a write that turned a loop off
     - 22, all with the bit at 0
   * - reads of the old flag after a loop was written off and on again
     - none in 8 tries for each loop

The interface allows the old flag for up to two ring cycles after the
write that turns the loop on again. The bench never saw it. The second
write waits until the first has crossed and been acknowledged, and by then
the cleared flag has passed the synchronizer: the flag cleared at least
2.51 (timing) and 2.57 (carrier) ring cycles before the edge of the second
write, and at least 2.46 over seeds 2 to 7 of both forms of the test. The
bound is checked, but no run comes near it.

Twelve mutants of the ``STATUS`` bits in ``pcc_ring.sv`` end
``tests/mutants/lock_mutants.txt`` (Lock detector mutants), and ``make
lock-mutants`` kills all 34 mutants of the list. Only the two that hold a
bit at 1 fall in ``workload``, at its first ``STATUS`` read. The others
need a loop on, and no run before ``ring_resets`` reads ``STATUS`` with a
loop on.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 24

   * - mutant
     - change
     - killed by
     - first failing line (cycle)
   * - ``status_timing_stuck_0``, ``status_carrier_stuck_0``
     - bit held at 0
     - ``ring_resets``
     - bit 0 where 1 was due (68,486 and 78,541)
   * - ``status_timing_stuck_1``, ``status_carrier_stuck_1``
     - bit held at 1
     - ``workload``
     - lock bit without ``READY`` (100)
   * - ``status_bits_swapped``
     - bits 5 and 6 trade places
     - ``ring_resets``
     - ``STATUS reads 0051 with the carrier loop off`` (68,486)
   * - ``status_timing_from_carrier``, ``status_carrier_from_timing``
     - bit taken from the other loop's flag
     - ``ring_resets``
     - bit 0 where 1 was due (68,486), bit 1 where 0 was due (77,496)
   * - ``status_timing_one_stage``
     - timing flag through one stage
     - ``ring_resets``
     - bit 1 where 0 was due, 1.31 ring cycles after the set (68,480)
   * - ``status_carrier_unsynchronized``
     - carrier flag without a synchronizer
     - ``ring_resets``
     - bit 1 where 0 was due, 0.85 ring cycles after the set (78,530)
   * - ``status_timing_without_ready``
     - timing bit without ``READY``
     - ``ring_resets``
     - lock bit without ``READY``, in a datapath reset in lock
       (123,007)
   * - ``status_carrier_without_control``
     - carrier bit without its ``CONTROL`` bit
     - ``ring_resets``
     - ``STATUS reads 0059 with the carrier loop off``, right after the
       write to 0 (78,601)
   * - ``status_timing_other_control``
     - timing bit gated by the ``CARRIER`` bit
     - ``ring_resets``
     - bit 0 where 1 was due (68,486)

Four of the older mutants now fall earlier, in ``ring_resets``, where the
poller sees the timing bit differ from the model's flag:
``flag_set_at_254`` (a set one ``upd`` edge early) at cycle 68,480, and
``level_not_cleared``, ``flag_not_cleared`` and ``clear_mark_not_taken`` at
cycles 68,535 to 68,557, where the timing loop is first written off and on
again. The other eighteen fall where the table of Lock detector mutants
gives.

For release 1.5, against tag ``v1.4``, the bench's files changed as follows
(``git diff v1.4 --numstat -- tb/``).

.. list-table::
   :header-rows: 1

   * - file
     - lines added
     - lines removed
   * - ``tb/pcc_model.sv``
     - 16
     - 1
   * - ``tb/pcc_tb.sv``
     - 456
     - 0

The one line removed is the model's ``STATUS`` word, which now starts with
the two lock bits in bits 6 and 5 where it had zeros. Nothing else was
removed, loosened or skipped: every check and every run of release 1.4
stands, and the runs of ``design.json`` print the same lines as before,
with one more at the end of ``ring_resets``.

Lock range
~~~~~~~~~~

The detectors judge each error against the scale of its own sample, so
their verdict should not depend on the echo level (design specification,
Lock detectors). A directed test checks that across the working range, with
the lock bits read through ``STATUS`` as software reads them. The sign-off
takes twelve runs at most, so the test runs at the end of ``carrier``, after
every line that the run printed before. ``+test=lock_range`` runs it alone,
from power-up.

The test has three cases. Each starts with ``CONTROL`` at 0 and a datapath
reset, so the taps start from zero, and writes the default loop gains. The
map holds QPSK at I and Q of plus or minus 90 on codes 0f, 1e, 2d and 3c,
and a zero entry at the blank code 00. A symbol is valid at every ``sym``
edge and a sample in every cycle. The echo is each transmit symbol through
one Gaussian pulse of 1.3 samples standard deviation centred on tap 16,
times a peak gain g, plus Gaussian noise. The noise is drawn only in this
test, so the other runs keep their stimulus.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 12 20 22

   * - case
     - g
     - echo (LSB RMS a component)
     - noise (LSB RMS)
     - far-end
     - after the bits set
   * - weak echo
     - 2
     - about 190
     - 1
     - none
     - the echo moves 5 samples later and its carrier turns at 0.004 cycle
       per sample
   * - strong echo
     - 13
     - about 1,260
     - 3
     - none
     - no change
   * - moderate echo and far-end carrier
     - 6.1
     - about 590
     - 1
     - QPSK at plus or minus 80 a component, about 17 dB below the echo
     - no change

The strong echo peaks under 2,000 LSB, and the test fails if any sample is
clipped. Training runs with ``CONTROL`` at ``CANCEL | LMS`` in windows of
1,000 cycles until both sample phases show the estimate error at least
20 dB below the echo, the bench's own test of convergence (Lock flags).
``LMS_STEP`` is 10 for the first 16 windows and 12 after that, because
step 10 leaves the error only about 16 dB down under the far-end carrier
and step 9 diverges on this channel. With seed 1 the three cases converge
after about 16,000, 13,000 and 25,000 cycles. Both loops are then turned on
in one ``CONTROL`` write, sent by the poller of the ``STATUS`` lock test,
which also holds every answer to the model's flags. Times count from the
cycle in which that write is acknowledged, or from the step.

.. list-table::
   :header-rows: 1

   * - check
     - limit
   * - each bit set after the loops are turned on
     - 10,000 cycles
   * - each bit reads 1 in every answer after that
     - 4,000 cycles
   * - weak echo: each bit clear after the step
     - 1,225 cycles (1,200 for the flag, the synchronizer and one read)
   * - weak echo: each bit reads 0 in every answer after that
     - 4,000 cycles

The bench's lock flag checks (Lock flags) stay on, with the step marked as
a disturbance of both loops. The test prints one line per case with the
echo level, the far-end level where there is one, and the cycle at which
each bit set, and one with the cycles at which each cleared after the step.
These are the lines of ``carrier`` with seed 1, for the current RTL and for
release 1.5's detectors (the three loop and detector files of tag ``v1.5``
in a copy of the RTL, run with ``+keep_going``). With the current RTL the
echo measured 192, 1,265 and 600 LSB RMS a component, and the far-end
carrier 80 LSB RMS, 17.5 dB below the moderate echo.

.. list-table::
   :header-rows: 1

   * - case
     - current ``TIMING_LOCK``
     - current ``CARRIER_LOCK``
     - release 1.5 ``TIMING_LOCK``
     - release 1.5 ``CARRIER_LOCK``
   * - weak echo, set
     - 1,111
     - 1,094
     - 1,045
     - 1,045
   * - weak echo, clear after the step
     - 737
     - 1,062
     - never (fail)
     - never (fail)
   * - strong echo, set
     - 1,507
     - 1,045
     - 1,562
     - never (fail)
   * - moderate echo and far-end carrier, set
     - 2,266
     - 1,386
     - 1,469
     - never (fail)

``+keep_going`` lets a run against another design go on past the model's
mismatches, printing the first 20, so that its own checks are seen too.
Release 1.5's detectors fail eight of the test's checks: both bits are not
cleared after the step and read 1 in all 728 answers after it, and
``CARRIER_LOCK`` is not set within 10,000 cycles with the strong echo and
under the far-end carrier, and reads 0 in all 728 answers after that.

Over seeds 1 to 17, each at the end of ``carrier`` and alone
(``+test=lock_range +seed=N``), 34 runs in all, the echo measured 183 to
202, 1,228 to 1,316 and 564 to 611 LSB RMS a component, and the bits
behaved as follows (cycles).

.. list-table::
   :header-rows: 1

   * - case
     - ``TIMING_LOCK``
     - ``CARRIER_LOCK``
   * - weak echo, set
     - 1,056 to 1,133
     - 1,045 to 1,122
   * - weak echo, clear after the step
     - 688 to 858
     - 947 to 1,221, and twice too late (Misses)
   * - strong echo, set
     - 1,111 to 2,272
     - 1,045 to 1,122
   * - moderate echo and far-end carrier, set
     - 1,777 to 2,898
     - 1,177 to 1,490

Edges of the range
^^^^^^^^^^^^^^^^^^

For runs by hand, ``+range_weak_gain=G`` and ``+range_strong_gain=G`` set
the peak gain of the weak and the strong echo, and ``+range_far=A`` the
far-end amplitude of the third case. Nothing else of the stimulus changes.
We ran seeds 1 to 17 of ``+test=lock_range`` with the weak echo at a gain
of 1, the strong echo at 14 and the far-end carrier at 120, which sits
13.6 to 14.1 dB below the moderate echo. Seed 1 also ran with the far-end
carrier at 151 and 190 (11.7 and 9.7 dB below).

.. list-table::
   :header-rows: 1

   * - case
     - echo (LSB RMS a component)
     - ``TIMING_LOCK``
     - ``CARRIER_LOCK``
     - result
   * - weak echo at gain 1
     - 92 to 99
     - set 1,089 to 1,155, cleared 831 to 1,073
     - set 1,045 to 1,073, cleared 852 to 1,161
     - passes, but for the carrier clear of seed 13 (1,256 cycles for the
       flag)
   * - strong echo at gain 14
     - 1,306 to 1,417
     - set 1,292 to 2,272
     - set 1,045 to 1,100
     - fails at every seed, with 2,819 to 4,034 samples clipped
   * - far-end 14 dB below
     - 577 to 610
     - set 3,487 to 9,318, never within 10,000 cycles at seed 8
     - set 1,755 to 2,608
     - fails at seeds 4, 5, 6 and 8, where training stops short of 20 dB
       (19.1 to 20.0 dB), and at seed 8 the timing bit never sets
   * - far-end 11.7 dB below, seed 1
     - 583
     - never
     - set 6,205
     - fails
   * - far-end 9.7 dB below, seed 1
     - 583
     - never
     - never
     - fails

At a gain of 14 both bits set, so the strong end of the range is bounded
by the 12-bit sample rather than by the detectors. Under a far-end carrier
the timing bit goes first. It sets later as the far-end carrier grows, and
at 11.7 dB it never sets while the carrier bit still does.

Misses
^^^^^^

With ``+test=lock_range`` at seeds 8 and 13, the weak echo's
``CARRIER_LOCK`` clears too late. The model's flag clears 1,236 and 1,300
cycles after the step, where the test allows 1,200, so each run fails two
checks: the bit is not clear within 1,225 cycles, and it still reads 1 in
the first 5 and 16 answers of the 4,000 cycles after. Seed 13 misses in the
same way with the weak echo at a gain of 1 (1,256 cycles). The twelve runs
of the sign-off and seeds 2 to 17 of ``carrier`` pass, though the closest
comes within 4 cycles of the limit (1,221, seed 4). We leave the limit as
it is, and these runs stay listed as misses.

A full level empties in 512 cycles when every error is large. After the
step the carrier bit clears 947 to 1,221 cycles later in the runs that
pass, so we estimate that about a third of the carrier errors still pass
the small test once the estimate no longer matches the echo. The timing bit
clears in 688 to 858 cycles.

The test adds about 79,000 ``smp`` cycles to ``carrier`` (212,052 in all),
about one second in the sign-off's build. Against tag ``v1.5`` the bench's
files change as follows (``git diff v1.5 --numstat -- tb/``).

.. list-table::
   :header-rows: 1

   * - file
     - lines added
     - lines removed
   * - ``tb/pcc_model.sv``
     - 74
     - 30
   * - ``tb/pcc_tb.sv``
     - 268
     - 22

The model's removed lines are the old lock marks and the old loop products.
In the testbench the two pulse functions became one that takes both
components from one exponential, the echo keeps the pulse values of each
place while the delay stands, the slip search of ``judge_residual`` walks
back from the latest slip, and the echo rotation takes each cosine and sine
once. Every run prints the same lines as before those four changes. No
check was removed or loosened.

Slip probe
~~~~~~~~~~

``make slip-cause`` binds a probe (``tests/probe``) into the unchanged bench
and runs ``slips`` at seeds 1, 15, 22 and 37. It rebuilds each residual from
the model's window, weights, rotation and sample to the LSB, fits the offset
of the filter outputs against the bench's echo channel on 70 steady
residuals, and splits the error of each advance residual and of each window
after a slip into the taps, the interpolation, the fraction, the carrier and
the rounding. It fails when a residual does not rebuild or the parts do not
add up within the rounding, and it runs the case with every weight row one
off, which must fail. It runs on the sources at the head, and
``PROBE_SRC`` names another copy (a checkout
of tag ``v1.0``, say). It is a measurement, not a pass or fail of the design: the bench's
own verdicts are only copied into its tables.

Figures
~~~~~~~

``workload`` prints three figures, which the sign-off reads.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - value
   * - ``residuals_per_kcycle``
     - valid residuals per 1,000 ``smp`` cycles with a sample in every cycle
     - 1000
   * - ``sample_latency_cycles``
     - the most cycles from a sample at the port to its residual
     - 3
   * - ``carrier_latency_cycles``
     - cycles from a perturbed residual to the first residual that differs
       from the shadow model's, which is the carrier loop's latency
     - 10

Running
~~~~~~~

The sign-off runs all twelve runs::

    signoff run signoff/pcc.toml -D flow_dir=build/flow --only bench --out build/bench

Its log folder holds the Verilator command for the build (``build.log.cmd``)
and for each run (``run.test=NAME.log.cmd``). To repeat one run we build the
same files with the same flags into a folder of our own and start the binary
with ``+test=NAME``. ``+seed=N`` draws other stimulus with the same
structure, and seed 1 is the one that the sign-off uses. ``+no_lock`` makes
the model answer ``DISTANCE`` with both lock bits at 0, as release 1.2's RTL
does.

In the sign-off's build each run takes 0.4 to 3 s and ``slip_seeds`` 24 to
34 s. Over five passes with seed 1, one run at a time, the twelve runs took
37 to 52 s together, and three sign-off runs of the bench gave 35.6 to
44.1 s (``rtl_simulation_s``). Five of those eight figures are over the
40 s that ``design.json`` gives the bench, and the sign-off notes that gate
simulation and mutants then run slowly. Release 1.5's bench, run in turn
with the current one, took 28 and 35 s for ``slip_seeds`` against 32 and
34 s, so the spread comes from the machine rather than from the design.

Four-state reset check
----------------------

``make xcheck`` simulates the RTL of ``pcc`` in four states, with every
register starting at X. ``smp_rst_n`` is held low for 16 ``smp`` cycles and
``ring_rst_n`` for 4 ``ring_clk`` cycles, both from time 0, so the datapath
reset has acted before the ring reset is released. The block then runs for
320 ring cycles with random samples and symbols and a ring master that waits
for ``READY``, writes ``CONTROL`` with the loops and the update on, writes
and reads a map entry, reads ``DISTANCE`` and writes ``DELAY_OFFSET``.
``CANCEL`` stays off throughout.

From the first cycle after each reset is released, the run fails if any of
these is X or Z: ``residual_valid``, ``symbol_phase``, ``residual_i`` and
``residual_q`` in every ``smp`` cycle, ``ring_out_valid`` in every ring
cycle, and the ``ACK`` bit of every word that the node handles, with the
read data when that word is an acknowledged read. It also fails if the
master's words are not all acknowledged by the end of the run.

The design leaves a few registers unreset on purpose. Silicon powers them up
as 0 or 1, which a four-state simulation cannot resolve, so the testbench
gives exactly these a random known value at time 0 and leaves every other
register at X. The check runs with eight seeds, which between them cover
every combination of the two toggles.

.. list-table::
   :header-rows: 1

   * - registers
     - why they have no reset
   * - ``u_ring.request_toggle``, ``request_write``, ``request_reload``,
       ``request_address``, ``request_data``
     - held request of the crossing, kept through both resets so that a
       transfer in flight lands whole
   * - ``u_ring.acknowledge_toggle``, ``response_done``, ``response_data``
     - held response, left alone by a datapath reset while the ring side
       may be taking it
   * - both stages of ``u_request_sync``, ``u_acknowledge_sync``,
       ``u_status_sync`` and ``u_node_reset``
     - synchronizer stages, flushed by their source within two edges
   * - ``u_symbol_map.entry``
     - the map keeps its entries through both resets
   * - contents of the ten SRAMs
     - the history marks what it has written since reset, and the update
       unit zeroes every coefficient it uses

The divider's own assertion is switched off until the cycle after the first
edge that sees ``smp_rst_n`` high, because the phase counter has no reset and
is X before then.

The check is seen to fail on ``tests/cases/xcheck_waiting_unreset.patch``,
which takes the reset of the node's ``waiting`` flag out of a copy of the
RTL. The read data of ``STATUS`` then turns unknown, and ``make xcheck``
requires that run to fail as well.

Scan shift check
----------------

``make scan-shift`` simulates the final netlist in shift mode with the
kit's functional cell models and the SRAM models. ``test_mode`` and
``scan_en`` are 1, and ``smp_clk`` and ``ring_clk`` run together at 40 ns,
so ``sym`` and ``upd`` come through their open gates. The netlist is written
from the final DEF, and the length of each chain is taken from the chain
file of the stitching stage. Each flop's output moves 1 ns after its clock,
so differences in the depth of the zero-delay clock trees cannot let a bit
through two flops at one edge.

A known pattern of 64 bits (starting 0, 1, 1, 0) is shifted into each of
the eight ``scan_in`` pins. Bit ``j`` enters before edge ``j + 1`` and must
appear at ``scan_out`` 10 ns before edge ``j + L + 1`` of a chain of ``L``
flops. A lockup latch passes its bit in the low phase before that, so the
same rule holds with or without one. The run fails on any chain that
delivers a wrong or unknown bit, on a chain of length 0, on a chain file
whose listed length differs from its flops, and when the chain file or the
netlist is missing.

Two bad inputs are run each time and must fail: a chain file with an empty
chain 5 (``tests/cases/scan_chain_empty.txt``), and a copy of the netlist
in which ``tests/cases/scan_chain_broken.py`` feeds the middle flop of
chain 3 from its own output. The second must fail on chain 3 alone.

Spare check
-----------

``make spare-check`` reads the final DEF and the spare report that the
placement step wrote when it made the spare cells (design specification,
Spare cells). It fails on a spare that is missing, added or of another
kind (a spare flop may change drive), on a spare input that is not on its
cluster's tie net, on a tie net that reaches any other cell or a port, on a
gate, inverter or buffer output that drives anything, on a spare flop
whose clock does not come from ``smp_clk`` or a divider gate, whose
``SCE`` does not come from ``scan_en``, or whose ``SCD`` and ``Q`` lead
anywhere but the scan chain (antenna diodes aside), and on a point of the
standard-cell area more than 180 um from a cluster. It runs in CI and in
``make signoff``.

A copy of the final DEF in which ``tests/cases/spare_live_input.tcl`` moves
an input of ``spare_c0_nand2a`` onto a live register output and removes
``spare_c1_xor2`` must fail, naming both.

Abstract check
--------------

``make abstract-check`` compares the pins and outline of an abstract with
release 1.1's (``tests/cases/release_1.1_pcc.lef``, the abstract that
``make handoff`` wrote for release 1.1): the macro's name, class, origin
and size, and each pin's direction, use, layer and shapes. Antenna figures
and obstructions may differ. ``make signoff`` runs it on the built
abstract and CI on the committed one in ``views/``. Two copies must fail:
one with pin ``sample_i[3]`` moved 5 um along the west edge, and one with a
wider outline.

Crossing constraints
--------------------

``ring`` is asynchronous to ``smp``, ``sym`` and ``upd``. A path from one of
these two families to the other must therefore end on the first stage of a
two-stage synchronizer or start at a held request or response word. The
constraints bound each such path at one ``sym`` period with a max-delay
exception and take away its hold check (``sync_inputs``, ``request_words``
and ``response_words`` in ``constraints/func.sdc``). ``make crossing-check``
checks that they do, on the release's final layout with the slow corner's
cells and the constraints in functional mode as sign-off holds them
(``scan_en`` and ``test_mode`` at 0).

The script (``scripts/crossing_check.tcl``) first reads the constraints with
their exceptions held back and finds each endpoint of a path between the
families, for all six clock pairs, with the startpoints that reach it from
the other family. A crossing that a false path or a clock group would hide
is found this way too. It then applies the exceptions and times each
startpoint again. An endpoint is

* synchronized when every crossing path to it is bounded by a max-delay
  exception and has no hold check, and its register drives exactly one
  register, clocked by the capturing clock, through buffers and inverters
  only (scan inputs aside),
* a held word when its paths are bounded in the same way and all of them
  start at a register that a ``set_max_delay -from`` names,
* uncovered otherwise, for example when a path is timed as a clock-to-clock
  check, keeps a hold check or is cut by a false path.

The check fails on any uncovered endpoint. It stops with an error when a
file is missing, when no crossing is found, when ``scan_en`` is not held at
0 or when an exception names an object of an unknown kind. The log in
``build/checks/crossings`` has a line per endpoint with its launch and
capture clocks, the startpoint of its worst path, its timing, its kind and
the second stage that was found.

.. list-table::
   :header-rows: 1

   * - layout
     - endpoints
     - synchronized
     - held words
     - uncovered
   * - release 1.4
     - 132
     - 6
     - 126
     - 0
   * - release 1.5
     - 134
     - 8
     - 126
     - 0
   * - release 1.6 (run 27's layout)
     - 134
     - 8
     - 126
     - 0

The held words are 105 register inputs in ``sym`` behind the held request
and 21 in ``ring`` behind the held response. Release 1.5 added the two lock
flag synchronizers, as spare flops; in release 1.6 they are the RTL's
``u_ring.u_lock_sync``, whose first stages ``stage1[0]`` (timing flag) and
``stage1[1]`` (carrier flag) the check finds with their second stages.

One endpoint is listed apart and left out of the count: the ``SCD`` input of
the first ``smp`` flop behind the lockup latch ``scan_lockup_7_ring`` on
scan chain 7 (``u_carrier_loop.theta[4]`` on run 27's layout). Its scan
enable is held at 0, so the path exists in shift only. Note that the
constraints still time it in this mode, as a setup and a hold check between
two unrelated clocks.

A copy of the constraints without ``u_ring.u_lock_sync.stage1*/D`` in
``sync_inputs`` must fail, and the target checks that both first stages
are named as uncovered. Their paths are then clock-to-clock checks with a
hold check. ``CROSSING_DEF`` names another layout, with its macro views in
``views`` beside it. A run reads the
layout in about 25 s and takes about 35 s in all, so the target takes a
little over a minute.

Lock detector mutants
---------------------

The sign-off's mutant check draws its mutants over the whole RTL, so few or
none of them land in the lock detectors, which are a small part of it.
``make lock-mutants`` runs a fixed set of mutants aimed at them, and every
one must be killed by the testbench. Each mutant is a single text edit of
one RTL file, listed in ``tests/mutants/lock_mutants.txt`` as a name, the
file, the old text and the new text. The old text must occur exactly once
in the file, or the check stops before it builds anything.

For each mutant the script copies ``rtl/``, ``tb/`` and ``design.json``
into a folder of its own, applies the edit and builds the testbench as the
slip probe does (``BENCH_BUILD``). It starts the runs of ``design.json`` in
their order, each with ``+period_ns=9.09`` added last, as the sign-off
does. A run passes when it exits with 0, prints no ``BENCH FAIL`` and ends
on ``BENCH PASS``. A mutant is killed by its first run that fails, crashes
or takes more than three times as long as on the unmutated design (and at
least 10 s), and its other runs are skipped. The unmutated design is built
and run first, and the check stops if any of its runs fails. It fails when
a mutant survives, does not build or does not apply. Three builds or runs
go at once, and the logs are kept in ``build/checks/mutants``.

.. list-table::
   :header-rows: 1

   * - mutant
     - file
     - change
   * - ``timing_shift_6``, ``timing_shift_4``
     - ``pcc_timing_loop.sv``
     - ``TIMING_LOCK_SHIFT`` 6 or 4 instead of 5
   * - ``carrier_shift_7``, ``carrier_shift_5``
     - ``pcc_carrier_loop.sv``
     - ``CARRIER_LOCK_SHIFT`` 7 or 5 instead of 6
   * - ``small_at_equal``
     - ``pcc_lock_detect.sv``
     - an error is small when its shifted magnitude equals the scale too
   * - ``scale_zero``
     - ``pcc_lock_detect.sv``
     - the sample's scale is taken as 0
   * - ``sign_ignored``
     - ``pcc_lock_detect.sv``
     - the error's bits are taken as its magnitude, so a negative error is
       large
   * - ``timing_scale_i_only``
     - ``pcc_timing_loop.sv``
     - the timing scale is twice the square of ``d10_i``
   * - ``carrier_scale_q_only``
     - ``pcc_carrier_loop.sv``
     - the carrier scale is twice the square of ``zr10_q``
   * - ``carrier_residual_cut``
     - ``pcc_carrier_loop.sv``
     - the carrier products take the residual floored to its top 8 bits
       (times 64), as release 1.5 did
   * - ``level_up_2``
     - ``pcc_lock_detect.sv``
     - a small error raises the level by 2
   * - ``carrier_down_1``
     - ``pcc_carrier_loop.sv``
     - a large error lowers the carrier level by 1
   * - ``level_wraps_at_top``
     - ``pcc_lock_detect.sv``
     - no saturation at 255, so the level wraps to 0
   * - ``level_not_cleared``
     - ``pcc_lock_detect.sv``
     - the clear mark leaves the level alone
   * - ``flag_not_cleared``
     - ``pcc_lock_detect.sv``
     - the clear mark leaves the flag alone
   * - ``flag_set_at_254``
     - ``pcc_lock_detect.sv``
     - the flag is set at level 254
   * - ``timing_enable_ignored``
     - ``pcc_timing_loop.sv``
     - the detector is enabled with the timing loop off
   * - ``marks_swapped``
     - ``pcc_lock_detect.sv``
     - the taken counted and small marks trade places
   * - ``clear_mark_not_taken``
     - ``pcc_lock_detect.sv``
     - the clear mark is never taken into ``upd``
   * - ``flags_swapped``
     - ``pcc_ring.sv``
     - ``TIMING_LOCK`` and ``CARRIER_LOCK`` trade bits
   * - ``flags_in_every_answer``
     - ``pcc_ring.sv``
     - both flags in bits 13 and 14 of every answer of the bank, map reads
       included
   * - ``bit_15_set``
     - ``pcc_ring.sv``
     - bit 15 of ``DISTANCE`` is 1

All twelve runs pass on the unmutated design, and all 34 mutants are
killed. With ``MUTANT_JOBS=1`` the check takes about 4.5 minutes, two of
them in the unmutated runs (``slip_seeds`` alone takes 70 to 80 s in this
build).

.. list-table::
   :header-rows: 1

   * - mutant
     - killed by
     - first failing line
   * - ``timing_shift_6``, ``timing_scale_i_only``, ``scale_zero``,
       ``sign_ignored``, ``level_up_2``, ``level_wraps_at_top``
     - ``workload``
     - ``ring_out_data differs: dut 44090041, model 44092041`` (cycle 11998)
   * - ``timing_shift_4``
     - ``workload``
     - ``ring_out_data differs: dut 44092041, model 44090041`` (cycle 7735)
   * - ``carrier_shift_7``, ``carrier_scale_q_only``
     - ``workload``
     - ``ring_out_data differs: dut 44092041, model 44096041`` (cycle 12526)
   * - ``carrier_shift_5``
     - ``workload``
     - ``ring_out_data differs: dut 44094041, model 44090041`` (cycle 7999)
   * - ``small_at_equal``
     - ``carrier``
     - ``STATUS reads 0071, timing lock bit 1 where 0 was due``, in the
       lock range test after the step (cycle 155618)
   * - ``carrier_residual_cut``
     - ``workload``
     - ``residual_i differs: dut 1, model 0`` (cycle 1295)
   * - ``carrier_down_1``
     - ``workload``
     - ``ring_out_data differs: dut 44094041, model 44090041`` (cycle 9737)
   * - ``level_not_cleared``
     - ``ring_resets``
     - ``STATUS reads 0031, timing lock bit 1 where 0 was due`` (cycle
       68557)
   * - ``flag_not_cleared``, ``clear_mark_not_taken``
     - ``ring_resets``
     - ``STATUS reads 0039, timing lock bit 1 where 0 was due`` (cycle
       68535)
   * - ``flag_set_at_254``
     - ``ring_resets``
     - ``STATUS reads 0031, timing lock bit 1 where 0 was due`` (cycle
       68480)
   * - ``timing_enable_ignored``
     - ``ring_resets``
     - ``DISTANCE reads 2040 with the timing loop off`` (cycle 19163)
   * - ``marks_swapped``
     - ``workload``
     - ``ring_out_data differs: dut 44092041, model 44090041`` (cycle 6002)
   * - ``flags_swapped``
     - ``workload``
     - ``ring_out_data differs: dut 44094041, model 44092041`` (cycle 11998)
   * - ``flags_in_every_answer``
     - ``workload``
     - ``map entry 00 reads 6000 in lock, expected 0000`` (cycle 37416)
   * - ``bit_15_set``
     - ``workload``
     - ``DISTANCE reads 8040, bit 15 set`` (cycle 1233)

The twelve ``STATUS`` mutants fall as the table of ``STATUS`` lock bits
gives. ``small_at_equal`` changes only samples whose shifted magnitude
equals the scale exactly, and the first run to see that is the weak echo of
the lock range test, once the echo no longer matches the estimate. Every
other mutant of the small test or the level falls in ``workload``, at its
first ``DISTANCE`` read or residual that differs from the model's.

Two mutants survived release 1.4's runs until the two checks in lock were
added (Lock flags). ``flag_set_at_254`` sets the flag one ``upd`` edge
early, and no run read ``DISTANCE`` inside that edge. ``flags_in_every_answer``
survived because no run read the map, or a fetched address other than
``DISTANCE``, while a flag was 1.

``make lock-mutants-case`` shows that the check can fail. It runs
``tests/mutants/lock_case.txt``, whose one mutant writes the level's step
as ``1'b1 + level``, which changes nothing. That mutant must survive and
the script must exit 1, and the target fails otherwise. It does survive,
the script exits 1 and the target passes, in about 3 minutes with
``MUTANT_JOBS=1``.

``MUTANT_SRC`` names another copy of the sources, and ``MUTANT_JOBS``
changes the number of builds and runs at once.

Clock gate checks
-----------------

Release 1.4 gates the symbol map's clock and each history SRAM clock pin
(design specification, Power). The function is release 1.3's, and the
locked testbench passes unchanged, but a gate that opens too often changes
only the power, and one that opens too late or in the wrong mode may never
reach an output that the bench compares. Two checks and a set of targeted
mutants cover the gates.

``make gate-check`` builds the testbench with a checker
(``tests/gates/pcc_gate_check.sv``) bound into ``pcc``, and runs
``workload``, ``ring``, ``resets`` and ``scan``. The checker is written from
the specification of the gates, not from their RTL. At every ``sym`` edge
with ``scan_en`` low it asserts that

* the map clock pulses exactly once when ``map_write`` was high, and never
  otherwise,
* each history macro's ``clk0`` and ``clk1`` pulse exactly when that port's
  chip select is active,
* exactly one write port is clocked per edge outside a datapath reset (at
  most one during it), and exactly two read ports in neighbouring banks.

With ``test_mode`` high the ``sym`` clock runs at the ``smp`` rate, and the
checker applies the same rules at every ``smp`` edge. It fails if no edge
was checked. On the RTL the four runs check 27,346 ``sym`` edges (4,485 in
test mode) and 157 map writes, none of them in test mode. A copy of the RTL
whose read gates stay open (``tests/cases/gate_history_read_open.patch``)
must fail it, and does at the first edge.

The bench never writes the map in test mode and never drives ``scan_en``
high, so ``make clock-unit`` runs a directed testbench of ``pcc_clocks``
alone (``tests/gates/pcc_clocks_tb.sv``), again from the specification. It
counts the ``sym``, ``upd`` and map clock pulses of every ``smp`` cycle in
function mode (``sym`` at every second edge, ``upd`` at every fourth, the
map clock only at ``sym`` edges with ``map_write``), in test mode (every
edge, and the map clock at every edge with ``map_write``) and in shift
(every gate at every edge): 110 edges in all. A copy whose map gate drops
its ``test_mode`` term (``tests/cases/gate_map_no_test_mode.patch``) must
fail it.

The sign-off's mutant draw rarely lands on a gate enable, so ``make
gate-mutants`` runs eleven targeted mutants (``tests/mutants/gate_mutants.txt``)
with the lock detectors' script (Lock detector mutants): each copy goes
through the clock unit's testbench first, then through the bench with the
gate checker bound in. All eleven are killed.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - killed by
   * - ``map_gate_open``
     - map gate always enabled
     - clock unit test
   * - ``map_gate_every_smp``
     - map enable without the phase term
     - clock unit test
   * - ``map_gate_no_test_mode``
     - map enable without the ``test_mode`` term
     - clock unit test
   * - ``map_test_enable_1``
     - map gate's test enable tied high
     - clock unit test
   * - ``map_address_low_7``, ``map_address_plus_1``
     - a write decodes the wrong entry
     - bench (``workload``, residual)
   * - ``history_write_gate_open``, ``history_read_gate_open``
     - an SRAM port clocked at every edge
     - gate checker (``workload``)
   * - ``history_read_first_bank``
     - the read select of the second bank dropped
     - gate checker (``workload``)
   * - ``history_gates_swapped``
     - write and read gates swapped
     - gate checker (``workload``)
   * - ``history_test_enable_1``
     - SRAM gates' test enable tied high
     - gate checker (``workload``)

Two mutants change the design only with ``scan_en`` high, which sign-off
holds at 0 in its equivalence and rtl checks: the map gate's and the SRAM
gates' test enables tied low. ``make gate-mutant-proofs`` synthesizes each
mutated copy with the flow's script and proves its netlist equal to the RTL
with ``scan_en`` at 0, in about a minute each; both are equal. The clock
unit test also kills the map one in its shift section. A mutant that does
change the function (``map_gate_open``) must make the proof fail; it ends
without an answer after about 14 minutes (exit 2), so that case is run by
hand (``tests/mutants/gate_proof_case.txt``) and not in CI. ``make
gate-mutants-case`` shows that the mutant script can fail. CI runs all of
these in its ``ci-lock-mutants`` step (about 9 minutes).
