tb/callanish_tb_pkg.sv
tb/host_model.sv
tb/adc_source.sv
tests/streams/tap_update/tb_tap_update.sv
