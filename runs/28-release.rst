Run 28: release 1.6 from a clean clone, SIGNOFF PASS
====================================================

Run 28 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh
clone of commit 10d9196 without tags, placed beside the locked limits with
an empty build folder and an empty home folder. It synthesized the head,
laid it out, wrote the hand-off views, ran the whole sign-off with
``--release`` and then the project's scripts. The stream was done at 19
minutes, the hand-off views at 21, and the sign-off took 61 minutes beside
a CI run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  bench        16 of 16 items passed, 335 s
  PASS  equiv        6 of 6 items passed, 655 s
  PASS  slack        42 of 42 items passed, 772 s
  PASS  clocks       28 of 28 items passed, 1198 s
  PASS  mutants      2 of 2 items passed, 1367 s
  PASS  power        4 of 4 items passed, 1435 s
  PASS  gatesim      24 of 24 items passed, 1783 s
  PASS  rtl          7 of 7 items passed, 1915 s
  PASS  lvs          11 of 11 items passed, 2273 s
  PASS  drc          3 of 3 items passed, 3646 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=91317 wire_length_um=5.1924e+06 power_mw=118.17
  SIGNOFF PASS pcc: 31 passed; not applicable: frozen, levels, faults

The final DEF is byte-identical to run 27's and to the one that CI built
from commit 5aab09f (sha256 c87da666...), and the committed views equal the
rebuilt ones. The record check found every figure within 2% of
``runs/signoff.csv``.

The project's scripts all passed, each with its bad cases failing: the
four-state reset check at 8 seeds, the scan chains as stitched and the
shift through all eight (1,374 shift cycles), the clock targets at ss, tt
and ff (3.837 ns insertion, 0.215 ns skew and 0.146 ns spread at ss), the
spare check with its live-input case, the crossing check (134 endpoints, 8
synchronized, 126 held words) with the constraints that leave out the lock
synchronizers' first stages failing, and the abstract check against
release 1.1's pins and outline. The target ended at 96 minutes.

The commit is tagged ``v1.6``. Commits after it change documents and run
records only.
