{
  "top": "pcc",
  "files": [
    "build/eco/src/rtl/pcc_tables_pkg.sv",
    "build/eco/src/rtl/pcc_clock_gate.sv",
    "build/eco/src/rtl/pcc_sync.sv",
    "build/eco/src/rtl/pcc_reset_sync.sv",
    "build/eco/src/rtl/pcc_history_ram.sv",
    "build/eco/src/rtl/pcc_coef_ram.sv",
    "build/eco/src/rtl/pcc_clocks.sv",
    "build/eco/src/rtl/pcc_history.sv",
    "build/eco/src/rtl/pcc_symbol_map.sv",
    "build/eco/src/rtl/pcc_tap_line.sv",
    "build/eco/src/rtl/pcc_filter.sv",
    "build/eco/src/rtl/pcc_interp.sv",
    "build/eco/src/rtl/pcc_carrier_loop.sv",
    "build/eco/src/rtl/pcc_timing_loop.sv",
    "build/eco/src/rtl/pcc_cancel.sv",
    "build/eco/src/rtl/pcc_tap_update.sv",
    "build/eco/src/rtl/pcc_ring.sv",
    "build/eco/src/rtl/pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_tb",
    "files": [
      "build/eco/src/tb/pcc_model.sv",
      "build/eco/src/tb/pcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=ring_resets",
      "+test=ring",
      "+test=drift",
      "+test=window",
      "+test=alternate",
      "+test=slips",
      "+test=fraction",
      "+test=carrier",
      "+test=scan",
      "+test=slip_seeds +seeds=15,22,37,41-60"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/pcc_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
