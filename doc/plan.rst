Eurydome-PCC design specification
=================================

Eurydome-PCC is the paired-carrier echo canceller of the satellite modem. In
paired-carrier operation the terminal's own uplink comes back from the
satellite underneath the far-end carrier. The block rebuilds that echo from
the transmit symbols and subtracts it from the demodulator's matched-filter
samples, so the demodulator sees the far-end carrier alone.

Symbols are written into an 8,192-symbol history and read back at the
round-trip distance. They are mapped to I/Q and passed down a tap line. A
complex, half-symbol-spaced filter of ``NUM_TAPS`` taps forms one filter
output per sample cycle. A cubic interpolator moves the estimate by a fraction
of a sample and the timing loop slips the history read by whole samples. The
carrier loop rotates the estimate by an NCO phase. The residual (sample minus
estimate) leaves the block and drives the LMS tap update and both loops.

The block is one flat level on sky130hd with top module ``pcc``. This document
is the specification that the RTL, the reference model and the testbench are
written from. Every number that verification needs is given here or in the
interface specification (*Eurydome-PCC interface*), once.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - holds
   * - ``smp``
     - pin ``smp_clk``
     - 9.09 ns (110 MHz)
     - phase counter, phase select, interpolator, loops, cancel path, residual capture
   * - ``sym``
     - clock gate on ``smp``, every second pulse
     - 18.18 ns
     - history and its macros, symbol map, tap line, products, adder trees, datapath register bank
   * - ``upd``
     - clock gate on ``smp``, every fourth pulse
     - 36.36 ns
     - coefficient macros, coefficient update, working copies
   * - ``ring``
     - pin ``ring_clk``
     - 50 ns, asynchronous
     - ring node and the ring side of every crossing

Both divided clocks are ``sky130_fd_sc_hd__sdlclkp_4`` gates behind the
``pcc_clock_gate`` wrapper, driven by ``smp_clk`` and placed as ordinary
``smp`` sinks. Their enables come from the 2-bit phase counter ``phase`` in
the ``smp`` domain, which counts 0, 1, 2, 3 and wraps. The gate of ``sym`` is
enabled in cycles with ``phase`` odd and the gate of ``upd`` in cycles with
``phase`` equal to 3, so a ``sym`` rising edge ends every cycle with odd
phase and an ``upd`` rising edge ends every cycle with phase 3. Every ``upd``
edge is therefore also a ``sym`` edge. Each gated clock is high for half an
``smp`` period. The constraints create them as generated clocks on the gate
outputs with ``-edges {1 2 5}`` and ``-edges {1 2 9}``.

``symbol_phase`` is ``phase[0]``, a register output. It is high in the ``smp``
cycle that ends on a ``sym`` edge, so the modulator sees the symbol phase at
the boundary.

In mode ``shift``, ``test_mode`` is 1. It holds both divider gates open
through their test enable, so ``sym`` and ``upd`` carry every ``smp_clk``
pulse through the same cells as in ``func``. Every clock then runs at 40 ns
and ``scan_en`` is 1. Both resets are held inactive while ``test_mode`` is 1.

``smp``, ``sym`` and ``upd`` are one synchronous family. Every path among them
is a single cycle of the capturing clock, and the design needs no multicycle
path. A ``sym`` register read by ``smp`` logic is stable for two ``smp``
cycles, so ``smp`` logic that must act once on a ``sym`` event acts in the
cycle after the ``sym`` edge (``phase`` even). A request from ``smp`` to
``sym`` is held in a register until the next ``sym`` edge has taken it.
``ring`` is asynchronous to the other three.

Resets
------

``smp_rst_n`` is synchronous to ``smp_clk`` and timed like the samples. It is
registered once (``rst_dp``, active high) and that register resets the
``smp``, ``sym`` and ``upd`` domains, the datapath. The phase counter is not
held in reset, so ``sym`` and ``upd`` keep their edges and their registers see
the reset.

Let edge R be the first ``smp_clk`` rising edge at which ``smp_rst_n`` is
sampled high. At R, ``rst_dp`` falls and ``phase`` loads 0. The cycle after
R is the first cycle after reset. It has phase 0, the first ``sym`` edge
after release ends the following cycle (phase 1), and the first ``upd`` edge
ends the cycle with phase 3. A sample presented in the first cycle after
reset is taken, and a symbol presented for the first ``sym`` edge is taken.

``ring_rst_n`` is asynchronous. It resets the ring side through a two-stage
reset synchronizer (``pcc_reset_sync``) clocked by ``ring_clk``: assertion
acts at once, and release takes effect at the second ``ring_clk`` rising edge
that samples the pin high. The ring word sampled at the next rising edge is
the first that the node handles.

At power-up the crossings' held data and toggles are unknown, and only a
datapath reset brings the two sides into step. ``smp_rst_n`` must therefore
have been low for its minimum length before ``ring_rst_n`` is released for
the first time, or a reload could start into a bank whose last-seen toggle
is still unknown.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must clear
   * - ``smp_rst_n``
     - 16 ``smp`` cycles
     - at least two ``upd`` and four ``sym`` edges with ``rst_dp`` high, and a
       request toggle caught in the two-stage synchronizer into ``sym``
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the two-stage reset synchronizer and the node's one-cycle forwarding
       register

What each reset does alone:

* A datapath reset clears the pointers, fill count, pairing, tap line,
  products, loops, interpolator state, working copies and the datapath copies
  of the registers (to their defaults). It keeps the symbol map. The update
  unit then writes zero to every coefficient address below ``NUM_TAPS``
  before adaptation can start. The ring keeps answering reads of its own
  copies. The ring side sees that the datapath is not ready and reloads every
  datapath register from its copy, ``CONTROL`` last. Until the reload has
  written ``CONTROL`` the datapath runs on its defaults, which pass the
  samples through unchanged.
* A ring reset returns the ring-side copies to their defaults and empties the
  node's forwarding register. It does not touch the held data or request
  toggles of the crossings, so a transfer in flight still lands whole. After
  release the ring side reloads every datapath register with the defaults,
  ``CONTROL`` last, so the datapath takes the defaults through the same
  crossings. Until that reload is done the datapath keeps its old settings.
* No port accepts a transfer while the logic behind it is in reset. While
  ``rst_dp`` is high, ``residual_valid`` is 0 and samples and symbols are not
  taken. While the ring side is in reset, ``ring_out_valid`` is 0 and words on
  ``ring_in_*`` are dropped. While the datapath is not ready, writes to
  datapath registers and map or distance accesses get no acknowledge.

Data path
---------

Word lengths and arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All arithmetic is two's complement. "Round" means add half an LSB of the
result and shift right arithmetically (floor), so halves round up. "Sat N"
means saturate to the range of an N-bit signed word. ``>>>`` is an arithmetic
shift right (floor).

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - scale
   * - sample ``x`` (I, Q)
     - 12
     - sample LSB
   * - mapped symbol ``a`` (I, Q)
     - 8
     - map entry as written
   * - working copy ``W`` (I, Q)
     - 14
     - sat 14 of round(``C`` / 2^18)
   * - coefficient ``C`` (I, Q)
     - 32
     - 2^18 per working-copy LSB
   * - tree sum ``S``
     - 27
     - sum of ``a`` times ``W`` products
   * - filter output ``y`` (I, Q)
     - 16
     - sat 16 of round(``S`` / 2^6), quarter sample LSB
   * - interpolator weight ``w``
     - 12
     - 1024 is 1.0
   * - estimate ``z`` (I, Q)
     - 16
     - sat 16 of round(sum of ``w`` times ``y`` / 2^10), quarter sample LSB
   * - cosine and sine
     - 12
     - 1024 is 1.0
   * - rotated estimate ``zr`` (I, Q)
     - 16
     - zr_i = sat 16 of round((z_i cos - z_q sin) / 2^10), zr_q = sat 16 of round((z_q cos + z_i sin) / 2^10)
   * - cancelled estimate ``e``
     - 14
     - sat 14 of round(``zr`` / 4) when cancellation is on, else 0
   * - residual ``r`` (I, Q)
     - 14
     - sat 14 of (``x`` - ``e``)
   * - derotated residual ``r'`` (I, Q)
     - 15
     - round of ``r`` times cosine and sine over 2^10, exact
   * - gradient ``G`` (I, Q)
     - 16
     - round of the weighted sum over 2^10, exact

A complex product of symbol and working copy is
``(a_i W_i - a_q W_q) + j (a_i W_q + a_q W_i)``, each part 23 bits.

Symbol history
~~~~~~~~~~~~~~

