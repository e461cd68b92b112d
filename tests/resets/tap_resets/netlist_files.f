tb/callanish_tb_pkg.sv
tb/host_model.sv
tb/adc_source.sv
tests/resets/tap_resets/tb_tap_resets.sv
