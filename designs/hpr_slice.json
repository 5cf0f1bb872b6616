{
  "top": "hpr_slice",
  "files": [
    "rtl/common/hpr_pkg.sv",
    "rtl/slice/hpr_egress_pkg.sv",
    "rtl/slice/hpr_ingress_pkg.sv",
    "rtl/common/hpr_clock_gate.sv",
    "rtl/common/hpr_reset_sync.sv",
    "rtl/common/hpr_rf_128x64.sv",
    "rtl/common/hpr_sram_256x128.sv",
    "rtl/common/hpr_sync.sv",
    "rtl/slice/hpr_egress.sv",
    "rtl/slice/hpr_egress_checksum.sv",
    "rtl/slice/hpr_egress_decode.sv",
    "rtl/slice/hpr_egress_input.sv",
    "rtl/slice/hpr_egress_lane.sv",
    "rtl/slice/hpr_egress_lanes.sv",
    "rtl/slice/hpr_egress_lengths.sv",
    "rtl/slice/hpr_egress_merge.sv",
    "rtl/slice/hpr_egress_output.sv",
    "rtl/slice/hpr_egress_register.sv",
    "rtl/slice/hpr_egress_shifter.sv",
    "rtl/slice/hpr_ingress.sv",
    "rtl/slice/hpr_ingress_key.sv",
    "rtl/slice/hpr_ingress_lane.sv",
    "rtl/slice/hpr_ingress_lanes.sv",
    "rtl/slice/hpr_ingress_learn.sv",
    "rtl/slice/hpr_ingress_lookup.sv",
    "rtl/slice/hpr_ingress_ones_add.sv",
    "rtl/slice/hpr_ingress_output.sv",
    "rtl/slice/hpr_ingress_parser.sv",
    "rtl/slice/hpr_ingress_shifter.sv",
    "rtl/slice/hpr_ingress_state.sv",
    "rtl/slice/hpr_slice.sv",
    "rtl/slice/hpr_slice_mgmt.sv",
    "rtl/slice/hpr_template_store.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.6944, "target_ns": 0.6944}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hpr_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/top/hpr_ahb_slave.sv",
      "rtl/top/hpr_allocator.sv",
      "rtl/top/hpr_crossing_core.sv",
      "rtl/top/hpr_crossing_fabric.sv",
      "rtl/top/hpr_key_replica.sv",
      "rtl/top/hpr_registers.sv",
      "rtl/top/hpr_top.sv",
      "tb/hpr_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=formats +seed=1",
      "+test=formats +seed=2",
      "+test=learning +seed=1",
      "+test=learning +seed=2",
      "+test=contention +seed=1",
      "+test=contention +seed=2",
      "+test=ahb +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hpr_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/hpr_slice/setup.tcl",
    "sdc": ["constraints/hpr_slice.func.sdc"]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": ["RFC 1624, Computation of the Internet Checksum via Incremental Update"]
  }
}
