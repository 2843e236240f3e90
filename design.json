{
  "top": "bwm",
  "files": [
    "rtl/bwm_sync.sv",
    "rtl/bwm_reset_sync.sv",
    "rtl/bwm_clock_gate.sv",
    "rtl/bwm_ram_2p.sv",
    "rtl/bwm_ram_1p.sv",
    "rtl/bwm_capture.sv",
    "rtl/bwm_filter.sv",
    "rtl/bwm_precount.sv",
    "rtl/bwm_crossbar.sv",
    "rtl/bwm_bank.sv",
    "rtl/bwm_roller.sv",
    "rtl/bwm_tile.sv",
    "rtl/bwm_tick.sv",
    "rtl/bwm_timestamp.sv",
    "rtl/bwm_records.sv",
    "rtl/bwm_regs.sv",
    "rtl/bwm_axi.sv",
    "rtl/bwm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core_i", "period_ns": 0.9434, "target_ns": 0.9434},
    {"port": "clk_axi_i", "period_ns": 1.8868, "target_ns": 1.8868},
    {"port": "clk_sys_i", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "reset_core_n_i", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reset_axi_n_i", "active": "low", "sync": false},
    {"port": "reset_sys_n_i", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bwm_tb",
    "files": ["tb/bwm_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=drain_slots",
      "+test=tick_edge",
      "+test=window_wrap",
      "+test=idle_tap",
      "+test=bank_forward",
      "+test=limits",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_sys"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bwm_model.py",
  "macros": ["fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/bwm_func.sdc"]},
  "goal": {"figure": "bench_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Guidelines for FPGA Gateway Development in LHCb"]}
}
