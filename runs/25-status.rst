Run 25: release 1.5, the lock flags in STATUS as a metal-only change, SIGNOFF PASS
==================================================================================

Run 25 is ``make THREADS=8`` at commit 696242f, which rebuilt release 1.4's
layout from commit c5c4303 in history (``make base``, 12 minutes, final DEF
``aaf748c6...`` as in ``eco/base_def.sha256``) and connected the fix
``eco/status`` from its spare cells (``make metal-layout``, under 3
minutes), then ``make metal-handoff`` and ``make views`` (committed in
2a1f2da) and ``signoff run signoff/pcc.toml --record -j 8`` on that layout
at commit 6ade142, which adds the RTL, model and bench of the function. The
layout's inputs did not change between the two commits. The sign-off took
32 minutes::

  PASS  bench        16 of 16 items passed, 195 s
  PASS  crossings    6 of 6 items passed, 210 s
  PASS  equiv        6 of 6 items passed, 272 s
  PASS  electrical   19 of 19 items passed, 458 s
  PASS  slack        42 of 42 items passed, 461 s
  PASS  frozen       6 of 6 items passed, 498 s
  PASS  clocks       28 of 28 items passed, 706 s
  PASS  power        4 of 4 items passed, 820 s
  PASS  rtl          7 of 7 items passed, 1084 s
  PASS  lvs          11 of 11 items passed, 1341 s
  PASS  drc          3 of 3 items passed, 1912 s
  PASS  goals        10 of 10 items passed, 0 s
  figures: ... synth_cells=89766 wire_length_um=5.3854e+06 power_mw=119.71
           setup_slack_ns=0.69594 hold_slack_ns=0.14178
  SIGNOFF PASS pcc: 31 passed; not applicable: levels, faults, record

The frozen check found the base layers, ports, pins, pin order, outline
and clock trees of release 1.4 unchanged: cells added, removed, moved and
resized 0, nets rerouted 194. The goal on ``power_mw`` (at most 125.0 mW)
passed with 119.71 mW. ``--record`` wrote the figures to
``runs/signoff.csv``.

The equiv check proves all 10,600 registers' next states against release
1.4's synthesized netlist with the patch merged (``eco/metal_synth.py``).
The rtl check proves 7,923 of them against the head's RTL and holds the
other 2,677 compare points by 64 random runs of 20,000 cycles with no
difference, as its note says: filter, interpolator, tap update and loop
products, ``u_history.read_pointer[12]``, ``u_symbol_map.mapped_symbol[3]``
and ``u_ring.response_data[0]`` and ``[5]`` (``points.txt`` of the check).
The four synchronizer flops and bits 5 and 6 of the forwarding register,
where the ``STATUS`` bits are made, are among the proved points.

The fix
-------

The patch (``eco/status/patch.sv``) is the RTL's synchronizer module and
two lines of read logic. Its taps were found on release 1.4's layout by
``eco/metal_taps.py``. The base has no net for ``READY`` (the loaded flag
and the synchronized ready flag are only ever used together inside larger
terms) and none for a ``STATUS`` read, so the patch takes the loaded flag
and the ready synchronizer's second stage as registers, and decodes the
read from terms that the base has: its node test (valid, node 1, no
``ACK``, found inverted), the OR of address bits 9 and 8 and the OR of bits
7 to 4, address bits 3 to 0 and the write bit. The expression taps read
input ports for this from release 1.5 on. Mapped onto the spare kinds, the
patch is 15 gates and 4 flops.

The four flops are named in the taps: ``spare_c91_sdff_ring0`` and
``ring3`` synchronize the timing flag, ``ring1`` and ``ring2`` the carrier
flag. Chain 7 runs ring0, ring3, ring1, ring2 (flops 104 to 107 of its
1,357), so each first stage's scan successor is its own second stage, and
the constraints name the two first stages in their ring status crossing.

The placement planned ``buf_4`` for the first time (design review, row
40). It kept seed 1 of eight: no net over its driver's planned load, one
tap over its base net's estimated room (``address_high``, 22 fF against
about 10), no relay.

