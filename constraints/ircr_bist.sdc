# Memory BIST mode, March C- at core speed

set core_period 8.695
set bus_period 17.39
# Port budgets outside the block, in ns of the port's clock
set stream_budget 3.5
set bus_budget 7.8
set irq_budget 4.3
# rst_n, aresetn and trst_n enter asynchronously, through synchronizers or to the TAP's clear
set test_session 0
source [file join [file dirname [info script]] ircr_clocks.sdc]

# BIST runs in functional use, with scan_en low
set_case_analysis 0 [get_ports scan_en]
# BIST runs in functional use, with test_mode low
set_case_analysis 0 [get_ports test_mode]
# BIST select stays set while March C- runs, so every macro takes its BIST pins and BIST clock
set_case_analysis 1 [get_pins {u_resolver.u_engine.bist_select$*/Q}]

source [file join [file dirname [info script]] ircr_ports.sdc]
