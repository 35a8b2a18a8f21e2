# Stuck-at capture mode: test_mode high, scan_en low for the capture pulse, every chain clock at 25 MHz, 130 MHz grade
# from the tester, as in shift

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

# test_mode is static for a whole test session: the chip holds it from a register and it settles before the
# first shift, so it stays constant here. It makes every clock gate transparent and hands the resets to the ports.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] .. ircr_ports.sdc]

# scan_en falls before the capture pulse and rises after it. The tester changes it within half its period
# after a clock edge, so the path from the pin to every scan flop's enable is timed for setup and hold.
set_input_delay {*}$core_clock -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.1 [get_ports scan_en]
