include = "signoff/ircr.limits.toml"
design = "design.json"

# clk and aclk come from one source outside, aclk at half the rate with rising edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/ircr/1_synth.v"
def = "build/ircr/final.def"
gds = "build/ircr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ircr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ircr_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ircr_bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ircr_capture.sdc"]

# Port budgets beyond the locked ones
# The tester drives and strobes the data ports during scan shift and capture too, on their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.1, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "s_axil_*"
modes = ["shift", "capture"]
input_ns = [0.1, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "irq"
modes = ["shift", "capture"]
output_ns = [0.0, 4.3]

# The scan enable switches around the capture pulse; the tester changes it within half its period
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.1, 20.0]

# In test mode the tester drives the resets on its clocks, and they reach the registers without synchronizers
[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.1, 20.0]

[[timing.port]]
name = "aresetn"
modes = ["shift", "capture"]
input_ns = [0.1, 20.0]

[[timing.port]]
name = "trst_n"
modes = ["shift", "capture"]
input_ns = [0.1, 20.0]

# Chain ends, on clk in every mode because the chains stay wired in functional use
[[timing.port]]
name = "scan_in*"
input_ns = [0.1, 3.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.5]

# Capture buffers
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Residual
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Channel estimates
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Preamble table
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Structure
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "register addresses are byte addresses of 32-bit words, so the two low bits are ignored"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "bist"]
reason = "core and bus resets, asserted and released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift", "capture"]
reason = "in test mode the resets bypass their synchronizers; the tester drives them on its clocks, and they are timed from the ports for setup and hold"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, asynchronous as IEEE 1149.1 asks. From Test-Logic-Reset the controller can move only to Run-Test/Idle, one state bit away, so a release near a tck edge leaves no illegal state. Into clk it passes only a two-flop synchronizer (u_bist.u_tap_reset_sync), whose level clears PRE_LOST with a core reset"

# BIST handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
reason = "BIST start level from the TAP into the always-on clk branch"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done_visible", "u_bist.running"]
reason = "BIST done and running levels back into tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail"]
reason = "fail flags are held from before done rises until the next start, and tck takes them only on the edge that first sees the synchronized done"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after the first global placement, and scan_out is tied low until then"
