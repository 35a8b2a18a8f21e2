# Memory BIST mode, March C- at core speed, 130 MHz grade

set core_period 7.692
set bus_period 15.384
# Port budgets outside the block, in ns of the port's clock
set stream_budget 3.1
set bus_budget 6.9
set irq_budget 3.81
# rst_n, aresetn and trst_n enter asynchronously, through synchronizers or to the TAP's clear
set test_session 0
source [file join [file dirname [info script]] .. ircr_clocks.sdc]

# BIST runs in functional use, with scan_en low
set_case_analysis 0 [get_ports scan_en]
# BIST runs in functional use, with test_mode low
set_case_analysis 0 [get_ports test_mode]
# BIST select stays set while March C- runs, so every macro takes its BIST pins and BIST clock
set_case_analysis 1 [get_pins {u_resolver.u_engine.bist_select$*/Q}]

source [file join [file dirname [info script]] .. ircr_ports.sdc]
