source constraints/func.sdc

# jtag_tdo left without an output delay
unset_output_delay -clock jtag_tck [get_ports jtag_tdo]
