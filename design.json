{
  "top": "misty_dc",
  "files": [
    "rtl/mdc_sync.v",
    "rtl/mdc_reset_sync.v",
    "rtl/mdc_link_reset.v",
    "rtl/mdc_clock_gate.v",
    "rtl/mdc_sram_512x32.v",
    "rtl/mdc_sram_256x32.v",
    "rtl/mdc_sync_fifo.v",
    "rtl/mdc_async_fifo.v",
    "rtl/mdc_apb_bridge.v",
    "rtl/mdc_regs.v",
    "rtl/mdc_fetch_arbiter.v",
    "rtl/mdc_dlp.v",
    "rtl/mdc_decoder.v",
    "rtl/mdc_line_buffer.v",
    "rtl/mdc_clut.v",
    "rtl/mdc_mixer_plane.v",
    "rtl/mdc_mixer.v",
    "rtl/mdc_timing_gen.v",
    "rtl/misty_dc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_pix",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "misty_dc_tb",
    "files": [
      "tb/misty_dc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=formats",
      "+test=ramp",
      "+test=cutoff",
      "+test=restart",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_pix",
      "+test=reset_all",
      "+test=registers",
      "+test=crossings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/misty_dc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lost_pixels",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
