{
  "top": "wola_carrier",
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
    "rtl/wola_carrier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wola_carrier_tb",
    "files": [
      "tb/wola_carrier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/carrier"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fullscale",
      "+test=numerology",
      "+test=mute",
      "+test=underflow",
      "+test=restart",
      "+test=credits",
      "+test=symbols",
      "+test=discard",
      "+test=config",
      "+test=bist",
      "+test=scan_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wola_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wola_carrier/config.mk",
    "sdc": [
      "constraints/wola_carrier.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
