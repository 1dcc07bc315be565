{
  "top": "mser",
  "files": [
    "rtl/mser.v",
    "rtl/mser_bucket_sort.v",
    "rtl/mser_clock_gate.v",
    "rtl/mser_desc_queue.v",
    "rtl/mser_ellipse.v",
    "rtl/mser_flood.v",
    "rtl/mser_flood_first_one.v",
    "rtl/mser_flood_issue.v",
    "rtl/mser_flood_row.v",
    "rtl/mser_loader.v",
    "rtl/mser_regs.v",
    "rtl/mser_reset_sync.v",
    "rtl/mser_sram_hist.v",
    "rtl/mser_sram_image.v",
    "rtl/mser_sram_list.v",
    "rtl/mser_sram_parent.v",
    "rtl/mser_sram_record.v",
    "rtl/mser_stability.v",
    "rtl/mser_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mser_tb",
    "files": [
      "tb/mser_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=config +pclk_phase_ps=7130",
      "+test=config +seed=5 +pclk_phase_ps=26410",
      "+test=overflow",
      "+test=overflow +seed=7 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=burst",
      "+test=review",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4 +pclk_phase_ps=31170",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_sweep +seed=41 +pclk_phase_ps=15875 +verilator+rand+reset+2 +verilator+seed+24"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mser_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mser_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
