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
     - history and its macros, symbol map (through its own gate), tap line, products, adder trees,
       datapath register bank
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

From release 1.4 a third gate on ``smp_clk``, ``u_clocks.u_map_gate``,
clocks the symbol map. It is enabled by ``map_write & (phase[0] |
test_mode)``, so it passes exactly the ``sym`` edges at which the register
bank writes an entry, and none while the canceller runs. Its output carries
the generated clock ``sym`` as well, with the same edges. It hangs beside
the ``sym`` gate rather than behind it because a gate behind the ``sym``
gate put the map's 4,096 flops one gate and one subtree deeper than the
other ``sym`` registers (Clock tree). Each history SRAM clock pin has a
gate of its own behind the ``sym`` tree, opened by that port's select
(Symbol history). All five kinds of gate are ``sdlclkp_4`` cells behind
``pcc_clock_gate`` (Power, Clock gates).

``symbol_phase`` is ``phase[0]``, a register output. It is high in the ``smp``
cycle that ends on a ``sym`` edge, so the modulator sees the symbol phase at
the boundary.

In mode ``shift``, ``test_mode`` is 1. It holds both divider gates open
through their test enable, so ``sym`` and ``upd`` carry every ``smp_clk``
pulse through the same cells as in ``func``. Every clock then runs at 40 ns
and ``scan_en`` is 1, which opens the map and SRAM gates through their test
enable. Both resets are held inactive while ``test_mode`` is 1.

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
  ``rst_dp`` is high, samples and symbols are not taken, and
  ``residual_valid`` is 0 from the second cycle with ``rst_dp`` high. The
  residual register is reset synchronously, so in the first such cycle
  ``residual_valid`` can still be 1 with the correct residual of the sample
  presented three cycles earlier. The samples presented in the two cycles
  after that one (the last with ``smp_rst_n`` sampled high and the first
  with it sampled low) give no residual. While the ring side is in reset,
  ``ring_out_valid`` is 0 and words on ``ring_in_*`` are dropped. While the
  datapath is not ready, writes to datapath registers and map or distance
  accesses get no acknowledge.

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
``w[2:0]`` at address ``w[12:3]``. Port 0 writes, port 1 reads. Each port's
clock passes a gate opened by that port's select, so a ``sym`` edge clocks
the one write port and the two read ports that it uses and no other.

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
The entries are clocked by the map gate (Clocks and modes), which passes a
``sym`` edge only with a write.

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
     - ``NUM_TAPS`` complex products with the working copies as they stand
       before that edge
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
cycle earlier, 17 bits, arithmetically shifted right by 7 to 10 bits, ``d10``)
and the full residual ``r``. Each product of ``r`` (14 bits) and ``d10`` is
rounded to a 256th, that is 128 is added and the sum shifted right
arithmetically by 8, which leaves 16 bits:

``err_t = round(r_i d10_i / 256) + round(r_q d10_q / 256)`` (17 bits)

A residual that was cut to 8 bits before the product would be almost always
0 or -1 once the echo is cancelled, and the timing loop would then follow its
own quantization noise (the design review table, row 23). The lock detector
judges ``err_t`` against ``P_t = d10_i^2 + d10_q^2`` (Lock detectors).

.. list-table::
   :header-rows: 1

   * - cycle after the residual register
     - timing loop
   * - +1
     - the two products, and ``P_t``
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
slip is wanted when every condition of the request but the history's
permission holds (``mu`` beyond its threshold, the timing loop on, no slip
pending and ``offset_load`` low), so no window bit is set while a slip is
pending. A slip that is wanted but not allowed sets ``WINDOW_LOW`` or
``WINDOW_HIGH`` in that cycle, and ``mu`` then stays at its clamp. With the
timing loop off, no slip is requested, and ``mu`` and ``omega`` hold, apart
from the step of a mark that is already in flight.

Carrier loop
~~~~~~~~~~~~

The phase ``theta`` is a 24-bit register in units of 2^-24 cycle, the loop
integrator ``freq_int`` and the frequency ``freq`` are 24-bit signed in the
same units per sample. The phase error for residual ``r`` against the rotated
estimate ``zr`` that it cancelled uses the full residual ``r`` (14 bits) and
``zr`` arithmetically shifted right by 6 to 10 bits (``zr10``). Each product
is rounded to a 256th, like the timing error's:

``err_c = round(r_q zr10_i / 256) - round(r_i zr10_q / 256)`` (17 bits)

A residual cut to 8 bits would be 0 or -1 once the echo is cancelled, and a
floored -1 would make the error a copy of the estimate's other component.
The lock detector judges ``err_c`` against ``P_c = zr10_i^2 + zr10_q^2``.

.. list-table::
   :header-rows: 1

   * - cycle after the residual register
     - carrier loop
   * - +1
     - the two products, and ``P_c``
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
these the counted samples, less those whose scale is 0. The scale of a
sample is the squared magnitude of the estimate term that its residual was
multiplied by (``P_t`` or ``P_c``, 20 bits unsigned, from the same ``d10``
or ``zr10``). A sample with a scale of 0 has no phase to judge (in a
transmit gap the estimate is exactly 0), so it leaves the level alone. A
counted error is small when

``32 |err_t| < P_t`` (timing) and ``64 |err_c| < P_c`` (carrier)

and large otherwise. The estimate carries two bits below the sample's LSB,
so near lock ``err_t`` is about ``-tau P_t / 16`` for a timing offset of
``tau`` samples and ``err_c`` about ``P_c sin(phi) / 16`` for a phase error
``phi``, and the test reads ``|tau| < 1/2`` and ``|sin(phi)| < 1/4`` at any
echo level.
The detector keeps an 8-bit level in ``upd``, so it looks at one sample of
every four. A small error raises the level by 1 and a large error lowers it
by 2, both within 0 to 255: the level climbs while more than two thirds of
the counted errors are small. The flag is set when the level reaches 255
and cleared when it reaches 0, so the whole range of the level is the
hysteresis. A sample that does not count leaves the level alone, and so an
ignored stretch after a slip or an offset write changes nothing: a slip is
tracking, not a loss of lock.

