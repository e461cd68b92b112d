{
  "top": "callanish_chip",
  "files": [
    "rtl/farrow_coefficients.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_reset.sv",
    "rtl/revision_id.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_compare.sv",
    "rtl/mbist.sv",
    "rtl/adc_capture.sv",
    "rtl/capture_reader.sv",
    "rtl/marker_divider.sv",
    "rtl/marker_detector.sv",
    "rtl/resampler_queue.sv",
    "rtl/farrow_filter.sv",
    "rtl/resampler_window.sv",
    "rtl/resampler.sv",
    "rtl/fft_multiplier.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_intake.sv",
    "rtl/fft_sequencer.sv",
    "rtl/fft_engine.sv",
    "rtl/estimator_multiplier.sv",
    "rtl/estimator_divider.sv",
    "rtl/estimator_peak_search.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/estimator.sv",
    "rtl/host_receiver.sv",
    "rtl/host_registers.sv",
    "rtl/host_transmitter.sv",
    "rtl/host_link.sv",
    "rtl/callanish_core.sv",
    "rtl/callanish_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "callanish_tb",
    "files": [
      "tb/callanish_tb_pkg.sv",
      "tb/host_model.sv",
      "tb/adc_source.sv",
      "tb/jtag_driver.sv",
      "tb/callanish_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/chip"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=8.0",
      "+test=config +period_ns=8.0",
      "+test=teeth +period_ns=8.0",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +period_ns=8.0",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+19 +period_ns=8.0",
      "+test=refused +period_ns=8.0",
      "+test=tap +verilator+rand+reset+2 +verilator+seed+3 +period_ns=8.0",
      "+test=bist +period_ns=8.0",
      "+test=restart +period_ns=8.0",
      "+test=link_start +period_ns=8.0",
      "+test=last_bin +period_ns=8.0",
      "+test=bist_again +period_ns=8.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chain.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grade_125.tcl",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ]
}
