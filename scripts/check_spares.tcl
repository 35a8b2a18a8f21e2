# Spare cells of the layout: share, tie-offs and reach from every point of the core
source [file join [file dirname [info script]] check_count.tcl]

read_layout spares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares are found by name. Those closer than cluster_reach to another spare
# belong to its cluster.
set spare_pattern {(?i)(^|[._])spare}
set cluster_reach 20.0
set grid_step 10.0
set reach_limit 150.0
set share_range {0.012 0.018}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc tie_driven {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 1
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    return 0
  }
  return [string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]
}

proc driven {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return 1
    }
  }
  return 0
}

proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 1
    }
  }
  return 0
}

# Spares and the instances they are counted against. A tie cell named as a
# spare only holds the others' inputs, so it is not one.
set spares {}
set instances 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    continue
  }
  incr instances
  if {[regexp $spare_pattern [$inst getName]] && ![string match sg13g2_tie* $master]} {
    lappend spares $inst
  }
}

# Spares used by an ECO
# A spare whose output drives a load has become logic. It stays out of the
# share and the clusters, and a cluster with no free cell left drops out.
set free {}
set used [dict create]
set cells [dict create]
foreach inst $spares {
  set name [$inst getName]
  if {![regexp {(?i)spare_([0-9]+)_(.+)$} $name -> cluster cell]} {
    set cluster $name
    set cell $name
  }
  if {[drives_load $inst]} {
    dict lappend used $cluster $cell
  } else {
    lappend free $inst
    dict lappend cells $cluster $cell
  }
}
if {[dict size $used] > 0} {
  puts "spares used by an ECO: [llength [concat {*}[dict values $used]]] in [dict size $used] clusters"
  foreach cluster [lsort -dictionary [dict keys $used]] {
    set left [expr {[dict exists $cells $cluster] ? [lsort -dictionary [dict get $cells $cluster]] : "none"}]
    puts "  cluster $cluster: used [lsort -dictionary [dict get $used $cluster]], left $left"
  }
}

set share [expr {double([llength $free]) / max(1, $instances)}]
puts [format "spares %d of %d instances without fill and decap: %.2f%% (%.1f%% to %.1f%%)" [llength $free] \
  $instances [expr {100 * $share}] [expr {100 * [lindex $share_range 0]}] [expr {100 * [lindex $share_range 1]}]]
expect [expr {$share >= [lindex $share_range 0] && $share <= [lindex $share_range 1]}] \
  [format "spare share %.2f%% lies outside %.1f%% to %.1f%%" [expr {100 * $share}] \
  [expr {100 * [lindex $share_range 0]}] [expr {100 * [lindex $share_range 1]}]]

# Inputs: a free spare's on a tie cell or a supply, a used spare's on a driven net
set untied {}
set floating {}
set unplaced {}
set masters [dict create]
foreach inst $spares {
  set in_use [expr {$inst ni $free}]
  if {!$in_use} {
    dict incr masters [[$inst getMaster] getName]
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$in_use} {
      if {$net eq "NULL" || ![driven $net]} {
        lappend floating $pin
      }
    } elseif {$net eq "NULL" || ![tie_driven $net]} {
      lappend untied $pin
    }
  }
}
puts "spare cells by kind: $masters"
expect [expr {[llength $spares] > 0}] "no instance is named as a spare"
expect [expr {[llength $untied] == 0}] "[llength $untied] spare inputs not tied off, such as [lrange $untied 0 2]"
expect [expr {[llength $floating] == 0}] \
  "[llength $floating] inputs of used spares have no driver, such as [lrange $floating 0 2]"
expect [expr {[llength $unplaced] == 0}] "[llength $unplaced] spares are not placed, such as [lrange $unplaced 0 2]"

