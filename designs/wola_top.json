{
  "top": "wola_top",
  "files": [
    "rtl/wola_coefficients_pkg.sv",
    "rtl/wola_sine_rom.sv",
    "rtl/wola_sram_2p_256x32.sv",
    "rtl/wola_sram_1p_256x32.sv",
    "rtl/wola_sram_1p_256x16.sv",
    "rtl/wola_reset_sync.sv",
    "rtl/wola_clock_gate.sv",
    "rtl/wola_carrier_input.sv",
    "rtl/wola_window.sv",
    "rtl/wola_halfband1.sv",
    "rtl/wola_halfband2.sv",
    "rtl/wola_nco.sv",
    "rtl/wola_mixer.sv",
    "rtl/wola_carrier_regs.sv",
    "rtl/wola_bist_collar.sv",
    "rtl/wola_carrier.sv",
    "rtl/wola_sync.sv",
    "rtl/wola_frame_scheduler.sv",
    "rtl/wola_symbol_scheduler.sv",
    "rtl/wola_input_stage.sv",
    "rtl/wola_combiner.sv",
    "rtl/wola_register_bridge.sv",
    "rtl/wola_mbist_controller.sv",
    "rtl/wola_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wola_tb",
    "files": [
      "tb/wola_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=mute",
      "+test=numerology",
      "+test=fullscale",
      "+test=underflow",
      "+test=core_reset",
      "+test=core_reset_scan",
      "+test=reg_reset",
      "+test=ramp_load",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wola_model.py",
  "macros": [
    "wola_carrier",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wola_top/config.mk",
    "sdc": [
      "constraints/wola_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
