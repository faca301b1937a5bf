{
  "top": "dvina_imd_final",
  "files": [
    "build/final/src/rtl/imd_pkg.sv",
    "build/final/src/rtl/imd_tables_pkg.sv",
    "build/final/src/rtl/imd_bits_pkg.sv",
    "build/final/src/rtl/imd_clock_gate.sv",
    "build/final/src/rtl/imd_reset.sv",
    "build/final/src/rtl/imd_sram_256x64.sv",
    "build/final/src/rtl/imd_sram_64x256.sv",
    "build/final/src/rtl/imd_sram_128x64.sv",
    "build/final/src/rtl/imd_sram_256x128.sv",
    "build/final/src/rtl/imd_regs.sv",
    "build/final/src/rtl/imd_in.sv",
    "build/final/src/rtl/imd_ctrl.sv",
    "build/final/src/rtl/imd_linebuf.sv",
    "build/final/src/rtl/imd_analysis.sv",
    "build/final/src/rtl/imd_pred_block.sv",
    "build/final/src/rtl/imd_pred.sv",
    "build/final/src/rtl/imd_cost.sv",
    "build/final/src/rtl/imd_front.sv",
    "build/final/src/rtl/imd_lossless.sv",
    "build/final/src/rtl/imd_qrl_ring.sv",
    "build/final/src/rtl/imd_qrl_predict.sv",
    "build/final/src/rtl/imd_qrl_select.sv",
    "build/final/src/rtl/imd_qrl_forward.sv",
    "build/final/src/rtl/imd_qrl_inverse.sv",
    "build/final/src/rtl/imd_qrl_edge16.sv",
    "build/final/src/rtl/imd_qrl_dc16.sv",
    "build/final/src/rtl/imd_qrl_dcy.sv",
    "build/final/src/rtl/imd_qrl.sv",
    "build/final/src/rtl/imd_bits_cost.sv",
    "build/final/src/rtl/imd_bits_commit.sv",
    "build/final/src/rtl/imd_bits.sv",
    "build/final/src/rtl/imd_out.sv",
    "build/final/src/rtl/dvina_imd_final.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axil_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dvina_imd_tb",
    "files": [
      "build/final/src/tb/dvina_imd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload,final_workload",
      "+test=boundary,regs",
      "+test=backpressure,gaps",
      "+test=resets",
      "+test=alternating",
      "+test=rows,fullwidth",
      "+test=stalls",
      "+test=qp_zero,meco_wrap",
      "+test=final_cases",
      "+test=final_regs",
      "+test=final_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/func_case.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast intra prediction algorithm and design for H.264/MPEG-4 AVC scalable extension",
      "ITU-T Rec. H.264"
    ]
  }
}
