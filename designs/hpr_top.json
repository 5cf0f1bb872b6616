{
  "top": "hpr_top",
  "files": [
    "rtl/common/hpr_pkg.sv",
    "rtl/common/hpr_clock_gate.sv",
    "rtl/common/hpr_reset_sync.sv",
    "rtl/common/hpr_rf_128x64.sv",
    "rtl/common/hpr_sram_256x128.sv",
    "rtl/common/hpr_sync.sv",
    "rtl/slice/hpr_slice.sv",
    "rtl/top/hpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.6944, "target_ns": 0.6944},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hpr_tb",
    "files": ["tb/hpr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/hpr_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "hpr_slice"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/hpr_top.func.sdc"]},
  "goal": {"figure": "bench_headers_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["RFC 1624, Computation of the Internet Checksum via Incremental Update"]}
}
