{
  "top": "tone_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/common/sync_bit.sv",
    "rtl/partition/partition_address_unit.sv",
    "rtl/partition/partition_gather.sv",
    "rtl/partition/partition_job_queue.sv",
    "rtl/partition/partition_lane_control.sv",
    "rtl/partition/partition_output_queue.sv",
    "rtl/partition/partition_qam_mapper.sv",
    "rtl/partition/partition_select.sv",
    "rtl/partition/partition_store.sv",
    "rtl/partition/tone_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tone_mapper_tb",
    "files": [
      "rtl/top/mapper_tables_pkg.sv",
      "rtl/top/ahb_slave.sv",
      "rtl/top/entry_fetch.sv",
      "rtl/top/lane_aligner.sv",
      "rtl/top/overrun_monitor.sv",
      "rtl/top/pass_scheduler.sv",
      "rtl/top/register_file.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/stream_packer.sv",
      "rtl/top/stream_parser.sv",
      "rtl/top/symbol_queue.sv",
      "rtl/top/table_store.sv",
      "rtl/top/tone_mapper.sv",
      "tb/tone_bench_pkg.sv",
      "tb/tone_mapper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition0",
    "seconds": 40,
    "plusargs": [
      "+test=ldpc_sizes",
      "+test=bcc_sizes",
      "+test=mimo",
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=tables",
      "+test=framing",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=workload",
      "+test=overrun"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tone_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tone_partition/setup.tcl",
    "sdc": [
      "constraints/tone_partition.sdc"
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
