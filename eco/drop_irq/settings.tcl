# Settings of the dropped-zone interrupt ECO, by stage
source [file join [file dirname [info script]] .. .. flow settings.tcl]

# Start: release 1.1's final database, and this ECO's folders
set eco_start_db $::env(ECO_START_DB)
set eco_results $::env(ECO_RESULTS_DIR)
set eco_reports $::env(ECO_REPORTS_DIR)

# Spare binding
# A gate may sit this far from the centre of the pins it joins, and a clock leaf
# or a reset-pin net takes a new sink only below the cells' fanout limit.
set eco_spare_reach 320.0
set eco_fanout_limit 8

# Routing
# The touched nets route on Metal2 and Metal3. Without this range the router took
# two thirds of the new wire to Metal4 and Metal5.
set eco_signal_layers Metal2-Metal3
