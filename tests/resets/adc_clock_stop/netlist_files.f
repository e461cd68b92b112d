tb/callanish_tb_pkg.sv
tb/host_model.sv
tb/adc_source.sv
tb/jtag_driver.sv
tests/resets/adc_clock_stop/tb_adc_clock_stop.sv