.. list-table::
   :header-rows: 1

   * - edge
     - lock detector
   * - end of cycle +2 (with ``prop`` and ``inc``)
     - the sample, in ``smp``: the counted mark, the clear mark (1 while
       ``rst_dp`` is high or the loop's ``CONTROL`` bit is 0), the error
       and its scale
   * - end of cycle +3
     - the sample's counted mark (0 where its scale is 0) and its small
       mark, in ``smp``
   * - every ``upd`` edge
     - the clear mark (+2) and the counted and small marks (+3) taken into
       ``upd``; the level and the flag, both cleared if the clear mark taken
       at the edge before is 1, and otherwise the level from the counted and
       small marks taken at the edge before, and the flag set if the level
       stood at 255 before the edge and cleared if it stood at 0

``rst_dp`` or the loop's ``CONTROL`` bit at 0 clears the counted and small
marks, the error and the scale at every ``smp`` edge, and the level and the
flag follow within two ``upd`` edges, so a flag is 0 after either reset and
with its loop off, and stays 0 for at least 255 ``upd`` cycles (1,020
``smp`` cycles) after the loop is turned on.

The flags work over echo levels of about 190 to 1,260 LSB RMS a
component, with noise and a far-end signal together at least 17 dB below
the echo. The bench's lock range test covers that range (verification
notes, Lock range): a weak echo of about 190 LSB with 1 LSB of noise, a
strong one of about 1,260 LSB with 3 LSB, and one of about 600 LSB under a
QPSK far-end carrier of 80 LSB a component, 17 dB below it. Over seeds 1
to 17, with the loops turned on after convergence, both flags set within
2,900 ``smp`` cycles in each case, and after a delay step of 5 samples with
a carrier turning at 0.004 cycle per sample the weak echo's flags cleared
within 1,300 cycles (``CARRIER_LOCK`` took over 1,200 at two seeds). At 95
LSB the flags still set and clear; above about 1,300 LSB the 12-bit samples
clip. A far-end signal 14 dB below the echo slows ``TIMING_LOCK`` to 3,500
to 9,300 cycles (one seed of 17 never set it), at 12 dB ``TIMING_LOCK``
never sets, and at 10 dB neither flag does.

The small test is judged in ``smp``, so that three marks of each detector
cross into ``upd`` rather than the 37 bits of error and scale, and the
level runs at a quarter of the sample rate. The
flags go to the register bank in ``sym``, which returns them with the
distance (Datapath register bank); every ``upd`` edge is a ``sym`` edge, so
they need no synchronizer there.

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
the taps converged, the estimate error of every residual (the estimate minus
the echo that it cancels, as a complex magnitude) stays within a quarter of
the echo's RMS amplitude, at slips as in steady state, under the conditions
of the testbench's slip runs. These are the timing loop on with
``TIMING_GAIN`` KP 0 and KI 0, the carrier loop off with no carrier offset,
``LMS_STEP`` 12, an echo of about 925 LSB RMS with no far-end signal or
noise, and smooth delay moves of 1 to 1.25 samples, whose drift runs from 0
to 4e-4 sample per cycle. Outside these conditions, for example with both
loops on and a far-end signal, it is not a bound. We took the bound from
the testbench's steady state, whose largest error over 40 seeds is 0.21 of
the echo RMS amplitude (0.17 at the seed that sign-off runs). Without the
gap table an advance gave up to 1.35, and with Lagrange weights in it up to
0.255. With the least-squares weights and the full-residual timing error
the largest over seeds 15, 22, 37 and 41 to 60 is 0.204 (run 27).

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
``upd`` edge after reset, before the first slot that can update.
``coef_cleared`` rises at the ``upd`` edge that writes address
``NUM_TAPS - 1`` and reaches ``STATUS.CLEARED`` through a two-stage
synchronizer. Slot numbering starts after the clear, at the first ``upd``
edge after the last clearing write. The tap counter runs through the clear
too, so the parity that the filter tags (``slot_odd``) alternates from the
first ``upd`` edge after reset and is 0 during reset.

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
through two-stage synchronizers, and from release 1.5 so do the two lock
flags, each from its detector's ``upd`` register into a synchronizer of its
own. The distance, a multi-bit status, returns as the read data of a fetch
through the response crossing, which is the snapshot handshake. Nothing
else crosses between ``ring`` and the datapath.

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
at the output but can still start a transfer, which lands whole. The reload
after the reset then overwrites a register write, but a map write stays in
the map, since the reload writes only 0x001 to 0x005 and ``CONTROL``.
After release the node answers reads of the copies (with their defaults)
from the first word it handles, and the reload starts two edges later.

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
ready flag is 1. ``STATUS.TIMING_LOCK`` and ``STATUS.CARRIER_LOCK`` read
the synchronized lock flags ANDed with ``READY`` and with the loop's bit of
the ``CONTROL`` copy, so they read 0 in a reload and from the edge at which
the master turns the loop off, without waiting for the flag to clear and
cross. The lock synchronizers are not reset, since ``READY`` masks them
for far longer than the two edges that they need to take the flags. Master writes and the start of fetched accesses need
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

Power
-----

The block must run inside the outdoor unit's thermal budget. Release 1.3
draws 147.63 mW on the workload at the typical corner (``tt_025C_1v80``),
and release 1.4 brings this to 119.69 mW with two kinds of clock gate and
no change of function. This section shows where release 1.3's power goes,
the measures that were judged, the gates that were built, and what they
saved.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures of this part come from release 1.3's sign-off run of its final
layout (run 21, commit 89e5fb8) and from ``make power-split`` on that run's
outputs. The split reads the same database, typical parasitics, port loads,
SRAM views and activity as sign-off's power check, and its total equals
sign-off's ``power_mw`` to the last digit. Its tables are ``split.rst``,
``units.rst``, ``groups.rst``, ``clock_levels.rst``, ``logic.rst`` and
``srams.rst`` in ``build/flow/reports/power``.

The activity comes from sign-off's gate-level simulation of the final
netlist on the bench's ``test=workload``: 341.7 us (37,592 ``smp`` cycles)
of training and tracking, with all four CONTROL bits on. The simulation has
no cell delays, so the power check counts no glitches. The SRAMs' power is
their Liberty's internal power plus the figure that the limits state for
each macro (2.5 mW for a history macro and 2.0 mW for a coefficient macro),
so it is an estimate, as is the total.

