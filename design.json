{
  "top": "venc",
  "files": [
    "rtl/venc_ahb.v",
    "rtl/venc_analyzer.v",
    "rtl/venc_bist.v",
    "rtl/venc_clock_gate.v",
    "rtl/venc_dct.v",
    "rtl/venc_out_fifo.v",
    "rtl/venc_packer.v",
    "rtl/venc_pixel_in.v",
    "rtl/venc_quant.v",
    "rtl/venc_rate_ctrl.v",
    "rtl/venc_regs.v",
    "rtl/venc_reset_sync.v",
    "rtl/venc_rlc.v",
    "rtl/venc_sram_sp256x32.v",
    "rtl/venc_sram_sp512x64.v",
    "rtl/venc_sram_tp512x32.v",
    "rtl/venc_sync.v",
    "rtl/venc_vlc.v",
    "rtl/venc_window.v",
    "rtl/venc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "venc_tb",
    "files": [
      "tb/venc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=sustained",
      "+test=virus",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset",
      "+test=rate",
      "+test=framing",
      "+test=bist",
      "+test=corners",
      "+test=testmode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/venc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/venc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
