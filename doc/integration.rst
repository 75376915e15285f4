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

Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/handoff``. It starts from the final database and stream of the flow,
so it runs the flow first where that is out of date, and it fails unless
every file below is present and non-empty.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``pcc.gds``
     - the flow's stream, merged with the cell and SRAM layouts, with every
       port shape copied from the pin datatype (16) to the drawing datatype
       (20), so that the top's router finds drawn metal at each port
   * - ``pcc.lef``
     - abstract with the signal pins on met2 and met3, ``VDD`` and ``VSS``
       on the met5 straps, obstructions over the whole block on met1 to met4
       and over the straps alone on met5
   * - ``pcc.v``
     - routed netlist without power pins
   * - ``pcc_<corner>.spef``
     - extracted wires at each corner
   * - ``pcc_<corner>.lib``
     - timing model of the block as one cell, in the func mode
   * - ``func.sdc``, ``shift.sdc``
     - the committed constraints of both modes
   * - ``pcc_func_routed.sdc``
     - the func constraints as loaded on the routed layout, with propagated
       clocks and the port budgets resolved against its clock tree

Each corner is extracted with the RC rules that the clock check uses.

.. list-table::
   :header-rows: 1

   * - corner
     - RC rules
   * - ``ss_100C_1v60``
     - max
   * - ``tt_025C_1v80``
     - nom
   * - ``ff_n40C_1v95``
     - min

The SRAMs have a typical Liberty view only, so every model uses it, with the
10% derate of the constraints. Both the models and ``pcc_func_routed.sdc``
hold ``scan_en`` and ``test_mode`` at 0, as sign-off does in the func mode.

Each model is written in a session of its own with only its corner loaded.
With several corners loaded, the fast model would take the slow corner's
clock-to-output and hide hold misses at the top. The models are written from
a copy of ``func.sdc`` without ``set_driving_cell``, because the driving cell
of the clock port would otherwise be counted into every arc.

The abstract writer closes met5 over the whole block even though only the
power grid is there. We replace that obstruction with the straps, so the top
can route met5 in the 51 um gaps between them.

Note that the model writer leaves out exceptions given with ``-to`` or
``-through`` and warns of it, so a model can be tighter than the block's
sign-off. In ``func.sdc`` these are the ring crossings, which start and end
at registers inside the block. We have not checked whether any port path
falls under one of them.