By kind the power divides as follows (``split.rst``):

.. list-table::
   :header-rows: 1

   * - kind
     - mW
     - share
   * - logic
     - 52.344
     - 35.5%
   * - SRAMs (18.763 from Liberty, 24.000 stated)
     - 42.763
     - 29.0%
   * - registers
     - 35.512
     - 24.1%
   * - clock network
     - 16.754
     - 11.3%
   * - other cells (ports, ties, taps, fill)
     - 0.256
     - 0.2%
   * - total
     - 147.629
     - 100.0%

By unit
^^^^^^^

In the table below each register and SRAM counts to its unit. A gate counts
to the unit whose registers its output reaches through other logic, and to
"shared logic" where it reaches more than one unit. A leaf of the clock tree
is shared among the units of its clock pins by their number, and the tree
above the leaves stands on its own row. Each entry is rounded on its own, so
a column can differ from its total in the last digit.

.. list-table:: Workload power by unit, typical corner (mW)
   :header-rows: 1

   * - unit
     - registers
     - logic
     - clock leaves
     - SRAMs
     - total
     - share
   * - ``u_history``
     - 0.264
     - 0.840
     - 0.163
     - 36.613
     - 37.879
     - 25.7%
   * - ``u_filter``
     - 7.962
     - 27.074
     - 2.584
     -
     - 37.620
     - 25.5%
   * - ``u_tap_update``
     - 5.548
     - 8.454
     - 1.612
     - 6.150
     - 21.764
     - 14.7%
   * - ``u_symbol_map``
     - 11.201
     - 0.740
     - 4.233
     -
     - 16.174
     - 11.0%
   * - ``u_interp``
     - 3.394
     - 6.144
     - 0.915
     -
     - 10.454
     - 7.1%
   * - ``u_carrier_loop``
     - 2.775
     - 3.829
     - 0.801
     -
     - 7.404
     - 5.0%
   * - ``u_timing_loop``
     - 1.565
     - 1.262
     - 0.450
     -
     - 3.277
     - 2.2%
   * - ``u_tap_line``
     - 1.042
     - 0.193
     - 0.373
     -
     - 1.607
     - 1.1%
   * - spare cells
     - 0.723
     - 0.272
     - 0.287
     -
     - 1.283
     - 0.9%
   * - ``u_cancel``
     - 0.605
     - 0.451
     - 0.131
     -
     - 1.187
     - 0.8%
   * - ``u_ring``
     - 0.399
     - 0.030
     - 0.167
     -
     - 0.596
     - 0.4%
   * - ``u_clocks`` and scan lockup latches
     - 0.034
     - 0.017
     - 0.047
     -
     - 0.098
     - 0.1%
   * - shared logic
     -
     - 3.037
     -
     -
     - 3.037
     - 2.1%
   * - clock tree above the leaves
     -
     -
     - 4.993
     -
     - 4.993
     - 3.4%
   * - other cells
     -
     -
     -
     -
     - 0.256
     - 0.2%
   * - total
     - 35.512
     - 52.344
     - 16.754
     - 42.763
     - 147.629
     - 100.0%

Four units draw three quarters of the power. In ``u_history`` it is the
eight SRAMs, in ``u_filter`` the 38 complex tap multipliers, and in
``u_symbol_map`` the 4,096 flops of the map, which are clocked at every
``sym`` edge and hardly ever loaded.

Register groups
^^^^^^^^^^^^^^^

The registers draw 35.512 mW in 10,821 flops and latches of 227 groups, and
54 groups make 90% of it (``groups.rst``). The ten largest are these:

.. list-table:: The ten register groups with the most power (``groups.rst``)
   :header-rows: 1

   * - group
     - flops
     - clock
     - load rate
     - mW
     - share
   * - ``u_symbol_map.entry``
     - 4,096
     - ``sym``
     - 1.45e-06
     - 11.098
     - 31.3%
   * - ``u_filter.product_q``
     - 874
     - ``sym``
     - 0.412
     - 2.900
     - 8.2%
   * - ``u_filter.product_i``
     - 874
     - ``sym``
     - 0.412
     - 2.886
     - 8.1%
   * - ``u_tap_update.working``
     - 1,064
     - ``upd``
     - 4.80e-03
     - 1.174
     - 3.3%
   * - ``u_tap_line.taps``
     - 320
     - ``sym``
     - 0.308
     - 1.035
     - 2.9%
   * - ``u_tap_update.g_channel.tag_weight``
     - 144
     - ``smp``
     - 0.344
     - 0.907
     - 2.6%
   * - ``u_filter.partial_i``
     - 250
     - ``sym``
     - 0.408
     - 0.851
     - 2.4%
   * - ``u_filter.partial_q``
     - 250
     - ``sym``
     - 0.408
     - 0.845
     - 2.4%
   * - ``u_interp.product_q``
     - 112
     - ``smp``
     - 0.384
     - 0.763
     - 2.1%
   * - ``u_interp.product_i``
     - 112
     - ``smp``
     - 0.385
     - 0.743
     - 2.1%

The load rate is the toggle density of a flop's Q over the edge density of
its clock, so it counts changes per active edge. A load of an unchanged
value is not seen, so the rate is a lower bound on the loads. The power is
the flops' own: internal power, the switching of their outputs and leakage.

The map entries stand out. They are enable flops (``sedfxtp``), so each one
takes every ``sym`` edge and feeds its own output back through its internal
multiplexer. In the whole workload ``u_ring.map_write`` pulses 17 times and
the entries' outputs change 112 times in all (a load rate of 1.45e-06), yet
the 4,096 flops draw 11.098 mW, all of it internal power. The working copies behave
alike on a smaller scale. Their rate of 4.80e-03 changes per ``upd`` edge
is below the 1/38 of a load per edge that the function makes (one tap per
update), because a new rounded copy changes few bits. The products, partial
sums and tap line change at about 0.3 to 0.4 of their edges and do real
work at every edge.

