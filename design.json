{
  "top": "ime",
  "files": [
    "rtl/ime_pkg.sv",
    "rtl/ime_bist.sv",
    "rtl/ime_bist_collar.sv",
    "rtl/ime_clock_gate.sv",
    "rtl/ime_dequantize.sv",
    "rtl/ime_edge_filter.sv",
    "rtl/ime_feature.sv",
    "rtl/ime_forward_transform.sv",
    "rtl/ime_input.sv",
    "rtl/ime_inverse_transform.sv",
    "rtl/ime_lambda.sv",
    "rtl/ime_lane.sv",
    "rtl/ime_original_transform.sv",
    "rtl/ime_output.sv",
    "rtl/ime_quantize.sv",
    "rtl/ime_reconstruct.sv",
    "rtl/ime_register_file.sv",
    "rtl/ime_register_port.sv",
    "rtl/ime_registers.sv",
    "rtl/ime_reset_synchronizer.sv",
    "rtl/ime_sram_2p.sv",
    "rtl/ime_synchronizer.sv",
    "rtl/ime_winner.sv",
    "rtl/ime.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ime_tb",
    "files": [
      "model/ime_model.sv",
      "tb/ime_stimulus.sv",
      "tb/ime_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=edges",
      "+test=qp_limits",
      "+test=default_modes",
      "+test=register_traffic",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=bist",
      "+test=power_up",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ime_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ime_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_macroblock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
