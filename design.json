{
  "top": "zigzag_teq",
  "files": [
    "rtl/teq_reset_sync.v",
    "rtl/teq_clock_gate.v",
    "rtl/teq_sram_256x128.v",
    "rtl/teq_sram_256x64.v",
    "rtl/teq_prefilter_lane.v",
    "rtl/teq_trellis_core.v",
    "rtl/teq_engine_pack.v",
    "rtl/teq_engine_priors.v",
    "rtl/teq_engine_report.v",
    "rtl/teq_engine_samples.v",
    "rtl/teq_engine.v",
    "rtl/teq_sample_store.v",
    "rtl/teq_soft_store.v",
    "rtl/teq_error_reporter.v",
    "rtl/teq_partition_arbiter.v",
    "rtl/teq_partition_config.v",
    "rtl/teq_partition_readout.v",
    "rtl/teq_partition_slots.v",
    "rtl/teq_partition_turnaround.v",
    "rtl/teq_partition_write_buffer.v",
    "rtl/teq_partition.v",
    "rtl/teq_distributor.v",
    "rtl/teq_config_status.v",
    "rtl/teq_siso_lane.v",
    "rtl/teq_top_lookup.v",
    "rtl/teq_decoder_arbiter.v",
    "rtl/teq_inner_decoder.v",
    "rtl/teq_lms_adapter.v",
    "rtl/teq_collector.v",
    "rtl/teq_spine_column.v",
    "rtl/zigzag_teq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zigzag_tb",
    "files": [
      "tb/zigzag_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=seams",
      "+test=reset",
      "+test=config",
      "+test=status",
      "+test=lms",
      "+test=coefficients",
      "+test=adapter",
      "+test=noisy",
      "+test=clear",
      "+test=survivor"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/link.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "teq_partition"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_net_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
