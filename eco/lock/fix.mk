# Release 1.3: lock detectors of the two loops, in the DISTANCE answer
METAL_TOP := lock_patch
METAL_RTL := rtl/pcc_lock_detect.sv $(METAL_FIX)/patch.sv

# the detectors' thresholds and run lengths, as the loops' RTL sets them
METAL_DEFINES := $(shell sed -n 's/.*localparam int \(TIMING\|CARRIER\)_LOCK_\([A-Z_]*\) *= *\([0-9]*\);.*/\1_\2=\3/p' \
  rtl/pcc_timing_loop.sv rtl/pcc_carrier_loop.sv)

# the patch's instances under their RTL names
METAL_NAMES := u_timing_lock=u_timing_loop.u_lock u_carrier_lock=u_carrier_loop.u_lock
