{
  "top": "dbf_top",
  "files": [
    "build/eco/src/rtl/dbf_cfg_decoder.sv",
    "build/eco/src/rtl/dbf_clock_gate.sv",
    "build/eco/src/rtl/dbf_commit_ctrl.sv",
    "build/eco/src/rtl/dbf_frame_timer.sv",
    "build/eco/src/rtl/dbf_history_ram.sv",
    "build/eco/src/rtl/dbf_mbist_ctrl.sv",
    "build/eco/src/rtl/dbf_pipe.sv",
    "build/eco/src/rtl/dbf_ratio_accum.sv",
    "build/eco/src/rtl/dbf_tile.sv",
    "build/eco/src/rtl/dbf_tile_address.sv",
    "build/eco/src/rtl/dbf_tile_bist.sv",
    "build/eco/src/rtl/dbf_tile_delay.sv",
    "build/eco/src/rtl/dbf_tile_farrow.sv",
    "build/eco/src/rtl/dbf_tile_frame.sv",
    "build/eco/src/rtl/dbf_tile_mu.sv",
    "build/eco/src/rtl/dbf_tile_offsets.sv",
    "build/eco/src/rtl/dbf_tile_product.sv",
    "build/eco/src/rtl/dbf_tile_window.sv",
    "build/eco/src/rtl/dbf_tile_write.sv",
    "build/eco/src/rtl/dbf_top.sv",
    "build/eco/src/rtl/dbf_wsum.sv",
    "build/eco/src/rtl/dbf_wsum_accumulate.sv",
    "build/eco/src/rtl/dbf_wsum_cmul.sv",
    "build/eco/src/rtl/dbf_wsum_frame.sv",
    "build/eco/src/rtl/dbf_wsum_lane.sv",
    "build/eco/src/rtl/dbf_wsum_weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbf_tb",
    "files": [
      "build/eco/src/tb/fakeregfile_64x64.sv",
      "build/eco/src/tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=latency +cases=build/eco/src/tests/cases",
      "+test=commit +cases=build/eco/src/tests/cases",
      "+test=packets +cases=build/eco/src/tests/cases",
      "+test=reset +cases=build/eco/src/tests/cases",
      "+test=frames +cases=build/eco/src/tests/cases",
      "+test=mbist +cases=build/eco/src/tests/cases",
      "+test=mbist_fault +memory_fault=1 +cases=build/eco/src/tests/cases",
      "+test=mbist_fault +memory_fault=2 +cases=build/eco/src/tests/cases",
      "+test=mbist_fault +memory_fault=3 +cases=build/eco/src/tests/cases",
      "+test=mbist_rerun +memory_fault=1 +memory_fault_edge=9461 +memory_fault_end=11440 +cases=build/eco/src/tests/cases",
      "+test=bounds +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/dbf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "dbf_tile",
    "dbf_wsum"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition.mk",
    "sdc": [
      "constraints/dbf_top.sdc"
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
