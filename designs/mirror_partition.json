{
  "top": "mirror_partition",
  "files": [
    "rtl/common/mirror_pkg.sv",
    "rtl/common/mirror_reset_sync.sv",
    "rtl/common/mirror_stage_ram.sv",
    "rtl/common/mirror_link_ram.sv",
    "rtl/common/mirror_session_ram.sv",
    "rtl/common/mirror_sampler_ram.sv",
    "rtl/partition/mirror_session_slot.sv",
    "rtl/partition/mirror_session.sv",
    "rtl/partition/mirror_lowest_one.sv",
    "rtl/partition/mirror_cell_allocator.sv",
    "rtl/partition/mirror_copy_tracker.sv",
    "rtl/partition/mirror_release_engine.sv",
    "rtl/partition/mirror_link_transmitter.sv",
    "rtl/partition/mirror_partition_config.sv",
    "rtl/partition/mirror_ingress.sv",
    "rtl/partition/mirror_partition.sv"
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
    "top": "mirror_partition_tb",
    "files": [
      "tb/mirror_model_pkg.sv",
      "tb/mirror_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=release",
      "+test=release_loaded",
      "+test=verdicts",
      "+test=tracker",
      "+test=exhaust",
      "+test=config",
      "+test=resets",
      "+test=long_frames",
      "+test=random +seed=1",
      "+test=random +seed=2 +mix=heavy",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/mirror_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition.mk",
    "sdc": [
      "constraints/mirror_partition.sdc"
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