{
  "top": "agg_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_frame_stage.sv",
    "rtl/ring_transfer.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/slot_memory.sv",
    "rtl/bf16_multiply.sv",
    "rtl/fixed_convert.sv",
    "rtl/lane_datapath.sv",
    "rtl/version_unit.sv",
    "rtl/drop_counter.sv",
    "rtl/clear_sequencer.sv",
    "rtl/configuration_wave.sv",
    "rtl/slice_ring_node.sv",
    "rtl/operation_pipeline.sv",
    "rtl/agg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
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
    "top": "kanawha_agg_tb",
    "files": [
      "rtl/sram_2p_64x64.sv",
      "rtl/ingress_queue.sv",
      "rtl/round_robin_arbiter.sv",
      "rtl/request_crossbar.sv",
      "rtl/pull_credits.sv",
      "rtl/response_crossbar.sv",
      "rtl/response_buffer.sv",
      "rtl/top_ring_node.sv",
      "rtl/kanawha_agg.sv",
      "tb/agg_bench_pkg.sv",
      "tb/kanawha_agg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pulls,pull_stream",
      "+test=config",
      "+test=reset_config",
      "+test=reset_edge",
      "+test=reset_traffic",
      "+test=collide",
      "+test=cases +case=special,window,nanversion,backtoback,multiport,arbiter,errors,saturation,hazards",
      "+test=freeze",
      "+test=clock_range"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kanawha_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agg_slice/config.mk",
    "sdc": [
      "constraints/agg_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_gelem_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
