# Modes, macros and crossings of pcc, shared by release 1.0's layout and the ECO's
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout reads run-time copies of the SRAM LEFs with a gate area on
# every input, for the antenna repair.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$views_dir/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$views_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = [
  "u_history.ram*.u_ram.u_macro/addr*",
  "u_history.ram*.u_ram.u_macro/wmask*",
  "u_tap_update.ram_*.u_macro/addr*",
  "u_tap_update.ram_*.u_macro/wmask*",
]
reason = "the SRAMs' Liberty allows 0.04 ns on address and mask pins, below any cell's output slew; they are held to the SDC's 0.75 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; scan_out is tied low in the RTL, where scan_en reaches only the test enables of the clock gates"

# ring crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle", "u_ring.acknowledge_toggle", "u_ring.ready_flag",
        "u_timing_loop.window_low", "u_timing_loop.window_high", "u_tap_update.cleared",
        "u_timing_loop.u_lock.lock", "u_carrier_loop.u_lock.lock"]
reason = "request and acknowledge toggles of the two handshakes, and the ready, window, cleared and lock status bits, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_reload", "u_ring.request_address", "u_ring.request_data",
        "u_ring.response_done", "u_ring.response_data"]
reason = "held request and response words, stable from their toggle until the other side's synchronized toggle selects them"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset into its two-stage reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is 0 in functional operation and changes only while the clocks are stopped between scan loads"
