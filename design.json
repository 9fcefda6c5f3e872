{
  "top": "vcache",
  "files": [
    "rtl/vc_pkg.sv",
    "rtl/vc_clock_gate.sv",
    "rtl/vc_sram_256x128.sv",
    "rtl/vc_index_in.sv",
    "rtl/vc_tag_cam.sv",
    "rtl/vc_lookup.sv",
    "rtl/vc_shade_queue.sv",
    "rtl/vc_slot_table.sv",
    "rtl/vc_vertex_write.sv",
    "rtl/vc_tri_queue.sv",
    "rtl/vc_read_path.sv",
    "rtl/vcache_slice.sv",
    "rtl/vc_sync.sv",
    "rtl/vc_reset_sync.sv",
    "rtl/vc_rf_128x64.sv",
    "rtl/vc_rf_64x64.sv",
    "rtl/vc_token_queue.sv",
    "rtl/vc_engine_state.sv",
    "rtl/vc_config.sv",
    "rtl/vc_merge.sv",
    "rtl/vc_ready_select.sv",
    "rtl/vc_attr_return.sv",
    "rtl/vc_retire.sv",
    "rtl/vc_boundary.sv",
    "rtl/vcache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vcache_tb",
    "files": [
      "tb/vc_tb_pkg.sv",
      "tb/vcache_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=peak",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=order",
      "+test=errors",
      "+test=config",
      "+test=resets",
      "+test=power",
      "+test=reuse",
      "+test=slots"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vc_ref_model.svh",
  "macros": [
    "vcache_slice",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vcache/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tri_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