Each ``sym`` edge after reset captures ``symbol_valid`` and ``symbol_code``
into the input register, and writes the history at the write pointer ``wp``
with the code that the input register held before the edge, or with
``BLANK_CODE`` if that symbol was not valid, and advances ``wp`` by one. So
every ``sym`` cycle writes one entry and a transmit gap is rebuilt from the
blank code. The input register is not valid after reset, so the first edge
after reset writes the blank code at pointer 0. Reset sets ``wp`` to 0 and
the distance to 64, the default ``DELAY_OFFSET``. The history is eight
``sky130_sram_1kbyte_1rw1r_8x1024_8`` macros behind ``pcc_history_ram``,
interleaved by the low three pointer bits: pointer ``w`` lies in macro
``w[2:0]`` at address ``w[12:3]``. Port 0 writes, port 1 reads.

The read pointer ``rp`` names the oldest symbol that has not yet entered the
tap line. Each ``sym`` edge reads the two entries ``rp`` and ``rp + 1``
(adjacent pointers lie in different macros) and moves ``rp`` by the shift
count ``s`` (0, 1 or 2) of that edge. The distance is ``d = wp - rp`` (13
bits). With ``s = 1`` the distance stays, ``s = 2`` lowers it by one and
``s = 0`` raises it by one.

The read window is ``16 <= d <= 8176``. At the low end a read is at least 16
entries behind the write, and at the high end it is 16 entries ahead of being
overwritten, so a read never meets a write on one address. The register
bank takes a write of ``DELAY_OFFSET`` at a ``sym`` edge, and the history
applies it at the next ``sym`` edge. The macros still read ``rp`` and ``rp + 1`` at that edge and the tap line still shifts by
that edge's ``s``, but ``rp`` is loaded so that ``d`` equals the written
value (clamped to the window) after the edge. The slips made so far are then
forgotten. The pairing and the timing loop are not changed.

The fill count is the number of entries written since the datapath reset,
saturating at 8,192. Entry ``r`` read at an edge counts as written when
``1 <= wp - r <= fill`` (modulo 8,192), with ``wp`` and the fill count as
they stand before that edge. An entry that has not been written since reset
enters the tap line as zero I/Q without passing through the map. No output can therefore depend on the
power-up contents of a macro.

Symbol map
~~~~~~~~~~

256 entries of signed 8-bit I and Q, written through the ring (interface
specification). Both codes read in a ``sym`` cycle are mapped in the next
cycle, through two lookups. The map keeps its contents through both resets
and is undefined after power-up, so the software writes every entry it uses.

The entry of ``BLANK_CODE`` must be zero I/Q, or a transmit gap is rebuilt as
that constellation point. A constellation that uses all 256 codes therefore
cannot mark a gap.

Tap line and pairing
~~~~~~~~~~~~~~~~~~~~

The tap line holds mapped symbols in positions ``T[0]`` (newest) to
``T[NUM_TAPS/2]``. ``T[0]`` is the read-ahead position. With ``s = 1`` the
line shifts by one and ``T[0]`` takes entry ``rp``. With ``s = 2`` it shifts
by two, ``T[1]`` takes entry ``rp`` and ``T[0]`` takes ``rp + 1``. With
``s = 0`` it holds.

Tap ``k`` (0 to ``NUM_TAPS - 1``) multiplies one tap-line position by its
working copy ``W[k]``:

.. list-table::
   :header-rows: 1

   * - pairing
     - even tap ``k = 2j``
     - odd tap ``k = 2j + 1``
     - first output of the symbol period
     - second output
   * - normal (``F = 0``)
     - ``T[j + 1]``
     - ``T[j + 1]``
     - even tree
     - odd tree
   * - flipped (``F = 1``)
     - ``T[j]``
     - ``T[j + 1]``
     - odd tree
     - even tree

Writing the echo as a filter on symbols placed at even sample times, the
normal pairing for symbol ``m`` gives samples ``2m`` and ``2m + 1`` and the
flipped pairing gives ``2m + 1`` and ``2m + 2``. Every filter output uses
taps of one parity only. We call that parity the output's tap parity: even
for the even tree, odd for the odd tree.

Slips
~~~~~

An advance moves the estimate one sample later in the echo (one filter output
is skipped) and a retard one sample earlier (one is repeated). Each slip flips
the pairing, and the shift count follows from the direction and the pairing
before the slip:

.. list-table::
   :header-rows: 1

   * - pairing before
     - no slip
     - advance
     - retard
   * - normal, outputs ``2m, 2m+1``
     - ``s = 1``, next ``2m+2, 2m+3``
     - ``s = 1``, flip, next ``2m+3, 2m+4``
     - ``s = 0``, flip, next ``2m+1, 2m+2``
   * - flipped, outputs ``2m+1, 2m+2``
     - ``s = 1``, next ``2m+3, 2m+4``
     - ``s = 2``, flip, next ``2m+4, 2m+5``
     - ``s = 1``, flip, next ``2m+2, 2m+3``

An advance from the flipped pairing lowers the distance by one and a retard
from the normal pairing raises it by one. A slip that would take ``d`` out of
the read window is refused (the timing loop does not request it), and the
status bit ``WINDOW_LOW`` (refused advance) or ``WINDOW_HIGH`` (refused
retard) is set. Both bits are cleared in every cycle in which
``offset_load`` is high (a clear wins over a set), so a refusal seen against
the old distance does not outlive the write.

The slip request is raised by the timing loop in ``smp`` and held until the
next ``sym`` edge, which applies it to ``rp``, ``s`` and the pairing. The
shift count and the pairing then travel down the pipeline with the data they
belong to, so each stage changes when the first slipped data reaches it. The
first filter output formed after the slip carries a slip mark into the
interpolator. The mark is two bits, ``{retard, advance}``: 01 for an
advance, 10 for a retard and 00 for none.

Estimate pipeline
~~~~~~~~~~~~~~~~~

Registers are listed by the edge that loads them. ``t`` counts ``sym`` edges.
The pipeline is exact: the model and the RTL have these registers and no
others on the data path.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - contents
   * - ``sym`` t
     - read issue
     - macros capture read pointers ``rp`` and ``rp + 1``; ``s``, ``F`` and
       the slip mark are decided and ``rp`` moves by ``s``
   * - ``sym`` t+1
     - read data
     - two codes and their written-since-reset flags
   * - ``sym`` t+2
     - map output
     - two mapped symbols (zero where not written)
   * - ``sym`` t+3
     - tap line
     - shift by ``s``
   * - ``sym`` t+4
     - products
     - ``NUM_TAPS`` complex products with the working copies of that edge
   * - ``sym`` t+5
     - partial sums
     - each tree in groups of four products
   * - ``sym`` t+6
     - tree outputs
     - ``y_even`` and ``y_odd`` (rounded, saturated), ``F``, slip mark
   * - ``smp`` (middle of sym period)
     - phase select
     - first output of the pair by ``F``, slip mark
   * - ``smp`` (next ``sym`` edge)
     - phase select
     - second output of the pair
   * - ``smp`` +1
     - interpolator window
     - ``Y0`` (newest) to ``Y3`` shift in the phase-select output, weights
       from ``mu``
   * - ``smp`` +2
     - interpolator products
     - eight products of ``y`` and ``w``
   * - ``smp`` +3
     - estimate
     - ``z``
   * - ``smp`` +4
     - rotator products
     - ``z`` with the cosine and sine registers
   * - ``smp`` +5
     - rotated estimate
     - ``zr``
   * - ``smp`` +6
     - difference
     - ``x - e`` (15 bits), ``x`` from the sample input register
   * - ``smp`` +7
     - residual
     - ``r``, ``residual_valid``

The sample input register is loaded every ``smp`` edge. A sample presented at
the port in cycle ``n`` is in the input register in cycle ``n + 1``, in the
difference register in ``n + 2`` and on ``residual_*`` in ``n + 3``.
``residual_valid`` is ``sample_valid`` delayed by the same three cycles. The
estimate pipeline runs every cycle whether samples are valid or not, and a
residual is formed in every cycle. The round trip from symbol port to echo is
therefore ``2 d`` samples plus the fixed pipeline and the filter's own
delays, and the software sets ``DELAY_OFFSET`` so that the echo falls inside
the filter span.

Interpolator
~~~~~~~~~~~~

The estimate is a cubic Lagrange interpolation through the window, with
``Y3``, ``Y2``, ``Y1``, ``Y0`` at offsets -1, 0, 1, 2 and the fraction ``mu``
measured from ``Y2``:

``z = w_m1 Y3 + w_0 Y2 + w_1 Y1 + w_2 Y0``

The weights come from a table of 192 entries. The index is
``u = floor((mu + 1/4) * 128)``, clamped to 0 to 191, and entry ``u`` holds
the Lagrange weights at ``v / 128`` with ``v = u - 32``, times 1024, rounded
to the nearest integer with halves away from zero:

* ``w_m1 = -v (v - 128) (v - 256) / 12288``
* ``w_0 = (v + 128) (v - 128) (v - 256) / 4096``
* ``w_1 = -(v + 128) v (v - 256) / 4096``
* ``w_2 = (v + 128) v (v - 128) / 12288``

At ``mu = 0`` the weights are 0, 1024, 0, 0 and the estimate equals ``Y2``.

