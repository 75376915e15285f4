Run 9: make signoff from a clean checkout
=========================================

Run 9 is ``make signoff`` in a fresh clone of commit 25827d9, outside the
project's folder, with an empty build folder and an empty environment but
the tool paths. It rebuilt synthesis and the layout (the final DEF is
byte-identical to run 8's), ran the whole sign-off and then the project's
own checks. It took 54 minutes at 8 threads::

  PASS  mutants      2 of 2 items passed, 357 s
  FAIL  gatesim      20 of 22 items passed, 609 s
          fail synth/test=ring: fails from seed1, seed2, seed3: BENCH FAIL 283517.10 ns cycle 31190: residual_i differs: dut 3c82, model 3c7e
          fail final/test=ring: fails from seed1, seed2, seed3: BENCH FAIL 283517.10 ns cycle 31190: residual_i differs: dut 3c84, model 3c7e
  PASS  drc          3 of 3 items passed, 2122 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL pcc (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, rebuilt, levels, faults
  xcheck: PASS (eight seeds), scan: PASS, CLOCK TARGETS PASS at ss, tt and ff after the tree and after routing

``lock`` had nothing to compare, since the clone stood where no locked
limits are found. The record check found every figure within 2% of run 8.

The mutation check now passes (28 of 30, control 19 of 20) with the checks
of 25827d9. The gate simulation failed on ``test=ring`` from the three
random start states (it passes from all ones), on both netlists. Running
the RTL bench by hand with random initial values fails the same way at
seeds 1 and 3, so synthesis is not the cause. With a random start the
bench's random draws differ from the first microsecond, because they
depend on the device's state before the first reset, and the run takes
another random path. On that path the first state to part is a
coefficient: the update of tap 12 at 22.14 us, with the LMS and the timing
loop on and cancellation off, writes -644,028 in the device and -680,544 in
the model, so the two gradients differ. The working copies and then the
filter outputs follow, which the residual does not show while cancellation
is off. The residual shows it once
cancellation is switched on, at cycle 31190. Whether the device or the
model is wrong was not found in this session. The miss is listed in
``signoff/pending``.

Run 8's whole sign-off, made before these checks, passed gatesim from the
same random starts.
