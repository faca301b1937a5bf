{
  "top": "dvina_imd_final",
  "files": [
    "build/final/meco/src/rtl/imd_pkg.sv",
    "build/final/meco/src/rtl/imd_tables_pkg.sv",
    "build/final/meco/src/rtl/imd_bits_pkg.sv",
    "build/final/meco/src/rtl/imd_clock_gate.sv",
    "build/final/meco/src/rtl/imd_reset.sv",
    "build/final/meco/src/rtl/imd_sram_256x64.sv",
    "build/final/meco/src/rtl/imd_sram_64x256.sv",
    "build/final/meco/src/rtl/imd_sram_128x64.sv",
    "build/final/meco/src/rtl/imd_sram_256x128.sv",
    "build/final/meco/src/rtl/imd_regs.sv",
    "build/final/meco/src/rtl/imd_in.sv",
    "build/final/meco/src/rtl/imd_ctrl.sv",
    "build/final/meco/src/rtl/imd_linebuf.sv",
    "build/final/meco/src/rtl/imd_analysis.sv",
    "build/final/meco/src/rtl/imd_pred_block.sv",
    "build/final/meco/src/rtl/imd_pred.sv",
    "build/final/meco/src/rtl/imd_cost.sv",
    "build/final/meco/src/rtl/imd_front.sv",
    "build/final/meco/src/rtl/imd_lossless.sv",
    "build/final/meco/src/rtl/imd_qrl_ring.sv",
    "build/final/meco/src/rtl/imd_qrl_predict.sv",
    "build/final/meco/src/rtl/imd_qrl_select.sv",
    "build/final/meco/src/rtl/imd_qrl_forward.sv",
    "build/final/meco/src/rtl/imd_qrl_inverse.sv",
    "build/final/meco/src/rtl/imd_qrl_edge16.sv",
    "build/final/meco/src/rtl/imd_qrl_dc16.sv",
    "build/final/meco/src/rtl/imd_qrl_dcy.sv",
    "build/final/meco/src/rtl/imd_qrl.sv",
    "build/final/meco/src/rtl/imd_bits_cost.sv",
    "build/final/meco/src/rtl/imd_bits_commit.sv",
    "build/final/meco/src/rtl/imd_bits.sv",
    "build/final/meco/src/rtl/imd_out.sv",
    "build/final/meco/src/rtl/dvina_imd_final.sv"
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
      "build/final/meco/src/tb/dvina_imd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/final/meco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload,final_workload +cases=build/final/meco/src/tests/cases/",
      "+test=boundary,regs +cases=build/final/meco/src/tests/cases/",
      "+test=backpressure,gaps +cases=build/final/meco/src/tests/cases/",
      "+test=resets +cases=build/final/meco/src/tests/cases/",
      "+test=alternating +cases=build/final/meco/src/tests/cases/",
      "+test=rows,fullwidth +cases=build/final/meco/src/tests/cases/",
      "+test=stalls +cases=build/final/meco/src/tests/cases/",
      "+test=qp_zero,meco_wrap +cases=build/final/meco/src/tests/cases/",
      "+test=final_cases +cases=build/final/meco/src/tests/cases/",
      "+test=final_regs +cases=build/final/meco/src/tests/cases/",
      "+test=final_resets +cases=build/final/meco/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/final/meco/src/model/engine.py",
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
