Run 22: release 1.3 from a clean clone, SIGNOFF PASS
====================================================

Run 22 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh
clone of commit 89e5fb8, placed beside the locked limits with an empty
build folder and an empty home folder. It synthesized the head, rebuilt
release 1.2's layout from commit 7ef00ad in history, made release 1.3's
metal-only change on it, wrote the hand-off views, ran the whole sign-off
with ``--release`` and then the project's scripts. The target took 73
minutes: the base was done at 12 minutes, the metal-only layout and its
stream at 17 (the search on the spares 250 s, the patch, routing and check
of the changed nets 30 s, the mask comparison 148 s), the hand-off views at
21 and the sign-off at 63::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 392 s
  PASS  electrical   19 of 19 items passed, 472 s
  PASS  slack        42 of 42 items passed, 488 s
  PASS  frozen       6 of 6 items passed, 634 s
  PASS  clocks       28 of 28 items passed, 719 s
  PASS  rtl          7 of 7 items passed, 1324 s
  PASS  lvs          11 of 11 items passed, 1515 s
  PASS  drc          3 of 3 items passed, 2522 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... setup_slack_ns=0.22723 hold_slack_ns=0.13091 power_mw=147.63 wire_length_um=5.237e+06
  SIGNOFF PASS pcc: 32 passed; not applicable: levels, faults

The frozen check, from release 1.2's final DEF, found 0 changes on each of
``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, with cells added, removed, resized and moved all 0 and
1,366 nets rerouted. The record check found every figure of
``runs/signoff.csv`` (run 21) again, and the rebuilt check found the
committed abstract and the three Liberty models equal to the fresh ones.

The scripts that follow it:

* ``eco base: PASS``: the rebuilt base DEF has the sha256 that
  ``eco/base_def.sha256`` holds (ea1c6e52...), and a copy with one byte
  changed fails
* ``metal check: PASS``, 1,581 nets changed, 1,366 rerouted, cells added,
  removed, moved and resized 0, no other net differs; the copy with one
  cell moved by a site and the one with a wire of an unchanged net moved
  by a track both fail
* masks that differ from release 1.2's stream: mcon, met1, via, met2, via2,
  met3, via3 and met4 (drawing layers 67/44 to 71/20), as in run 21
* ``xcheck: PASS`` for all eight seeds, and the case with a reset taken
  out fails
* ``scan: PASS, 8 chains as stitched`` (``eco/scan_order.py`` through the
  three lockup latches), and the swapped chain and the chain with a
  lockup latch taken out fail; the shift check delivers its pattern on all
  eight chains with 0 wrong bits, and its two bad inputs fail
* ``CLOCK TARGETS PASS`` at ss, tt and ff on the final layout, extracted
* ``spare_report: PASS``: 1,656 spare cells in 92 clusters, reach 140.8
  um, 539 used by the change and 1,025 left (ties not counted); the bad
  case fails on both its changes
* ``compare_abstract: PASS``, 154 pins and the outline equal release
  1.1's, and the moved pin and the wider outline fail

The target ended with status 0. The final DEF is byte-identical to run
21's (sha256 7cde80c2...), so the layout that run 21 signed off with
``--record`` is the one that this run rebuilt from committed files. The
commit is tagged ``v1.3``. Commits after the tag change documents, run
records and comments, and one build rule of the slip probe, whose bench now
depends on every make include in ``tools/`` rather than on one named file.

CI in a fresh clone of commit d178bb6 (``.ci/run``, empty home folder)
ran beside the last 27 minutes of this run and passed all 20 steps in
28.7 minutes; its layout step, sign-off's layout, timing and clock groups on
the metal-only layout, gave the same setup and hold slack.
