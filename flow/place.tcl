# Timing-driven global placement
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(RESULTS_DIR)/2_3_pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

# Supplies of the buffers that placement added
global_connect

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $::env(RESULTS_DIR)/3_1_place_gp.odb
