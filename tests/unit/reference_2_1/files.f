tests/unit/reference_2_1/farrow_coefficients_r21.sv
tests/unit/reference_2_1/sync_2ff_r21.sv
tests/unit/reference_2_1/reset_sync_r21.sv
tests/unit/reference_2_1/clock_gate_r21.sv
tests/unit/reference_2_1/clock_mux_r21.sv
tests/unit/reference_2_1/sram_1p_512x32_r21.sv
tests/unit/reference_2_1/sram_2p_256x32_r21.sv
tests/unit/reference_2_1/clock_reset_r21.sv
tests/unit/reference_2_1/revision_id_r21.sv
tests/unit/reference_2_1/jtag_tap_r21.sv
tests/unit/reference_2_1/mbist_compare_r21.sv
tests/unit/reference_2_1/mbist_r21.sv
tests/unit/reference_2_1/adc_capture_r21.sv
tests/unit/reference_2_1/capture_reader_r21.sv
tests/unit/reference_2_1/marker_divider_r21.sv
tests/unit/reference_2_1/marker_detector_r21.sv
tests/unit/reference_2_1/resampler_queue_r21.sv
tests/unit/reference_2_1/farrow_filter_r21.sv
tests/unit/reference_2_1/resampler_window_r21.sv
tests/unit/reference_2_1/resampler_r21.sv
tests/unit/reference_2_1/fft_multiplier_r21.sv
tests/unit/reference_2_1/fft_butterfly_r21.sv
tests/unit/reference_2_1/fft_intake_r21.sv
tests/unit/reference_2_1/fft_sequencer_r21.sv
tests/unit/reference_2_1/fft_engine_r21.sv
tests/unit/reference_2_1/estimator_multiplier_r21.sv
tests/unit/reference_2_1/estimator_divider_r21.sv
tests/unit/reference_2_1/estimator_peak_search_r21.sv
tests/unit/reference_2_1/cordic_vectoring_r21.sv
tests/unit/reference_2_1/estimator_r21.sv
tests/unit/reference_2_1/host_receiver_r21.sv
tests/unit/reference_2_1/host_registers_r21.sv
tests/unit/reference_2_1/host_transmitter_r21.sv
tests/unit/reference_2_1/host_link_r21.sv
tests/unit/reference_2_1/callanish_core_r21.sv
tests/unit/reference_2_1/callanish_chip_r21.sv
