Runs
====

Runs 1 to 3 are ``make place`` (and ``make picture``) in a clean export of
the commit named, so every figure belongs to committed files. Runs 4 to 8 and 11 are
``make gds`` in the checkout at the commit named. Up to placement timing is at the
slow corner (``ss_100C_1v60``, SRAMs on their typical view with the 10%
derate of the constraints), with ideal clocks and wires estimated from the
placement. Hold at that corner says little before the clock tree and is
listed only for completeness. Overflow comes from the trial global route on
met1 to met4 at the end of the placement stage. From run 4 on, figures at
detailed route are on extracted wires (max RC at the slow corner, min RC
at the fast one), hold is the worst over both corners, and DRC counts the
router's violations. Figures that involve the
SRAMs rest on their typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - ``NUM_TAPS``
     - stage reached
     - worst setup slack (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - 1
     - 79063ea
     - 32 (RTL default)
     - placement
     - +0.233 (smp)
     - 0
     - -0.004
     - 0
     - not routed
     - 982,432
     - 62.4%
   * - 2
     - 79063ea
     - 38 (``make NUM_TAPS=38``)
     - placement
     - +0.468 (smp)
     - 0
     - +0.279
     - 0
     - not routed
     - 1,069,887
     - 62.6%
   * - 3
     - 9abc96c
     - 38 (RTL default)
     - placement
     - +0.468 (smp)
     - 0
     - +0.279
     - 0
     - not routed
     - 1,069,887
     - 62.6%

   * - 4
     - e1365a2
     - 38 (RTL default)
     - GDS (after the ECO)
     - -1.121 (ring), +0.214 (smp)
     - -178.19 (ring)
     - +0.160
     - 0
     - 0
     - 1,115,955
     - 63.5%
   * - 5
     - 54bf88e
     - 38 (RTL default)
     - whole sign-off run on run 4
     - +0.442 (func, ss)
     - 0
     - +0.158 (ff)
     - 0
     - 0 router, 21 ``npc.2`` in the GDS
     - 1,115,955
     - 63.5%
   * - 6
     - c6faba4
     - 38 (RTL default)
     - GDS, sign-off layout and timing groups
     - +0.483 (func, ss)
     - 0
     - +0.141 (ff)
     - 0
     - 0
     - 1,100,071
     - 63.0%
   * - 7
     - 4123ee6
     - 38 (RTL default)
     - GDS, every sign-off group but the function checks
     - +0.504 (func, ss)
     - 0
     - +0.144 (ff)
     - 0
     - 0
     - 1,111,134
     - 63.4%
   * - 8
     - fe9b029
     - 38 (RTL default)
     - GDS, whole sign-off run with ``--record``
     - +0.596 (func, ss)
     - 0
     - +0.148 (ff)
     - 0
     - 0
     - 1,108,217
     - 63.4%
   * - 9
     - 25827d9
     - 38 (RTL default)
     - ``make signoff`` from a clean clone: GDS, whole sign-off run, own checks
     - +0.596 (func, ss)
     - 0
     - +0.148 (ff)
     - 0
     - 0
     - 1,108,217
     - 63.4%
   * - 10
     - f0192c3
     - 38 (RTL default)
     - whole sign-off run on run 8's layout
     - +0.596 (func, ss)
     - 0
     - +0.148 (ff)
     - 0
     - 0
     - 1,108,217
     - 63.4%
   * - 11
     - 5bec13d (layout), c911063 (sign-off)
     - 38 (RTL default)
     - GDS, hand-off views, whole sign-off run with ``--record``: SIGNOFF PASS
     - +0.596 (func, ss)
     - 0
     - +0.148 (ff)
     - 0
     - 0
     - 1,108,217
     - 63.4%
   * - 12
     - a08b51b (``v1.0``)
     - 38 (RTL default)
     - release: ``make signoff`` from a clean clone, then the whole sign-off
       with ``--release``: SIGNOFF PASS
     - +0.596 (func, ss)
     - 0
     - +0.148 (ff)
     - 0
     - 0
     - 1,108,217
     - 63.4%
   * - 13
     - 3ca65bd
     - 38
     - analysis: slips run at seeds 1, 15, 22 and 37 with a probe, and
       three fixes tried on the model
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 14
     - aaa99f4 (ECO), 903e1d5 (sign-off)
     - 38
     - functional ECO on run 11's layout, whole sign-off with
       ``--record``: SIGNOFF PASS
     - +0.164 (func, ss)
     - 0
     - +0.148 (ff)
     - 0
     - 0
     - 1,113,310
     - 63.5%
   * - 15
     - cd94384 (``v1.1``)
     - 38
     - release: ``make signoff`` with ``--release`` from a clean clone:
       SIGNOFF PASS
     - +0.164 (func, ss)
     - 0
     - +0.148 (ff)
     - 0
     - 0
     - 1,113,310
     - 63.5%
   * - 16
     - 47aa764
     - 38
     - comparison: release 1.1's RTL laid out anew (``make eco-anew``),
       sign-off's slack, clocks and routing groups pass, the
       specification's clock targets missed at ss
     - +0.369 (func, ss)
     - 0
     - +0.143 (ff)
     - 0
     - 0
     - 1,093,928
     - 63.1%

   * - 17
     - 9493d51
     - 38
     - release 1.1's patches folded into the sources; synthesis equal to
       the ECO's netlist, bench unchanged
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 18
     - df17396 (layout), af00abe (sign-off)
     - 38
     - release 1.2 laid out anew with frozen pins, spare cells, balanced
       chains and the new clock tree; whole sign-off with ``--record``:
       SIGNOFF PASS
     - +0.229 (func, ss)
     - 0
     - +0.131 (ff)
     - 0
     - 0
     - 1,147,971
     - 64.2%
   * - 19
     - 7ef00ad (``v1.2``)
     - 38
     - release: ``make signoff`` with ``--release`` from a clean clone:
       SIGNOFF PASS
     - +0.229 (func, ss)
     - 0
     - +0.131 (ff)
     - 0
     - 0
     - 1,147,971
     - 64.2%
   * - 23
     - 6b70f9a (layout), 46b2f1c (sign-off)
     - 38
     - release 1.4 laid out anew with the map and SRAM clock gates;
       whole sign-off with ``--record``: SIGNOFF PASS, 119.69 mW
     - +0.696 (func, ss)
     - 0
     - +0.141 (ff)
     - 1
     - 0
     - 1,149,042
     - 64.2%
   * - 24
     - c5c4303 (``v1.4``)
     - 38
     - release: ``make signoff`` with ``--release`` from a clean clone:
       SIGNOFF PASS
     - +0.696 (func, ss)
     - 0
     - +0.141 (ff)
     - 1
     - 0
     - 1,149,042
     - 64.2%
   * - 27
     - 8400d2e (layout), 5aab09f (sign-off)
     - 38
     - release 1.6 laid out anew with the new lock detectors; whole
       sign-off with ``--record``: SIGNOFF PASS, 118.17 mW
     - +0.779 (func, ss)
     - 0
     - +0.133 (ff)
     - 2
     - 0
     - 1,150,161
     - 64.2%
   * - 28
     - 10d9196 (``v1.6``)
     - 38
     - release: ``make signoff`` with ``--release`` from a clean clone:
       SIGNOFF PASS
     - +0.779 (func, ss)
     - 0
     - +0.133 (ff)
     - 2
     - 0
     - 1,150,161
     - 64.2%

Cell area counts standard cells after placement, taps and macros aside.
Utilization is cells, taps and macros over the core, as the sign-off
placement check counts it.

Records
-------

* ``01-first-placement.rst``: the first synthesis and placement of the
  full RTL.
* ``02-num-taps.rst``: the tap count that brings synthesis nearest to
  90,000 cells.
* ``04-route.rst``: scan chains, clock trees and the first routed layout.
* ``05-signoff.rst``: the first whole sign-off run, on the layout of run 4.
* ``06-npc.rst``: the layout without the cells that broke ``npc.2``.
* ``07-clock-tree.rst``: the fixed outline, the designed clock tree and a
  slew miss on ``test_mode``.
* ``08-signoff.rst``: the whole sign-off run on the final layout, with
  ``--record``.
* ``09-clean-signoff.rst``: ``make signoff`` from a clean checkout, and the
  gate simulation miss of ``test=ring`` from random starts.
* ``10-signoff.rst``: a whole sign-off run with that miss listed.
* ``11-signoff.rst``: the testbench fault behind that miss, and the whole
  sign-off run that passed.
* ``12-release.rst``: the release run of 1.0, ``make signoff`` from a clean
  clone of the tag and the whole sign-off with ``--release``.
* ``13-slip-cause.rst``: the cause of the slip misses at seeds 15, 22 and
  37, split into parts with the reference model, and three fixes tried;
  ``make slip-cause`` reproduces its tables.
* ``14-eco-signoff.rst``: the functional ECO of release 1.1 on release 1.0's
  layout, and its whole sign-off with ``--record``.
* ``15-release.rst``: the release run of 1.1, ``make signoff`` with
  ``--release`` from a clean clone of the tag.
* ``16-anew.rst``: release 1.1's RTL laid out anew from synthesis, against
  the ECO.
* ``17-fold.rst``: release 1.1's patches folded into the sources, shown
  equal to the patched copy, with the same netlist and bench results.
* ``18-layout.rst``: release 1.2 laid out anew, the clock misses met on
  the way, and its whole sign-off with ``--record``.
* ``19-release.rst``: the release run of 1.2, ``make signoff`` with
  ``--release`` from a clean clone.
* ``20-metal.rst``: release 1.3 as a metal-only change on release 1.2's
  layout, from its spare cells, and its whole sign-off with ``--record``.
* ``21-metal-drive.rst``: release 1.3 with a placement on the spares that
  knows drive, and its whole sign-off with ``--record`` (SIGNOFF PASS).
* ``22-release.rst``: the release run of 1.3, ``make signoff`` with
  ``--release`` from a clean clone (SIGNOFF PASS, tag ``v1.3``).
* ``23-gates.rst``: release 1.4 laid out anew with clock gates for power,
  the trials of the map gate and the clock slew aim, and its whole
  sign-off with ``--record`` (SIGNOFF PASS).
* ``24-release.rst``: the release run of 1.4, ``make signoff`` with
  ``--release`` from a clean clone (SIGNOFF PASS, tag ``v1.4``).
* ``25-status.rst``: release 1.5, the lock flags in ``STATUS`` as a
  metal-only change on release 1.4's layout, and its whole sign-off with
  ``--record`` (SIGNOFF PASS).
* ``26-release.rst``: the release run of 1.5, ``make signoff`` with
  ``--release`` from a clean clone without tags (SIGNOFF PASS, tag
  ``v1.5``).
* ``27-lock-levels.rst``: release 1.6, lock detectors that judge each
  error against the estimate's own level, the layout laid out anew with
  the tree builder's skew limit at 0.45 ns, and its whole sign-off with
  ``--record`` (SIGNOFF PASS).
* ``28-release.rst``: the release run of 1.6, ``make signoff`` with
  ``--release`` from a clean clone without tags (SIGNOFF PASS, tag
  ``v1.6``).
* ``timing.rst``: timing by mode and corner, and the clock table, of run
  27's layout (release 1.6); release 1.5's (run 25), 1.4's (run 23) and
  1.3's (run 21) are in their tags.

Run 3 repeats run 2 after the RTL default moved to 38 taps, and every
figure came out the same. Its placed DEF passed the early sign-off
(placement, constrained, sdc and exceptions).

``layout.png``, ``layout_units.png`` (cells by unit, with the spare
clusters by the tree of their flops and the ring cluster) and
``layout_clocks.png`` (clock wires, with the map gate's branch and the SRAM
port gates) are drawn by ``make picture`` from the final database of run
27; release 1.5's, 1.4's and 1.3's pictures are in their tags.
It shows the placement density in 40 um bins over the macros, filler cells
included, so the rows read as nearly full.
