# Floorplan of ircr: outline, rows, tracks, macros and pins
source [file join [file dirname [info script]] settings.tcl]

# Views and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas from the netlist
set db [ord::get_db]
set twin [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $twin $name] && ![regexp $scan_excluded_pattern [$inst getName]]} {
    set scan_master [$db findMaster [dict get $twin $name]]
    set scan_area [expr {$scan_area + double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu - $area}]
  }
}

# Trials before synthesis stand in a planned cell area for the netlist's own.
if {[info exists ::env(PLANNED_CELL_AREA)]} {
  set cell_area $::env(PLANNED_CELL_AREA)
  puts "cell area taken from PLANNED_CELL_AREA, not from the netlist"
}
set final_cell_area [expr {($cell_area + $scan_area) * $final_cell_growth}]
set derived_core_area [expr {($macro_area + $final_cell_area) / $target_utilization}]
set derived_width [expr {sqrt($derived_core_area * $aspect_ratio)}]
set derived_height [expr {$derived_core_area / $derived_width}]
puts [format "synthesized cell area   %10.0f um2" $cell_area]
puts [format "scan flop growth        %10.0f um2" $scan_area]
puts [format "macro area              %10.0f um2" $macro_area]
puts [format "final cell area (x%.2f) %10.0f um2" $final_cell_growth $final_cell_area]
puts [format "core for %.0f%%            %10.0f um2, %.0f x %.0f um" \
  [expr {100 * $target_utilization}] $derived_core_area $derived_width $derived_height]

# Macro sizes by role
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size $capture_master] capture_width capture_height
lassign [master_size $estimate_master] estimate_width estimate_height
lassign [master_size $residual_master] residual_width residual_height
lassign [master_size $preamble_master] preamble_width preamble_height

# The columns and the north and south rows set a least outline
set capture_column [expr {4 * $capture_height + 2 * $channel + $pair_gap}]
set estimate_column [expr {4 * $estimate_height + 2 * $channel + $pair_gap}]
if {[info exists estimate_single]} {
  set estimate_column $estimate_height
}
set least_height [expr {max($capture_column, $estimate_column) + 2 * $column_edge_strip}]
set least_width [expr {2 * $column_edge_strip + $capture_width + $estimate_width \
  + max($residual_width, $preamble_width) + 4 * $side_halo}]
set core_width [expr {max($derived_width, $least_width)}]
set core_height [expr {max($derived_height, $least_height)}]
if {$core_width > $derived_width || $core_height > $derived_height} {
  puts [format "core raised to the macros' least outline, %.0f x %.0f um" $least_width $least_height]
}

# Outline on the site grid
foreach lib [$db getLibs] {
  set core_site [$lib findSite $site]
  if {$core_site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$core_site getWidth]) / $dbu}]
