rtl/farrow_coefficients.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sram_1p_512x32.sv
rtl/sram_2p_256x32.sv
rtl/clock_reset.sv
rtl/revision_id.sv
rtl/jtag_tap.sv
rtl/mbist_compare.sv
rtl/mbist.sv
rtl/adc_capture.sv
rtl/capture_reader.sv
rtl/marker_divider.sv
rtl/marker_detector.sv
rtl/resampler_queue.sv
rtl/farrow_filter.sv
rtl/resampler_window.sv
rtl/resampler.sv
rtl/fft_multiplier.sv
rtl/fft_butterfly.sv
rtl/fft_intake.sv
rtl/fft_sequencer.sv
rtl/fft_engine.sv
rtl/estimator_multiplier.sv
rtl/estimator_divider.sv
rtl/estimator_peak_search.sv
rtl/cordic_vectoring.sv
rtl/estimator.sv
rtl/host_receiver.sv
rtl/host_registers.sv
rtl/host_transmitter.sv
rtl/host_link.sv
rtl/callanish_core.sv
rtl/callanish_chip.sv
