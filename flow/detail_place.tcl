# Repair and detailed placement at the slow corner
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set reports $::env(REPORTS_DIR)

# Supplies of the cells that stitching added
global_connect

# Slew, load and fanout, scan enable included
# The functional constraints hold scan_en low by case analysis, and repair leaves
# a held port's net unbuffered, so the hold is lifted while its tree is built.
# It is lifted before the estimate, which gives a constant net no wire.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_limits.rpt
report_wns -digits 3
report_tns -digits 3
report_wns -digits 3 > $reports/3_place_wns.rpt
report_tns -digits 3 > $reports/3_place_tns.rpt
report_design_area
report_design_area > $reports/3_place_area.rpt

# Every cell on the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/3_3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