An advance leaves one filter output unformed: the filter forms one output per
sample cycle, and across an advance the echo moves on by two. For three
cycles the window then holds a gap of two samples. While the advance mark is
in ``Y1`` the gap lies between ``Y2`` and ``Y1``, where the estimate point
lies, and the window's outputs stand at offsets -1, 0, 2 and 3. The weights
of that cycle come from a second table of 192 entries (the gap table), with
the same index. Across a gap of two samples a cubic through the four outputs
is a poor guess, so the gap table holds the least-squares weights for a
smooth echo instead. We model the echo's autocorrelation as
``rho(t) = exp(-t^2 / (4 s^2))`` with ``s = 1.3`` samples, which is the
autocorrelation of a Gaussian pulse of that width under random symbols. With
the offsets ``t_j`` = -1, 0, 2, 3 and the point ``x = v / 128``, entry ``u``
holds the solution of

``sum over k of rho(t_j - t_k) w_k = rho(t_j - x)``, for j = 0 to 3

times 1024, rounded to the nearest integer with halves away from zero, in
the order ``w_m1``, ``w_0``, ``w_1``, ``w_2``. The system is well conditioned
and no entry lies within 0.001 of a rounding boundary, so any solution in
double precision gives the same table. At ``x = 9/8``, where advances read
it, the entry is -245, 662, 854, -280. For Gaussian pulses from 0.9 to 1.6
samples wide these weights give 13 to 38% less error at ``x = 1.15`` than the
Lagrange weights through the same offsets, which the table held before (the
design review table, row 22).

The gap table's row is loaded at the edge that moves the advance mark from
``Y0`` into ``Y1``, with the index of ``mu``, since the fraction steps only
at the next edge. While the mark is in ``Y0`` or ``Y2`` the gap lies beside
the estimate point and the first table serves. A retard repeats an output and
leaves no gap. The unformed output cannot be recovered from four outputs, so
the estimate across the gap keeps an error that the bound on the estimate
error (below, under ignored residuals) states.
The table and the sine table below are generated by ``scripts/tables.py``
into ``rtl/pcc_tables_pkg.sv``.

Timing loop
~~~~~~~~~~~

The fraction ``mu`` is a 44-bit register in units of 2^-40 sample and the
rate ``omega`` a 32-bit register in the same units per sample cycle. The
timing error for residual ``r`` is formed from the rotated estimates on either
side of the one that ``r`` cancelled (``zr`` one cycle later minus ``zr`` one
cycle earlier, 17 bits, arithmetically shifted right by 9 to 8 bits) and
the full residual ``r``. Each product of ``r`` (14 bits) and ``d8`` is
rounded to a 64th, that is 32 is added and the sum shifted right
arithmetically by 6, which leaves 16 bits:

``err_t = round(r_i d8_i / 64) + round(r_q d8_q / 64)`` (17 bits)

A residual that was cut to 8 bits before the product would be almost always
0 or -1 once the echo is cancelled, and the timing loop would then follow its
own quantization noise (the design review table, row 23).

.. list-table::
   :header-rows: 1

   * - cycle after the residual register
     - timing loop
   * - +1
     - the two products
   * - +2
     - ``err_t``, zero when gated; ``prop_t`` = round(``err_t`` 2^16 / 2^``TIMING_KP``)
       and ``inc_t`` = round(``err_t`` 2^16 / 2^``TIMING_KI``)
   * - +3
     - ``omega`` and ``mu`` updated
   * - +4
     - the new ``mu`` selects the weights loaded into the interpolator window
       register

``omega`` becomes sat 32 of ``omega + inc_t``, and ``mu`` becomes
``mu + omega + prop_t - slip``, with the old ``omega``, clamped to
``[-1/4, 5/4)``. The term ``slip`` is +1 sample at the edge that moves an
advance mark from ``Y1`` into ``Y2`` and -1 for a retard mark. The weights
loaded at that edge are taken from ``mu - slip`` instead of ``mu``. So the
fraction steps by one sample exactly when the base of the window jumps.

The timing error is gated to zero when the timing loop is off, when the
residual is not valid, or when the residual is ignored (below).

Slips have a hysteresis of a quarter sample. The request register is set at
the end of a cycle in which ``mu >= 9/8`` (advance) or ``mu < -1/8``
(retard), the timing loop is on, no slip is pending, ``offset_load`` is low and the
history allows the slip. The history allows an advance unless the pairing is
flipped and ``d`` is 16 or less, and a retard unless the pairing is normal
and ``d`` is 8176 or more. While ``offset_load`` is high the allow flags
still describe the old distance, so no request is raised then; a request
raised just before is applied with the offset write and changes the pairing
only, so ``d`` never leaves the window. The
request stays set until the next ``sym`` edge, which applies it and clears
it. The slip is pending from the request until its mark moves into ``Y2``. A
slip that is wanted but not allowed sets ``WINDOW_LOW`` or ``WINDOW_HIGH`` in
that cycle, and ``mu`` then stays at its clamp. With the timing loop off, no
slip is requested, and ``mu`` and ``omega`` hold, apart from the step of a
mark that is already in flight.

Carrier loop
~~~~~~~~~~~~

The phase ``theta`` is a 24-bit register in units of 2^-24 cycle, the loop
integrator ``freq_int`` and the frequency ``freq`` are 24-bit signed in the
same units per sample. The phase error for residual ``r`` against the rotated
estimate ``zr`` that it cancelled uses ``r`` shifted right by 6 and ``zr``
shifted right by 8, each to 8 bits:

``err_c = r8_q zr8_i - r8_i zr8_q`` (17 bits)

.. list-table::
   :header-rows: 1

   * - cycle after the residual register
     - carrier loop
   * - +1
     - the two products
   * - +2
     - ``err_c``, zero when gated; ``prop_c`` = round(``err_c`` 2^8 / 2^``CARRIER_KP``)
       and ``inc_c`` = round(``err_c`` 2^8 / 2^``CARRIER_KI``)
   * - +3
     - ``freq_int`` becomes ``freq_int + inc_c`` and ``freq`` becomes the new
       ``freq_int + prop_c`` (both wrap at 24 bits)
   * - +4
     - ``theta`` becomes ``theta + freq``
   * - +5
     - sine table lookup
   * - +6
     - cosine and sine registers
   * - +7
     - rotator products
   * - +8
     - rotated estimate ``zr``
   * - +9
     - difference
   * - +10
     - residual register: the first residual whose estimate was rotated with
       the corrected phase

The carrier latency is therefore 10 sample cycles, against a bound of 12.
Reset sets ``theta``, ``freq_int`` and ``freq`` to 0 and the cosine and sine
registers (and their copies aligned with the residual) to 1024 and 0. The
sine table holds ``Q[i] = round(1024 sin(2 pi i / 1024))`` for ``i`` from 0
to 256. With ``k = theta[23:14]``, quadrant ``k[9:8]`` and ``i = k[7:0]``, the
cosine and sine are ``(Q[256-i], Q[i])``, ``(-Q[i], Q[256-i])``,
``(-Q[256-i], -Q[i])`` and ``(Q[i], -Q[256-i])`` for quadrants 0 to 3. At
``theta = 0`` the rotation is exact.

The phase error is gated like the timing error. With the carrier loop off,
``freq_int`` and ``freq`` hold and ``theta`` keeps advancing by ``freq``.

Lock detectors
~~~~~~~~~~~~~~

Each loop has a lock detector on its own phase-detector error, ``err_t`` or
``err_c``, over the samples that the loop uses: those with the loop on and a
residual that is valid and not ignored, whose error is not gated. We call
these the counted samples. A counted error is small when
``-16 <= err < 16`` and large otherwise. The detector keeps an 8-bit level
in ``upd``, so it looks at one sample of every four. A small error raises
the level by 1 and a large error lowers it by 2, both within 0 to 255. The
flag is set when the level reaches 255 and cleared when it reaches 0, so the
whole range of the level is the hysteresis. A sample that does not count
leaves the level alone, and so an ignored stretch after a slip or an offset
write changes nothing: a slip is tracking, not a loss of lock.