set row_height [expr {double([$core_site getHeight]) / $dbu}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
# A speed grade that drops into an earlier release's place keeps that core, whatever its netlist's area
if {[info exists fixed_core_size]} {
  lassign $fixed_core_size core_width core_height
  puts [format "core fixed by the settings at %.2f x %.2f um" $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $core_space_x}]
set die_height [expr {$core_height + 2 * $core_space_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space_x $core_space_y [expr {$core_space_x + $core_width}] [expr {$core_space_y + $core_height}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $signal_layers

# Macro placement
# Each macro sits on the site grid in x and on the row grid in y, which is also the
# Metal5 track grid, so that the Metal5 stripes land on its Metal4 supply pins.
set core_x0 $core_space_x
set core_y0 $core_space_y
set core_x1 [expr {$core_space_x + $core_width}]
set core_y1 [expr {$core_space_y + $core_height}]
set core_xc [expr {($core_x0 + $core_x1) / 2}]
set core_yc [expr {($core_y0 + $core_y1) / 2}]

proc snap {value origin step how} {
  set steps [expr {($value - $origin) / $step}]
  switch $how {
    ceil {set steps [expr {ceil($steps - 1e-6)}]}
    floor {set steps [expr {floor($steps + 1e-6)}]}
    default {set steps [expr {round($steps)}]}
  }
  return [expr {$origin + $step * $steps}]
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_block {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-32s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Residual alone on the south edge, mirrored so its pins face north
set residual [find_macro $residual_master $residual_pattern]
set residual_x [snap [expr {$core_xc - $residual_width / 2}] $core_x0 $site_width round]
set residual_y [snap [expr {$core_y0 + $residual_edge_strip}] $core_y0 $row_height ceil]
place_block $residual $residual_x $residual_y MX

# Preamble table on the north edge, pins facing south
set preamble [find_macro $preamble_master $preamble_pattern]
set preamble_x [snap [expr {$core_xc - $preamble_width / 2}] $core_x0 $site_width round]
set preamble_y [snap [expr {$core_y1 - $preamble_edge_strip - $preamble_height}] $core_y0 $row_height floor]
place_block $preamble $preamble_x $preamble_y R0

# Columns of two facing pairs, index 0 on top, so each pair faces its own channel
proc place_column {master pattern x width height} {
  upvar channel channel pair_gap pair_gap core_yc core_yc core_y0 core_y0 row_height row_height
  set insts [find_macro $master $pattern]
  set column [expr {4 * $height + 2 * $channel + $pair_gap}]
  set y [snap [expr {$core_yc - $column / 2}] $core_y0 $row_height round]
  set slots {}
  foreach {space orient} [list 0 MX $channel R0 $pair_gap MX $channel R0] {
    set y [snap [expr {$y + $space}] $core_y0 $row_height ceil]
    lappend slots [list $y $orient]
    set y [expr {$y + $height}]
  }
  foreach inst $insts {
    regexp $pattern [$inst getName] -> index
    lassign [lindex $slots [expr {3 - $index}]] slot_y orient
    place_block $inst $x $slot_y $orient
  }
  return [llength $insts]
}

# West column holds the capture RAMs, east column the estimate RAMs
set capture_x [snap [expr {$core_x0 + $column_edge_strip}] $core_x0 $site_width ceil]
set estimate_x [snap [expr {$core_x1 - $column_edge_strip - $estimate_width}] $core_x0 $site_width floor]
set placed [expr {[llength $residual] + [llength $preamble]}]
incr placed [place_column $capture_master $capture_pattern $capture_x $capture_width $capture_height]
if {[info exists estimate_single]} {
  # One estimate macro against the east edge, its centre at a share of the core height
  lassign $estimate_single estimate_share estimate_orient
  set estimate [find_macro $estimate_master $estimate_pattern]
  set estimate_x [snap [expr {$core_x1 - $estimate_edge_strip - $estimate_width}] $core_x0 $site_width floor]
  set estimate_y [snap [expr {$core_y0 + $estimate_share * $core_height - $estimate_height / 2}] $core_y0 $row_height round]
  place_block $estimate $estimate_x $estimate_y $estimate_orient
  incr placed [llength $estimate]
} else {
  incr placed [place_column $estimate_master $estimate_pattern $estimate_x $estimate_width $estimate_height]
}

proc box_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Rows cut with a full halo at each macro's pin edge and a narrower one at its other edges.
# Signal pins lie on the south edge in R0 and MY, and on the north edge in MX and R180.
proc keep_out {inst pin_halo side_halo} {
  lassign [box_um $inst] x0 y0 x1 y1
  if {[$inst getOrient] in {MX R180}} {
    return [list [expr {$x0 - $side_halo}] [expr {$y0 - $side_halo}] [expr {$x1 + $side_halo}] [expr {$y1 + $pin_halo}]]
  }
  return [list [expr {$x0 - $side_halo}] [expr {$y0 - $pin_halo}] [expr {$x1 + $side_halo}] [expr {$y1 + $side_halo}]]
}

proc cut_rows_by_edge {pin_halo side_halo min_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keep_outs [keep_out $inst $pin_halo $side_halo]
    }
  }
  set pieces 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set box [$row getBBox]
    set rx0 [expr {double([$box xMin]) / $dbu}]
    set ry0 [expr {double([$box yMin]) / $dbu}]
    set rx1 [expr {double([$box xMax]) / $dbu}]
    set ry1 [expr {double([$box yMax]) / $dbu}]
    set cuts {}
    foreach keep_out $keep_outs {
      lassign $keep_out kx0 ky0 kx1 ky1
      if {$ky0 < $ry1 - 1e-3 && $ky1 > $ry0 + 1e-3 && $kx0 < $rx1 && $kx1 > $rx0} {
        lappend cuts [list $kx0 $kx1]
      }
    }
    if {[llength $cuts] == 0} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set start $rx0
    foreach cut [concat [lsort -real -index 0 $cuts] [list [list $rx1 $rx1]]] {
      lassign $cut cx0 cx1
      set first [expr {$rx0 + ceil(($start - $rx0) / $site_width - 1e-6) * $site_width}]
      set sites [expr {int(floor(($cx0 - $first) / $site_width + 1e-6))}]
      if {$sites * $site_width >= $min_width} {
        odb::dbRow_create $block ${name}_$pieces $site [expr {round($first * $dbu)}] [expr {round($ry0 * $dbu)}] \
          $orient $direction $sites [$site getWidth]
        incr pieces
      }
      set start [expr {max($start, $cx1)}]
    }
  }
  puts "rows cut around the macros: $pieces pieces"
}

set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_count
  }
}
if {$placed != $expected_macros || $block_count != $expected_macros} {
  error "expected $expected_macros macros by name and master, placed $placed of $block_count"
}

# Rows around the macros, kept off each halo
# The kit has no tap or end cap cells, so the rows are only cut.
if {$side_halo == $halo} {
  cut_rows -halo_width_x $halo -halo_width_y $halo
} else {
  cut_rows_by_edge $halo $side_halo $row_min_width
}

# Channel mouths
# Soft blockages keep global placement from packing the open end of each channel,
# where the macro pin wires fan out and global routing overflows first.
proc channel_mouths {master pattern open_side} {
  upvar mouth_depth mouth_depth halo halo
  set boxes {}
  foreach inst [find_macro $master $pattern] {
    lassign [box_um $inst] x0 y0 x1 y1
    lappend boxes [list $y0 $y1 $x0 $x1]
  }
  foreach {lower upper} [lsort -real -index 0 $boxes] {
    lassign $lower - channel_bottom x0 x1
    set channel_top [lindex $upper 0]
    if {$open_side eq "east"} {
      set region [list [expr {$x1 - $mouth_depth}] [expr {$channel_bottom + $halo}] $x1 [expr {$channel_top - $halo}]]
    } else {
      set region [list $x0 [expr {$channel_bottom + $halo}] [expr {$x0 + $mouth_depth}] [expr {$channel_top - $halo}]]
    }
    create_blockage -region $region -soft
    puts "soft blockage at a channel mouth: $region"
  }
}
channel_mouths $capture_master $capture_pattern east
if {![info exists estimate_single]} {
  channel_mouths $estimate_master $estimate_pattern west
}

# Pins by interface
proc port_list {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
      error "no port matches $pattern"
    }
    foreach port $found {
      lappend ports [get_full_name $port]
    }
  }
  return $ports
}

