# Scan shift mode, every chain clock at 25 MHz from the tester, 130 MHz grade

set core_period 40.0
set bus_period 40.0
# Port budgets outside the block, in ns of the port's clock
set stream_budget 3.1
set bus_budget 6.9
set irq_budget 3.81
# rst_n, aresetn and trst_n are timed from the ports, since test mode bypasses the synchronizers
set test_session 1
source [file join [file dirname [info script]] .. ircr_clocks.sdc]

# Shift holds scan_en high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift holds test_mode high, so every clock gate is transparent and the resets come straight from the ports
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] .. ircr_ports.sdc]
