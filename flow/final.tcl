# Fill cells and the final views
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $::env(RESULTS_DIR)/5_3_eco.odb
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

filler_placement $filler_cells
global_connect
check_placement -verbose

# Fill cells hold no devices, so the netlist leaves them out.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $filler_cells $::env(RESULTS_DIR)/final.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_4_final
