# ADC INTERFACE
# Data change from 0.8 ns to 4.5 ns after each edge of adc_clk at the pin. Rising edges carry the
# target channel and falling edges the marker channel.
set adc_inputs [chip_ports adc_data*]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 0.8 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 4.5 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 0.8 -add_delay $adc_inputs
