{
  "top": "qlc_ldpc",
  "files": [
    "rtl/qlc_code_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/post_port.sv",
    "rtl/bin_ingress.sv",
    "rtl/metric_shadow.sv",
    "rtl/version_id.sv",
    "rtl/apb_regs.sv",
    "rtl/result_egress.sv",
    "rtl/demap_cell.sv",
    "rtl/demapper.sv",
    "rtl/rotator.sv",
    "rtl/engine_lane.sv",
    "rtl/minsum_engine.sv",
    "rtl/code_table.sv",
    "rtl/decode_control.sv",
    "rtl/qlc_ldpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "clk_apb", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_apb_n", "active": "low", "sync": false}],
  "bench": {
    "top": "qlc_ldpc_tb",
    "files": ["tb/qlc_model_pkg.sv", "tb/qlc_ldpc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random,full_resets",
      "+test=workload +stripes=1",
      "+test=backpressure,full_load",
      "+test=malformed,apb_reset_clear",
      "+test=commit",
      "+test=power_up_skew,apb_reset",
      "+test=core_reset,reset_no_table,full_regs",
      "+test=pulse,full_switch",
      "+test=power_up_core,limit1",
      "+test=staggered,full_noisy",
      "+test=commit_banks,apb_reset_wait,short_reset",
      "+test=check_pass,reset_reload,full_early"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/qlc_model_pkg.sv",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/qlc_ldpc/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["LDPC Decoding: VLSI Architectures and Implementations"]}
}
