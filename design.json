{
  "top": "pcc",
  "files": [
    "rtl/pcc_tables_pkg.sv",
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_sync.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_history_ram.sv",
    "rtl/pcc_coef_ram.sv",
    "rtl/pcc_clocks.sv",
    "rtl/pcc_history.sv",
    "rtl/pcc_symbol_map.sv",
    "rtl/pcc_tap_line.sv",
    "rtl/pcc_filter.sv",
    "rtl/pcc_interp.sv",
    "rtl/pcc_lock_detect.sv",
    "rtl/pcc_carrier_loop.sv",
    "rtl/pcc_timing_loop.sv",
    "rtl/pcc_cancel.sv",
    "rtl/pcc_tap_update.sv",
    "rtl/pcc_ring.sv",
    "rtl/pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "smp_clk", "period_ns": 9.09, "target_ns": 9.09},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "smp_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pcc_tb",
    "files": ["tb/pcc_model.sv", "tb/pcc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=resets", "+test=ring_resets", "+test=ring",
                 "+test=drift", "+test=window", "+test=alternate", "+test=slips",
                 "+test=fraction", "+test=carrier", "+test=scan",
                 "+test=slip_seeds +seeds=15,22,37,41-60"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pcc_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
