`verilator_config
lint_off -rule DECLFILENAME -file "*checks/clock_gate_cell.v"
lint_off -rule LATCH -file "*checks/clock_gate_cell.v"
