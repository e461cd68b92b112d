`verilator_config
lint_off -file "*libs.ref/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/callanish_core.sv" -match "*scan_in*"
lint_off -rule PINMISSING -file "*rtl/callanish_chip.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/callanish_*.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/revision_id.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/callanish_core.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/callanish_chip.sv" -match "*pad_*"