# Each interface's region on its edge, for the pin placer and for pins in a reference order
set pin_regions {}
proc pin_region {patterns edge low high} {
  global pin_regions
  set ports [port_list $patterns]
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.2f-%.2f" $edge $low $high]
  lappend pin_regions [list $ports $edge $low $high]
}

# Bin stream on the west edge, in the gap between the capture pairs
set gap_bottom 0.0
set gap_top 0.0
foreach inst [find_macro $capture_master $capture_pattern] {
  regexp $capture_pattern [$inst getName] -> index
  lassign [box_um $inst] x0 y0 x1 y1
  if {$index == 1} {
    set gap_top $y0
  } elseif {$index == 2} {
    set gap_bottom $y1
  }
}
pin_region $bin_stream_ports left [expr {$gap_bottom + 10}] [expr {$gap_top - 10}]

# Bus clock, then the register bus and interrupt, east of the preamble table
lassign [box_um $preamble] px0 py0 px1 py1
set bus_start [expr {$px1 + $halo}]
pin_region $bus_clock_ports top $bus_start [expr {$bus_start + $clock_pin_spread}]
pin_region $bus_ports top [expr {$bus_start + $clock_pin_spread}] [expr {$die_width - $corner_keepout}]

# Core clock and reset west of the residual, test ports east of it
lassign [box_um $residual] rx0 ry0 rx1 ry1
pin_region $core_clock_ports bottom [expr {$rx0 - $halo - $clock_pin_spread}] [expr {$rx0 - $halo}]
pin_region $test_ports bottom [expr {$rx1 + $halo}] [expr {$rx1 + $halo + 200}]

