# Decap share of the layout: decap cell area over standard-cell area
source [file join [file dirname [info script]] check_count.tcl]

read_layout decap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells without fill and decap, as utilization counts them
set decap_area 0.0
set cell_area 0.0
set decap_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[string match sg13g2_decap_* $name]} {
    set decap_area [expr {$decap_area + $area}]
    incr decap_cells
  } elseif {![string match sg13g2_fill_* $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set limit 0.04
expect [expr {$cell_area > 0}] "no standard cells in the layout"
set share [expr {$cell_area > 0 ? $decap_area / $cell_area : 0.0}]
puts [format "decap %d cells, %.0f um2 over %.0f um2 of standard cells: %.2f%% (at least %.0f%%)" \
  $decap_cells $decap_area $cell_area [expr {100 * $share}] [expr {100 * $limit}]]
expect [expr {$share >= $limit}] [format "decap share %.2f%% is under %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]

finish_check decap
