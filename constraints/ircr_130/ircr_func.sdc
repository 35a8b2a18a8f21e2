# Functional mode, 130 MHz grade

set core_period 7.692
set bus_period 15.384
# Port budgets outside the block, in ns of the port's clock
set stream_budget 3.1
set bus_budget 6.9
set irq_budget 3.81
# rst_n, aresetn and trst_n enter asynchronously, through synchronizers or to the TAP's clear
set test_session 0
source [file join [file dirname [info script]] .. ircr_clocks.sdc]

# Functional use ties scan_en low, so every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# Functional use ties test_mode low, so the clock gates follow their enables and resets are synchronized
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. ircr_ports.sdc]
