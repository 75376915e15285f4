Run 24: release 1.4 from a clean clone, SIGNOFF PASS
====================================================

Run 24 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh
clone of commit c5c4303, placed beside the locked limits with an empty
build folder and an empty home folder. It synthesized the head, laid it
out, wrote the hand-off views, ran the whole sign-off with ``--release``
and then the project's scripts. The target took 47 minutes: the layout and
its stream were done at 9 minutes, the hand-off views at 11 and the
sign-off at 41::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  bench        16 of 16 items passed, 66 s
  PASS  equiv        6 of 6 items passed, 213 s
  PASS  slack        42 of 42 items passed, 293 s
  PASS  clocks       28 of 28 items passed, 498 s
  PASS  power        4 of 4 items passed, 646 s
  PASS  rtl          7 of 7 items passed, 928 s
  PASS  drc          3 of 3 items passed, 1795 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=119.69 setup_slack_ns=0.69594 hold_slack_ns=0.14098
  SIGNOFF PASS pcc: 31 passed; not applicable: frozen, levels, faults

The final DEF is byte-identical to run 23's (sha256 aaf748c6...), which
``make eco-base-check`` confirms against ``eco/base_def.sha256``. The
record check found every figure within 2% of ``runs/signoff.csv``.

The project's scripts all passed, each with its bad cases failing: the
eco base check, the four-state reset check at 8 seeds, the scan shift
through all eight chains (1,358 shift cycles) with the empty chain file
and the cut chain failing, the metal-only mode's check and patch step on
the base, the clock targets after the tree and after the ECO step at ss,
tt and ff (4.202 ns, 0.185 ns and 0.148 ns at ss), the spare check with
its live-input case, and the abstract check against release 1.1's pins and
outline.

The commit is tagged ``v1.4``. Commits after it change documents and run
records only.
