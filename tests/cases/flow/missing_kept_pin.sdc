source constraints/func.sdc

# A kept cell that the netlist does not have, through the constraints' own lookup
set_case_analysis 0 [kept_pin u_no_such_buffer X]
