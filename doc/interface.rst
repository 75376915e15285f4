Eurydome-PCC interface
======================

This is what the chip sees of ``pcc``: its ports, the register ring and the
outcome wherever two requests meet on one register, crossing or memory
address. Clocks, resets and the data path are in the design specification
(*Eurydome-PCC design specification*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - edge of the die
     - function
   * - ``smp_clk``
     - in
     - 1
     - 
     - west
     - sample clock, 110 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - ``smp``
     - west
     - datapath reset, active low, synchronous
   * - ``sample_valid``
     - in
     - 1
     - ``smp``
     - west
     - a sample is present in this cycle
   * - ``sample_i``, ``sample_q``
     - in
     - 12 each
     - ``smp``
     - west
     - matched-filter sample, signed
   * - ``residual_valid``
     - out
     - 1
     - ``smp``
     - west
     - ``sample_valid`` three cycles later, and 0 from the second cycle with
       ``rst_dp`` high. The two samples before the first such cycle give no
       residual (design specification, Resets).
   * - ``residual_i``, ``residual_q``
     - out
     - 14 each
     - ``smp``
     - west
     - sample minus echo estimate, signed
   * - ``symbol_valid``
     - in
     - 1
     - ``sym``
     - north
     - a transmit symbol is present for this ``sym`` edge
   * - ``symbol_code``
     - in
     - 8
     - ``sym``
     - north
     - transmit symbol code
   * - ``symbol_phase``
     - out
     - 1
     - ``smp``
     - north
     - high in the ``smp`` cycle that ends on a ``sym`` edge
   * - ``ring_clk``
     - in
     - 1
     - 
     - south
     - register ring clock, 20 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``ring``
     - south
     - word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring``
     - south
     - word to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan shift: divider gates open, resets held off
   * - ``scan_en``
     - in
     - 1
     - ``smp``
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``smp``, ``ring``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``smp``, ``ring``
     - south
     - scan chain outputs, tied low until scan insertion

Port timing
~~~~~~~~~~~

Samples arrive 4.1 ns after the mean ``smp_clk`` arrival at the registers and
residuals must be out 3.6 ns before the next one. Symbols arrive 10 ns after
the ``sym`` edge that launched them, so ``symbol_*`` is captured at the next
``sym`` edge. The modulator uses ``symbol_phase`` (0 to 1 before a ``sym``
edge) to find the ``sym`` edges. Ring inputs arrive 25 ns after ``ring_clk``
and ring outputs must be valid 25 ns before the next edge. Every input is
driven by a ``sky130_fd_sc_hd__buf_4`` and every output drives 10 fF.

Samples and residuals
~~~~~~~~~~~~~~~~~~~~~

The demodulator presents one sample in every ``smp`` cycle with
``sample_valid`` high. A cycle with ``sample_valid`` low carries no sample.
Its residual leaves with ``residual_valid`` low, and the loops and the tap
update do not use it. The estimate runs on regardless, one per cycle, so a
missing sample does not move the echo. Each residual leaves exactly three
cycles after its sample, with no back-pressure.

Symbols
~~~~~~~

The modulator presents one symbol for each ``sym`` edge. A ``sym`` edge with
``symbol_valid`` low writes ``BLANK_CODE`` into the history, and the gap is
rebuilt as silence as long as the map entry of ``BLANK_CODE`` is zero.

Register ring
-------------

The ring is a chain of nodes that pass 32-bit words with a valid bit. This
node has the node number ``NODE_ID``, a parameter of ``pcc`` with default 1.
It forwards every word exactly one ``ring_clk`` cycle after it arrives, so
``ring_out_valid`` is ``ring_in_valid`` one cycle later, and never holds a
word back.

.. list-table:: Ring word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - ``WRITE``
     - 1 for a write, 0 for a read
   * - 30
     - ``ACK``
     - set by the node that carried out the access
   * - 29:26
     - ``NODE``
     - node number
   * - 25:16
     - ``ADDR``
     - register address
   * - 15:0
     - ``DATA``
     - write data, or read data when ``ACK`` is set

A word is for this node when ``NODE`` equals ``NODE_ID`` and ``ACK`` is 0.
Every other word is forwarded unchanged. A word for this node is forwarded
with ``ACK`` set when the access was carried out, and with read data in
``DATA`` for a read. It is forwarded unchanged (``ACK`` still 0) when the
access could not be carried out in that cycle. The master repeats a word
until it comes back with ``ACK`` set. The ring has one master, which keeps
at most one fetched access (below) open at a time. Two masters fetching at
once can drop each other's results for as long as their repeats keep
interleaving.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access
   * - 0x000
     - ``CONTROL``
     - [0] ``CANCEL``, [1] ``LMS``, [2] ``TIMING``, [3] ``CARRIER``
     - 0x0000
     - read, write through the crossing
   * - 0x001
     - ``DELAY_OFFSET``
     - [12:0] read distance in symbols, clamped to 16 to 8176 on write
     - 64
     - read, write through the crossing
   * - 0x002
     - ``BLANK_CODE``
     - [7:0]
     - 0x00
     - read, write through the crossing
   * - 0x003
     - ``LMS_STEP``
     - [4:0] right shift of the update
     - 12
     - read, write through the crossing
   * - 0x004
     - ``TIMING_GAIN``
     - [4:0] ``KP`` shift, [12:8] ``KI`` shift
     - KP 24, KI 31
     - read, write through the crossing
   * - 0x005
     - ``CARRIER_GAIN``
     - [4:0] ``KP`` shift, [12:8] ``KI`` shift
     - KP 12, KI 20
     - read, write through the crossing
   * - 0x008
     - ``STATUS``
     - [0] ``READY``, [1] ``WINDOW_LOW``, [2] ``WINDOW_HIGH``, [3] ``BUSY``,
       [4] ``CLEARED``, [5] ``TIMING_LOCK``, [6] ``CARRIER_LOCK``
     - 0x0000 after both resets
     - read only
   * - 0x009
     - ``DISTANCE``
     - [12:0] read distance ``d``, [13] ``TIMING_LOCK``, [14]
       ``CARRIER_LOCK``
     - 
     - read only, fetched
   * - 0x100 + code
     - ``MAP[code]``
     - [15:8] I, [7:0] Q, signed
     - kept through resets, undefined at power-up
     - read and write, fetched

Bits not listed read as 0 and are ignored on write. A read of an address not
listed returns 0 with ``ACK``, and a write to it or to a read-only register is
acknowledged and has no effect.

``STATUS.READY`` is 1 once the datapath has left reset and the ring side has
finished reloading every datapath register. ``WINDOW_LOW`` and ``WINDOW_HIGH`` are set
when the timing loop wants a slip that would leave the read window (see the
design specification) and are cleared by a ``DELAY_OFFSET`` write.
``CLEARED`` is 1 once the update unit has zeroed the coefficients after a
datapath reset. The datapath's ready flag (behind ``READY``), ``WINDOW_LOW``,
``WINDOW_HIGH``, ``CLEARED`` and the lock flags behind bits 5 and 6 pass
two-stage synchronizers, so they lag the datapath by two or three
``ring_clk`` cycles. ``BUSY`` is 1 while a transfer is on the crossing. It
is the ring side's own state and has no lag.

The synchronizers have no reset. After a ring reset alone, bits 1, 2 and 4
therefore show the datapath's state from the first word that the node
handles, and ``CLEARED`` reads 1 if the datapath's clear is done. ``READY``
reads 0 until the reload after the ring reset is done, and bits 5 and 6 read
0 until software turns their loops on again, because the reset returns the
ring side's ``CONTROL`` copy to 0.

``DISTANCE.TIMING_LOCK`` and ``DISTANCE.CARRIER_LOCK`` are 1 while the lock
detector of the timing loop or of the carrier loop finds its loop in lock
(design specification, Lock detectors). Each is 0 after either reset, while
its ``CONTROL`` bit is 0, and for at least 1,020 ``smp`` cycles after the
loop is turned on. They come with the distance in the fetched read, as the datapath
had them when it answered, and never while ``READY`` is 0, since a fetch
waits for ``READY``. A bit that returns to 0 means that its loop has lost
lock (a carrier step or a delay step beyond what the loop follows).
Release 1.3 added these two bits.

``STATUS.TIMING_LOCK`` and ``STATUS.CARRIER_LOCK`` (from release 1.5) show
the same two flags in the register that software polls, answered at once
by the ring side:

* Each flag, a register of its lock detector clocked by ``upd``, passes a
  two-stage ``ring_clk`` synchronizer of its own, like ``READY``,
  ``WINDOW_LOW``, ``WINDOW_HIGH`` and ``CLEARED``. A change of the flag
  therefore reaches ``STATUS`` two or three ``ring_clk`` cycles after the
  ``upd`` edge that made it.
* A bit reads 1 only while ``READY`` reads 1 and its loop's ``CONTROL``
  bit (``TIMING`` for bit 5, ``CARRIER`` for bit 6), as the ring side's copy
  holds it, is 1. Both bits thus read 0 from either reset until the reload
  after it is done, and a bit reads 0 from the moment its ``CONTROL`` bit is
  written to 0.
* The synchronizer stages have no reset and hold an unknown value at
  power-up. They take the flags within two ``ring_clk`` cycles once
  ``ring_clk`` runs, and the detectors clear their flags in a datapath
  reset; ``READY`` stays 0 until the reload after the resets is done, which
  takes many more cycles. The bits therefore read 0 until the stages hold
  the cleared flags.
* A detector clears its flag within three ``upd`` cycles of the datapath
  turning its loop off. A master that writes the loop's ``CONTROL`` bit to
  0 and at once to 1 again may see the flag from before in ``STATUS`` for
  up to two ``ring_clk`` cycles after the second write, until the cleared
  flag has passed the synchronizer. A flag set after that cannot come
  sooner than 1,020 ``smp`` cycles after the loop is on again.
* A loss of lock (a carrier step, or a delay step beyond what the timing
  loop follows) clears the ``STATUS`` bit two or three ``ring_clk`` cycles
  after the flag clears, as it clears the ``DISTANCE`` bit in the next
  fetched read.

Software polls ``STATUS`` and turns the LMS on, or reports the canceller
as converged, once the bit of each loop that it runs is 1; a bit that
returns to 0 is the time to turn the LMS off and wait for the bit again.
Software written for releases 1.3 and 1.4, which reads the bits in
``DISTANCE``, works unchanged.

Register accesses
~~~~~~~~~~~~~~~~~

The ring side holds a copy of each register from 0x000 to 0x005 and of
``STATUS``, and a read of any of them is acknowledged at once with the copy.

A write to a register from 0x000 to 0x005 is carried out when the crossing is
free and ``READY`` is 1. The copy is written at once (``DELAY_OFFSET``
clamped) and the value goes over the crossing. The datapath applies it at a
``sym`` edge, at most eight ``sym`` cycles after the word arrives. ``smp``
logic uses it from the cycle after that edge and ``upd`` logic from its next
edge. Otherwise the word is forwarded without ``ACK`` and nothing changes.

``MAP`` writes and reads and the ``DISTANCE`` read are fetched. The first
word of such an access starts it on the crossing (when the crossing is free
and ``READY`` is 1) and is forwarded without ``ACK``. The node keeps the
result when the datapath reports the access done. A repeat of the same word
(same ``WRITE``, ``ADDR`` and, for a write, ``DATA``) is then acknowledged,
with the read data, and the result is dropped. Until the result is there,
repeats go without ``ACK``. A fetched access that the datapath discarded in a
reset leaves no result, so the next repeat starts it again, and an access is
never acknowledged unless it was done.

Collisions and order
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to a datapath register while the crossing is busy
     - no ``ACK``, nothing changes; the master repeats
   * - two writes to one register
     - applied in ring order, since the second is carried out only once the
       crossing is free again
   * - a fetched access while another fetched access has a result waiting
     - if the crossing is free, the new access starts and the waiting result
       is dropped; a master that does not repeat its word loses the result
   * - ``MAP[c]`` written while code ``c`` is being mapped
     - a lookup loaded at or before the ``sym`` edge that writes the entry
       (S + 2 in the design specification's bank table) uses the old entry,
       later lookups the new one
   * - ``MAP`` read and write of one entry
     - carried out one after the other in ring order, since both use the
       crossing
   * - ``DELAY_OFFSET`` written while the timing loop is slipping
     - the write sets the distance at its ``sym`` edge and a slip applied at
       that same edge changes the pairing only; residuals are ignored for 128
       cycles
   * - any register write while the datapath is in reset or not yet reloaded
     - no ``ACK`` (``READY`` is 0); the master repeats
   * - datapath reset while a write to a register from 0x000 to 0x005 is on
       the crossing
     - the order is free: the write lands before the reset or is discarded;
       either way the reload after the reset restores the copy, which holds
       the new value
   * - datapath reset while a fetched access is on the crossing
     - the order is free: done (and acknowledged on the repeat) or discarded
       (started again by the repeat); a ``MAP`` write is never lost once
       acknowledged
   * - ring reset while a transfer is on the crossing
     - the transfer lands whole; the copies return to their defaults, and the
       reload after the ring reset then writes the defaults into the datapath
   * - ring word during a ring reset or in the two cycles of its release
     - dropped; ``ring_out_valid`` is 0
   * - ring word sampled at the first two ``ring_clk`` edges after
       ``ring_rst_n`` is asserted
     - dropped at the output, but it can still start a transfer, which
       lands. A register write holds until the reload after the reset
       overwrites it, and a map write stays in the map.
   * - sample or symbol while ``smp_rst_n`` is low
     - not taken, so the sample gives no residual

Reload
~~~~~~

When the ring side sees ``READY`` at 0 (after a datapath reset or after its
own reset), it writes every register from 0x001 to 0x005 and then
``CONTROL`` over the crossing, from its copies. The ``CONTROL`` write carries
a reload flag, and the datapath sets ``READY`` when it applies it. A reload
interrupted by a datapath reset starts again. While it runs, writes from the
master get no ``ACK`` and reads of the copies are answered as usual.

A ring reset alone also starts a reload, of the defaults, as soon as the
ring side leaves reset, so the datapath takes them. ``STATUS.READY`` reads 0
from the ring reset until that reload is done.