.. list-table::
   :header-rows: 1

   * - edge
     - lock detector
   * - end of cycle +2 (with ``prop`` and ``inc``)
     - the marks of the sample, in ``smp``: counted, clear (1 while
       ``rst_dp`` is high or the loop's ``CONTROL`` bit is 0), and the small
       test in two halves (bits 16 to 10 and bits 9 to 4 of the error, each
       all ones or all zeros)
   * - every ``upd`` edge
     - the marks taken into ``upd``, the halves joined into the small mark
       (both all ones or both all zeros); the level and the flag, both
       cleared if the clear mark taken at the edge before is 1, and
       otherwise the level from the counted and small marks taken at the edge
       before, and the flag set if the level stands at 255 and cleared if it
       stands at 0

``rst_dp`` or the loop's ``CONTROL`` bit at 0 clears the counted and small
marks at every ``smp`` edge, and the level and the flag follow within two
``upd`` edges, so a flag is 0 after either reset and with its loop off, and
stays 0 for at least 255 ``upd`` cycles (1,020 ``smp`` cycles) after the
loop is turned on.

The numbers come from the errors that the testbench's runs produce. In
steady state (taps converged, the estimate error 20 dB below the echo) 99.6%
of the timing errors and 87% of the carrier errors are small, so the level
climbs. Out of lock (before convergence, during a carrier beat and after a
delay step beyond what the timing loop follows) only 31% and 36% are small,
and the level falls whenever fewer than two thirds are. A product detector
gives small errors in many samples even far from lock, so a run of small
errors proves little: with a run of 64 small errors to set the flag and 64
large ones to clear it, the flag set before convergence and never cleared
after a delay step. Over the errors logged in every run, with every fourth
sample taken (each of the four phases tried), the flag never set out of
lock and never cleared in steady state. It set within 9,956 ``smp`` cycles
of the start of steady state (the carrier loop under the far-end signal of
the ``workload`` run) and cleared within 1,200 cycles of a loss of lock.
The thresholds are absolute: with a far-end carrier near the echo's own
level, a locked carrier loop may not reach the top.

The level runs at a quarter of the sample rate because release 1.3 builds
the detectors from spare cells (Spare cells). Their logic is spread over
57 clusters, and the level's carry paths took over 20 ns across them,
where a ``sym`` cycle has 18.2. The marks stay in ``smp`` beside the
error and are taken into ``upd`` before the level logic, so that every path
of that logic starts at an ``upd`` register and has a whole ``upd`` cycle.
The clear is a mark too, because ``rst_dp`` reaches the far clusters late.
The flags go to the register bank in ``sym``, which returns them with the
distance (Datapath register bank); every ``upd`` edge is a ``sym`` edge, so
they need no synchronizer.

The spare budget: release 1.2's base holds 1,656 spares in 92 clusters,
each cluster one ``a21oi``, ``and2``, ``buf_2``, ``buf_8``, ``inv_2``,
``inv_8``, ``mux2``, ``o21ai``, ``or2`` and ``xor2``, two ``nand2`` and two
``nor2`` (gates of the smallest drive but for the buffers and the strong
inverter), a tie cell and three flops on the nearest register's tree (51
on ``smp``, 93 on ``upd``). The detectors map onto those kinds as 264
gates and 36 flops; with 31 tap inverters and buffers and 158 buffers (208
cells) that carry their nets between clusters, they take 539 spares in 57
clusters and leave 1,025: ``a21oi`` 51, ``and2`` 73, ``buf_2`` 41,
``buf_8`` 40, ``inv_2`` 55, ``inv_8`` 58, ``mux2`` 74, ``nand2`` 88,
``nor2`` 110, ``o21ai`` 53, ``or2`` 77, ``xor2`` 65 and 240 flops. The
binding kind is the buffer: a cluster can drive about four nets out of
itself, and the detectors need some 160 such nets.

Ignored residuals
~~~~~~~~~~~~~~~~~

A residual is ignored by the loops and the LMS when its estimate may have
been formed across a change of the tap line that the filter does not follow
smoothly. A counter in ``smp`` is loaded at the ``sym`` edge that applies a slip
with the larger of 48 and its count less one (a slip never shortens the
count), and with 128 at the ``smp`` edge after the ``sym`` edge at which the
register bank takes a ``DELAY_OFFSET`` write (a reload included). Otherwise
it counts down by one each cycle to zero, and a residual leaving the residual register while it is not zero is ignored. 48
cycles cover the estimate pipeline from the read issue to the residual (7
``sym`` and 7 ``smp`` cycles, 21 in all), the interpolator window (3 more)
and the gradient pairing below. 128 cycles also cover the refill of the tap
line after a jump of the read pointer.

The loops may ignore a residual, but the demodulator takes every one. With
the taps converged and both loops locked, the estimate error of every
residual (the estimate minus the echo that it cancels, as a complex
magnitude) stays within a quarter of the echo's RMS amplitude, at slips as in
steady state. We took the bound from the testbench's steady state, whose
largest error over 40 seeds is 0.21 of the echo RMS amplitude (0.17 at the
seed that sign-off runs). Without the gap table an advance gave up to 1.35,
and with Lagrange weights in it up to 0.255. With the least-squares weights
and the full-residual timing error the largest over seeds 15, 22, 37 and 41
to 60 is 0.177.

Tap update
~~~~~~~~~~

The full-precision coefficients ``C[k]`` lie in two
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros behind ``pcc_coef_ram``, one for
I and one for Q, at address ``k``. Port 1 reads and port 0 writes. Addresses
at or above ``NUM_TAPS`` are never used.

One tap is updated in each ``upd`` cycle. The update slots are numbered from
the first ``upd`` edge after reset, and slot ``s`` serves tap
``k = s mod NUM_TAPS``. Slot ``s`` takes the products loaded at its ``upd``
edge (a ``sym`` edge too) and the output of that symbol period whose tap
parity equals ``k mod 2``. For that output ``y`` it forms the gradient

``G = round((w_2 r'(c) + w_1 r'(c+1) + w_0 r'(c+2) + w_m1 r'(c+3)) / 2^10)``

where ``c`` is the cycle in which ``y`` sits in ``Y0``, ``r'(c)`` is the
derotated residual of the estimate formed in cycle ``c`` and each weight is
the one used for that estimate. The derotated residual is ``r`` rotated back
by the cosine and sine that rotated its estimate:
``r'_i = round((r_i cos + r_q sin) / 2^10)`` and
``r'_q = round((r_q cos - r_i sin) / 2^10)``. This follows the gradient of the
residual power through the interpolator, so the update keeps its sign at
every fraction.

The update is

``C[k] = sat 32 of (C[k] + ((G conj(a)) * 2^18) >>> LMS_STEP)``

for I and Q, where ``a`` is the mapped symbol that multiplier ``k`` used for
``y``. The working copy ``W[k]`` is recomputed from the new ``C[k]`` and
loaded at the ``upd`` edge 32 ``smp`` cycles after the slot's edge.

``CONTROL.LMS`` and ``LMS_STEP`` are taken as they stand at the slot's
edge. The update of a slot is skipped (``C[k]`` and ``W[k]`` keep their
values) when the LMS is off, when the coefficient clear has not finished, or when any
of the four residuals is not valid or is ignored.

After a datapath reset the working copies are zero and the update unit writes
zero to addresses 0 to ``NUM_TAPS - 1``, one per ``upd`` cycle from the first
``upd`` edge after reset, before the first slot that can update. Slot
numbering starts after the clear, at the first ``upd`` edge after the last
clearing write. The tap counter runs through the clear too, so the parity
that the filter tags (``slot_odd``) alternates from the first ``upd`` edge
after reset and is 0 during reset.

Cancellation
~~~~~~~~~~~~

With ``CONTROL.CANCEL`` off (the default) the cancelled estimate is zero and
``residual`` equals ``sample`` sign-extended, three cycles later. The filter,
loops and tap update keep running, each under its own enable.

Register ring and crossings
---------------------------

The ring word, the registers and the outcome of every collision are in the
interface specification. Here we describe the structure and its cycle
timing.

The ring node forwards every word one ``ring`` cycle later. It keeps a master
copy of every datapath register and answers reads of those copies at once.
Writes reach the datapath through one request crossing: held data (write
flag, reload flag, 10-bit address and 16 data bits) and a request toggle,
neither of them reset by ``ring_rst_n``. The toggle passes a two-stage
synchronizer into ``sym``, and the datapath register bank applies the request
when the synchronized toggle differs from its last-seen toggle. During a
datapath reset the last-seen toggle follows the synchronized request, so a
request caught by the reset is discarded whole. The bank answers every
request (applied or discarded) on the response crossing: held data (done flag
and 16 read-data bits) and an acknowledge toggle back into ``ring`` through a
two-stage synchronizer.

Map writes and reads and the distance read have no ring-side copy. Each is
started on the crossing without an acknowledge, and the master repeats it.
The repeat is acknowledged when the response has returned with the done flag
set, carrying the read data. A response with the flag clear (discarded by a
datapath reset) makes the next repeat start the operation again, so an access
is never acknowledged unless it was done.

The datapath ready flag, the two window bits and ``coef_cleared`` return
through two-stage synchronizers. The distance, a multi-bit status, returns as
the read data of a fetch through the response crossing, which is the snapshot
handshake. Nothing else crosses between ``ring`` and the datapath.

Ring side
~~~~~~~~~

Every ring-side decision uses register values as they stand before the
``ring_clk`` rising edge E that samples the word on ``ring_in_*``. At E,
``ring_out_valid`` takes ``ring_in_valid`` and ``ring_out_data`` takes the
word, with ``ACK`` set and ``DATA`` replaced when the node carries out the
access. The copies, the held request, the request toggle, the fetch result
and the reload state are loaded at the same edge E, so a read sampled at E + 1
already sees a copy written at E.

