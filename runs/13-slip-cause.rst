Run 13: cause of the slip misses at seeds 15, 22 and 37
========================================================

Run 13 is ``+test=slips`` at seeds 1, 15, 22 and 37 on release 1.0's RTL
(commit 3ca65bd), with a probe in a copy of the testbench that was not
committed. The probe was written again later as ``tests/probe``, bound
into the unchanged bench, and ``make slip-cause`` reproduces both tables
(see Reproduction below). For every residual near a slip and for the windows after each
slip, the probe took the model's interpolator window, weights and fraction
at the residual's estimate and the bench's own echo channel, which gives the
echo at any delay. It fitted the offset of the filter outputs against the
channel on 70 steady residuals before the slip, and split the estimate
error into four parts:

* taps: the weighted error of the filter outputs against the echo at their
  delays
* interpolation: the weights on the ideal outputs against the echo at the
  estimate point that the fraction names
* fraction: the echo at that point against the echo at the sample's true
  delay, that is the timing loop's error
* carrier: the rotation, which is exact here since ``slips`` runs with the
  carrier loop off and ``theta`` at 0

The rest is rounding. The probe rebuilt every estimate from the window to
the LSB, so the parts add up to the measured error.

Advance residuals
-----------------

Fractions are of the echo's RMS amplitude. The last column is the
interpolation error that the same fraction would give with no output
skipped.

.. list-table::
   :header-rows: 1

   * - seed, slip
     - error
     - taps
     - interpolation
     - fraction
     - without the gap
   * - 15, advance from normal (slip 4, +22)
     - 0.252
     - 0.007
     - 0.248
     - 0.006
     - 0.014
   * - 1, advance from normal (slip 0, +22)
     - 0.155
     - 0.001
     - 0.160
     - 0.005
     - 0.009
   * - 37, advance from normal (slip 0, +22)
     - 0.176
     - 0.003
     - 0.186
     - 0.019
     - 0.009

Every large advance residual is the one cycle in which the advance mark is
in ``Y1``, with the gap table's row 176 to 180 (fraction 1.125 to 1.16), and
nearly all of its error is the cubic through the outputs at -1, 0, 2 and 3.
The estimate point lies 1/8 sample from the unformed output there, so the
error follows the echo's shape around the gap, which the symbols of that
moment set. Seed 15 differs from seed 1 only in where its slips fall: its
other advances gave 0.075 to 0.138, and seed 1's two gave 0.155 and 0.118.

Windows after a slip
--------------------

Parts are in dB below the echo over the 2,000 residuals of the window.

.. list-table::
   :header-rows: 1

   * - seed, window
     - total
     - taps
     - interpolation
     - fraction
     - fraction error (sample, mean and RMS)
   * - 22, advance from flipped
     - 28.9
     - 37.3
     - 39.1
     - 29.4
     - +0.020, 0.055
   * - 37, retard from flipped
     - 27.5
     - 35.8
     - 37.6
     - 27.6
     - -0.033, 0.066
   * - 1, advance from flipped
     - 29.1
     - 37.5
     - 38.2
     - 29.6
     - +0.001, 0.051
   * - 15, advance from flipped
     - 37.6
     - 39.0
     - 38.1
     - 38.3
     - -0.008, 0.019

The weak windows are fraction error. The timing error takes the residual
shifted right by 6 to 8 bits. Once the echo is cancelled the residual is
about 30 LSB RMS, so that byte is almost always 0 or -1, and its bias and
steps drive the loop. The fraction then wanders by 0.05 to 0.07 sample RMS
and the window falls to 27 to 29 dB. Seed 15's windows stayed near 0.02
sample, which is why only 22 and 37 missed the floor.

Three fixes, tried on the model
-------------------------------

Each fix was put into a copy of the model, run with the device compare off
and the estimate error taken from the model's residual. The figures are the
largest slip error (fraction of the echo RMS) and the weakest window phase.

.. list-table::
   :header-rows: 1

   * - fix
     - seed 1
     - seed 15
     - seed 22
     - seed 37
   * - none (release 1.0)
     - 0.155, 28.4 dB
     - 0.255, 32.0 dB (fails)
     - 0.138, 28.0 dB (fails)
     - 0.177, 27.0 dB (fails)
   * - residual rounded before the product (``(r + 32) >>> 6``)
     - 0.222, 26.9 dB (fails)
     - 0.148, 28.1 dB
     - 0.182, 25.3 dB (fails)
     - 0.136, 32.1 dB
   * - least-squares gap weights
     - 0.136, 28.4 dB
     - 0.142, 32.0 dB
     - 0.138, 28.0 dB (fails)
     - 0.098, 27.0 dB (fails)
   * - full residual in the timing error products
     - 0.178, 33.3 dB
     - 0.110, 37.9 dB
     - 0.144, 38.3 dB
     - 0.194, 34.9 dB
   * - both of the last two (release 1.1)
     - 0.167, 33.3 dB
     - 0.110, 37.9 dB
     - 0.101, 38.3 dB
     - 0.108, 34.9 dB

Rounding the byte removes the bias but leaves a dead band of 64 LSB, in
which the loop hardly moves, and it is worse. The gap weights alone cut
every advance residual (seed 15's from 0.255 to 0.142, seed 1's from 0.155
to 0.113) and leave the windows as they were. The full residual alone
fixes the windows, and its
slips fall elsewhere, where the Lagrange gap still gives up to 0.194.
Release 1.1 takes both. With the timing loop changed, the slips fall at
other cycles, so its slip errors are not the same residuals as release
1.0's. Seed 1's largest, 0.167, is a retard residual at +22 with the
normal table.

The gap weights are least squares for an echo with a Gaussian
autocorrelation 1.3 samples wide (design specification, Interpolator). For
Gaussian pulses from 0.9 to 1.6 samples wide they give 13 to 38% less
error than the Lagrange weights at a fraction of 1.15, by a calculation
with that autocorrelation, so they do not depend on the bench's exact
pulse.

Reproduction
------------

``make slip-cause`` at commit 78d39c7 builds the bench with the probe in
``tests/probe`` bound into it and runs ``+test=slips`` at the four seeds.
It rebuilds every residual from its window, weights, rotation and sample to
the LSB and fails when one does not rebuild or when the parts do not add up
within the rounding. Taking every weight row one off makes it fail (the
target runs that case each time)::

  slip-cause: FAIL in cycle 35209: residual of cycle 35208 does not rebuild from its window (table 0, row 33)

On release 1.0's sources it gives the figures above to within 0.003 of the
echo and 0.1 dB. The advance errors read slightly higher (0.255 for seed
15, slip 4) because the new probe divides by the bench's steady-state echo
RMS, the figure that the bench's own bound uses, where the first one took
the RMS of the 2,000 cycles before the slip (0.252). Its fraction error is
the estimate point less the true delay, the opposite sign to the table
above, and the windows' offset is fitted just before each window. Every
large advance residual reads the gap table at row 176.

With ``PROBE_SRC=build/eco/src`` (after ``make eco-source``) it runs on
release 1.1's sources. There the largest advance residual is 0.116 (seed
1), the interpolation part of a gap residual is at most 0.114, and the
weakest window is 34.1 dB (seed 1, advance from flipped) with a fraction
error of at most 0.027 sample RMS. CI runs both.
