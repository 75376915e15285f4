# Release 1.5: the lock flags of the two loops in STATUS
METAL_TOP := status_patch
METAL_RTL := rtl/pcc_sync.sv $(METAL_FIX)/patch.sv
METAL_DEFINES :=

# the patch's instances under their RTL names
METAL_NAMES := u_lock_sync=u_ring.u_lock_sync
