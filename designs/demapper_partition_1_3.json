{
  "top": "demapper_partition",
  "files": [
    "rtl/demapper_pkg.sv",
    "rtl/cells/sync_cell.sv",
    "rtl/memory/sram_covariance.sv",
    "rtl/memory/sram_window.sv",
    "rtl/memory/sram_coefficient.sv",
    "rtl/release_1_1/bist_engine.sv",
    "rtl/release_1_1/coefficient_memory.sv",
    "rtl/ring/ring_node.sv",
    "build/release_1_3/eco_sources/rtl/ring/partition_registers.sv",
    "rtl/detector/detector_pkg.sv",
    "rtl/release_1_1/kbest_layer.sv",
    "rtl/release_1_1/kbest_root.sv",
    "rtl/release_1_1/kbest_search.sv",
    "rtl/release_1_1/kbest_shared.sv",
    "rtl/release_1_1/llr_former.sv",
    "rtl/release_1_1/soft_detector.sv",
    "rtl/release_1_1/survivor_list.sv",
    "rtl/release_1_1/target_unit.sv",
    "rtl/detector/vector_delay.sv",
    "rtl/detector/whitener.sv",
    "rtl/release_1_1/coefficient_fetch.sv",
    "rtl/release_1_1/covariance_accumulator.sv",
    "rtl/release_1_1/demapper_partition.sv",
    "rtl/release_1_1/equalizing_delay.sv",
    "rtl/release_1_1/frame_schedule.sv",
    "rtl/partition/residual_former.sv",
    "rtl/partition/spine_stage.sv",
    "rtl/release_1_1/window_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "reset_in_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "demapper_cluster_tb",
    "files": [
      "rtl/demapper_pkg.sv",
      "rtl/cells/sync_cell.sv",
      "rtl/memory/sram_covariance.sv",
      "rtl/memory/sram_window.sv",
      "rtl/memory/sram_coefficient.sv",
      "rtl/release_1_1/bist_engine.sv",
      "rtl/release_1_1/coefficient_memory.sv",
      "rtl/ring/ring_node.sv",
      "build/release_1_3/eco_sources/rtl/ring/partition_registers.sv",
      "rtl/detector/detector_pkg.sv",
      "rtl/release_1_1/kbest_layer.sv",
      "rtl/release_1_1/kbest_root.sv",
      "rtl/release_1_1/kbest_search.sv",
      "rtl/release_1_1/kbest_shared.sv",
      "rtl/release_1_1/llr_former.sv",
      "rtl/release_1_1/soft_detector.sv",
      "rtl/release_1_1/survivor_list.sv",
      "rtl/release_1_1/target_unit.sv",
      "rtl/detector/vector_delay.sv",
      "rtl/detector/whitener.sv",
      "rtl/release_1_1/coefficient_fetch.sv",
      "rtl/release_1_1/covariance_accumulator.sv",
      "rtl/release_1_1/demapper_partition.sv",
      "rtl/release_1_1/equalizing_delay.sv",
      "rtl/release_1_1/frame_schedule.sv",
      "rtl/partition/residual_former.sv",
      "rtl/partition/spine_stage.sv",
      "rtl/release_1_1/window_buffer.sv",
      "rtl/matrix/matrix_pkg.sv",
      "rtl/cells/reset_sync.sv",
      "rtl/release_1_2/matrix_column0.sv",
      "rtl/release_1_2/matrix_column1.sv",
      "rtl/release_1_2/matrix_column2.sv",
      "rtl/matrix/matrix_multiplier.sv",
      "rtl/release_1_2/matrix_pipeline.sv",
      "rtl/matrix/matrix_root.sv",
      "rtl/top/demapper_cluster.sv",
      "rtl/top/spine_head.sv",
      "rtl/top/tap_bist_control_register.sv",
      "rtl/top/tap_bist_status_register.sv",
      "rtl/top/tap_controller.sv",
      "build/release_1_3/eco_sources/rtl/top/tap_idcode_register.sv",
      "build/release_1_3/eco_sources/rtl/top/top_registers.sv",
      "build/release_1_3/eco_sources/tb/demapper_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.gen_partition[0].u_partition",
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=tags",
      "+test=noiseless",
      "+test=low_snr",
      "+test=align",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=tap",
      "+test=bist_traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cluster.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/demapper_partition/partition.mk",
    "sdc": [
      "constraints/demapper_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_vectors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
