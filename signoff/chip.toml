patience = 2

# DECKS
# The extra rules are left out, as at a release of a design over 10,000 cells.
[decks]
extra_rules = false

# CORNERS
# The pads' Liberty comes with every corner of the kit.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
# The bench's model of the one-port SRAM holds chosen read bits of one named memory, for the BIST
# runs that need a memory fault.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_1p_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PORT BUDGETS OF THE SPECIFICATION
# Function and BIST keep the board's JTAG windows. In scan the tester's timing table sets every
# window: inputs forced 20 ns after the previous rising edge, outputs strobed 10 ns before the next
# one, TMS and TDI forced 30 ns after the rising edge of TCK, and TDO strobed 5 ns before it.
[[timing.port]]
name = "jtag_tms"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "jtag_tdi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "jtag_tdo"
modes = ["func", "bist"]
output_ns = [0.0, 15.0]
load_ff = 10000

[[timing.port]]
name = "jtag_tms"
modes = ["scan_shift", "scan_capture"]
input_ns = [30.0, 30.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "jtag_tdi"
modes = ["scan_shift", "scan_capture"]
input_ns = [30.0, 30.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "jtag_tdo"
modes = ["scan_shift", "scan_capture"]
output_ns = [5.0, 5.0]
load_ff = 10000

[[timing.port]]
name = "adc_data*"
modes = ["scan_shift", "scan_capture"]
input_ns = [20.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_in_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [20.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_out_*"
modes = ["scan_shift", "scan_capture"]
output_ns = [10.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "scan_en"
modes = ["scan_capture"]
input_ns = [20.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["scan_shift", "scan_capture"]
input_ns = [20.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_clk"
modes = ["scan_shift", "scan_capture"]
load_ff = 10000

# DRIVERS
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "jtag_tck"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "jtag_trst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "sweep_sync"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# BOARD LOADS
# The output pads' Liberty limits stop short of the 10 pF board load that their tables still cover.
[[timing.macro_pin]]
name = ["u_pad_host_out_*/pad", "u_pad_host_clk/pad", "u_pad_jtag_tdo/pad"]
reason = "10 pF board load on the pad's outside pin, inside the pad's delay tables"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "estimator"
text = ["if (record_ready) begin"]
reason = "record_ready is low only while the core reset holds the estimator in IDLE too, so OUTPUT always finds it high"

[[coverage.exclude]]
module = "mbist"
text = ["default: begin"]
reason = "the control state holds one of its 7 named states from reset on, and no transition gives the eighth code"

# HAND-OFF DESCRIPTIONS
# The chain description, the STIL protocol and the TAP description are committed, and make signoff
# writes them again from the final layout and the TAP RTL before the run.
[[rebuilt]]
committed = "doc/handoff/scan_chains.tsv"
built = "build/handoff/scan_chains.tsv"

[[rebuilt]]
committed = "doc/handoff/callanish.stil"
built = "build/handoff/callanish.stil"

[[rebuilt]]
committed = "doc/handoff/callanish_tap.icl"
built = "build/handoff/callanish_tap.icl"
