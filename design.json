{
  "top": "demosaic",
  "files": [
    "rtl/demosaic_pkg.sv",
    "rtl/pyramid.sv",
    "rtl/pyramid_builder.sv",
    "rtl/line_store_l1.sv",
    "rtl/line_store_l2.sv",
    "rtl/chroma_l2.sv",
    "rtl/correct_l1.sv",
    "rtl/correct_l0.sv",
    "rtl/edge_kernel.sv",
    "rtl/fusion.sv",
    "rtl/fallback.sv",
    "rtl/raw_input.sv",
    "rtl/line_scheduler.sv",
    "rtl/line_store_l0.sv",
    "rtl/output_select.sv",
    "rtl/iso_clamp.sv",
    "rtl/power_sequencer.sv",
    "rtl/register_ring.sv",
    "rtl/config_sync.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/demosaic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pclk", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "pwr_good", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "demosaic_tb",
    "files": ["tb/demosaic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "defines": {"REVISION": "2", "SETTLE_CYCLES": "1093"},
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
      "+test=framing",
      "+test=zero_lines"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demosaic_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/demosaic.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
