{
  "top": "bagual_cpe",
  "files": [
    "build/eco1/src/rtl/lib/clock_gate.sv",
    "build/eco1/src/rtl/lib/clock_mux.sv",
    "build/eco1/src/rtl/lib/reset_synchronizer.sv",
    "build/eco1/src/rtl/lib/sram_1p_256x32.sv",
    "build/eco1/src/rtl/lib/sram_1p_256x64.sv",
    "build/eco1/src/rtl/lib/sram_2p_128x64.sv",
    "build/eco1/src/rtl/lib/synchronizer.sv",
    "build/eco1/src/rtl/subcarrier/angle_unit.sv",
    "build/eco1/src/rtl/subcarrier/complex_derotate.sv",
    "build/eco1/src/rtl/subcarrier/cosine_table.sv",
    "build/eco1/src/rtl/subcarrier/covariance_accumulator.sv",
    "build/eco1/src/rtl/subcarrier/covariance_lane.sv",
    "build/eco1/src/rtl/subcarrier/delay_line.sv",
    "build/eco1/src/rtl/subcarrier/derotator.sv",
    "build/eco1/src/rtl/subcarrier/frequency_load.sv",
    "build/eco1/src/rtl/subcarrier/input_nco.sv",
    "build/eco1/src/rtl/subcarrier/input_queue.sv",
    "build/eco1/src/rtl/subcarrier/output_nco.sv",
    "build/eco1/src/rtl/subcarrier/output_stage.sv",
    "build/eco1/src/rtl/subcarrier/phase_unwrap.sv",
    "build/eco1/src/rtl/subcarrier/raised_power.sv",
    "build/eco1/src/rtl/subcarrier/sine_cosine.sv",
    "build/eco1/src/rtl/subcarrier/subcarrier_cpe.sv",
    "build/eco1/src/rtl/top/register_map_pkg.sv",
    "build/eco1/src/rtl/top/bagual_cpe.sv",
    "build/eco1/src/rtl/top/bist_controller.sv",
    "build/eco1/src/rtl/top/capture_writer.sv",
    "build/eco1/src/rtl/top/config_crossing.sv",
    "build/eco1/src/rtl/top/distribution_stage.sv",
    "build/eco1/src/rtl/top/estimator_control.sv",
    "build/eco1/src/rtl/top/fft_butterfly.sv",
    "build/eco1/src/rtl/top/fft_engine.sv",
    "build/eco1/src/rtl/top/fft_twiddle_rom.sv",
    "build/eco1/src/rtl/top/fraction_divider.sv",
    "build/eco1/src/rtl/top/frequency_controller.sv",
    "build/eco1/src/rtl/top/header_correlator.sv",
    "build/eco1/src/rtl/top/header_matcher.sv",
    "build/eco1/src/rtl/top/integer_sqrt.sv",
    "build/eco1/src/rtl/top/interpolator.sv",
    "build/eco1/src/rtl/top/peak_search.sv",
    "build/eco1/src/rtl/top/ring_station.sv",
    "build/eco1/src/rtl/top/spectral_estimator.sv",
    "build/eco1/src/rtl/top/spectrum_accumulator.sv",
    "build/eco1/src/rtl/top/status_crossing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "sync": true
  },
  "bench": {
    "top": "bagual_cpe_tb",
    "files": [
      "build/eco1/src/tb/models/fakeregfile_128x64.sv",
      "build/eco1/src/tb/models/fakeram_256x64.sv",
      "build/eco1/src/tb/models/fakeram7_256x32.sv",
      "build/eco1/src/tb/top_bench_pkg.sv",
      "build/eco1/src/tb/ring_agent.sv",
      "build/eco1/src/tb/symbol_agent.sv",
      "build/eco1/src/tb/bagual_cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=power_virus",
      "+test=acquire",
      "+test=late_round",
      "+test=resets",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_sc2. +bist_expect=30",
      "+test=capture_stall",
      "+test=full_scale",
      "+test=threshold,state_into_track",
      "+test=track_limit",
      "+test=track_limit_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/estimator.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "subcarrier_cpe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bagual_cpe_1200.tcl",
    "sdc": [
      "constraints/bagual_cpe.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ]
}
