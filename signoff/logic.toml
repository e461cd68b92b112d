# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes from one clock tree to the next"

# CAPTURE FIFO
# The words cross inside the two-port SRAM, where the search does not look. The reader takes a word only
# below the synchronized write pointer, which is published at the edge that stores it.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.write_pointer_gray", "u_core.u_capture_reader.read_pointer_gray"]
reason = "FIFO pointers in Gray code, each published from a register on its own clock and taken through sync_2ff on the other"

# CAPTURE CONTROL
[[crossing]]
scheme = "synchroniser"
from = ["sweep_sync"]
reason = "sweep start pin, asynchronous to adc_clk, through sync_2ff; the word flag is formed from the synchronized level"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture_reader.capture_enable", "u_core.u_capture_reader.capture_reset", "u_core.u_adc_capture.capture_enable_ack", "u_core.u_adc_capture.capture_reset_ack", "u_core.u_adc_capture.overflow_toggle"]
reason = "capture enable, capture reset handshake and its acknowledges, and the overflow toggle: one register each, through sync_2ff on the other clock"

# BIST AND TAP
# Test mode changes only with the functional clocks stopped. Every mode fixes it by case analysis at the
# kept buffer, so it shows no crossing.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.bist_request"]
reason = "BIST request level from a TAP register that Test-Logic-Reset clears, through sync_2ff on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.result_valid"]
reason = "BIST done flag from a register, through sync_2ff on jtag_tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.bist_running"]
reason = "BIST running state registered once on clk_core, through sync_2ff on jtag_tck; read as a status bit only"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.result_pass"]
reason = "the TAP holds the pass bits in jtag_tck registers that load only while the synchronized done flag is low; the core changes them only as done rises at the end of a run or as rst_n clears done with them, so the held copy was loaded after their last change and stays unchanged while done reads high"

# CAPTURE PORT A IN BIST
# Port A of the capture SRAM runs on adc_clk in function and on clk_core in BIST.
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["u_core.u_mbist.access_data", "u_core.u_mbist.bist_address", "u_core.u_mbist.bist_enable", "u_core.u_mbist.bist_write", "u_core.u_mbist.capture_access"]
reason = "BIST drives port A only between selecting clk_core for it and releasing it, four cycles away on each side, and holds its idle values while port A is on adc_clk"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_capture.bist_a_read_data"]
reason = "port A read data are compared only on BIST reads, which run with port A on clk_core; on adc_clk the compare flag is low, so the mismatch register loads 0"

[[crossing]]
scheme = "static"
modes = ["bist"]
from = ["u_core.u_adc_capture.capture_write_enable", "u_core.u_adc_capture.capture_write_address", "u_core.u_adc_capture.capture_write_data"]
reason = "BIST starts only with capture disabled and acknowledged, so the ADC side issues no write and holds address and data while port A is on clk_core"

[[crossing]]
scheme = "static"
modes = ["bist"]
from = ["u_core.u_clock_reset.u_adc_reset_sync.released"]
reason = "BIST must not be requested until adc_clk has run since rst_n (specification, ADC clock stopped), and rst_n also clears the clock select, so the ADC reset is released only while BIST is idle and port A is on adc_clk"

# RESETS
[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
reason = "chip reset, asserted asynchronously and released in each domain by its reset_sync"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the TAP's own asynchronous reset, without a synchronizer as usual for a TAP; the board holds it low while the TAP is unused and releases it with jtag_tck stopped"

# SCAN MODES
# The tester runs clk_core and adc_clk at 40 ns in phase, and the scan constraints time them together.
[[crossing]]
scheme = "other"
modes = ["scan_shift", "scan_capture"]
from = ["rst_n"]
reason = "test mode bypasses the reset synchronizers, so rst_n reaches every reset pin directly and is timed as a tester input against clk_core"

[[crossing]]
scheme = "other"
modes = ["scan_shift", "scan_capture"]
from = ["adc_data", "u_core.u_mbist.access_data", "u_core.u_mbist.bist_address", "u_core.u_mbist.bist_enable", "u_core.u_mbist.bist_write", "u_core.u_mbist.capture_access", "u_core.u_capture.bist_a_read_data"]
reason = "tester inputs and paths between clk_core and adc_clk, which the tester drives as one clock"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["host_out_data"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, from the adc_data[7:0] pad nets to the kept scan-out buffers; scan_en is tied low in function. In test mode host_out_data carries the chain ends through the kept muxes, where the RTL passes adc_data[7:0] straight through, so those outputs are rewired. adc_data[7:0] keep their functional loads and stay compared"