# Pins in a reference layout's order
# Each interface's pins keep the order that they have along their edge in the reference, and
# are spread at up to pin_pitch over the interface's region, centred, on the routing tracks.
proc place_pins_in_order {reference_file} {
  upvar pin_regions pin_regions die_width die_width die_height die_height
  upvar track_pitch_x track_pitch_x track_pitch_y track_pitch_y pin_pitch pin_pitch
  set reference [dict create]
  set file [open $reference_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} \
        $line -> name layer x y width height]} {
      dict set reference $name [list $layer $x $y $width $height]
    }
  }
  close $file
  foreach region $pin_regions {
    lassign $region ports edge low high
    set horizontal [expr {$edge in {top bottom}}]
    set ordered {}
    foreach port $ports {
      if {![dict exists $reference $port]} {
        error "port $port is not in $reference_file"
      }
      lassign [dict get $reference $port] layer x y
      lappend ordered [list $port [expr {$horizontal ? $x : $y}]]
    }
    set ordered [lsort -real -index 1 $ordered]
    set count [llength $ordered]
    set step [expr {$horizontal ? $track_pitch_x : $track_pitch_y}]
    set pitch [expr {floor(min($pin_pitch, ($high - $low) / $count) / $step) * $step}]
    if {$pitch < $step} {
      error "$count pins do not fit between $low and $high um on the $edge edge"
    }
    set first [expr {round((($low + $high) / 2 - ($count - 1) * $pitch / 2) / $step) * $step}]
    foreach entry $ordered {
      lassign [dict get $reference [lindex $entry 0]] layer x y width height
      set along $first
      switch $edge {
        bottom {set location [list $along [expr {$height / 2}]]}
        top {set location [list $along [expr {$die_height - $height / 2}]]}
        left {set location [list [expr {$width / 2}] $along]}
        right {set location [list [expr {$die_width - $width / 2}] $along]}
      }
      place_pin -pin_name [lindex $entry 0] -layer $layer -location $location -pin_size [list $width $height]
      set first [expr {$first + $pitch}]
    }
    puts [format "%3d pins on the %-6s edge from %.2f um at a pitch of %.2f um" $count $edge \
      [expr {$first - $count * $pitch}] $pitch]
  }
}

# Every port belongs to one interface
set grouped [concat [port_list $bin_stream_ports] [port_list $bus_ports] [port_list $bus_clock_ports] \
  [port_list $core_clock_ports] [port_list $test_ports]]
foreach port [get_ports *] {
  if {[lsearch -exact $grouped [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no edge"
  }
}

# A speed grade that drops into an earlier release's place takes that release's pins, and a
# derivative with an outline of its own keeps that release's order along each edge
if {[info exists fixed_pins_file]} {
  source $fixed_pins_file
} elseif {[info exists ordered_pins_file]} {
  place_pins_in_order $ordered_pins_file
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $corner_keepout -min_distance $pin_spacing
}

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
report_design_area
