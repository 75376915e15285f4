# Taps of the STATUS patch in release 1.4's layout: port, kind, what
#   reg NAME    the output of base register NAME, or a buffered copy of it
#   pin I/P     the net on pin P of base instance I, as the base has it
#   expr E      a net whose response equals E, a Python expression over the
#               values of registers and input ports: s(NAME, BITS) signed,
#               u(NAME, BITS) unsigned, b(NAME) one bit
#   clock P R   the port's flops must be on the clock tree whose root is R
#               (a port, or the clock gate that drives the tree), of period P ns
#   place S     the patch cell named in the first field takes spare S
# Outputs: drive I/P, the base pin that the port's net then drives.
ring_clk          clock  50.0 port ring_clk
timing_lock       reg    u_timing_loop.u_lock.lock
carrier_lock      reg    u_carrier_loop.u_lock.lock
timing_on         reg    u_ring.copy_control[2]
carrier_on        reg    u_ring.copy_control[3]
loaded            reg    u_ring.loaded
ready_sync        reg    u_ring.u_status_sync.sync_out[3]
response_5        pin    u_ring.ring_out_data[5]/D
response_6        pin    u_ring.ring_out_data[6]/D
response_5_next   drive  u_ring.ring_out_data[5]/D
response_6_next   drive  u_ring.ring_out_data[6]/D

# A read of STATUS for this node: the base has the word's node test
# (valid, NODE_ID 1 and no ACK) and the upper address bits ORed, but no net
# for the whole decode, so the patch decodes address 0x008 and the read bit.
other_word        expr   1 - b('ring_in_valid') * (((u('ring_in_data', 32) >> 26) & 0x1f) == 0x01)
address_high      expr   int(((u('ring_in_data', 32) >> 24) & 0x3) != 0)
address_middle    expr   int(((u('ring_in_data', 32) >> 20) & 0xf) != 0)
address_low[0]    expr   b('ring_in_data[16]')
address_low[1]    expr   b('ring_in_data[17]')
address_low[2]    expr   b('ring_in_data[18]')
address_low[3]    expr   b('ring_in_data[19]')
write             expr   b('ring_in_data[31]')

# The first stage of each synchronizer is the ring flop whose scan successor
# is its second stage, so that a first stage feeds its second stage alone.
# The constraints name the first stages.
u_lock_sync.stage1[0]    place  spare_c91_sdff_ring0
u_lock_sync.sync_out[0]  place  spare_c91_sdff_ring3
u_lock_sync.stage1[1]    place  spare_c91_sdff_ring1
u_lock_sync.sync_out[1]  place  spare_c91_sdff_ring2
