{
  "top": "ime",
  "files": [
    "build/ime_header_qp/src/rtl/ime_pkg.sv",
    "build/ime_header_qp/src/rtl/ime_bist.sv",
    "build/ime_header_qp/src/rtl/ime_bist_collar.sv",
    "build/ime_header_qp/src/rtl/ime_clock_gate.sv",
    "build/ime_header_qp/src/rtl/ime_dequantize.sv",
    "build/ime_header_qp/src/rtl/ime_edge_filter.sv",
    "build/ime_header_qp/src/rtl/ime_feature.sv",
    "build/ime_header_qp/src/rtl/ime_forward_transform.sv",
    "build/ime_header_qp/src/rtl/ime_input.sv",
    "build/ime_header_qp/src/rtl/ime_inverse_transform.sv",
    "build/ime_header_qp/src/rtl/ime_lambda.sv",
    "build/ime_header_qp/src/rtl/ime_lane.sv",
    "build/ime_header_qp/src/rtl/ime_original_transform.sv",
    "build/ime_header_qp/src/rtl/ime_output.sv",
    "build/ime_header_qp/src/rtl/ime_quantize.sv",
    "build/ime_header_qp/src/rtl/ime_reconstruct.sv",
    "build/ime_header_qp/src/rtl/ime_register_file.sv",
    "build/ime_header_qp/src/rtl/ime_register_port.sv",
    "build/ime_header_qp/src/rtl/ime_registers.sv",
    "build/ime_header_qp/src/rtl/ime_reset_synchronizer.sv",
    "build/ime_header_qp/src/rtl/ime_sram_2p.sv",
    "build/ime_header_qp/src/rtl/ime_synchronizer.sv",
    "build/ime_header_qp/src/rtl/ime_winner.sv",
    "build/ime_header_qp/src/rtl/ime.sv"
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
      "build/ime_header_qp/src/model/ime_model.sv",
      "build/ime_header_qp/src/tb/ime_stimulus.sv",
      "build/ime_header_qp/src/tb/ime_tb.sv"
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
  "model": "build/ime_header_qp/src/model/ime_model.sv",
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
