# Dropped-zone interrupt: only the touched nets routed again
source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

read_db $eco_results/1_connect.odb
set block [ord::get_db_block]

set channel [open $eco_results/touched_nets.txt]
set touched [split [string trim [read $channel]] "\n"]
close $channel

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The touched nets are routed on the layers that the patch needs, and every
# other net keeps its wires
set touched_nets {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is missing"
  }
  lappend touched_nets $net
}
route_nets_within $eco_signal_layers [get_nets $touched]
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $touched [$net getName]] < 0} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "route: $held nets held as routed"

# Wires are removed only from nets that lost a pin, since their old wire still
# reaches it. Nets that only gained pins keep their wires for the router to start
# from, though it routes the part near a new pin anew.
set channel [open $eco_results/lost_pin_nets.txt]
set lost_pin [split [string trim [read $channel]] "\n"]
close $channel

global_route -start_incremental
set destroyed 0
foreach net $touched_nets {
  if {[lsearch -exact $lost_pin [$net getName]] >= 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "route: wires of $destroyed of [llength $touched] touched nets removed"
global_route -end_incremental -congestion_report_file $eco_reports/2_route_congestion.rpt
global_connect

detailed_route -output_drc $eco_reports/2_route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $eco_reports/2_route_antenna.rpt]
puts "route: antenna violations $antenna_violations"
write_db $eco_results/2_route.odb
write_def $eco_results/2_route.def
