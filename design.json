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
    {"port": "mclk", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "lclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": null,
  "model": null,
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": null
}
