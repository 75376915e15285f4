Eurydome-PCC verification
=========================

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
