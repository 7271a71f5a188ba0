{
  "top": "bagual_cpe",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_synchronizer.sv",
    "rtl/lib/sram_1p_256x32.sv",
    "rtl/lib/sram_1p_256x64.sv",
    "rtl/lib/sram_2p_128x64.sv",
    "rtl/lib/synchronizer.sv",
    "rtl/subcarrier/angle_unit.sv",
    "rtl/subcarrier/complex_derotate.sv",
    "rtl/subcarrier/cosine_table.sv",
    "rtl/subcarrier/covariance_accumulator.sv",
    "rtl/subcarrier/covariance_lane.sv",
    "rtl/subcarrier/delay_line.sv",
    "rtl/subcarrier/derotator.sv",
    "rtl/subcarrier/frequency_load.sv",
    "rtl/subcarrier/input_nco.sv",
    "rtl/subcarrier/input_queue.sv",
    "rtl/subcarrier/output_nco.sv",
    "rtl/subcarrier/output_stage.sv",
    "rtl/subcarrier/phase_unwrap.sv",
    "rtl/subcarrier/raised_power.sv",
    "rtl/subcarrier/sine_cosine.sv",
    "rtl/subcarrier/subcarrier_cpe.sv",
    "rtl/top/register_map_pkg.sv",
    "rtl/top/bagual_cpe.sv",
    "rtl/top/bist_controller.sv",
    "rtl/top/capture_writer.sv",
    "rtl/top/config_crossing.sv",
    "rtl/top/distribution_stage.sv",
    "rtl/top/estimator_control.sv",
    "rtl/top/fft_butterfly.sv",
    "rtl/top/fft_engine.sv",
    "rtl/top/fft_twiddle_rom.sv",
    "rtl/top/fraction_divider.sv",
    "rtl/top/frequency_controller.sv",
    "rtl/top/header_correlator.sv",
    "rtl/top/header_matcher.sv",
    "rtl/top/integer_sqrt.sv",
    "rtl/top/interpolator.sv",
    "rtl/top/peak_search.sv",
    "rtl/top/ring_station.sv",
    "rtl/top/spectral_estimator.sv",
    "rtl/top/spectrum_accumulator.sv",
    "rtl/top/status_crossing.sv"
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
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/top_bench_pkg.sv",
      "tb/ring_agent.sv",
      "tb/symbol_agent.sv",
      "tb/bagual_cpe_tb.sv"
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
      "+test=threshold",
      "+test=state_into_track"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/estimator.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "subcarrier_cpe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bagual_cpe.tcl",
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