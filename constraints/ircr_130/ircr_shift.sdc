# Scan shift mode, every chain clock at 25 MHz from the tester, 130 MHz grade

set core_period 40.0
set bus_period 40.0
# Port budgets outside the block, in ns of the port's clock. The tester's clocks are those of
# release 1.1, so its test-mode budgets stay as they were.
set stream_budget 3.5
set bus_budget 7.8
set irq_budget 4.3
# rst_n, aresetn and trst_n are timed from the ports, since test mode bypasses the synchronizers
set test_session 1
source [file join [file dirname [info script]] .. ircr_clocks.sdc]

# Shift holds scan_en high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift holds test_mode high, so every clock gate is transparent and the resets come straight from the ports
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] .. ircr_ports.sdc]