Clock network
^^^^^^^^^^^^^

The clock network draws 16.754 mW in 836 buffers, inverters and gates
(``report.json`` gives the same ``clock_power_mw``). ``clock_levels.rst``
counts the levels of each tree from its clock port, so the ``sym`` and
``upd`` trees start below the ``smp`` cells that feed their gates (the
``sym`` gate is at level 3 and the ``upd`` gate at level 5). A leaf is a
cell that drives register or SRAM clock pins.

.. list-table:: Clock network by tree (``clock_levels.rst``)
   :header-rows: 1

   * - tree
     - cells
     - leaves (their levels)
     - clock pins
     - leaves (mW)
     - whole tree (mW)
   * - ``smp``
     - 146
     - 114 (9 to 10)
     - 2,003
     - 3.550
     - 5.255
   * - ``sym``
     - 497
     - 383 (12 to 13)
     - 7,130
     - 7.541
     - 10.019
   * - ``upd``
     - 151
     - 122 (12)
     - 1,532
     - 0.617
     - 1.253
   * - ``ring``
     - 42
     - 12 (8)
     - 176
     - 0.055
     - 0.226
   * - all
     - 836
     - 631
     - 10,841
     - 11.763
     - 16.754

The leaves draw 70% of the clock network, as their nets carry all 10,841
clock pins. Above them the power falls quickly with
the level. In the ``sym`` tree, level 11 (30 cells, 1.371 mW) is the only
inner level above 0.5 mW. The ``sym`` tree is the largest because it clocks
the map. Its 4,096 entries hold 57% of its clock pins, and by pin count
they take 4.195 mW of its leaves.

Logic
^^^^^

The logic draws 52.344 mW, of which 33.697 mW is switching
(``logic.rst``). The groups with the most switching are these:

.. list-table:: Logic groups with the most switching (``logic.rst``)
   :header-rows: 1

   * - feeds
     - cells
     - switching (mW)
     - total (mW)
   * - ``u_filter.product_i``
     - 21,242
     - 6.299
     - 10.540
   * - ``u_filter.product_q``
     - 20,787
     - 6.201
     - 10.417
   * - ``u_filter.product_*`` (both)
     - 3,450
     - 1.625
     - 1.915
   * - ``u_interp.product_i``
     - 2,874
     - 1.547
     - 2.720
   * - ``u_interp.product_q``
     - 2,781
     - 1.143
     - 2.012
   * - ``u_filter.partial_q``
     - 1,478
     - 0.873
     - 1.420
   * - ``u_filter``, ``u_tap_line`` and ``u_tap_update``
     - 499
     - 0.817
     - 0.911
   * - ``u_tap_update.working``
     - 2,031
     - 0.795
     - 0.940
   * - ``u_filter.partial_i``
     - 1,418
     - 0.775
     - 1.286
   * - ``u_filter`` and ``u_tap_update``
     - 1,883
     - 0.720
     - 0.880
   * - ``u_tap_update.g_channel.term_i``
     - 1,234
     - 0.653
     - 1.072
   * - ``u_tap_update.g_channel.term_q``
     - 1,235
     - 0.634
     - 1.061
   * - ``u_symbol_map.mapped_symbol``
     - 8,059
     - 0.570
     - 0.738
   * - ``u_filter.tree_i``
     - 502
     - 0.425
     - 0.591
   * - ``u_filter.tree_q``
     - 529
     - 0.401
     - 0.567

The tap multipliers of ``u_filter`` alone draw 22.872 mW in 45,479 cells.
Every product is summed at every ``sym`` edge, so none of that work can be
dropped. Because the power check counts no glitches, the switching of these
deep multipliers is a lower bound, and the real share of the filter is
likely larger.

Two results are computed and then not used. The weighted terms of the
gradient (``term_i`` and ``term_q`` in ``pcc_tap_update.sv``) are formed in
every ``smp`` cycle, but the sum takes them only while ``term_active`` is
high, which is 49.9% of the cycles in each channel (duty of
``g_channel[0].term_active`` in the activity). The cells that feed only the
terms draw 2.443 mW. The map's second lookup (``mapped_symbol[1]``) is
loaded at every ``sym`` edge, but the tap line takes it only on an advance
slip, and the workload has none (``u_history.issue_shift[1]`` never
toggles). The 3,998 cells that feed only that lookup draw 0.381 mW.

SRAMs
^^^^^

.. list-table:: SRAM clock pins and accesses (``srams.rst``)
   :header-rows: 1

   * - macros
     - clock edges (MHz)
     - writes, csb0 low (MHz)
     - reads, csb1 low (MHz)
     - Liberty internal (mW)
   * - history, each of 8
     - 55.004
     - 6.869 to 6.874 (12.5%)
     - 13.737 to 13.768 (25.0%)
     - 2.066
   * - coefficient, each of 2
     - 27.500
     - 26.745 (97.3%)
     - 26.630 (96.8%)
     - 1.055

Both ports of each macro are clocked at every edge of its clock. The
history macros are selected exactly as the function needs: every ``sym``
edge writes one macro and reads two of the eight (``pcc_history.sv``). The
second read (entry rp + 1) is used only on an advance slip, but it must be
issued at the edge where the slip request is taken, so it cannot wait for
the decision. The coefficient macros are selected on nearly every ``upd``
edge, as the update needs a read and a write of each macro per edge while
LMS runs (``pcc_tap_update.sv``). The 2.7% and 3.2% of edges without a
select were not traced to their cause.

The macros' Liberty charges the same internal energy on every clock edge
whether or not the port is selected: 9.389 pJ a transition on each clock
pin of a history macro and 9.589 pJ on a coefficient macro. Their internal
power is therefore clock pin power (16.526 mW for the history macros and
2.110 mW for the coefficient macros), and 13.428 mW of the history figure
is spent on edges where the port is idle. The stated 24.000 mW does not
depend on the activity at all, so no measure in this design changes it.

Measures
~~~~~~~~

The candidates below were judged on release 1.3's split, and ordered by
their estimated saving over their risk. A gate is costed as an
``sdlclkp_1``, which draws 0.0276 pJ a cycle at its clock pin with the gate
closed and loads the tree with 3.6 fF (typical Liberty). Savings are on
the power check's own figure, against which the 125.0 mW target is set.

