{
  "top": "pdc_cache",
  "files": [
    "rtl/pdc_pkg.sv",
    "rtl/pdc_slice_pkg.sv",
    "rtl/pdc_sync2.sv",
    "rtl/pdc_clock_gate.sv",
    "rtl/pdc_sram_256x128.sv",
    "rtl/pdc_ring_node.sv",
    "rtl/pdc_slice_inject.sv",
    "rtl/pdc_slice_lookup.sv",
    "rtl/pdc_slice_queue.sv",
    "rtl/pdc_slice_registers.sv",
    "rtl/pdc_slice_request_station.sv",
    "rtl/pdc_slice_update.sv",
    "rtl/pdc_slice.sv",
    "rtl/pdc_reset_sync.sv",
    "rtl/pdc_sram_2048x39.sv",
    "rtl/pdc_regfile_64x64.sv",
    "rtl/pdc_top_freeid.sv",
    "rtl/pdc_top_ingress.sv",
    "rtl/pdc_top_queue.sv",
    "rtl/pdc_top_reclaim.sv",
    "rtl/pdc_top_registers.sv",
    "rtl/pdc_top_reset.sv",
    "rtl/pdc_top_response.sv",
    "rtl/pdc_top_revmap.sv",
    "rtl/pdc_top_ring.sv",
    "rtl/pdc_top_steer.sv",
    "rtl/pdc_cache.sv",
    "models/fakeram_256x128.sv",
    "models/fakeram7_2048x39.sv",
    "models/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "pdc_cache_tb",
    "files": [
      "tb/pdc_ref_model.sv",
      "tb/pdc_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=back_to_back",
      "+test=close_race",
      "+test=full",
      "+test=stale_load",
      "+test=map_race",
      "+test=id_supply",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pdc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "pdc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdc_cache/config.mk",
    "sdc": [
      "constraints/pdc_cache.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}