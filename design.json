{
  "top": "ifr_engine",
  "files": [
    "rtl/ifr_pkg.sv",
    "rtl/ifr_crc_pkg.sv",
    "rtl/ifr_aligner.sv",
    "rtl/ifr_cell_gate.sv",
    "rtl/ifr_cell_inv.sv",
    "rtl/ifr_cell_mux2.sv",
    "rtl/ifr_cell_nand2.sv",
    "rtl/ifr_clock_gate.sv",
    "rtl/ifr_clocking.sv",
    "rtl/ifr_config.sv",
    "rtl/ifr_context.sv",
    "rtl/ifr_counters.sv",
    "rtl/ifr_crc_check.sv",
    "rtl/ifr_crc_gen.sv",
    "rtl/ifr_decide.sv",
    "rtl/ifr_egress.sv",
    "rtl/ifr_engine.sv",
    "rtl/ifr_frame_fifo.sv",
    "rtl/ifr_hash.sv",
    "rtl/ifr_ingress.sv",
    "rtl/ifr_init.sv",
    "rtl/ifr_lookup.sv",
    "rtl/ifr_parser.sv",
    "rtl/ifr_pipe.sv",
    "rtl/ifr_priority_select.sv",
    "rtl/ifr_request.sv",
    "rtl/ifr_rewrite.sv",
    "rtl/ifr_secded_decode.sv",
    "rtl/ifr_secded_encode.sv",
    "rtl/ifr_sram_p2r.sv",
    "rtl/ifr_sram_r2p.sv",
    "rtl/ifr_sram_template.sv",
    "rtl/ifr_sync.sv",
    "rtl/ifr_template_actions.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_clk",
      "period_ns": 7.272727,
      "target_ns": 7.272727
    },
    {
      "port": "pll_div2_clk",
      "period_ns": 14.545454,
      "target_ns": 14.545454
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ifr_tb",
    "files": [
      "model/ifr_model.sv",
      "tb/ifr_frames.sv",
      "tb/ifr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=headers",
      "+test=exceptions",
      "+test=ecc",
      "+test=rewrite",
      "+test=config",
      "+test=crc",
      "+test=backpressure +seed=1",
      "+test=reset",
      "+test=low",
      "+test=rate_switch",
      "+test=minframes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ifr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ifr_engine/setup.tcl",
    "sdc": [
      "constraints/high.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