.. list-table:: Candidate measures (release 1.3's split)
   :header-rows: 1

   * - measure
     - group
     - estimated saving (mW)
     - cost in area, timing and clock tree
     - risk
   * - gate the map's clock, which only a ring write needs
     - ``u_symbol_map.entry``
     - 15.3 for one gate: the entries' 11.098 and their 4.195 share of
       the ``sym`` leaves, less 0.003 for the gate; 14.4 for a gate per
       entry, which keeps 256 gates' clock pins on the tree
     - one gate (a gate per entry would turn the 4,096 enable flops into
       plain flops, 36,000 um2 less); a gate stage on 4,096 clock pins,
       against 0.5 ns of room to the 4.5 ns insertion limit
     - medium: the tree must hold the gated branch within the skew and
       insertion targets
   * - gate each history SRAM clock pin by its port's select
     - ``u_history`` SRAMs
     - 13.4: 1.033 mW a pin times the idle share of its edges (87.5% of
       writes, 75.0% of reads), less 0.024 for 16 gates
     - 16 gates, 300 um2; the selects come from ``sym`` registers and
       ``rst_dp`` a full cycle ahead; each gate takes the place of the
       pin's buffer
     - medium: the saving exists in the macros' Liberty, which charges an
       idle edge as a read, and what the real macro saves is not known
       here (design review, row 39)
   * - isolate the gradient terms while ``term_active`` is low, and load
       the second map lookup only for an advance slip
     - ``u_tap_update.g_channel.term_*``, ``u_symbol_map.mapped_symbol``
     - 1.6: half of the terms' 2.443 mW of logic, and the lookup's 0.381
     - about 84 AND gates and 8 enable flops; one gate more on the
       multiplier paths in ``smp``
     - low
   * - gate each tap's working copy by the write of that tap
     - ``u_tap_update.working``
     - 1.5
     - 38 gates; the copies launch ``upd`` to ``sym`` crossings, which must
       stay within 0.3 ns of their partners behind a gate stage
     - medium
   * - gate the ring node's register bank by its write strobes
     - ``u_ring``
     - at most 0.57
     - a few gates
     - low to medium: the held crossing words must stay stable
   * - gate the coefficient SRAM clock pins
     - ``u_tap_update`` SRAMs
     - 0.06: their ports are idle on 2.7% and 3.2% of the ``upd`` edges
     - 4 gates and the same timing work as on the history SRAMs
     - medium, for almost no gain
   * - gate the loops and the LMS registers while their CONTROL bits are
       off
     - loops and ``u_tap_update``
     - 0 on the workload, which runs with all four bits on
     - a gate a unit
     - medium: a loop's state when its bit is turned on again must be
       defined and verified

The first two together were estimated at 28.7 mW, which brings the check
to about 118.9 mW. Without the SRAM gates the others reach only 130 mW, so
the target rests on them. Release 1.4 takes the first two, in that order,
and leaves the rest: together they would save about 3.7 mW more on the
workload, with the working copies' gates closest to the crossing spread
and the data gating in the multiplier paths.

The map was first gated entry by entry, 256 gates of 16 flops each. The
placer lays the map out by bit, because every data and read net of a flop
is per bit and only its clock is per entry, so the 16 flops of an entry
lay some 350 um apart and the tree builder gave each gate a subtree: the
tree reached 5.3 to 5.6 ns at ss. Placement regions that kept each entry
together sent the data and read nets across the map and overflowed the
trial route. One gate for the whole map keeps the placer's layout by bit,
and a write to one entry still loads only that entry, through the enable
flops that release 1.3 already had (Clock tree, Levels and insertion
delay).

.. list-table:: Savings of the measures taken (mW on the power check)
   :header-rows: 1

   * - measure
     - estimated
     - at placement
     - on the routed layout
   * - one gate for the symbol map
     - 15.29
     - 15.28
     - 15.28
   * - a gate on each history SRAM clock pin
     - 13.4
     - 13.54
     - 13.37
   * - both
     - 28.7
     - 28.81
     - 28.64

A measure is judged on the group of cells that it changes: for the map,
the entries' own power and their clock (in release 1.3 their share of the
``sym`` leaves; in release 1.4 the map gate and every clock cell below
it); for the SRAMs, the eight macros' Liberty power and the clock cells
that serve only their pins, the gates included. The routed figures set
release 1.4's layout (run 23) against release 1.3's (run 21), by ``make
power-split`` on each. There is no power of release 1.3 at placement, so
the placement column sets release 1.4's placed netlist (``make
power-split-placed``, placement parasitics and the workload's activity)
against release 1.3's routed groups. At placement 34,615 of the 422,710
pins of the placed netlist, the cells that later steps replace or rename,
have no activity of their own and take the timer's, so the placed figures
of small groups are a rough guide only; for these two measures placement
and the routed layout agree within 0.17 mW.

Clock gates
~~~~~~~~~~~

