# Taps of the lock patch in release 1.2's layout: port, kind, what
#   reg NAME   the output of base register NAME, or a buffered copy of it
#   pin I/P    the net on pin P of base instance I, as the base has it
#   expr E     a net whose response equals E, a Python expression over the
#              registers' values: s(NAME, BITS) signed, u(NAME, BITS)
#              unsigned, b(NAME) one bit
#   clock P R  the port's flops must be on the clock tree whose root is R
#              (a port, or the clock gate that drives the tree), of period P ns
# Outputs: drive I/P, the base pin that the port's net then drives.
smp_clk           clock  9.09 port smp_clk
upd_clk           clock  36.36 cell u_clocks.u_upd_gate.u_cell
rst_dp            reg    u_clocks.rst_dp
cfg_timing        reg    u_ring.cfg_timing
cfg_carrier       reg    u_ring.cfg_carrier
timing_usable     reg    u_timing_loop.usable
carrier_usable    reg    u_carrier_loop.usable
answer_enable     expr   b('u_ring.answer_pending') * (1 - b('u_clocks.rst_dp'))
answer_map        reg    u_ring.answer_map
answer_distance   reg    u_ring.answer_distance
response_13       pin    u_ring.response_data[13]/D
response_14       pin    u_ring.response_data[14]/D
response_13_next  drive  u_ring.response_data[13]/D
response_14_next  drive  u_ring.response_data[14]/D

# phase-detector errors, zero when gated
timing_error[*]   expr   (s('u_timing_loop.product_i', 16) + s('u_timing_loop.product_q', 16)) * b('u_timing_loop.usable') * b('u_ring.cfg_timing')
carrier_error[*]  expr   (s('u_carrier_loop.product_qi', 16) - s('u_carrier_loop.product_iq', 16)) * b('u_carrier_loop.usable') * b('u_ring.cfg_carrier')
