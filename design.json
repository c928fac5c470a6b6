{
  "top": "pce",
  "files": [
    "rtl/pce_reset_sync.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sram_512x32.sv",
    "rtl/pce_sram_256x32.sv",
    "rtl/pce_status.sv",
    "rtl/pce_intake.sv",
    "rtl/pce_walker.sv",
    "rtl/pce_resolver.sv",
    "rtl/pce_orderer.sv",
    "rtl/pce_regs.sv",
    "rtl/pce_axi.sv",
    "rtl/pce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 11.95, "target_ns": 11.95},
    {"port": "axi_clk", "period_ns": 23.90, "target_ns": 23.90}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pce_tb",
    "files": ["tb/pce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=ready_random",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=short_reset",
      "+test=overrun",
      "+test=bank_reuse",
      "+test=walker_bypass",
      "+test=config_races",
      "+test=timers",
      "+test=indirect_defect",
      "+test=events"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pce_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
