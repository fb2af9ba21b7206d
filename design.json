{
  "top": "cdpd_top",
  "files": [
    "rtl/cdpd_datapath_pkg.sv",
    "rtl/cdpd_pkg.sv",
    "rtl/cdpd_booth_encoder.sv",
    "rtl/cdpd_booth_product.sv",
    "rtl/cdpd_butterfly.sv",
    "rtl/cdpd_clock_gate.sv",
    "rtl/cdpd_coef_mult.sv",
    "rtl/cdpd_commutator.sv",
    "rtl/cdpd_complex_mult.sv",
    "rtl/cdpd_delay_line.sv",
    "rtl/cdpd_engine.sv",
    "rtl/cdpd_engine_ctrl.sv",
    "rtl/cdpd_engine_egress.sv",
    "rtl/cdpd_engine_ingest.sv",
    "rtl/cdpd_fft64.sv",
    "rtl/cdpd_fft_stage.sv",
    "rtl/cdpd_mbist.sv",
    "rtl/cdpd_reorder.sv",
    "rtl/cdpd_sram_1r1w_64x64.sv",
    "rtl/cdpd_twiddle_table.sv",
    "rtl/cdpd_axi_slave.sv",
    "rtl/cdpd_collector.sv",
    "rtl/cdpd_distributor.sv",
    "rtl/cdpd_drive_loop.sv",
    "rtl/cdpd_rail_map.sv",
    "rtl/cdpd_regs.sv",
    "rtl/cdpd_reset_sync.sv",
    "rtl/cdpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdpd_tb",
    "files": [
      "tb/cdpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half_load",
      "+test=idle",
      "+test=gaps",
      "+test=swap",
      "+test=park",
      "+test=overrun",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=bist",
      "+test=loop",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdpd_model.py",
  "macros": [
    "fakeregfile_64x64",
    "cdpd_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdpd_top/config.mk",
    "sdc": [
      "constraints/cdpd_top_func.sdc",
      "constraints/cdpd_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "lane_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Experimental demonstration of adaptive digital monitoring and compensation of chromatic dispersion for coherent DP-QPSK receiver (Optics Express, 2011)"
    ]
  }
}
