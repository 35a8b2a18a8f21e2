# Utilization and core aspect of a finished ircr layout, as the floorplan check counts them
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] check_count.tcl]

# The target is met within two points either way. Above it the router runs
# short of room, and below it the core is larger than the design needs.
set tolerance 0.02
puts [format "target %.0f%%, held within %.0f points" [expr {100 * $target_utilization}] [expr {100 * $tolerance}]]

set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : ""}]
if {![expect [file isfile $layout_def] "no layout $layout_def (LAYOUT_DEF)"]} {
  finish_check utilization
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Standard cells without fill and decap, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
expect [expr {$macro_count > 0}] "the layout holds no macro"
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%%: cells %.0f um2 and macros %.0f um2 over a core of %.0f um2" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
set low [expr {$target_utilization - $tolerance}]
set high [expr {$target_utilization + $tolerance}]
expect [expr {$utilization >= $low && $utilization <= $high}] [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# The core keeps the planned rectangle within 5% of its ratio
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set aspect [expr {$width / $height}]
puts [format "core %.2f x %.2f um, aspect %.3f:1" $width $height $aspect]
expect [expr {abs($aspect - $aspect_ratio) <= 0.05 * $aspect_ratio}] \
  [format "core aspect %.3f:1 is more than 5%% from %.2f:1" $aspect $aspect_ratio]

finish_check utilization