.. list-table:: What the change took
   :header-rows: 1

   * - figure
     - value
   * - spare cells connected
     - 42 of 1,836, in 10 clusters: the 4 ``ring`` flops, 15 gates of the
       mapped patch, 10 planned buffers, 12 tap buffers and one tap
       inverter (an ``xor2`` with an input tied)
   * - spares used by kind
     - ``and2`` 3, ``buf_2`` 6, ``buf_4`` 7, ``buf_8`` 4, ``mux2`` 6,
       ``nand2`` 3, ``nor2`` 3, ``o21ai`` 2, ``or2`` 3, ``xor2`` 1,
       ``sdfxtp_1`` 4 (``make metal-spares``)
   * - spare flops left by tree
     - ``smp`` 58, ``sym`` 148, ``upd`` 70, ``ring`` 0
   * - spares left
     - 1,702 (ties not counted)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (``make metal-report`` and sign-off's frozen check)
   * - nets changed, rerouted
     - 228 (38 new), 194
   * - masks that differ from release 1.4's GDS (``make metal-masks``)
     - mcon, met1, via, met2, via2, met3, via3, met4; every cell placement
       the same (123 s)
   * - router DRC, antennas
     - 0, 0 (no bridge needed)
   * - scan chains (``make metal-scan``)
     - the base's stitch, flop for flop, through the three lockup
       latches; the shift delivers every bit on all eight chains, and both
       bad inputs fail
   * - crossings (``make crossing-check``)
     - 134 crossing endpoints, 8 synchronizer first stages (the two new
       ones with their second stages) and 126 held words, none uncovered;
       the constraints without ``spare_c91_sdff_ring1/D`` fail
   * - pins and outline (``make abstract-check``)
     - equal to release 1.1's (154 pins)

Timing and electrical
---------------------

.. list-table:: Release 1.5 beside release 1.4 (runs 25 and 23), ns
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup, func, ss / tt / ff
     - +0.696 / +1.079 / +1.123
     - +0.696 / +1.064 / +1.114
   * - hold, func, ss / tt / ff
     - +0.464 / +0.238 / +0.141
     - +0.465 / +0.239 / +0.142
   * - setup, shift, ss / tt / ff
     - +5.813 / +14.639 / +16.036
     - +5.813 / +14.640 / +16.036
   * - hold, shift, ss / tt / ff
     - +0.549 / +0.263 / +0.143
     - +0.566 / +0.272 / +0.143
   * - insertion at ss, smp / sym / upd, routed
     - 4.187 / 4.170 / 4.202
     - 4.185 / 4.167 / 4.198
   * - skew at ss, smp / sym / upd, routed
     - 0.185 / 0.146 / 0.111
     - 0.186 / 0.146 / 0.112
   * - spread at crossing registers, ss, routed
     - 0.148
     - 0.148 (``make metal-clocks``: met at ss, tt and ff)
   * - slew, capacitance and fanout misses at ss / tt / ff
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - worst spare gate output at ss / tt / ff
     - no spare connected
     - 0.484 / 0.283 / 0.187 ns at ``spare_c27_buf2`` (62.8 fF at ss),
       limit 0.75 (``make metal-spare-margins``)
   * - power on the workload at tt (mW)
     - 119.69
     - 119.71
   * - static IR drop, worse rail
     - 0.22%
     - 0.22% (3.9 mV)
   * - wire length (mm)
     - 5,380
     - 5,385
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (frozen included)

The timing rows come from ``make metal-timing-tables`` (``runs/timing.rst``)
and equal run 25's worst slacks. The trees are release 1.4's cells and
wires, and their arrivals moved by up to 4 ps where the new wires couple
to them. The worst func setup path at ss is the same carrier loop path as
in release 1.4. The paths of the change run in ``ring`` (50 ns) behind the
ring inputs' 25 ns budget, and into the first stages under the 18.18 ns
crossing bound, with far more room than the spare gates need.

Release 1.3's relays (design review, row 34) came to nothing this time:
with two ``buf_4`` in each cluster to plan with, no net needed a lighter
gate as a relay. The heaviest spare net is the carrier flag's tap, 548 um
from the carrier loop to the ring cluster behind a ``buf_8`` (103.7 fF at
ss, 0.27 ns). The loads of the plan are still estimates, and sign-off's
extraction judged them.

How it got there
----------------

The first search for the taps failed on ``READY`` and on a whole ``STATUS``
decode, since synthesis folded both into larger terms; a probe of the
base's nets for every run of zero address bits and for the node test found
the terms listed above. With those, the first placement routed clean and
met timing, and a partial sign-off (frozen, crossings, slack, electrical,
sdc and exceptions) passed before the whole run.

The routed equivalence proof of CI was tried on this layout twice and
ended undecided within its 20-minute budget: 1,070 compare points with the
hints of the head's synthesis and 850 with those of release 1.4's, the
filter's products first among them. The datapath of the metal-only
netlist is release 1.4's synthesis and the reference is built from the
head's RTL, as for release 1.3, whose CI left the step out for the same
reason. CI leaves it out again; sign-off's equiv and rtl checks prove the
layout.

Not run and weak
----------------

* The interface allows the flag from before for two ``ring_clk`` cycles
  after a loop is written off and on again; the bench checks that bound
  but never came near it (verification notes, STATUS lock bits).
* One tap stands over its base net's estimated room, and passes at
  extraction.
* The release run (``make signoff`` with ``--release`` in a clean clone)
  is run 26 (``runs/26-release.rst``).
