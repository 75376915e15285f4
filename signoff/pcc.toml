include = "signoff/pcc.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
reason = "scan chains are stitched in the layout flow; scan_out is tied low and scan_en unread in the RTL"
