{
  "top": "dbf_tile",
  "files": [
    "rtl/dbf_history_ram.sv",
    "rtl/dbf_tile.sv",
    "rtl/dbf_tile_address.sv",
    "rtl/dbf_tile_bist.sv",
    "rtl/dbf_tile_delay.sv",
    "rtl/dbf_tile_farrow.sv",
    "rtl/dbf_tile_frame.sv",
    "rtl/dbf_tile_mu.sv",
    "rtl/dbf_tile_offsets.sv",
    "rtl/dbf_tile_product.sv",
    "rtl/dbf_tile_window.sv",
    "rtl/dbf_tile_write.sv",
    "rtl/dbf_clock_gate.sv"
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
      "rtl/dbf_cfg_decoder.sv",
      "rtl/dbf_commit_ctrl.sv",
      "rtl/dbf_frame_timer.sv",
      "rtl/dbf_mbist_ctrl.sv",
      "rtl/dbf_pipe.sv",
      "rtl/dbf_ratio_accum.sv",
      "rtl/dbf_top.sv",
      "rtl/dbf_wsum.sv",
      "rtl/dbf_wsum_accumulate.sv",
      "rtl/dbf_wsum_cmul.sv",
      "rtl/dbf_wsum_frame.sv",
      "rtl/dbf_wsum_lane.sv",
      "rtl/dbf_wsum_weights.sv",
      "tb/fakeregfile_64x64.sv",
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=commit",
      "+test=packets",
      "+test=reset",
      "+test=frames",
      "+test=mbist",
      "+test=mbist_fault +memory_fault=1",
      "+test=mbist_fault +memory_fault=2",
      "+test=mbist_fault +memory_fault=3",
      "+test=bounds"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition.mk",
    "sdc": [
      "constraints/dbf_tile.sdc"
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
