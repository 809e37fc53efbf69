{
  "top": "cull_slice",
  "files": [
    "rtl/slice/area_multiplier.v",
    "rtl/slice/cull_slice.v",
    "rtl/slice/cull_tests.v",
    "rtl/slice/depth_wait_queue.v",
    "rtl/slice/index_fifo.v",
    "rtl/slice/position_store.v",
    "rtl/slice/survivor_packing.v",
    "rtl/slice/triangle_issue.v",
    "rtl/slice/vertex_cache.v",
    "rtl/slice/vertex_reference.v",
    "rtl/common/clock_gate.v",
    "rtl/common/sram_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cull_unit_tb",
    "files": [
      "rtl/common/reset_sync.v",
      "rtl/common/sram_256x64.v",
      "rtl/common/regfile_128x64.v",
      "rtl/top/batch_dealer.v",
      "rtl/top/control_clock.v",
      "rtl/top/control_regs.v",
      "rtl/top/cull_unit.v",
      "rtl/top/event_counters.v",
      "rtl/top/hiz_buffer.v",
      "rtl/top/input_buffer.v",
      "rtl/top/order_queue.v",
      "rtl/top/ring_scoreboard.v",
      "rtl/top/survivor_merge.v",
      "tb/cull_unit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=workload_rings",
      "+test=workload_shift2",
      "+test=workload_shift5n",
      "+test=nocull",
      "+test=latency",
      "+test=random",
      "+test=resets",
      "+test=clear",
      "+test=backpressure_ring",
      "+test=batches_errors",
      "+test=hiz"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cull_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cull_slice/config.mk",
    "sdc": [
      "constraints/cull_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
