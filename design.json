{
  "top": "dvina_imd",
  "files": [
    "rtl/imd_pkg.sv",
    "rtl/imd_tables_pkg.sv",
    "rtl/imd_bits_pkg.sv",
    "rtl/imd_clock_gate.sv",
    "rtl/imd_reset.sv",
    "rtl/imd_sram_256x64.sv",
    "rtl/imd_sram_64x256.sv",
    "rtl/imd_sram_128x64.sv",
    "rtl/imd_sram_256x128.sv",
    "rtl/imd_regs.sv",
    "rtl/imd_in.sv",
    "rtl/imd_ctrl.sv",
    "rtl/imd_linebuf.sv",
    "rtl/imd_analysis.sv",
    "rtl/imd_pred_block.sv",
    "rtl/imd_pred.sv",
    "rtl/imd_cost.sv",
    "rtl/imd_front.sv",
    "rtl/imd_lossless.sv",
    "rtl/imd_qrl_ring.sv",
    "rtl/imd_qrl_predict.sv",
    "rtl/imd_qrl_select.sv",
    "rtl/imd_qrl_forward.sv",
    "rtl/imd_qrl_inverse.sv",
    "rtl/imd_qrl_edge16.sv",
    "rtl/imd_qrl_dc16.sv",
    "rtl/imd_qrl_dcy.sv",
    "rtl/imd_qrl.sv",
    "rtl/imd_bits_cost.sv",
    "rtl/imd_bits_commit.sv",
    "rtl/imd_bits.sv",
    "rtl/imd_out.sv",
    "rtl/dvina_imd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "axil_clk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "dvina_imd_tb",
    "files": ["tb/dvina_imd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=boundary", "+test=regs", "+test=backpressure", "+test=gaps", "+test=resets", "+test=alternating", "+test=rows", "+test=fullwidth", "+test=stalls", "+test=qp_zero", "+test=meco_wrap"]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/func_case.sdc"]},
  "goal": {"figure": "bench_cycles_per_mb", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Fast intra prediction algorithm and design for H.264/MPEG-4 AVC scalable extension", "ITU-T Rec. H.264"]}
}
