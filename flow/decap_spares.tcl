# Spare-cell clusters over the core, then decap ahead of detailed routing
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $::env(RESULTS_DIR)/4_2_hold.odb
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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Row segments, which the floorplan cut around every macro and its halo
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}]]
}

# Width of one cluster in a row, its tie cells included
set cluster_width 0.0
set cluster_inputs 0
foreach {kind master count} $spare_cells {
  set width [expr {double([[$db findMaster $master] getWidth]) / $dbu}]
  set cluster_width [expr {$cluster_width + $count * $width}]
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr cluster_inputs $count
    }
  }
}
set ties [expr {($cluster_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set cluster_width [expr {$cluster_width + $ties * [[$db findMaster $spare_tie] getWidth] / double($dbu)}]

# Point on a row segment long enough for a cluster, nearest a wanted place
proc row_point {x y} {
  global segments cluster_width
  set best {}
  set best_distance 1e18
  foreach segment $segments {
    lassign $segment x0 row_y x1
    if {$x1 - $x0 < $cluster_width} {
      continue
    }
    set row_x [expr {min(max($x - $cluster_width / 2, $x0), $x1 - $cluster_width)}]
    set distance [expr {hypot($row_x + $cluster_width / 2 - $x, $row_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

# One cluster: gates and a flop side by side from a row point, every input tied
# low through tie cells of at most spare_tie_fanout loads. The gates and ties are
# dont_touch. The flop is not, because a dont_touch flop stops the tree builder.
proc add_cluster {index x y} {
  global db block dbu spare_cells spare_tie spare_tie_fanout
  set cells {}
  set inputs {}
  set place_x $x
  foreach {kind master count} $spare_cells {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${index}_${kind}_$i"]
      $inst setLocation [expr {round($place_x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set place_x [expr {$place_x + double([[$inst getMaster] getWidth]) / $dbu}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      lappend cells [list $kind $inst]
    }
  }
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie_index [expr {$first / $spare_tie_fanout}]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${index}_tie_$tie_index"]
    $tie setLocation [expr {round($place_x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    set place_x [expr {$place_x + double([[$tie getMaster] getWidth]) / $dbu}]
    set net [odb::dbNet_create $block "spare_${index}_tie_${tie_index}_net"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells [list tie $tie]
  }
  foreach entry $cells {
    lassign $entry kind inst
    if {$kind ne "flop"} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# Centre of each cluster as placed
proc cluster_centres {} {
  global block dbu
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[dict exists $sums $index]} {
      lassign [dict get $sums $index] sum_x sum_y cells
      dict set sums $index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr cells]]
    } else {
      dict set sums $index [list $x $y 1]
    }
  }
  set centres {}
  foreach index [lsort -integer [dict keys $sums]] {
    lassign [dict get $sums $index] sum_x sum_y cells
    lappend centres [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
  }
  return $centres
}

# Distance from each point of a 10 um grid over the core, macros included, to
# the nearest cluster
proc reach_map {centres} {
  global core_x0 core_y0 core_x1 core_y1
  set map {}
  for {set x $core_x0} {$x <= $core_x1 + 5.0} {set x [expr {$x + 10.0}]} {
    for {set y $core_y0} {$y <= $core_y1 + 5.0} {set y [expr {$y + 10.0}]} {
      lappend map [list [expr {min($x, $core_x1)}] [expr {min($y, $core_y1)}] 1e18]
    }
  }
  foreach centre $centres {
    set map [nearer_map $map $centre]
  }
  return $map
}

proc nearer_map {map centre} {
  lassign $centre cx cy
  lmap point $map {
    lassign $point x y distance
    list $x $y [expr {min($distance, hypot($x - $cx, $y - $cy))}]
  }
}

proc farthest_point {map} {
  set worst {0 0 -1.0}
  foreach point $map {
    if {[lindex $point 2] > [lindex $worst 2]} {
      set worst $point
    }
  }
  return $worst
}

# Clusters at the centres of a grid of pitch at most spare_pitch, each moved to
# the nearest row that can hold it
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set clusters 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    add_cluster $clusters {*}[row_point $x $y]
    incr clusters
  }
}
puts [format "spare grid %d x %d, pitch %.1f x %.1f um" $columns $rows $pitch_x $pitch_y]
detailed_placement

# Points that moving off the macros left beyond reach get a cluster of their own.
# Clusters are added until every point lies within spare_aim, a little inside
# the limit, because legalizing them moves their cells again.
set map [reach_map [cluster_centres]]
# Where a build allows it, points inside a macro that no row able to hold a cluster brings within the
# aim, less the margin that legalizing takes, are reported and left, and the search goes on with the
# rest of the core
proc row_reach {x y} {
  global segments cluster_width
  set best 1e18
  foreach segment $segments {
    lassign $segment x0 row_y x1
    if {$x1 - $x0 < $cluster_width} {
      continue
    }
    set row_x [expr {min(max($x - $cluster_width / 2, $x0), $x1 - $cluster_width)}]
    set best [expr {min($best, hypot($row_x + $cluster_width / 2 - $x, $row_y - $y))}]
  }
  return $best
}

set out_of_reach {}
if {[info exists spare_macro_points_left]} {
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  foreach point $map {
    lassign $point x y
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        if {[row_reach $x $y] > 2 * $spare_aim - $spare_reach} {
          lappend out_of_reach [list $x $y]
        }
        break
      }
    }
  }
  set map [lmap point $map {
    if {[lsearch -exact $out_of_reach [lrange $point 0 1]] >= 0} continue
    set point
  }]
}

lassign [farthest_point $map] worst_x worst_y worst
while {$worst > $spare_aim} {
  puts [format "point (%.0f, %.0f) lies %.1f um from a cluster, so one more goes beside it" $worst_x $worst_y $worst]
  lassign [row_point $worst_x $worst_y] x y
  add_cluster $clusters $x $y
  incr clusters
  set map [nearer_map $map [list [expr {$x + $cluster_width / 2}] $y]]
  lassign [farthest_point $map] worst_x worst_y worst
  if {$clusters > 2 * $columns * $rows} {
    error "spare clusters still leave ($worst_x, $worst_y) $worst um away"
  }
}
detailed_placement
set final_map [reach_map [cluster_centres]]
if {[llength $out_of_reach] > 0} {
  set left {}
  foreach point $final_map {
    if {[lsearch -exact $out_of_reach [lrange $point 0 1]] >= 0} {
      lappend left $point
    }
  }
  lassign [farthest_point $left] far_x far_y far
  puts [format "%d core points inside macros left out of reach, farthest (%.0f, %.0f) at %.1f um" \
    [llength $left] $far_x $far_y $far]
  set final_map [lmap point $final_map {
    if {[lsearch -exact $out_of_reach [lrange $point 0 1]] >= 0} continue
    set point
  }]
}
lassign [farthest_point $final_map] worst_x worst_y worst
if {$worst > $spare_reach} {
  error [format "core point (%.0f, %.0f) lies %.1f um from the nearest spare cluster" $worst_x $worst_y $worst]
}

# Spare figures, counted without ties, fill and decap
set spares 0
set instances 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    continue
  }
  incr instances
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* $master]} {
    incr spares
  }
}
set spare_summary [format "spares %d in %d clusters, %.2f%% of %d instances, farthest core point %.1f um from a cluster" \
  $spares $clusters [expr {100.0 * $spares / $instances}] $instances $worst]
puts $spare_summary

# Cluster map
set channel [open $::env(REPORTS_DIR)/4_3_spare_map.rpt w]
puts $channel "# Spare-cell clusters, written by flow/decap_spares.tcl: index, centre x and y (um)"
set index 0
foreach centre [cluster_centres] {
  puts $channel [format "%3d %9.1f %9.1f" $index {*}$centre]
  incr index
}
close $channel

# Decap
# The share is set by area, so each decap cell counts its own area toward the
# target that insert_decap spreads over the drop found on the grid.
proc cell_areas {} {
  global block dbu
  set cells 0.0
  set decap 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_decap_* [$master getName]]} {
      set decap [expr {$decap + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $decap]
}
global_connect
lassign [cell_areas] cell_area
set decap_masters {}
foreach name $decap_cells {
  set master [$db findMaster $name]
  lappend decap_masters $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
estimate_parasitics -placement
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap [expr {$decap_share * $cell_area}] -cells $decap_masters -net VDD
lassign [cell_areas] cell_area decap_area
set decap_summary [format "decap %.0f um2 over %.0f um2 of standard cells, %.2f%%" $decap_area $cell_area \
  [expr {100 * $decap_area / $cell_area}]]
puts $decap_summary
if {$decap_area < $decap_minimum * $cell_area} {
  error "decap is under [expr {100 * $decap_minimum}]% of the standard-cell area"
}

global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage 4_3_finish
set summary [open $::env(REPORTS_DIR)/4_3_finish_summary.rpt a]
puts $summary $spare_summary
puts $summary $decap_summary
close $summary

write_db $::env(RESULTS_DIR)/4_3_finish.odb
