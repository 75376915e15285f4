Eurydome-PCC integration notes
==============================

``pcc`` is delivered as a hard block: GDS, LEF, Liberty at the three sky130hd
corners, the routed netlist, SPEF and the SDC of each mode, all built by
``make handoff`` from this repository. The ports and registers are in the
interface specification (*Eurydome-PCC interface*), and the clocks and resets
in the design specification (*Eurydome-PCC design specification*).

Clocks
------

``smp_clk`` (110 MHz) comes from the modem clock generator and is the only
clock the datapath needs. ``sym`` and ``upd`` are made inside the block by
clock gates on the ``smp`` tree, so the chip sees them only through
``symbol_phase``. The modulator finds the block's ``sym`` edges from
``symbol_phase``: a ``sym`` edge ends every ``smp`` cycle in which
``symbol_phase`` is high. It launches each symbol at one ``sym`` edge and the
block takes it at the next, 18.18 ns later, of which 10 ns are the
modulator's and the wiring's.
``ring_clk`` (20 MHz) is asynchronous to ``smp_clk``.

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
   entry of ``BLANK_CODE`` is zero.
6. Write ``DELAY_OFFSET``, ``LMS_STEP`` and the loop gains, then
   ``CONTROL`` to start cancellation, adaptation and the loops.

A datapath reset alone later keeps the map and restores the other registers
from the ring side's copies, so step 5 need not be repeated.

Register ring
-------------

Every word for this node must be repeated until it comes back with ``ACK``.
Writes to the datapath registers complete in under a microsecond, and map and
distance accesses need at least two passes of the word round the ring.

Test
----

``test_mode`` is static. In scan shift it opens both divider gates and holds
both resets inactive, and ``scan_en`` selects the scan path of every flop.
The eight chains run from ``scan_in[k]`` to ``scan_out[k]``. ``scan_out`` is
tied low until the chains are stitched in the layout flow.