A response is waiting from the edge that flips the request toggle until the
first edge at which the request toggle equals the second stage of the
acknowledge synchronizer. That edge takes the response (done flag and read
data) and ends the wait. The crossing is free at E when the request toggle
equals the second stage of the acknowledge synchronizer and no response is
waiting. ``STATUS.BUSY`` reads 1 whenever the crossing is not free. Because
the response is taken one edge before the crossing becomes free, a repeat
that finds the crossing free always finds the result of the previous fetch
already in place.

.. list-table:: Words for this node at edge E
   :header-rows: 1

   * - word
     - condition
     - forwarded
     - loaded at E
   * - read of 0x000 to 0x005 or ``STATUS``
     - always
     - ``ACK``, copy or status
     - nothing
   * - read of an address not listed
     - always
     - ``ACK``, ``DATA`` 0
     - nothing
   * - write of 0x000 to 0x005
     - free and ``READY``
     - ``ACK``
     - copy (``DELAY_OFFSET`` clamped), held request with the new copy as
       data, request toggle inverted
   * - write of 0x000 to 0x005
     - otherwise
     - unchanged
     - nothing
   * - write of ``STATUS``, ``DISTANCE`` or an address not listed
     - always
     - ``ACK``
     - nothing
   * - fetched access
     - the result matches
     - ``ACK``, result data for a read
     - result dropped
   * - fetched access
     - otherwise, free and ``READY``
     - unchanged
     - held request, request toggle inverted, result dropped
   * - fetched access
     - otherwise
     - unchanged
     - nothing

The result is kept when the response of a fetched access is taken with the
done flag set, and is dropped when the flag is clear. It keeps the ``WRITE``,
``ADDR`` and ``DATA`` of its request, so a register write that passes the
crossing in the meantime leaves it in place, and it matches a word with the
same ``WRITE`` and ``ADDR`` and, for a write, the same ``DATA``. Matching does not need ``READY``, so a map write done just before a
datapath reset is still acknowledged. A ring reset drops the result and the
wait, and a response of a transfer started before the ring reset is not
used.

The forwarding register is reset at once by the output of the reset
synchronizer. The copies, the wait, the result, the loaded flag and the
reload step are reset synchronously by that output passed through a further
two-stage synchronizer, so they enter reset at the second edge after the
assertion and leave it two edges after the forwarding register. We do this so
that an assertion close to an edge never catches the held request half
loaded. A word sampled in the two cycles before they enter reset is dropped
at the output but can still start a transfer, which lands whole and is then
overwritten by the reload. After release the node answers reads of the
copies (with their defaults) from the first word it handles, and the reload
starts two edges later.

Reload
~~~~~~

The ring side keeps a loaded flag, cleared by the ring reset, and a reload
step from 0 to 5 that names the addresses 0x001 to 0x005 and then
``CONTROL``. At an edge at which the loaded flag is set, the crossing is free
and the synchronized ready flag is 0, the loaded flag is cleared. While the
loaded flag is clear, every edge at which the crossing is free starts the
write of the current step from its copy, with the reload flag set. When the
response is taken with the done flag set, the step advances, and after the
``CONTROL`` step it returns to 0 and the loaded flag is set. A response with
the done flag clear returns the step to 0, so the reload starts again.

``STATUS.READY`` reads 1 when the loaded flag is set and the synchronized
ready flag is 1. Master writes and the start of fetched accesses need
``READY``, so the reload has the crossing to itself. The acknowledge toggle
and the ready flag leave the bank at the same ``sym`` edge, and their
synchronizers can deliver them one ring cycle apart. The ring side tests the
ready flag only while the crossing is free, one edge after the response was
taken, by which time the ready flag has arrived too. So the end of a reload
is never taken for a new datapath reset.

The bank keeps a reload-open flag, cleared by ``rst_dp``. A reload write of
``DELAY_OFFSET`` sets it. A reload write of ``CONTROL`` is applied only while
it is set, and then clears it and sets the ready flag. Otherwise the
``CONTROL`` write is refused and answered with the done flag clear, so a
datapath reset that falls between two reload writes (and so discards no
request) still makes the whole reload start again.

Datapath register bank
~~~~~~~~~~~~~~~~~~~~~~

Let S be the ``sym`` edge at which the second stage of the request
synchronizer takes a new toggle. The bank works at the next two edges.

.. list-table:: Bank registers, ``rst_dp`` low
   :header-rows: 1

   * - edge
     - loaded
   * - S + 1, apply
     - last-seen toggle; the written ``cfg_*`` register; ``offset_load`` 1
       for a ``DELAY_OFFSET`` write; ``map_write`` 1 with ``map_address``
       and ``map_write_data`` for a map write; ``map_address`` for a map
       read; the reload-open flag
   * - S + 2, answer
     - ``offset_load`` and ``map_write`` 0; acknowledge toggle takes the
       last-seen toggle; done flag 1 (0 for a refused ``CONTROL`` reload);
       read data ``map_read_data`` for a map read, ``distance`` and the two
       lock flags for a distance read, 0 otherwise; ready flag set by an
       applied ``CONTROL`` reload

``cfg_*`` change at S + 1, and the map writes its entry at S + 2, the edge
that ends the cycle with ``map_write`` high. ``distance`` and the lock flags
are returned as they stand before S + 2.

At every ``sym`` edge with ``rst_dp`` high, the last-seen toggle takes the
synchronized request toggle, the ready and reload-open flags,
``offset_load`` and ``map_write`` are 0, and ``cfg_*`` take their defaults.
When the acknowledge toggle differs from the synchronized request toggle, it
takes that toggle and the done flag is cleared. Otherwise the held response
is left as it is, because the ring side may be taking it. A request that
meets the reset at S + 1 or S + 2 is therefore answered at that edge with the
done flag clear. A map write met by the reset at S + 2 has still written its
entry at that edge (``map_write`` was high before it), but the answer has the
done flag clear, and the master's repeat writes the entry again.

Counted from the edge E that flips the request toggle, S + 1 comes at most
four ``sym`` cycles later. The acknowledge reaches the second synchronizer
stage at the second or third ring edge after S + 2, so the response is taken
at the fourth or fifth ring edge after E in normal operation, and the
crossing is free from the next edge.

After power-up both toggles hold random values. The first datapath reset
makes the bank's toggles equal to the request toggle, so the crossing becomes
free, and the ring side cannot start a transfer before then.

Unit boundaries
---------------

.. list-table::
   :header-rows: 1

   * - unit (module)
     - clock
     - function
   * - ``pcc_clocks``
     - smp
     - phase counter, divider clock gates, ``rst_dp``, ``symbol_phase``
   * - ``pcc_history``
     - sym
     - input register, write and read pointers, fill count, pairing, slip
       decision, eight history macros, read data register
   * - ``pcc_symbol_map``
     - sym
     - 256-entry map, two lookups, map output register
   * - ``pcc_tap_line``
     - sym
     - ``T[0]`` to ``T[NUM_TAPS/2]``, shift by 0, 1 or 2
   * - ``pcc_filter``
     - sym, smp
     - operand selection, products, partial sums, tree outputs (sym), phase
       select (smp)
   * - ``pcc_interp``
     - smp
     - window, weights, products, estimate ``z``
   * - ``pcc_carrier_loop``
     - smp
     - phase error, loop filter, NCO, sine table, rotator
   * - ``pcc_timing_loop``
     - smp
     - timing error, loop filter, ``mu``, slip requests, ignore counter,
       window bits
   * - ``pcc_cancel``
     - smp
     - sample input register, difference, residual register
   * - ``pcc_tap_update``
     - smp, upd
     - derotation and gradient (smp), coefficient clear and update, two
       coefficient macros, working copies (upd)
   * - ``pcc_ring``
     - ring, sym
     - ring node, register copies, reload, crossings, datapath register bank
       (sym), status synchronizers

