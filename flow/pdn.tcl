# Power grid of ircr
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(RESULTS_DIR)/2_2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# Supply nets, the SRAMs' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Pairs of TopMetal1 straps sit at die width / (3 * pairs per feed) apart, so
# that one pair is centred on each feed point at 1/6, 1/2 and 5/6 of the width.
set tm1_pitch [expr {$die_width / (3.0 * $tm1_pairs_per_feed)}]
set tm1_offset [expr {$tm1_pitch - $tm1_strap_spacing / 2 - $tm1_strap_width - $core_x0}]

# Metal5 stripes run between rails, never over one: a stripe over a rail blocks
# that rail's via stack to TopMetal1, and one wider than the kit's gap blocks
# the stacks of the rail beside it.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set m5_pitch [expr {$m5_stripe_rows * $row_height}]
# The offset places the stripe's centre line, so mid-row keeps it clear of the
# Metal5 pads of both rails' via stacks.
set m5_offset [expr {$row_height / 2}]
set m5_spacing [expr {$m5_stripe_rows / 2 * $row_height - $m5_stripe_width}]

# The rows beside the column macros are short stubs that no strap of the
# regular set crosses, so one more pair runs along each side of the core.
set core_width [expr {double([$core dx]) / $dbu}]
set edge_pair [expr {2 * $tm1_edge_width + $tm1_strap_spacing}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_stripe_width -spacing [format %.3f $m5_spacing] \
  -pitch [format %.3f $m5_pitch] -offset [format %.3f $m5_offset]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_strap_spacing \
  -pitch [format %.2f $tm1_pitch] -offset [format %.2f $tm1_offset] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_edge_width -spacing $tm1_strap_spacing \
  -pitch [format %.2f [expr {$core_width - $edge_pair}]] -offset 0 -number_of_straps 2

# A full via stack under a wide strap would close the Metal2 and Metal4 tracks
# below it at every rail, so each rail takes a few columns of cuts only.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $via_stack_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Denser Metal5 stripes over each macro cross both its VDD! band at the pin edge
# and its VDDARRAY! band, whatever the orientation.
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -voltage_domains CORE \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $m5_macro_stripe_width -pitch $m5_macro_stripe_pitch \
  -offset [expr {$m5_macro_stripe_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply pins at the six feed points of each rail
# The chip's TopMetal2 straps feed each rail through three via stacks on the north
# edge and three on the south, so only the strap ends under them become pins.
proc strap_near {net x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_distance 1e9
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($centre - $x) < $best_distance} {
        set best_distance [expr {abs($centre - $x)}]
        set best $box
      }
    }
  }
  return $best
}

set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  $port setIoType INOUT
  $port setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $port setSpecial
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach fraction $feed_fractions {
    set box [strap_near $net [expr {$fraction * $die_width}]]
    if {$box eq ""} {
      error "no TopMetal1 strap of $net_name near [expr {$fraction * $die_width}] um"
    }
    foreach {y0 y1} [list 0 $pin_length [expr {[$die yMax] - $pin_length}] [$die yMax]] {
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $tm1 [$box xMin] $y0 [$box xMax] $y1
      $pin setPlacementStatus FIRM
    }
    puts [format "%s feed at x %.2f to %.2f um, north and south" $net_name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}

# Grid check before placement
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULTS_DIR)/2_3_pdn.odb
