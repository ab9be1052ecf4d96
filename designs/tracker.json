{
  "top": "tracker",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sine_cosine.sv",
    "rtl/angle_cordic.sv",
    "rtl/framing_check.sv",
    "rtl/matrix_inverse.sv",
    "rtl/pilot_correlator.sv",
    "rtl/symbol_delay.sv",
    "rtl/estimate_interpolator.sv",
    "rtl/jones_corrector.sv",
    "rtl/phase_refiner.sv",
    "rtl/tracker.sv"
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
    "sync": true
  },
  "bench": {
    "top": "cpr_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/bit_sync.sv",
      "rtl/block_timer.sv",
      "rtl/fusion_half.sv",
      "rtl/fusion_engine.sv",
      "rtl/ahb_registers.sv",
      "rtl/config_apply.sv",
      "rtl/sticky_flags.sv",
      "rtl/pll_control.sv",
      "rtl/core_reset.sv",
      "rtl/cpr_top.sv",
      "models/pll_model_pkg.sv",
      "models/cpr_pll_model.sv",
      "tb/cpr_stimulus_pkg.sv",
      "tb/cpr_model_pkg.sv",
      "tb/cpr_ahb_master.sv",
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps,enable_restart",
      "+test=framing",
      "+test=violation,late_estimate",
      "+test=window",
      "+test=slip",
      "+test=ahb,write_cut,reset_response",
      "+test=lock",
      "+test=resets,pll_scan",
      "+test=idle",
      "+test=drift",
      "+test=phase_step"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tracker_0"
  },
  "spec": "doc/plan.rst",
  "model": "tb/cpr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
