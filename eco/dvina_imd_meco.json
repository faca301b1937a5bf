{
  "top": "dvina_imd",
  "files": [
    "build/meco/src/rtl/imd_pkg.sv",
    "build/meco/src/rtl/imd_tables_pkg.sv",
    "build/meco/src/rtl/imd_bits_pkg.sv",
    "build/meco/src/rtl/imd_clock_gate.sv",
    "build/meco/src/rtl/imd_reset.sv",
    "build/meco/src/rtl/imd_sram_256x64.sv",
    "build/meco/src/rtl/imd_sram_64x256.sv",
    "build/meco/src/rtl/imd_sram_128x64.sv",
    "build/meco/src/rtl/imd_sram_256x128.sv",
    "build/meco/src/rtl/imd_regs.sv",
    "build/meco/src/rtl/imd_in.sv",
    "build/meco/src/rtl/imd_ctrl.sv",
    "build/meco/src/rtl/imd_linebuf.sv",
    "build/meco/src/rtl/imd_analysis.sv",
    "build/meco/src/rtl/imd_pred_block.sv",
    "build/meco/src/rtl/imd_pred.sv",
    "build/meco/src/rtl/imd_cost.sv",
    "build/meco/src/rtl/imd_front.sv",
    "build/meco/src/rtl/imd_lossless.sv",
    "build/meco/src/rtl/imd_qrl_ring.sv",
    "build/meco/src/rtl/imd_qrl_predict.sv",
    "build/meco/src/rtl/imd_qrl_select.sv",
    "build/meco/src/rtl/imd_qrl_forward.sv",
    "build/meco/src/rtl/imd_qrl_inverse.sv",
    "build/meco/src/rtl/imd_qrl_edge16.sv",
    "build/meco/src/rtl/imd_qrl_dc16.sv",
    "build/meco/src/rtl/imd_qrl_dcy.sv",
    "build/meco/src/rtl/imd_qrl.sv",
    "build/meco/src/rtl/imd_bits_cost.sv",
    "build/meco/src/rtl/imd_bits_commit.sv",
    "build/meco/src/rtl/imd_bits.sv",
    "build/meco/src/rtl/imd_out.sv",
    "build/meco/src/rtl/dvina_imd.sv"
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
      "build/meco/src/tb/dvina_imd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/meco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/meco/src/tests/cases/",
      "+test=boundary +cases=build/meco/src/tests/cases/",
      "+test=regs +cases=build/meco/src/tests/cases/",
      "+test=backpressure +cases=build/meco/src/tests/cases/",
      "+test=gaps +cases=build/meco/src/tests/cases/",
      "+test=resets +cases=build/meco/src/tests/cases/",
      "+test=alternating +cases=build/meco/src/tests/cases/",
      "+test=rows +cases=build/meco/src/tests/cases/",
      "+test=fullwidth +cases=build/meco/src/tests/cases/",
      "+test=stalls +cases=build/meco/src/tests/cases/",
      "+test=qp_zero +cases=build/meco/src/tests/cases/",
      "+test=meco_wrap +cases=build/meco/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/meco/src/model/engine.py",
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