The signals between units are registers of the stage named in the estimate
pipeline, except where a combinational path is stated.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - timing
   * - ``read_*``
     - history, map
     - read data register (``sym`` t+1): codes, written flags, ``s``,
       ``F``, slip mark
   * - ``mapped_*``
     - map, tap line
     - map output register (t+2)
   * - ``taps``, ``line_flip``, ``line_mark``
     - tap line, filter
     - tap line register (t+3)
   * - ``coef_bus``
     - tap update, filter
     - working copy registers (``upd``); tap ``k`` at bits ``28k``, I above Q
   * - ``operand_bus``
     - filter, tap update
     - combinational: the operand that each multiplier loads at the next
       ``sym`` edge; tap ``k`` at bits ``16k``, I above Q
   * - ``slot_odd``
     - tap update, filter
     - parity of the tap of the slot whose ``upd`` edge comes next
   * - ``y_*``, ``y_tag_even``, ``y_tag_odd``
     - filter, interpolator
     - phase select register; a tag marks the output that the slot of that
       parity follows
   * - ``base_mark``
     - interpolator, timing loop
     - combinational: the slip mark of ``Y1``, which moves into ``Y2`` at
       the next edge
   * - ``z_*``, ``grad_*``
     - interpolator, carrier loop and tap update
     - estimate register (+3); ``grad_weight`` is the weight of the tagged
       output in that estimate, ``grad_last`` marks its last (``Y3``) term
   * - ``zr_*``
     - carrier loop, cancel and timing loop
     - rotated estimate register (+5)
   * - ``res_*``, ``ignore``, ``residual_cos``, ``residual_sin``
     - cancel, timing loop and carrier loop to the loops and tap update
     - residual register (+7) and values aligned with it
   * - ``slip_advance``, ``slip_retard``
     - timing loop, history
     - request registers, held until a ``sym`` edge takes them
   * - ``advance_ok``, ``retard_ok``
     - history, timing loop
     - from the pairing and distance registers
   * - ``offset_load``
     - register bank, history and timing loop
     - high for the ``sym`` cycle after the bank takes a ``DELAY_OFFSET``
       write
   * - ``cfg_*``, ``map_*``
     - register bank, datapath
     - bank registers (``sym``); ``map_read_data`` is combinational

Floorplan
---------

The core is sized so that synthesized cells and macros fill 58% of it. The
38-tap synthesis of run 3 has 888,236 um2 of standard cells and the ten
macros 2,007,611 um2, so the core needs 2,895,847 / 0.58 = 4.993 mm2. Its
height comes from the history stack: four macros of 446.46 um with three 60
um channels between them and one above and below make 2,085.8 um, rounded up
to 767 rows of 2.72 um. The width then follows from the area.

.. list-table:: Outline
   :header-rows: 1

   * - 
     - width (um)
     - height (um)
     - area (mm2)
   * - core
     - 2,393.84
     - 2,086.24
     - 4.994
   * - die
     - 2,414.08
     - 2,108.00
     - 5.089

The aspect ratio is 1.15 (limit 1.6) and the die is under 7 mm2. After
taps, scan, the clock tree and repair the routed layout of run 4 stands at
63.5% utilization.

This outline was derived once, at RTL freeze, and the flow settings now
give the die and core as fixed numbers (``DIE_AREA``, ``CORE_AREA``), so
utilization follows from the cells. The floorplan step stops if the core
can no longer hold the history stack or leaves the site and row grid, and
the floorplan check fails on any other die or core.

The pins are frozen too, so that the top needs no change from one layout
to the next. Up to release 1.1 the pin placer put them by the netlist's
connections, and a new netlist moved 123 of the 152 signal pins. The
floorplan now makes each pin with the shape and layer that release 1.1's
abstract gives it (``flow/pins.tcl``, written from that abstract by
``scripts/frozen_pins.py``), and ``make abstract-check`` fails if a new
abstract's pins or outline differ from release 1.1's.

The history macros stand in two columns of four along the east edge, next to
the map. The coefficient macros stand side by side near the south edge, with
the update unit above them. The tap line, products and trees form tap slices
along the tap line, and the trees close toward the west, where the 110 MHz
output datapath lies between the sample and residual pins. Every used macro
face has a 60 um channel. Signals route on met1 to met4, and met5 carries
power.

Clock tree
----------

One tree from ``smp_clk`` serves ``smp`` and, behind the two divider gates,
``sym`` and ``upd``. The targets are an insertion delay of at most 4.5 ns on
each of the three, a skew of at most 0.6 ns within each, and a latency
spread of at most 0.3 ns between the launch and capture registers of every
crossing among them, at ss, tt and ff. The spread is the tightest: every
``sym`` register that ``smp`` logic reads (and the other way round) must sit
within 0.3 ns of its partner, so the three trees have to be one balanced
tree, not three trees that each meet their own skew.

.. list-table:: Sinks after placement (run 18)
   :header-rows: 1

   * - clock
     - registers and macro pins
     - where
   * - ``smp``
     - 2,002 (51 of them spare flops)
     - output datapath and loops, x below 670 um
   * - ``sym``
     - 7,114 (132 spare flops), with both clock pins of the eight history
       SRAMs
     - tap slices across the die, SRAM columns at the east edge
   * - ``upd``
     - 1,527 (93 spare flops), with both clock pins of the two coefficient
       SRAMs
     - update unit and coefficient SRAMs, south-west
   * - ``ring``
     - 175
     - ring node, south-west, its own tree from ``ring_clk``

Structure
~~~~~~~~~

The clock step places four kinds of cells by rule before the tree builder
runs, and the builder makes the rest:

.. list-table::
   :header-rows: 1

   * - cell
     - type
     - placed at
   * - clock hub
     - ``clkbuf_16``
     - centre of all sinks of the three clocks, (673, 1396) um in run 18
   * - ``sym`` divider gate
     - as synthesized
     - centre of its own sinks, (816, 1486) um
   * - ``upd`` divider gate
     - as synthesized
     - centre of its own sinks, (636, 844) um
   * - SRAM pin buffers, one for each of the 16 history SRAM clock pins
     - ``clkbuf_4`` while the tree is built, then ``clkdlybuf4s15_1``
     - beside the pin, in the macro channel

The hub is inserted on the port net, and all of these cells are marked
dont_touch. Otherwise the builder moves the cells that it did not make: in
run 16 it took the ``sym`` gate 420 um off its sinks, to (1169, 1144) um,
and fed the ``upd`` gate through a branch that ran east to x = 1,011 um
and back. The builder then puts its root buffer at the port, runs one wire
from it to the hub, and builds everything below the hub: the ``smp``
branches, the two gated trees and the leaves of the SRAM pin buffers,
which it balances as sinks with a delay of their own.

Below the hub the builder uses ``clkbuf_8``, ``clkbuf_16``, ``clkinv_8``
and ``clkinv_16`` only. The stock choice also took data buffers, ``bufbuf``
cells and low-power clock inverters, whose delays scale differently from
ss to ff, so a tree balanced at one corner drifted at the others. The skew
limit is 0.15 ns, with no skew spent on purpose except at the SRAM pins
(below).

Levels and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

A level of the tree costs about 0.4 ns at ss on placement estimates, so
4.5 ns allows 11 levels. Release 1.1's RTL laid out anew with release
1.0's tree design (run 16) needed 13 levels and reached 4.909 ns at ss
after the tree, for three reasons:

* The pin placer had put ``smp_clk`` at y = 1,767 um, against 1,020 um in
  release 1.0. The way from the port to the ``sym`` gate grew from 1,246
  to 1,792 um, and the gate's clock came at 1.44 ns instead of 0.96 ns.
  The pins are now placed as release 1.1 has them (Floorplan), so the port
  stands at y = 1,020 um, 376 um below the hub.
* The builder moved both gates and reached the ``upd`` gate only at level
  6 (2.16 ns, against level 4 and 1.35 ns in release 1.0). Every other
  branch was then padded to the latest one.
* Clusters of 40 within 120 um held 16 sinks on average, because the
  diameter bound filled first, and the 630 leaves took ten levels of
  two-way splits above them.

With the hub, the fixed gates and clusters of up to 64 sinks within 200 um,
the tree of run 16's placement had 10 levels and reached 4.410 ns at ss.
On run 18's placement the spare flops first hung on the ``smp`` tree, and
their clusters over the filter and the update unit needed leaves of their
own: that tree reached 4.70 ns at ss. With each spare flop on the tree of
its nearest register (Spare cells) it reaches 4.27 ns, with 723 buffers
from the builder and 610 leaves. A leaf of 64 sinks within 200 um has a
slew of up to 0.30 ns at ss, well inside the 0.75 ns limit.

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins are sinks of the same tree, and their two pins lie 500
um apart on opposite faces. From the placement estimate to the extracted
layout their branches come 0.40 to 0.51 ns earlier at ss, where the flop
branches come 0.22 ns earlier, so a tree that is balanced on the estimate
has the SRAM pins early once routed. In run 16 that put the spread from
``u_clocks.rst_dp`` to ``u_history.ram[4]`` clk0 at 0.578 ns, and with the
hub alone at 0.349 ns. Each history SRAM clock pin therefore has a buffer
of its own beside it. The tree is balanced with ``clkbuf_4`` cells there,
and each is then replaced by a ``clkdlybuf4s15_1``, which holds the pin
back by about 0.17 ns at ss. After the tree the SRAM pins are then among
the last ``sym`` arrivals (``ram[6]`` clk1 at 4.41 ns on run 16), and once
routed among the first.

Trunk wires
~~~~~~~~~~~

The trunk from the port to the hub and on to the gates and the macro
columns is routed on met3 and met4 (clock routing layers), and the nets
that the tree builder marks as trunk take a rule of double width and
double spacing on both layers. Double width halves the resistance of the
long runs, and double spacing keeps the coupling to signal wires small.
The placement estimate prices these nets at single width, which is the
larger part of the drift of the SRAM branches above.

Trim after routing
~~~~~~~~~~~~~~~~~~

