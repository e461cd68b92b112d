tb/callanish_tb_pkg.sv
tb/host_model.sv
tb/adc_source.sv
tb/jtag_driver.sv
tests/streams/stream_stall/tb_stream_stall.sv
