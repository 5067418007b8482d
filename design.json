{
  "top": "rsmp_top",
  "files": [
    "rtl/rsmp_pkg.sv",
    "rtl/rsmp_sram_512x32.sv",
    "rtl/rsmp_sram_512x64.sv",
    "rtl/rsmp_kernel_rom.sv",
    "rtl/rsmp_window.sv",
    "rtl/rsmp_gather.sv",
    "rtl/rsmp_hfilter.sv",
    "rtl/rsmp_vfilter.sv",
    "rtl/rsmp_sync_reset.sv",
    "rtl/rsmp_coadder.sv",
    "rtl/rsmp_lane_ctrl.sv",
    "rtl/rsmp_lane.sv",
    "rtl/rsmp_clock_gate.sv",
    "rtl/rsmp_sync.sv",
    "rtl/rsmp_reset_sync.sv",
    "rtl/rsmp_clock_mux.sv",
    "rtl/rsmp_shift_stagger.sv",
    "rtl/rsmp_lockup.sv",
    "rtl/rsmp_pipe_stage.sv",
    "rtl/rsmp_band_pipe.sv",
    "rtl/rsmp_multiplier.sv",
    "rtl/rsmp_divider_stage.sv",
    "rtl/rsmp_tile_loader.sv",
    "rtl/rsmp_mapper.sv",
    "rtl/rsmp_normalizer.sv",
    "rtl/rsmp_ring_node.sv",
    "rtl/rsmp_regs.sv",
    "rtl/rsmp_frame_ctrl.sv",
    "rtl/rsmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsmp_tb",
    "files": [
      "tb/rsmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges +seed=1",
      "+test=badpix +seed=1",
      "+test=saturate +seed=1",
      "+test=coadd_switch +seed=3",
      "+test=flush_stall +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_ring +seed=4",
      "+test=reset_both +seed=5",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsmp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "rsmp_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rsmp_top.sdc"
    ]
  },
  "goal": {
    "figure": "quad_cycles_six_taps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}