{
  "top": "arf_lane",
  "files": [
    "build/r12/src/rtl/arf_pkg.sv",
    "build/r12/src/rtl/arf_clock_gate.sv",
    "build/r12/src/rtl/arf_comparator.sv",
    "build/r12/src/rtl/arf_dest_table.sv",
    "build/r12/src/rtl/arf_lane.sv",
    "build/r12/src/rtl/arf_lane_regs.sv",
    "build/r12/src/rtl/arf_signature.sv",
    "build/r12/src/rtl/arf_source_table.sv",
    "build/r12/src/rtl/arf_sram_256x64.sv",
    "build/r12/src/rtl/arf_sync.sv",
    "build/r12/src/rtl/arf_table_scrubber.sv",
    "build/r12/src/rtl/arf_table_sequencer.sv",
    "build/r12/src/rtl/arf_verdict.sv",
    "build/r12/src/rtl/arf_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "arf_tb",
    "files": [
      "build/r12/src/rtl/arf_pkg.sv",
      "build/r12/src/rtl/arf_ahb_slave.sv",
      "build/r12/src/rtl/arf_bridge_core.sv",
      "build/r12/src/rtl/arf_bridge_fabric.sv",
      "build/r12/src/rtl/arf_epoch_timer.sv",
      "build/r12/src/rtl/arf_map.sv",
      "build/r12/src/rtl/arf_reset_ctrl.sv",
      "build/r12/src/rtl/arf_spine.sv",
      "build/r12/src/rtl/arf_spine_regs.sv",
      "build/r12/src/rtl/arf_top.sv",
      "build/r12/src/tb/arf_tb_pkg.sv",
      "build/r12/src/tb/arf_ahb_master.sv",
      "build/r12/src/tb/arf_stream_driver.sv",
      "build/r12/src/tb/arf_model.sv",
      "build/r12/src/tb/arf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r12/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +case_dir=build/r12/src/tests/cases",
      "+test=tables +case_dir=build/r12/src/tests/cases",
      "+test=framing +case_dir=build/r12/src/tests/cases",
      "+test=signature +case_dir=build/r12/src/tests/cases",
      "+test=map +case_dir=build/r12/src/tests/cases",
      "+test=flags +case_dir=build/r12/src/tests/cases",
      "+test=registers +case_dir=build/r12/src/tests/cases",
      "+test=core_reset +case_dir=build/r12/src/tests/cases",
      "+test=fabric_reset +case_dir=build/r12/src/tests/cases",
      "+test=reset_sweep +seed=1 +case_dir=build/r12/src/tests/cases",
      "+test=random +seed=1 +case_dir=build/r12/src/tests/cases",
      "+test=random +seed=2 +case_dir=build/r12/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r12/src/model/arf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/arf_lane/config.mk",
    "sdc": [
      "flow/constraints/arf_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