# Clusters of free spares, joined by nearness
set points [lmap inst $free {centre $inst}]
set count [llength $points]
set parent {}
for {set i 0} {$i < $count} {incr i} {
  lappend parent $i
}
proc root {i} {
  global parent
  while {[lindex $parent $i] != $i} {
    set i [lindex $parent $i]
  }
  return $i
}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] xi yi
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $points $j] xj yj
    if {abs($xi - $xj) <= $cluster_reach && abs($yi - $yj) <= $cluster_reach
        && hypot($xi - $xj, $yi - $yj) <= $cluster_reach} {
      lset parent [root $i] [root $j]
    }
  }
}
set members [dict create]
for {set i 0} {$i < $count} {incr i} {
  dict lappend members [root $i] $i
}
set clusters {}
dict for {key list} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach i $list {
    lassign [lindex $points $i] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend clusters [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}] [llength $list]]
}
set sizes [lmap cluster $clusters {lindex $cluster 2}]
if {[llength $clusters] > 0} {
  puts [format "clusters %d, %d to %d cells each" [llength $clusters] [tcl::mathfunc::min {*}$sizes] \
    [tcl::mathfunc::max {*}$sizes]]
}

# Spare map, one cluster a line
if {[info exists ::env(SPARE_MAP)]} {
  set map [open $::env(SPARE_MAP) w]
  puts $map "# Spare-cell clusters of $::env(LAYOUT_DB), written by scripts/check_spares.tcl: x y (um), cells"
  foreach cluster [lsort -real -index 1 [lsort -real -index 0 $clusters]] {
    puts $map [format "%9.1f %9.1f %3d" {*}$cluster]
  }
  close $map
}

# Reach from every grid point of the core, macros included
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set worst -1.0
set worst_at {}
set beyond 0
set near_limit {}
set total 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set worst_outside -1.0
set worst_outside_at {}
set beyond_inside 0
set columns [expr {int(ceil(($x1 - $x0) / $grid_step))}]
set rows [expr {int(ceil(($y1 - $y0) / $grid_step))}]
for {set column 0} {$column <= $columns} {incr column} {
  set x [expr {min($x0 + $column * $grid_step, $x1)}]
  for {set row 0} {$row <= $rows} {incr row} {
    set y [expr {min($y0 + $row * $grid_step, $y1)}]
    set nearest 1e9
    foreach cluster $clusters {
      lassign $cluster cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    incr total
    if {$nearest > $reach_limit} {
      incr beyond
    }
    set inside 0
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set inside 1
        break
      }
    }
    if {$inside && $nearest > $reach_limit} {
      incr beyond_inside
    }
    if {!$inside && $nearest > $worst_outside} {
      set worst_outside $nearest
      set worst_outside_at [list $x $y]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $x $y]
    }
    if {$nearest > $reach_limit - $grid_step / sqrt(2)} {
      lappend near_limit [list $x $y]
    }
  }
}
puts [format "reach: %d core points on a %.0f um grid, farthest %.1f um from a cluster at (%.1f, %.1f), %d beyond %.0f um" \
  $total $grid_step $worst {*}$worst_at $beyond $reach_limit]
# Where the limit is missed, say how much of it lies inside macros, where no cell can stand
if {$beyond > 0} {
  puts [format "reach: %d of the points beyond %.0f um lie inside macros; outside them the farthest is %.1f um at (%.1f, %.1f)" \
    $beyond_inside $reach_limit $worst_outside {*}$worst_outside_at]
}

# A point between grid points can lie up to half a grid diagonal farther from every cluster,
# so the square around each grid point that comes that close to the limit is sampled again
# at fine_step, which leaves an error under fine_step / sqrt(2). Where the grid already has
# points beyond the limit, the check fails without it.
set fine_step 0.5
set steps [expr {int(round($grid_step / $fine_step))}]
if {$beyond > 0} {
  set near_limit {}
}
foreach point $near_limit {
  lassign $point px py
  for {set i 0} {$i <= $steps} {incr i} {
    set x [expr {min(max($px - $grid_step / 2 + $i * $fine_step, $x0), $x1)}]
    for {set j 0} {$j <= $steps} {incr j} {
      set y [expr {min(max($py - $grid_step / 2 + $j * $fine_step, $y0), $y1)}]
      set nearest 1e9
      foreach cluster $clusters {
        lassign $cluster cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $reach_limit} {
        incr beyond
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $y]
      }
    }
  }
}
puts [format "reach: %d squares near the limit sampled at %.1f um, farthest %.1f um from a cluster at (%.1f, %.1f)" \
  [llength $near_limit] $fine_step $worst {*}$worst_at]
expect [expr {$worst <= $reach_limit}] [format "%d core points lie beyond %.0f um of a cluster, the farthest %.1f um at (%.1f, %.1f)" \
  $beyond $reach_limit $worst {*}$worst_at]

finish_check spares
