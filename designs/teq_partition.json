{
  "top": "teq_partition",
  "files": [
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
    "rtl/teq_partition.v"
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
    "sync": true
  },
  "bench": {
    "top": "zigzag_tb",
    "files": [
      "rtl/teq_reset_sync.v",
      "rtl/teq_distributor.v",
      "rtl/teq_config_status.v",
      "rtl/teq_siso_lane.v",
      "rtl/teq_top_lookup.v",
      "rtl/teq_decoder_arbiter.v",
      "rtl/teq_inner_decoder.v",
      "rtl/teq_lms_adapter.v",
      "rtl/teq_collector.v",
      "rtl/teq_spine_column.v",
      "rtl/zigzag_teq.v",
      "tb/zigzag_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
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
      "+test=survivor"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/teq.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
