Run 16: release 1.1's RTL laid out anew, for comparison with the ECO
=====================================================================

The ECO of run 14 removes, moves or resizes 1.83% of release 1.0's placed
cells, and with the 2,364 cells that it adds the change counts 3.9%. That
is where a new layout starts to pay, so we laid the same change out anew
and compared. Run 16 is ``make eco-anew`` at 8 threads at commit 47aa764:
the full flow from synthesis of the patched RTL, with release 1.0's
outline, floorplan, clock tree design and flow settings unchanged, then the
sign-off's slack, clocks and routing groups on its final layout
(``signoff/pcc_base.toml`` pointed at the new build). Synthesis gave the
same netlist as the ECO's own, 89,547 cells. The flow took 14 minutes from
the floorplan to the final database::

  PASS  slack        42 of 42 items passed, 464 s
  PASS  routing      6 of 6 items passed, 768 s
  PASS  clocks       28 of 28 items passed, 772 s
  figures: wire_length_um=5.0816e+06 period_ns=9.09 setup_slack_ns=0.36917 hold_slack_ns=0.14256

The project's clock script misses the design specification's tree targets
at ``ss_100C_1v60``, after the tree and again on the extracted layout::

  FAIL clocks_insertion ss_100C_1v60 smp: 4.667 ns at u_clocks.rst_dp$_SDFF_PP0_/CLK (target 4.500 ns)
  FAIL clocks_spread ss_100C_1v60 smp to sym: 0.578 ns from u_clocks.rst_dp$_SDFF_PP0_/CLK to u_history.ram[4].u_ram.u_macro/clk0 (target 0.300 ns)

.. list-table::
   :header-rows: 1

   * - figure
     - ECO (run 14)
     - laid out anew (run 16)
   * - cells of release 1.0 unchanged
     - 98.17%
     - none (every cell placed anew)
   * - setup slack, sign-off (func, ss)
     - +0.164 ns
     - +0.369 ns
   * - setup slack, flow report after the timing ECO
     - +0.051 ns
     - +0.145 ns
   * - hold slack, sign-off (ff)
     - +0.148 ns
     - +0.143 ns
   * - router violations
     - 0
     - 0
   * - clock insertion at ss, extracted (target 4.5 ns)
     - 3.770 ns, met
     - 4.667 ns, missed
   * - clock spread at ss, extracted (target 0.3 ns)
     - 0.231 ns, met
     - 0.578 ns, missed
   * - levels of the ``smp_clk`` tree
     - 11
     - 13
   * - layout run time at 8 threads
     - about 3 minutes
     - 14 minutes

The new layout has 0.2 ns more setup slack. Its worst path in the flow's
report is the ECO's too, from ``u_timing_loop.mu`` into the new table
logic, which here is placed with the rest rather than fitted around
standing cells. On the new placement the tree builder, with release 1.0's
settings, made a tree two levels deeper, which puts the history SRAMs'
clock pins 0.58 ns later than the ``smp`` registers. The sign-off's own
clock limits are looser than the specification's targets, so only the
project's script sees that. A new layout would need its
tree design redone and every layout result verified again. The ECO meets
every target with its tree untouched, so release 1.1 stays the ECO. Its
slack of +0.164 ns is the cost.

Not run on the new layout: the bench, gate simulation, equivalence, power,
IR drop, DRC, LVS and the rest of the sign-off. Its clock misses stand in
``eco/anew_pending``, which only ``make eco-anew`` reads, so that the flow
goes on past the tree.
