tb/callanish_tb_pkg.sv
tb/host_model.sv
tb/adc_source.sv
tb/jtag_driver.sv
tests/resets/pin_resets/tb_pin_resets.sv