The builder balances the tree on placement estimates. Once the layout is
routed and extracted, a few branches come out early: leaves under upper
stages with light loads, and the SRAM pins, whose branches lose more than
the flop branches. In run 18 the worst leaf (``u_filter.product_i[4]``)
came 0.31 ns ahead of the ``sym`` median at ss, and the spread from
``u_clocks.rst_dp``, the latest ``smp`` register, reached 0.342 ns.

The ECO step on the routed database therefore trims the tree before its
timing repair. It takes the clock arrival of every register and SRAM clock
pin of ``smp``, ``sym`` and ``upd`` on extracted wires at the slow corner,
and the median of all of them. Each leaf driver whose sinks arrive on
average more than 0.12 ns ahead of the median gets a buffer on its input,
of the cell among ``clkbuf_4``, ``clkbuf_2``, ``clkbuf_1`` and
``clkdlybuf4s15_1`` that brings its sinks nearest the median. Only those
nets are routed again. A trim only delays a leaf, so it cannot raise the
insertion delay above the latest leaf that stands.

Results
~~~~~~~

.. list-table:: Clock targets of run 18 (worst of the three clocks, ns)
   :header-rows: 1

   * - stage, corner
     - insertion (4.5)
     - skew (0.6)
     - spread (0.3)
   * - tree, ss
     - 4.273
     - 0.230
     - 0.153
   * - tree, tt
     - 2.492
     - 0.121
     - 0.106
   * - tree, ff
     - 1.737
     - 0.082
     - 0.063
   * - after the ECO step, ss
     - 4.018
     - 0.158
     - 0.147
   * - after the ECO step, tt
     - 2.233
     - 0.089
     - 0.074
   * - after the ECO step, ff
     - 1.504
     - 0.067
     - 0.039

The figures come from ``scripts/clock_report.tcl``, which takes each
register's arrival midway between its early and late values, as the port
budgets do: after the tree on placement estimates, and after the ECO step
on the layout extracted with each corner's RC rules. The flow stops on a
miss at either point.

Spare cells
-----------

The base layers carry spare cells, so that a functional fix found after
tape-out can be made by changing metal and via masks only. The spares are
ordinary ``sky130_fd_sc_hd`` cells, grouped in clusters of 18 on a regular
grid over the standard-cell area. Every spare input is tied through the
cluster's own tie cell and every output is open, except that the spare flops
sit on the clock tree of their neighbours and in the scan chains like any
other register.
A fix cuts a spare's inputs off the tie net and wires them, and its output,
into the logic.

The spares are made by the placement step right after global placement, so
the legalizer makes room for them and the clock tree, scan stitching and
timing repair see them as they see every other cell. Each spare's name
starts with ``spare_``: a cluster's cells are ``spare_c<N>_<kind>``, with
``spare_c<N>_tie`` for its tie cell, so that the later steps and the checks
find them by name.

Mix
~~~

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - kind
     - cell
     - count
   * - ``nand2a``, ``nand2b``
     - ``nand2_1``
     - 2
   * - ``nor2a``, ``nor2b``
     - ``nor2_1``
     - 2
   * - ``and2``, ``or2``
     - ``and2_1``, ``or2_1``
     - 2
   * - ``a21oi``, ``o21ai``
     - ``a21oi_1``, ``o21ai_1``
     - 2
   * - ``inv2``, ``inv8``
     - ``inv_2``, ``inv_8``
     - 2
   * - ``buf2``, ``buf8``
     - ``buf_2``, ``buf_8``
     - 2
   * - ``mux2``, ``xor2``
     - ``mux2_1``, ``xor2_1``
     - 2
   * - ``sdff``
     - ``sdfxtp_1``
     - 1
   * - ``sedff``
     - ``sedfxtp_1``
     - 1
   * - ``sdffr``
     - ``sdfrtp_1``
     - 1
   * - ``tie``
     - ``conb_1``
     - 1

The gates cover the small repairs that most fixes are made of: a changed
condition (NAND, NOR, AND, OR, the AOI and OAI pair), a polarity (the
inverters) or a select (the multiplexer), and the XOR for a compare or a
parity. The weak inverter and buffer serve logic; the drive-8 ones serve a
long or heavily loaded net that a fix creates. The flops are one of each
kind that the scan swap makes in this design: the plain scan flop, the scan
flop with data enable (4,324 of the 10,542 registers), and the scan flop
with asynchronous reset. ``o21ai_0`` and ``and2_0``
are not used, because they are on the dont-use list (npc.2).

Count
~~~~~

The count is 1 to 2% of the standard cells, the usual reserve for a
metal-only fix. The base is the 110,267 standard cells that are placed when
the spares are made, after global placement, without the 38,978 tap cells,
the macros and the fill (added later). The grid below gives 92 clusters, so
the layout holds 1,656 spare cells, 1.50% of that base. The clock tree and
repair add cells, so the share of the final layout is a little lower.

One cluster takes 190 um2, and all of them about 17,500 um2, which raises
the utilization by 0.35 points. A fix of one control path uses a handful of gates
and one or two flops from the one or two clusters nearest to it, so the
spares leave room for several fixes in one revision.

Grid and density
~~~~~~~~~~~~~~~~

The clusters stand on a grid of 200 um pitch, centred on the core (12 by 11
points). Where a grid square holds 100 or more registers of ``u_filter``,
``u_tap_update``, ``u_interp`` and ``u_timing_loop``, one more cluster goes
at its centre, which doubles the density over the large datapath. The
registers are counted by their instance names, which keep the RTL path, on
the placement of the moment.

A point inside a macro (with its 4 um halo) or inside a macro channel's
blockage, or less than 15 um from one, is moved to the nearest point outside
all of them, if that point is at most half a pitch (100 um) away and no
cluster already lies within half a pitch of it. Otherwise the point is
dropped. For the current placement this gives:

.. list-table:: Clusters
   :header-rows: 1

   * - points
     - count
   * - grid points kept where they are
     - 51
   * - grid points moved off a macro or channel
     - 16
   * - square centres over the datapath
     - 25
   * - clusters
     - 92
   * - grid points dropped (over the SRAMs)
     - 65

Every moved point lies along the west face of the history stack or the north
and west faces of the coefficient macros.

Reach
~~~~~

A point in an open grid square is at most pitch / sqrt(2) = 141 um from a
corner, and in a square with a centre cluster at most half the pitch, 100 um.
The limit is 180 um, which leaves room for the moved points at the macro
faces. A route to the nearest spare is then at most about 255 um long
(180 um times sqrt(2), Manhattan). On met1 that is 44 fF by the flow's wire
values (0.17 fF/um), about 20 ``nand2_1`` inputs, so the cluster's drive-8
buffer can take the long leg of a fix.

The placement step samples the standard-cell area every 5 um (the core less
the macros and their channel blockages) and stops the flow if any sample is
more than 180 um from a cluster. On the current placement the largest
distance is 140.6 um.

Ties and open outputs
~~~~~~~~~~~~~~~~~~~~~

Each cluster's ``conb_1`` drives two nets, ``spare_c<N>_lo`` and
``spare_c<N>_hi``, that reach only the spares of its own cluster.

