source constraints/func.sdc

# A register pin that the netlist does not have, as after a rename in the RTL
set_false_path -hold -to [get_pins u_core/u_host_link/u_registers/no_such_register/D]
