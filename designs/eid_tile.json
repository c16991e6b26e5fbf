{
  "top": "eid_tile",
  "files": [
    "rtl/eid_pkg.sv",
    "rtl/eid_clock_gate.sv",
    "rtl/eid_tile_csa9.sv",
    "rtl/eid_window_engine.sv",
    "rtl/eid_column_store.sv",
    "rtl/eid_tile_strip.sv",
    "rtl/eid_tile_control.sv",
    "rtl/eid_arbiter.sv",
    "rtl/eid_best_four.sv",
    "rtl/eid_tile_config.sv",
    "rtl/eid_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eid_tb",
    "files": [
      "rtl/eid_merge_pkg.sv",
      "rtl/eid_apb_slave.sv",
      "rtl/eid_config.sv",
      "rtl/eid_merge_eight.sv",
      "rtl/eid_merge_output.sv",
      "rtl/eid_merge_pair.sv",
      "rtl/eid_ratio_bins.sv",
      "rtl/eid_reset_sync.sv",
      "rtl/eid_ring_slice.sv",
      "rtl/eid_sequencer.sv",
      "rtl/eid_sram_256x32.sv",
      "rtl/eid_sync.sv",
      "rtl/eid_tile_feed.sv",
      "rtl/eid_top.sv",
      "tb/eid_model_pkg.sv",
      "tb/eid_stimulus_pkg.sv",
      "tb/eid_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.gen_tile[0].u_tile",
    "plusargs": [
      "+test=workload +engines=4",
      "+test=towers +engines=4",
      "+test=slots +engines=4",
      "+test=malformed +engines=4",
      "+test=table +engines=4",
      "+test=config +engines=4",
      "+test=reset_compute +engines=4",
      "+test=reset_apb +engines=4",
      "+test=reset_sweep_commit +engines=4",
      "+test=reset_sweep_table +engines=4",
      "+test=reset_min +engines=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/eid_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eid_tile.tcl",
    "sdc": [
      "constraints/eid_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}