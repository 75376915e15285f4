Run 26: release 1.5 from a clean clone, SIGNOFF PASS
====================================================

Run 26 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh
clone of commit 130791b with its tags deleted, placed beside the locked
limits with an empty build folder and an empty home folder. It synthesized
the head, rebuilt release 1.4's layout from commit c5c4303 in history,
connected the fix ``eco/status`` on it, wrote the mask difference and the
hand-off views, ran the whole sign-off with ``--release`` and then the
project's scripts. The target took 54 minutes, the sign-off 33 of them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  bench        16 of 16 items passed, 99 s
  PASS  equiv        6 of 6 items passed, 274 s
  PASS  slack        42 of 42 items passed, 358 s
  PASS  frozen       6 of 6 items passed, 425 s
  PASS  clocks       28 of 28 items passed, 568 s
  PASS  power        4 of 4 items passed, 695 s
  PASS  rtl          7 of 7 items passed, 1028 s
  PASS  drc          3 of 3 items passed, 1928 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=119.71 setup_slack_ns=0.69594 hold_slack_ns=0.14178
  SIGNOFF PASS pcc: 32 passed; not applicable: levels, faults

The base's final DEF is release 1.4's (sha256 aaf748c6...,
``make eco-base-check``), and the final DEF of release 1.5 is
byte-identical to run 25's (sha256 5f341d91...), as is the one that CI
built from commit a5247a2. The record check found every figure within 2%
of ``runs/signoff.csv``.

The project's scripts all passed, each with its bad cases failing: the
eco base check, the four-state reset check at 8 seeds, the metal-only
check (cells added, removed, moved and resized 0, 228 nets changed) and the
patch step's bad cases, the mask difference (mcon to met4, every cell
placement the same), the scan chains as stitched and the shift through all
eight, the clock targets at ss, tt and ff (4.198 ns, 0.186 ns and 0.148 ns
at ss), the spare check with its live-input case, the crossing check (134
endpoints, 8 synchronized, 126 held words) with the constraints that leave
``spare_c91_sdff_ring1/D`` out failing, and the abstract check against
release 1.1's pins and outline.

The commit is tagged ``v1.5``. Commits after it change documents and run
records only.