.. list-table:: Spare pins
   :header-rows: 1

   * - pin
     - connection
   * - every gate, inverter and buffer input
     - ``spare_c<N>_lo``
   * - ``D`` and ``DE`` of the flops
     - ``spare_c<N>_lo``
   * - ``RESET_B`` of ``sdfrtp_1``
     - ``spare_c<N>_hi`` (reset inactive)
   * - ``CLK`` of the flops
     - clock tree of the nearest ``smp``, ``sym`` or ``upd`` register
   * - ``SCE`` of the flops
     - ``scan_en``, on the leaf of the nearest ``smp``, ``sym`` or ``upd`` flop
   * - ``SCD`` of the flops
     - scan chain (the flop's own ``Q`` until stitching)
   * - gate, inverter and buffer outputs
     - open
   * - ``Q`` of the flops
     - scan chain only

The gates, inverters, buffers, tie cells and both tie nets are marked
dont-touch, so that repair neither resizes nor removes them and never
buffers a tie net. The tie cell keeps one free site on either side in every
legalization (npc.2), as every ``conb_1`` does. A tied spare draws only its
leakage and adds no timing path.

Spare flops
~~~~~~~~~~~

Every spare flop takes the clock and the ``scan_en`` leaf of the nearest
register of the ``smp`` family (``smp``, ``sym`` or ``upd``). Before the tree
is built every register sits on the root net of its tree (the ``smp_clk``
port net or a divider gate's output), so the spare joins that net and the
tree builder puts it in a leaf with its neighbours. Of the 276 spare flops,
51 are on ``smp``, 132 on ``sym`` and 93 on ``upd`` (current placement). A
fix therefore finds spare flops of the clock that the logic around them
uses. A fix that needs another clock of the family moves the flop's ``CLK``
to a leaf net of that clock nearby, which is a metal change too.

We first put every spare flop on the ``smp`` tree, since ``smp`` reaches the
whole die. The spares over the filter and the update unit then needed
leaves of their own, far from any ``smp`` register, and the tree missed the
insertion target at ss after the tree (4.70 ns against 4.5, run 18's
first tree). With the spares on their neighbours' trees the same placement
reached 4.25 ns (Clock tree).

The flops are not marked dont_touch, because a dont_touch flop stops the
tree builder (ODB-0370). Timing repair may therefore change their drive,
which serves a fix as well. ``D`` and ``DE`` are tied low, so each flop
holds 0 in operation.

A ring leaf is never used for ``SCE``, because it is timed against the 50
ns ring clock and is too late for an ``smp`` flop, and more loads on the
port's own net slow every branch of the ``scan_en`` tree. ``SCD`` starts on
the flop's own ``Q``, as for every flop after the scan swap, and the
stitching step takes every spare flop into a chain of its tree. The spare
flops are therefore scan tested like the rest, and a fix that uses one
leaves its chain as it is: the new logic drives ``D`` and loads ``Q``
beside the next flop's ``SCD``.

The datapath reset is synchronous (``rst_dp``), so a fix in the ``smp``
family builds its reset into ``D`` with a spare gate. The ``sdfrtp_1`` is
there for a fix that needs a register cleared at once, without a clock edge.
Its ``RESET_B`` is held inactive by the tie high until a fix moves it onto
the reset net.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix starts from the signed-off layout and changes wires alone:

#. Choose the spares in the clusters nearest to the changed logic. The
   cluster table of the spare report gives their positions.
#. Lift the dont-touch mark from the spares used, and disconnect their inputs
   from the cluster's tie net. The remaining spares stay tied.
#. Connect the spare inputs and outputs to the logic of the fix, and cut the
   old connections that the fix replaces. A spare flop keeps its clock, scan
   enable and chain connections.
#. Reroute only the touched nets, on the routed layout (incremental global
   route, then detailed route), with no cell moved, and check timing and the
   layout as for the release.

Because the cells and their positions do not change, the fix changes metal
and vias only, and the base layers of the release are reused.

Checks
~~~~~~

The placement step counts the spares by cell after repair, after detailed
placement and after placement improvement, and stops if any has gone or
changed (a spare flop counts at any drive). The spare check of a finished
layout (DEF or database) compares it with the spare report of placement
(``spares.rpt`` in the reports) and fails on any of these:

* a spare missing, added or of another cell,
* a spare input that is not on its cluster's tie net, or a tie net that
  reaches any other cell or a port,
* a gate, inverter or buffer output that drives anything,
* a spare flop not clocked from ``smp_clk`` or a divider gate through the
  tree, whose ``SCE``
  does not come from ``scan_en`` with even polarity, or whose ``SCD`` and
  ``Q`` lead anywhere but the scan chain,
* a largest distance over 180 um.

It must fail on a copy of a layout with one spare input moved onto a live
net and one spare removed, and name both.

Scan chains
-----------

Every register of pcc is a mux-D scan flop, and the spare flops are scan
flops too. The layout flow swaps the flops for their scan twins after the
floorplan and stitches them into eight chains by location after placement.
``scan_en`` selects the scan input of every flop, and ``test_mode`` holds
both divider gates open and both resets off, so in shift the ``sym`` and
``upd`` trees carry every ``smp_clk`` pulse.

Balancing
~~~~~~~~~

The chains are balanced over all scan flops, spare flops included. We lay
the four clock trees end to end in the order ``ring``, ``smp``, ``upd``,
``sym`` and cut that line into eight pieces of equal length, one for each
chain. A synchronizer's second stage always follows its first stage
directly, so a cut can move by one flop, and no chain ends on a first stage.
Every chain must hold within 3 flops of the mean (the total count of scan
flops divided by eight).

Because every tree after ``ring`` holds more flops than a chain, each chain
changes tree at most once, and three chains change tree in all. The
``ring`` piece is chain 7, since its input port is timed against ``ring``.
Inside a tree the flops are cut into stripes by x, one for each chain that
the tree serves. A chain runs north through the west half of its stripe and
back south through the east half, in bands of alternating direction, so both
ends of every stripe lie near the scan ports on the south edge.

Spare flops count with the tree of their clock (Spare cells), so the
current placement has 2,002 ``smp``, 7,114 ``sym``, 1,527 ``upd`` and 175
``ring`` scan flops, 10,818 in all.

.. list-table::
   :header-rows: 1

   * - chain
     - trees, from ``scan_in`` to ``scan_out``
     - flops
     - lockup latch
   * - 0
     - ``smp``, ``upd``
     - 1,353
     - ``scan_lockup_0_smp``
   * - 1
     - ``upd``, ``sym``
     - 1,352
     - ``scan_lockup_1_upd``
   * - 2 to 6
     - ``sym``
     - 1,352, 1,352, 1,353, 1,352, 1,352
     - none
   * - 7
     - ``ring``, ``smp``
     - 1,352
     - ``scan_lockup_7_ring``

Lockup latches
~~~~~~~~~~~~~~

Where a chain passes from one tree to the next, a
``sky130_fd_sc_hd__dlxtn_1`` latch stands between the last flop of the first
tree and the first flop of the next. Its ``GATE_N`` is on the clock of the
launching tree. It is connected to the tree's root net before the tree is
built, so the tree builder gives it a leaf like any other sink. The latch
is transparent while that clock is low. It therefore passes the launched bit
at the falling edge and holds it through the next high phase, which gives
the capturing flop half a shift cycle of hold margin against the skew
between the two trees. A latch adds no shift cycle. Timing repair may size
a latch up to ``dlxtn_2``.

Ports and clocks
~~~~~~~~~~~~~~~~

The scan ports stand on the south edge where the frozen pin plan puts them.
Each port is timed against the clock of the flop that it meets, so
``scan_out[7]``, which ended on a ``ring`` flop up to release 1.1, is now
timed against ``smp``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock in ``func`` and ``shift``
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - ``smp``
   * - ``scan_in[7]``
     - ``ring``
   * - ``scan_out[7]``
     - ``smp``

In ``shift`` the tester drives ``ring_clk`` and ``smp_clk`` in phase at the
same period (40 ns), so the ``ring`` to ``smp`` lockup path of chain 7 is
timed there as an ordinary path between two clocks. In ``func`` the two
clocks are unrelated. Sign-off holds ``scan_en`` at 0 in that mode, so the
scan paths do not exist. The layout flow leaves ``scan_en`` free and bounds
the ``ring`` to ``smp`` path out of ``scan_lockup_7_ring`` to one ``sym``
period with no hold check, in the same flow-only block as the ``scan_en``
paths into the ``ring`` flops.

Shift cycles
~~~~~~~~~~~~

A pattern takes as many shift cycles as its longest chain holds flops. The
balanced chains need 1,353 cycles, against 1,746 in release 1.1, where each
chain kept to one tree. At 25 MHz that is 54.1 us a pattern, against 69.8
us.

Chain file and checks
~~~~~~~~~~~~~~~~~~~~~

The stitch writes one line for each chain: its number, its trees in order
(joined by commas), its length in flops, and then its elements from
``scan_in`` to ``scan_out``. A lockup latch is written ``latch:NAME``. For
example, chain 7 begins::

  7 ring,smp 1352 u_ring.ring_out_data[27]$_DFF_PP0_ ... latch:scan_lockup_7_ring ...

The floorplan check traces every chain from ``scan_out`` back to ``scan_in``
in the DEF. It requires that a chain change tree only through a ``dlxtn``
latch clocked by the launching tree, that the end flops lie in the clock
domain of their ports, that no chain end on a synchronizer's first stage,
that every scan flop be on a chain and that every chain be within the
tolerance above. The shift check runs 64 random bits through every chain of
the netlist written from the final DEF.

RTL freeze
----------

The RTL is frozen at commit 2dfc660, with ``NUM_TAPS`` at 38 and the outline
above. The bench then covers 97.9% of the RTL's lines and 96.9% of its
branches. From here an RTL change needs a reason from a report, a review or
a failing test, written in its commit.

Sizing
------

``NUM_TAPS`` is even, from 12 to 40, and is set to the even value that brings
the first full synthesis nearest to 90,000 cells. Run 2 of the run records
(commit 79063ea, slow corner, registers kept) gave:

.. list-table::
   :header-rows: 1

   * - ``NUM_TAPS``
     - cells
     - registers
   * - 32
     - 81,378
     - 9,941
   * - 36
     - 87,600
     - 10,378
   * - 38
     - 88,664
     - 10,542
   * - 40
     - 92,518
     - 10,706

Each tap costs about 1,100 to 1,600 cells, almost all of it the complex
multiplier and its share of the trees. 38 taps come nearest to 90,000, so
``NUM_TAPS`` is 38, which the architects' range of 12 to 40 holds. The filter
then spans 19 symbols.
