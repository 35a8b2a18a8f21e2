# Global and detailed routing
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $::env(RESULTS_DIR)/4_3_finish.odb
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
set reports $::env(REPORTS_DIR)

proc worst_slack {corner min_max} {
  return [expr {[sta::worst_slack_scene [sta::find_corner $corner] $min_max] * 1e9}]
}

# Global route
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Antennas, with margin for the long nets into the macros
estimate_parasitics -global_routing
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/5_1_antenna.rpt

# Timing repair only where the global routes lost what the placement had. Hold
# is padded with delay cells again, to the same margin as before.
estimate_parasitics -global_routing
set setup_slack [expr {min([worst_slack slow max], [worst_slack fast max])}]
set hold_slack [expr {min([worst_slack slow min], [worst_slack fast min])}]
puts [format "slack on global routes: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_slack < $hold_margin} {
    set_dont_use $hold_blocked_cells
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $hold_blocked_cells
    set_dont_use $dont_use_cells
  }
  detailed_placement
  global_route -end_incremental
  global_connect
  estimate_parasitics -global_routing
}

report_stage 5_1_grt
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# Detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "antenna violations after detailed routing: $antenna_violations"
write_db $::env(RESULTS_DIR)/5_2_route.odb

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_2_route

# Router markers
set markers [router_markers $reports/5_2_route_drc.rpt]
set summary [open $reports/5_2_route_summary.rpt a]
puts $summary $markers
puts $summary "antenna violations $antenna_violations"
close $summary
puts $markers
