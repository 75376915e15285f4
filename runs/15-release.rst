Run 15: release 1.1 from a clean clone, SIGNOFF PASS
====================================================

Run 15 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh
clone of commit cd94384 (tag ``v1.1``), placed beside the locked limits
with an empty build folder and an empty home folder. It rebuilt release
1.0's layout from the frozen sources, the ECO on it, the hand-off views,
and ran the whole sign-off with ``--release`` and the project's scripts.
It took 61 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pcc: 32 passed; not applicable: levels, faults

and the scripts that follow it:

* ``eco base: PASS``: the rebuilt base DEF has release 1.0's hash
  (b46e44d0...), and a copy with one byte changed fails
* ``xcheck: PASS`` for all eight seeds on the patched RTL, and the case
  with a reset taken out fails
* ``scan: PASS, 8 chains as stitched`` and the shift through all eight
* ``CLOCK TARGETS PASS`` at ss, tt and ff on the ECO's final layout

The ECO's final DEF is byte-identical to run 14's (sha256 a1d9114e...), so
the record check compared the same figures. Commits after the tag change
documents and run records only.
