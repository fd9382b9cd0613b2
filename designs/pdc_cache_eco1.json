{
  "top": "pdc_cache",
  "files": [
    "build/eco1/source/rtl/pdc_pkg.sv",
    "build/eco1/source/rtl/pdc_slice_pkg.sv",
    "build/eco1/source/rtl/pdc_sync2.sv",
    "build/eco1/source/rtl/pdc_clock_gate.sv",
    "build/eco1/source/rtl/pdc_sram_256x128.sv",
    "build/eco1/source/rtl/pdc_ring_node.sv",
    "build/eco1/source/rtl/pdc_slice_inject.sv",
    "build/eco1/source/rtl/pdc_slice_lookup.sv",
    "build/eco1/source/rtl/pdc_slice_queue.sv",
    "build/eco1/source/rtl/pdc_slice_registers.sv",
    "build/eco1/source/rtl/pdc_slice_request_station.sv",
    "build/eco1/source/rtl/pdc_slice_update.sv",
    "build/eco1/source/rtl/pdc_slice.sv",
    "build/eco1/source/rtl/pdc_reset_sync.sv",
    "build/eco1/source/rtl/pdc_sram_2048x39.sv",
    "build/eco1/source/rtl/pdc_regfile_64x64.sv",
    "build/eco1/source/rtl/pdc_top_freeid.sv",
    "build/eco1/source/rtl/pdc_top_ingress.sv",
    "build/eco1/source/rtl/pdc_top_queue.sv",
    "build/eco1/source/rtl/pdc_top_reclaim.sv",
    "build/eco1/source/rtl/pdc_top_registers.sv",
    "build/eco1/source/rtl/pdc_top_reset.sv",
    "build/eco1/source/rtl/pdc_top_response.sv",
    "build/eco1/source/rtl/pdc_top_revmap.sv",
    "build/eco1/source/rtl/pdc_top_ring.sv",
    "build/eco1/source/rtl/pdc_top_steer.sv",
    "build/eco1/source/rtl/pdc_cache.sv",
    "build/eco1/source/models/fakeram_256x128.sv",
    "build/eco1/source/models/fakeram7_2048x39.sv",
    "build/eco1/source/models/fakeregfile_64x64.sv"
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
      "build/eco1/source/tb/pdc_ref_model.sv",
      "build/eco1/source/tb/pdc_cache_tb.sv"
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
  "model": "build/eco1/source/tb/pdc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "pdc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdc_cache_eco1/config.mk",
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
