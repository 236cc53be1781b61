{
  "top": "amber_ofu",
  "files": [
    "build/eco_src/rtl/ofu_reset_sync.sv",
    "build/eco_src/rtl/ofu_clock_gate.sv",
    "build/eco_src/rtl/ofu_sram_256x128.sv",
    "build/eco_src/rtl/ofu_sram_256x64.sv",
    "build/eco_src/rtl/ofu_csr.sv",
    "build/eco_src/rtl/ofu_decimator.sv",
    "build/eco_src/rtl/ofu_loader.sv",
    "build/eco_src/rtl/ofu_scheduler.sv",
    "build/eco_src/rtl/ofu_fetch.sv",
    "build/eco_src/rtl/ofu_census.sv",
    "build/eco_src/rtl/ofu_lane.sv",
    "build/eco_src/rtl/ofu_select.sv",
    "build/eco_src/rtl/ofu_median.sv",
    "build/eco_src/rtl/ofu_output.sv",
    "build/eco_src/rtl/amber_ofu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_ctrl",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amber_ofu_tb",
    "files": [
      "model/ofu_model.sv",
      "build/eco_src/tb/ofu_tb_pkg.sv",
      "build/eco_src/tb/amber_ofu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=motion",
      "+test=texture",
      "+test=back_to_back",
      "+test=framing",
      "+test=loader",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ofu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
