# Hold repair at the fast and slow corners, macro inputs included
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $::env(RESULTS_DIR)/4_1_cts.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells

estimate_parasitics -placement
puts [slack_figures]

# Hold cells
# Only the delay cell may pad a path, because the macro inputs need about 1 ns
# each at the slow corner and a chain of buffers would take several rows.
set_dont_use $hold_blocked_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $hold_blocked_cells
set_dont_use $dont_use_cells

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_2_hold

write_db $::env(RESULTS_DIR)/4_2_hold.odb
