{
  "top": "kerava_pfe",
  "files": [
    "rtl/pfe_sync.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_clock_switch.sv",
    "rtl/pfe_ram_window.sv",
    "rtl/pfe_ram_fifo.sv",
    "rtl/pfe_ram_match.sv",
    "rtl/pfe_ram_rob.sv",
    "rtl/pfe_intake.sv",
    "rtl/pfe_matcher.sv",
    "rtl/pfe_rob.sv",
    "rtl/pfe_fetch.sv",
    "rtl/pfe_lane.sv",
    "rtl/pfe_xbar.sv",
    "rtl/pfe_stage.sv",
    "rtl/kerava_pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kerava_pfe_tb",
    "files": [
      "tb/pfe_tb_pkg.sv",
      "tb/pfe_tb_dram.sv",
      "tb/pfe_tb_checker.sv",
      "tb/kerava_pfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 11,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=incompressible +seed=1",
      "+test=readthrough +seed=1",
      "+test=demand_timing +seed=1",
      "+test=multi_demand +seed=1",
      "+test=errors +seed=1",
      "+test=reset +seed=1",
      "+test=clock_switch +seed=1",
      "+test=backpressure +seed=1",
      "+test=same_cycle +seed=1",
      "+test=lane_errors +seed=1",
      "+test=fill_ring +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/page_format.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