Every gate is a ``sky130_fd_sc_hd__sdlclkp_4`` behind the
``pcc_clock_gate`` wrapper. Its latch takes the enable while the clock is
low, so an enable from a register of the gate's own clock family has a
whole cycle, and sign-off times each gate's ``GATE`` and ``SCE`` pins
against its clock like any register input (the clock gating checks of the
cell's Liberty). The test enable opens a gate in scan shift, so the shift
reaches every flop behind it.

.. list-table::
   :header-rows: 1

   * - gate
     - clock in, out
     - enable
     - test enable
     - saves on the workload
   * - ``u_clocks.u_sym_gate``
     - ``smp``, ``sym``
     - ``phase[0]``
     - ``test_mode``
     - the divider (as in release 1.0)
   * - ``u_clocks.u_upd_gate``
     - ``smp``, ``upd``
     - ``upd_enable`` (``phase`` 2, registered)
     - ``test_mode``
     - the divider (as in release 1.0)
   * - ``u_clocks.u_map_gate``
     - ``smp``, ``sym`` for the map's 4,096 flops
     - ``map_write & (phase[0] | test_mode)``
     - ``scan_en``
     - 15.28 mW
   * - ``u_history.ram[N].u_ram.u_write_gate``, 8
     - ``sym``, the macro's ``clk0``
     - the write select, ``!rst_dp`` and ``wp[2:0] == N``
     - ``scan_en``
     - with the read gates, 13.37 mW
   * - ``u_history.ram[N].u_ram.u_read_gate``, 8
     - ``sym``, the macro's ``clk1``
     - the read select, ``rp[2:0] == N`` or ``rp[2:0] + 1 == N``
     - ``scan_en``
     - (above)

The map gate's enable carries ``phase[0]`` because it is cut from ``smp``:
it passes the ``smp`` edges that are ``sym`` edges, or every edge in test
mode, where the divider gates pass every edge too. The gates' own power is
small: 0.007 mW for the map gate and its subtree, which toggles only at a
map write, and 0.041 mW for the 16 SRAM gates, on the routed layout.

Release 1.4
~~~~~~~~~~~

.. list-table:: Workload power by unit, release 1.3 (run 21) and release 1.4 (run 23), mW
   :header-rows: 1

   * - unit
     - release 1.3
     - release 1.4
     - change
   * - ``u_history``
     - 37.879
     - 24.462
     - -13.417
   * - ``u_filter``
     - 37.620
     - 38.237
     - +0.617
   * - ``u_tap_update``
     - 21.764
     - 20.689
     - -1.075
   * - ``u_symbol_map``
     - 16.174
     - 0.956
     - -15.218
   * - ``u_interp``
     - 10.454
     - 11.172
     - +0.718
   * - ``u_carrier_loop``
     - 7.404
     - 7.879
     - +0.475
   * - ``u_timing_loop``
     - 3.277
     - 3.425
     - +0.148
   * - ``u_tap_line``
     - 1.607
     - 1.638
     - +0.031
   * - spare cells
     - 1.283
     - 1.172
     - -0.111
   * - ``u_cancel``
     - 1.187
     - 1.347
     - +0.160
   * - ``u_ring``
     - 0.596
     - 0.656
     - +0.060
   * - ``u_clocks`` and scan lockup latches
     - 0.098
     - 0.090
     - -0.008
   * - shared logic
     - 3.037
     - 3.286
     - +0.249
   * - clock tree above the leaves
     - 4.993
     - 4.294
     - -0.699
   * - other cells
     - 0.256
     - 0.389
     - +0.133
   * - total
     - 147.629
     - 119.692
     - -27.937

The two measures save 28.64 mW, and the rest of the design draws 0.70 mW
more with the new synthesis and layout (``u_filter``, ``u_interp`` and
``u_carrier_loop`` 1.81 mW more, ``u_tap_update`` 1.08 mW less); these
changes were not traced further. The clock network falls from 16.75 to
12.53 mW: the ``sym`` tree from 10.02 to 5.24 mW, as 4,096 of its 7,146
clock pins now sit behind the map gate and its inner levels shrink too,
while the ``smp`` tree draws 0.59 mW more (5.85 mW). The history macros'
Liberty power falls from 16.53 to 3.10 mW, by exactly the 13.43 mW of idle
edges, and each gated pin now shows an edge only at an access (6.87 MHz
of writes and 13.74 MHz of reads per macro). The spare cells draw 1.17 mW
(``units.rst``): their 280 flops 0.75 mW, nearly all of it at the clock pin
since their data inputs are tied, their share of the clock leaves 0.41 mW,
and the tied gates 0.01 mW. That 1.16 mW of clock power is the price of
spare flops on every tree.

Clock tree
----------

One tree from ``smp_clk`` serves ``smp`` and, behind the gates of the
clock unit, ``sym``, ``upd`` and the symbol map's ``sym``. The targets are
an insertion delay of at most 4.5 ns on each of the three clocks, a skew
of at most 0.6 ns within each, and a latency spread of at most 0.3 ns
between the launch and capture registers of every crossing among them, at
ss, tt and ff. The spread is the tightest: every ``sym`` register that
``smp`` logic reads (and the other way round) must sit within 0.3 ns of
its partner, so the branches have to be one balanced tree, not trees that
each meet their own skew. Gated branches count like any other: the map's
flops and the SRAM pins behind their gates meet the same three targets.

.. list-table:: Sinks after placement (release 1.4)
   :header-rows: 1

   * - clock
     - registers and macro pins
     - where
   * - ``smp``
     - 2,021 (61 of them spare flops)
     - output datapath and loops, x below 670 um
   * - ``sym``
     - 3,050 behind the ``sym`` gate (139 spare flops) and the 16 history
       SRAM gates; 4,096 map flops behind the map gate
     - tap slices across the die, SRAM columns at the east edge, the map
       around (1008, 1675) um
   * - ``upd``
     - 1,533 (88 spare flops), with both clock pins of the two coefficient
       SRAMs
     - update unit and coefficient SRAMs, south-west
   * - ``ring``
     - 179 (4 spare flops)
     - ring node, south-west, its own tree from ``ring_clk``

Structure
~~~~~~~~~

The clock step places five kinds of cells by rule before the tree builder
runs, and the builder makes the rest:

.. list-table::
   :header-rows: 1

   * - cell
     - type
     - placed at
   * - clock hub
     - ``clkbuf_16``
     - centre of all sinks of the three clocks, (708, 1380) um in release 1.4
   * - ``sym`` divider gate
     - ``sdlclkp_4``
     - centre of its own sinks, (619, 997) um
   * - ``upd`` divider gate
     - ``sdlclkp_4``
     - centre of its own sinks, (595, 892) um
   * - map gate
     - ``sdlclkp_4``
     - centre of the map's flops, (1008, 1675) um
   * - SRAM port gates, one for each of the 16 history SRAM clock pins
     - ``sdlclkp_4``
     - beside the pin, in the macro channel

The hub is inserted on the port net, and all of these cells are marked
dont_touch. Otherwise the builder moves the cells that it did not make: in
run 16 it took the ``sym`` gate 420 um off its sinks, to (1169, 1144) um,
and fed the ``upd`` gate through a branch that ran east to x = 1,011 um
and back. The builder then puts its root buffer at the port, runs one wire
from it to the hub, and builds everything below the hub: the ``smp``
branches and the three gated trees, with the SRAM gates as sinks whose
own delay it counts.

Below the hub the builder uses ``clkbuf_8``, ``clkbuf_16``, ``clkinv_8``
and ``clkinv_16`` only. The stock choice also took data buffers, ``bufbuf``
cells and low-power clock inverters, whose delays scale differently from
ss to ff, so a tree balanced at one corner drifted at the others. The skew
limit is 0.45 ns, with no skew spent on purpose. The builder keeps some 320
to 370 ps of the limit back for what legalizing and routing may add. At
the 0.15 ns of releases 1.2 to 1.5 that reserve took the whole limit and the
builder padded the branches to balance them exactly: on one placement of
release 1.6 the paths below the port grew to 11 to 14 levels and the
insertion delay to 4.75 ns at ss after the tree, against 9 to 11 levels and
4.35 ns at 0.45 ns on the same placement. The trim after routing (below)
then holds the crossings' spread, 0.207 ns at ss on that trial. The clock
pins of the registers may see at most 0.24 ns of slew at ss
(``-max_sink_slew``), and
the builder aims at four fifths of that. Sign-off allows 150 ps at tt; at
0.24 ns the worst clock pin reads 0.125 ns at tt after the tree, while an
aim of 0.28 ns or more left up to 5,700 pins over 150 ps at tt.

Levels and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

A level of the tree costs about 0.4 ns at ss on placement estimates, so
4.5 ns allows 11 levels. Release 1.1's RTL laid out anew with release
1.0's tree design (run 16) needed 13 levels and reached 4.909 ns at ss
after the tree, because the port had moved, the builder had moved both
gates, and small clusters took ten levels of two-way splits. With the hub,
the fixed gates and clusters of up to 64 sinks within 200 um, release 1.2
reached 4.27 ns after the tree, and spare flops hang on the tree of their
nearest register (Spare cells) so that they need no leaves of their own.

Release 1.4 gates the map's clock, and where that gate stands decides the
depth of the whole tree, because the builder pads every branch to the
latest one:

* A gate for each entry, behind the ``sym`` gate, left the 16 flops of an
  entry some 350 um apart, since the placer lays the map out by bit (each
  flop's data and output nets are per bit; only the clock is per entry).
  The builder gave each gate a subtree of its own, and the tree reached
  5.3 to 5.6 ns at ss with 17 levels and 1,778 buffers. Tiling the map by entry
  in placement regions kept each entry together but sent 16 data and 48
  read-multiplexer nets across every tile: the trial route at placement
  lost 690 to 2,180 gcell edges, against 2 in release 1.2.
* One gate for the whole map, behind the ``sym`` gate at the map's
  centre, put the map's flops one gate (0.5 ns at ss) and a 4,096-sink
  subtree below a leaf of the ``sym`` tree, and every register came about
  0.6 ns later than in release 1.2 by the same placement estimate.
* The gate beside the ``sym`` gate, on the hub's own tree, starts the
  map's branch at the same level as the ``sym`` gate, and the map's flops
  end with the other ``sym`` registers (4.03 to 4.17 ns at ss once
  routed).

The history SRAM pins are the other deep branch. Their gates stand where
release 1.2 had a pin buffer, and an ``sdlclkp_4`` driving a macro pin
takes about 0.39 ns at ss against some 0.2 ns for the ``clkbuf_4``. After
the tree the latest ``sym`` sink is an SRAM pin, at 4.472 ns at ss.

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins are sinks of the same tree, and their two pins lie 500
um apart on opposite faces. From the placement estimate to the extracted
layout their branches come 0.40 to 0.51 ns earlier at ss, where the flop
branches come 0.22 ns earlier, so a tree that is balanced on the estimate
has the SRAM pins early once routed. Release 1.2 therefore built the tree
with a ``clkbuf_4`` beside each pin and then swapped it for a
``clkdlybuf4s15_1``, which held the pin back by about 0.17 ns. In release
1.4 the port's gate takes that place, and its own delay holds the pin
back, so there is no swap. Once routed the SRAM pins sit among the other
``sym`` arrivals (release 1.4, after the ECO step: ``sym`` from 4.024 to
4.170 ns at ss, the SRAM pins included).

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
average more than 0.12 ns ahead of the median gets a buffer on its clock
input, of the cell among ``clkbuf_4``, ``clkbuf_2``, ``clkbuf_1`` and
``clkdlybuf4s15_1`` that brings its sinks nearest the median. A leaf
driver may be an SRAM gate, whose clock input alone takes the buffer. Only
those nets are routed again. A trim only delays a leaf, so it cannot raise
the insertion delay above the latest leaf that stands.

Release 1.4's layout still needs the trim, and took 34: 21 flop leaves and
13 of the 16 SRAM gates, whose pins came out up to 0.22 ns ahead of the
median of 4.41 ns at ss once routed. The gate's own delay holds an SRAM
pin back on the estimate, but the long branches to the macro columns
still gain more from extraction than the flop branches do, and the tree
builder sees only the estimate. Every trim brought its sinks within 0.11
ns of the median.

Results
~~~~~~~

.. list-table:: Clock targets of release 1.4 (worst of the three clocks, ns)
   :header-rows: 1

   * - stage, corner
     - insertion (4.5)
     - skew (0.6)
     - spread (0.3)
   * - tree, ss
     - 4.472
     - 0.235
     - 0.146
   * - tree, tt
     - 2.573
     - 0.119
     - 0.104
   * - tree, ff
     - 1.792
     - 0.089
     - 0.098
   * - after the ECO step, ss
     - 4.202
     - 0.185
     - 0.148
   * - after the ECO step, tt
     - 2.327
     - 0.097
     - 0.076
   * - after the ECO step, ff
     - 1.555
     - 0.079
     - 0.054

Release 1.2 had 4.273, 0.230 and 0.153 ns after the tree at ss and 4.018,
0.158 and 0.147 ns after the ECO step: the gates cost 0.18 ns of insertion
once routed. The figures come from ``scripts/clock_report.tcl``, which
takes each register's arrival midway between its early and late values,
as the port budgets do: after the tree on placement estimates, and after
the ECO step on the layout extracted with each corner's RC rules. The flow
stops on a miss at either point.

Spare cells
-----------

The base layers carry spare cells, so that a functional fix found after
tape-out can be made by changing metal and via masks only. The spares are
ordinary ``sky130_fd_sc_hd`` cells, grouped in clusters of 20 on a regular
grid over the standard-cell area, with one more cluster at the register
bank's ``STATUS`` read. Every spare input is tied through the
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
   * - ``buf2``, ``buf4a``, ``buf4b``, ``buf8``
     - ``buf_2``, ``buf_4``, ``buf_4``, ``buf_8``
     - 4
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
long or heavily loaded net that a fix creates. Release 1.3's fix found the
buffers the binding kind: a cluster could drive about four nets out of
itself, and a lighter gate had to relay where none was left (design review,
rows 33 and 34). From release 1.4 each cluster has two ``buf_4`` more, so
it can drive six nets out of itself, four of them with a buffer of drive 4
or 8. The flops are one of each
kind that the scan swap makes in this design: the plain scan flop, the scan
flop with data enable (4,324 of the 10,542 registers), and the scan flop
with asynchronous reset. ``o21ai_0`` and ``and2_0``
are not used, because they are on the dont-use list (npc.2).

Count
~~~~~

The count is 1 to 2% of the standard cells, the usual reserve for a
metal-only fix. The base is the 110,467 standard cells that are placed when
the spares are made, after global placement, without the tap cells, the
macros and the fill (added later). The grid below gives 91 clusters of 20,
and with the ring cluster of 16 the layout holds 1,836 spare cells, 1.66%
of that base (release 1.4's layout). The clock tree and repair add cells,
so the share of the final layout is a little lower.

One cluster takes about 215 um2, and all of them about 20,000 um2, which
raises the utilization by 0.4 points. A fix of one control path uses a handful of gates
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

Every spare flop of a grid cluster takes the clock and the ``scan_en`` leaf
of the nearest register of the ``smp`` family (``smp``, ``sym`` or
``upd``). Before the tree is built every register sits on the root net of
its tree (the ``smp_clk`` port net or a divider gate's output), so the
spare joins that net and the tree builder puts it in a leaf with its
neighbours. The symbol map's flops are not candidates: their gate is closed
while the canceller runs, so a spare on it could not serve a fix. Of the
280 spare flops, 58 are on ``smp``, 148 on ``sym``, 70 on ``upd`` and 4 on
``ring`` (release 1.4's layout). A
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

Ring cluster
~~~~~~~~~~~~

Release 1.3 put the lock flags into ``DISTANCE`` because ``STATUS`` is
answered by the ring side from synchronized copies, and its base had no
spare flop on the ``ring`` tree for a two-stage synchronizer (design
review, row 31). From release 1.4 one more cluster stands at the mean
position of the registers of the ``STATUS`` read, the status synchronizer
(``u_ring.u_status_sync``) and the response word (``u_ring.response_data``),
found by name when the spares are made: (772.6, 1371.1) um in release
1.4's layout. It holds

* four ``sdfxtp_1`` on the ``ring`` tree, enough for two-stage
  synchronizers of both lock flags,
* one ``sdfxtp_1`` each on the ``smp``, ``sym`` and ``upd`` trees, for a
  flag that must be held or re-timed on the datapath side first,
* two each of ``mux2_1``, ``and2_1``, ``or2_1`` and ``buf_4`` for the read
  multiplexer and the nets to the response word, and its own tie cell.

Each flop takes the leaf and the ``scan_en`` net of the nearest register of
its own tree, so the ring flops join chain 7 with the ring node.

Release 1.5 made that move as a metal-only fix on release 1.4's layout,
with the four ring flops as the two synchronizers (``eco/status``, which
runs at commit 130791b). From release 1.6 the synchronizers and the read
logic are in the RTL (Ring side), and every spare of the layout is
unused.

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
* a grid spare flop not clocked from ``smp_clk`` or a divider gate through
  the tree, or a ring cluster flop not clocked from the tree that the spare
  report names for it, whose ``SCE``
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
``scan_en`` selects the scan input of every flop and opens the map and SRAM
gates through their test enable, and ``test_mode`` holds both divider gates
open and both resets off, so in shift the ``sym`` and ``upd`` trees and the
map's branch carry every ``smp_clk`` pulse.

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

Spare flops count with the tree of their clock (Spare cells), and the
map's flops with ``sym``: their gate hangs beside the ``sym`` gate on the
hub and the tree builder balances the two branches, so a chain that passes
from one to the other needs no lockup latch. Release 1.4's placement has
2,021 ``smp``, 7,130 ``sym`` (4,096 of them behind the map gate), 1,528
``upd`` and 179 ``ring`` scan flops, 10,858 in all.

.. list-table::
   :header-rows: 1

   * - chain
     - trees, from ``scan_in`` to ``scan_out``
     - flops
     - lockup latch
   * - 0
     - ``smp``, ``upd``
     - 1,358
     - ``scan_lockup_0_smp``
   * - 1
     - ``upd``, ``sym``
     - 1,357
     - ``scan_lockup_1_upd``
   * - 2 to 6
     - ``sym``
     - 1,357, 1,357, 1,358, 1,357, 1,357
     - none
   * - 7
     - ``ring``, ``smp``
     - 1,357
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
balanced chains need 1,358 cycles in release 1.4 (1,353 in release 1.2,
whose spares held fewer flops), against 1,746 in release 1.1, where each
chain kept to one tree. At 25 MHz that is 54.3 us a pattern, against 69.8
us.

Chain file and checks
~~~~~~~~~~~~~~~~~~~~~

The stitch writes one line for each chain: its number, its trees in order
(joined by commas), its length in flops, and then its elements from
``scan_in`` to ``scan_out``. A lockup latch is written ``latch:NAME``. For
example, chain 7 begins::

  7 ring,smp 1357 u_ring.ring_out_data[27]$_DFF_PP0_ ... latch:scan_lockup_7_ring ...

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
