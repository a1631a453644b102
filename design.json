{
  "top": "reproject",
  "files": [
    "rtl/reproject_pkg.sv",
    "rtl/angle_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/stage_delay.sv",
    "rtl/carry_save_adder.sv",
    "rtl/blend_carry_save.sv",
    "rtl/sram_256x64.sv",
    "rtl/apb_registers.sv",
    "rtl/config_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/perf_counters.sv",
    "rtl/latency_monitor.sv",
    "rtl/tile_walker.sv",
    "rtl/ray_generator.sv",
    "rtl/face_projector.sv",
    "rtl/footprint.sv",
    "rtl/tile_tags.sv",
    "rtl/bank_arbiter.sv",
    "rtl/tile_fetch.sv",
    "rtl/tile_buffer.sv",
    "rtl/bilinear_filter.sv",
    "rtl/output_packer.sv",
    "rtl/reproject.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "reproject_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/reproject_ref_pkg.sv",
      "tb/frame_check_pkg.sv",
      "tb/apb_driver.sv",
      "tb/axi_read_memory.sv",
      "tb/axi_write_slave.sv",
      "tb/model_vector_check.sv",
      "tb/reproject_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=erp_edges",
      "+test=eac_corner",
      "+test=half",
      "+test=axi_errors +seed=11",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=5 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stale +seed=3",
      "+test=row_group",
      "+test=bounds",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reproject_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/reproject_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
