{
  "top": "demosaic",
  "files": [
    "build/demosaic/eco/rtl/demosaic_pkg.sv",
    "build/demosaic/eco/rtl/pyramid.sv",
    "build/demosaic/eco/rtl/pyramid_builder.sv",
    "build/demosaic/eco/rtl/line_store_l1.sv",
    "build/demosaic/eco/rtl/line_store_l2.sv",
    "build/demosaic/eco/rtl/chroma_l2.sv",
    "build/demosaic/eco/rtl/correct_l1.sv",
    "build/demosaic/eco/rtl/correct_l0.sv",
    "build/demosaic/eco/rtl/edge_kernel.sv",
    "build/demosaic/eco/rtl/fusion.sv",
    "build/demosaic/eco/rtl/fallback.sv",
    "build/demosaic/eco/rtl/raw_input.sv",
    "build/demosaic/eco/rtl/line_scheduler.sv",
    "build/demosaic/eco/rtl/line_store_l0.sv",
    "build/demosaic/eco/rtl/output_select.sv",
    "build/demosaic/eco/rtl/iso_clamp.sv",
    "build/demosaic/eco/rtl/power_sequencer.sv",
    "build/demosaic/eco/rtl/register_ring.sv",
    "build/demosaic/eco/rtl/config_sync.sv",
    "build/demosaic/eco/rtl/sram_256x48.sv",
    "build/demosaic/eco/rtl/sram_256x32.sv",
    "build/demosaic/eco/rtl/clock_gate.sv",
    "build/demosaic/eco/rtl/sync_2ff.sv",
    "build/demosaic/eco/rtl/reset_sync.sv",
    "build/demosaic/eco/rtl/demosaic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 7.299,
      "target_ns": 7.299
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
    },
    {
      "port": "pwr_good",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demosaic_tb",
    "files": [
      "tb/demosaic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "defines": {
      "REVISION": "1",
      "SETTLE_CYCLES": "1093"
    },
    "plusargs": [
      "+test=workload",
      "+test=pyramid",
      "+test=fallback",
      "+test=power",
      "+test=power_fail",
      "+test=power_kept",
      "+test=settle",
      "+test=reset",
      "+test=reset_sweep",
      "+test=ring",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demosaic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/demosaic.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}