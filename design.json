{
  "top": "csc",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/sram_64x256.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/lane_plane.sv",
    "rtl/lane/lane_predictor.sv",
    "rtl/lane/lane_packer.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/csc_lane.sv",
    "rtl/top/sram_256x128.sv",
    "rtl/top/sram_256x64.sv",
    "rtl/top/csc_steer.sv",
    "rtl/top/csc_write_arbiter.sv",
    "rtl/top/csc_md_cache.sv",
    "rtl/top/csc_tap.sv",
    "rtl/top/csc_bist.sv",
    "rtl/top/csc_clock_reset.sv",
    "rtl/top/csc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csc_tb",
    "files": [
      "tb/csc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,write_stall",
      "+test=edge",
      "+test=same_base",
      "+test=flush",
      "+test=aliased",
      "+test=fill_merge",
      "+test=sparse",
      "+test=reset_core,reset_entry",
      "+test=reset_tap",
      "+test=bist,tap_update",
      "+test=bist_fault +sram_fault_word=37 +sram_fault_bit=100 +sram_fault_word2=50 +sram_fault_value=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csc_model.py",
  "macros": [
    "csc_lane",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/csc.mk",
    "sdc": [
      "constraints/csc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
