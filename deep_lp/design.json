{
  "top": "kalix_mfe",
  "files": [
    "build/kalix_mfe_deep_lp/src/rtl/mfe_pkg.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_sync.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_clock_gate.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_sram_256x256.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_status_sync.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_regs.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_decompose_tree.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_decompose.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_endomorphism_tree.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_endomorphism.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_input.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_sequencer.sv",
    "build/kalix_mfe_deep_lp/src/rtl/mfe_output.sv",
    "build/kalix_mfe_deep_lp/src/rtl/kalix_mfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kalix_mfe_tb",
    "files": [
      "build/kalix_mfe_deep_lp/src/tb/fakeram7_256x256.sv",
      "build/kalix_mfe_deep_lp/src/tb/cells/ICGx1_ASAP7_75t_L.sv",
      "build/kalix_mfe_deep_lp/src/tb/kalix_mfe_tb_pkg.sv",
      "build/kalix_mfe_deep_lp/src/tb/kalix_mfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=known",
      "+test=windows",
      "+test=spacing",
      "+test=enable",
      "+test=ahb",
      "+test=reset",
      "+test=clear_all",
      "+test=access",
      "+test=deep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kalix_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kalix_mfe_deep_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
