{
  "top": "tdoa",
  "files": [
    "rtl/tdoa_pkg.sv",
    "rtl/tdoa.sv",
    "rtl/tdoa_bank.sv",
    "rtl/tdoa_butterfly.sv",
    "rtl/tdoa_clock_gate.sv",
    "rtl/tdoa_cross_power.sv",
    "rtl/tdoa_ifft.sv",
    "rtl/tdoa_ingress.sv",
    "rtl/tdoa_lane.sv",
    "rtl/tdoa_magnitude.sv",
    "rtl/tdoa_occasion_tracker.sv",
    "rtl/tdoa_peak_search.sv",
    "rtl/tdoa_ready_gate.sv",
    "rtl/tdoa_regfile_128x64.sv",
    "rtl/tdoa_regfile_64x64.sv",
    "rtl/tdoa_reset_dist.sv",
    "rtl/tdoa_reset_sync.sv",
    "rtl/tdoa_result_fifo.sv",
    "rtl/tdoa_sched.sv",
    "rtl/tdoa_sdf_memory_stage.sv",
    "rtl/tdoa_sdf_stage.sv",
    "rtl/tdoa_skid_buffer.sv",
    "rtl/tdoa_solver.sv",
    "rtl/tdoa_solver_divider.sv",
    "rtl/tdoa_solver_engine.sv",
    "rtl/tdoa_solver_multiplier.sv",
    "rtl/tdoa_sram_128x64.sv",
    "rtl/tdoa_sram_64x28.sv",
    "rtl/tdoa_sync.sv",
    "rtl/tdoa_twiddle.sv",
    "rtl/tdoa_twiddle_rom.sv",
    "rtl/tdoa_w8.sv",
    "rtl/tdoa_whiten.sv",
    "rtl/tdoa_word_packer.sv",
    "rtl/tdoa_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "l2_clk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "l2_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdoa_tb",
    "files": [
      "tb/tdoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nominal_rate",
      "+test=config_changes",
      "+test=sparse_occasions",
      "+test=solver_cases",
      "+test=framing",
      "+test=double_close",
      "+test=stall_empty",
      "+test=reset_core",
      "+test=reset_l2",
      "+test=reset_staggered",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tdoa_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/tdoa.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}