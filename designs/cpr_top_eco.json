{
  "top": "cpr_top",
  "files": [
    "build/eco/src/rtl/cpr_pkg.sv",
    "build/eco/src/rtl/cpr_tables_pkg.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/bit_sync.sv",
    "build/eco/src/rtl/sram_128x64.sv",
    "build/eco/src/rtl/sram_64x64.sv",
    "build/eco/src/rtl/sine_cosine.sv",
    "build/eco/src/rtl/angle_cordic.sv",
    "build/eco/src/rtl/framing_check.sv",
    "build/eco/src/rtl/matrix_inverse.sv",
    "build/eco/src/rtl/pilot_correlator.sv",
    "build/eco/src/rtl/symbol_delay.sv",
    "build/eco/src/rtl/estimate_interpolator.sv",
    "build/eco/src/rtl/jones_corrector.sv",
    "build/eco/src/rtl/phase_refiner.sv",
    "build/eco/src/rtl/tracker.sv",
    "build/eco/src/rtl/block_timer.sv",
    "build/eco/src/rtl/fusion_half.sv",
    "build/eco/src/rtl/fusion_engine.sv",
    "build/eco/src/rtl/ahb_registers.sv",
    "build/eco/src/rtl/config_apply.sv",
    "build/eco/src/rtl/sticky_flags.sv",
    "build/eco/src/rtl/pll_control.sv",
    "build/eco/src/rtl/core_reset.sv",
    "build/eco/src/rtl/cpr_pll.sv",
    "build/eco/src/rtl/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cpr_tb",
    "files": [
      "build/eco/src/models/pll_model_pkg.sv",
      "build/eco/src/tb/cpr_stimulus_pkg.sv",
      "build/eco/src/tb/cpr_model_pkg.sv",
      "build/eco/src/tb/cpr_ahb_master.sv",
      "build/eco/src/tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=framing",
      "+test=violation",
      "+test=window",
      "+test=slip",
      "+test=ahb",
      "+test=lock",
      "+test=resets",
      "+test=idle",
      "+test=drift",
      "+test=phase_step"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/cpr_model_pkg.sv",
  "macros": [
    "tracker",
    "cpr_pll",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpr_top_func.sdc"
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
