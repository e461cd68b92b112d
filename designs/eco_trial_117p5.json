{
  "top": "callanish_chip",
  "files": [
    "build/eco-trial/rtl/farrow_coefficients.sv",
    "build/eco-trial/rtl/sync_2ff.sv",
    "build/eco-trial/rtl/reset_sync.sv",
    "build/eco-trial/rtl/clock_gate.sv",
    "build/eco-trial/rtl/clock_mux.sv",
    "build/eco-trial/rtl/sram_1p_512x32.sv",
    "build/eco-trial/rtl/sram_2p_256x32.sv",
    "build/eco-trial/rtl/clock_reset.sv",
    "build/eco-trial/rtl/revision_id.sv",
    "build/eco-trial/rtl/jtag_tap.sv",
    "build/eco-trial/rtl/mbist_compare.sv",
    "build/eco-trial/rtl/mbist.sv",
    "build/eco-trial/rtl/adc_capture.sv",
    "build/eco-trial/rtl/capture_reader.sv",
    "build/eco-trial/rtl/marker_divider.sv",
    "build/eco-trial/rtl/marker_detector.sv",
    "build/eco-trial/rtl/resampler_queue.sv",
    "build/eco-trial/rtl/farrow_filter.sv",
    "build/eco-trial/rtl/resampler_window.sv",
    "build/eco-trial/rtl/resampler.sv",
    "build/eco-trial/rtl/fft_multiplier.sv",
    "build/eco-trial/rtl/fft_butterfly.sv",
    "build/eco-trial/rtl/fft_intake.sv",
    "build/eco-trial/rtl/fft_sequencer.sv",
    "build/eco-trial/rtl/fft_engine.sv",
    "build/eco-trial/rtl/estimator_multiplier.sv",
    "build/eco-trial/rtl/estimator_divider.sv",
    "build/eco-trial/rtl/estimator_peak_search.sv",
    "build/eco-trial/rtl/cordic_vectoring.sv",
    "build/eco-trial/rtl/estimator.sv",
    "build/eco-trial/rtl/host_receiver.sv",
    "build/eco-trial/rtl/host_registers.sv",
    "build/eco-trial/rtl/host_transmitter.sv",
    "build/eco-trial/rtl/host_link.sv",
    "build/eco-trial/rtl/callanish_core.sv",
    "build/eco-trial/rtl/callanish_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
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
      "build/eco-trial/tb/callanish_tb_pkg.sv",
      "build/eco-trial/tb/host_model.sv",
      "build/eco-trial/tb/adc_source.sv",
      "build/eco-trial/tb/jtag_driver.sv",
      "build/eco-trial/tb/callanish_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco-trial/tests/cases/chip"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=8.51",
      "+test=config +period_ns=8.51",
      "+test=teeth +period_ns=8.51",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +period_ns=8.51",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+19 +period_ns=8.51",
      "+test=refused +period_ns=8.51",
      "+test=tap +verilator+rand+reset+2 +verilator+seed+3 +period_ns=8.51",
      "+test=bist +period_ns=8.51",
      "+test=restart +period_ns=8.51",
      "+test=link_start +period_ns=8.51",
      "+test=last_bin +period_ns=8.51",
      "+test=bist_again +period_ns=8.51"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco-trial/model/chain.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grade_117p5.tcl",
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
