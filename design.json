{
  "top": "depth_unit",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sync_cell.v",
    "rtl/common/reset_sync.v",
    "rtl/common/bank_ram.v",
    "rtl/slice/sample_lane.v",
    "rtl/slice/quad_base.v",
    "rtl/slice/depth_bank.v",
    "rtl/slice/slice_input.v",
    "rtl/slice/tile_tags.v",
    "rtl/slice/miss_sequencer.v",
    "rtl/slice/evict_encoder.v",
    "rtl/slice/fill_decoder.v",
    "rtl/slice/mask_output.v",
    "rtl/slice/depth_slice.v",
    "rtl/top/quad_distributor.v",
    "rtl/top/sample_table.v",
    "rtl/top/config_regs.v",
    "rtl/top/ring_node.v",
    "rtl/top/mask_merge.v",
    "rtl/top/l2_arbiter.v",
    "rtl/top/depth_unit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "depth_unit_tb",
    "files": [
      "tb/depth_unit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=encodings +seed=2 +then=early_fill",
      "+test=same_tile +seed=3",
      "+test=nonuniform +seed=4",
      "+test=state +seed=5",
      "+test=backpressure +seed=6",
      "+test=dr1 +seed=7",
      "+test=dr2 +seed=8",
      "+test=dr4 +seed=9",
      "+test=dr5 +seed=10",
      "+test=dr6 +seed=11",
      "+test=dr8 +seed=12 +then=reset_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/depth_model.py",
  "macros": [
    "fakeregfile_128x64",
    "depth_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/depth_unit.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_samples_per_cycle",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
