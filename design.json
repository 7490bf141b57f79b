{
  "top": "sbb",
  "files": [
    "rtl/sbb_pkg.sv",
    "rtl/sbb_sync.sv",
    "rtl/sbb_clock_gate.sv",
    "rtl/sbb_sram_256x64.sv",
    "rtl/sbb_sram_256x128.sv",
    "rtl/sbb_clock_reset.sv",
    "rtl/sbb_hold_queue.sv",
    "rtl/sbb_port.sv",
    "rtl/sbb_remap_table.sv",
    "rtl/sbb_access_counter.sv",
    "rtl/sbb_migration.sv",
    "rtl/sbb_occ_group.sv",
    "rtl/sbb_occ_filter.sv",
    "rtl/sbb_throttle.sv",
    "rtl/sbb_axi_slave.sv",
    "rtl/sbb_regs.sv",
    "rtl/sbb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbb_tb",
    "files": [
      "tb/sbb_tb_pkg.sv",
      "tb/sbb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=migrate +seed=3",
      "+test=holdfull +seed=4",
      "+test=filters +seed=5",
      "+test=throttle +seed=6",
      "+test=axi +seed=7",
      "+test=resets +seed=8",
      "+test=fullflag +seed=9",
      "+test=fullirq +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sbb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": 2000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Decimated Signal Processing Moving Average Filter Fundamentals"
    ]
  }
}
