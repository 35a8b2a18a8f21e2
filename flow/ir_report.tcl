# Static IR drop of each rail of the final ircr layout over the workload's peak window
source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Centre of each pin shape of a supply port, by x and then by y
proc feed_points {block rail} {
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  set port [$block findBTerm $rail]
  if {$port eq "NULL"} {
    return {}
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return [lsort -real -index 0 [lsort -real -index 1 $points]]
}

set handoff $::env(HANDOFF_DIR)
set work $::env(REPORTS_DIR)
file mkdir $handoff $work
foreach rail {VDD VSS} {
  file delete $handoff/ircr_ir_$rail.rpt
}

# Peak-window dump and the times that it spans
if {![info exists ::env(PEAK_VCD)] || ![file isfile $::env(PEAK_VCD)] || [file size $::env(PEAK_VCD)] == 0} {
  fail "no peak-window activity dump (PEAK_VCD)"
}
set vcd $::env(PEAK_VCD)
set dump [open $vcd]
set header ""
set first_stamp ""
while {[gets $dump line] >= 0} {
  if {[regexp {^#([0-9]+)\s*$} $line -> first_stamp]} {
    break
  }
  if {[string length $header] < 4096} {
    append header $line " "
  }
}
seek $dump [expr {max(0, [file size $vcd] - 65536)}]
set last_stamp ""
foreach line [split [read $dump] "\n"] {
  regexp {^#([0-9]+)\s*$} $line -> last_stamp
}
close $dump
set units {s 1e9 ms 1e6 us 1e3 ns 1 ps 1e-3 fs 1e-6}
if {![regexp {\$timescale\s+([0-9]+)\s*([munpf]?s)\s+\$end} $header -> step unit] || ![dict exists $units $unit] \
    || $first_stamp eq "" || $last_stamp eq "" || $last_stamp <= $first_stamp} {
  fail "$vcd is no dump with a timescale and a span of time"
}
set step_ns [expr {$step * [dict get $units $unit]}]
set window_from [expr {$first_stamp * $step_ns}]
set window_to [expr {$last_stamp * $step_ns}]

# Typical corner
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 1.2

# Layer resistance from the technology LEF
# The stored layout carries the platform's fitted wire values as its layers' resistance, which puts
# Metal1 at ten times the kit's sheet resistance and the vias at a tenth of theirs, so every routing
# and cut layer is set back to the LEF's value before the grid is solved.
set lef_ohms [dict create]
set layer ""
set lef [open $tech_lef]
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && ![dict exists $lef_ohms $layer] \
      && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set lef_ohms $layer $ohms
  }
}
close $lef
set resistances [dict create ROUTING {} CUT {}]
foreach tech_layer [[ord::get_db_tech] getLayers] {
  set name [$tech_layer getName]
  if {[$tech_layer getType] ni {ROUTING CUT}} {
    continue
  }
  if {![dict exists $lef_ohms $name]} {
    fail "$tech_lef gives no resistance for $name"
  }
  puts [format "%s resistance %.4g, was %.4g" $name [dict get $lef_ohms $name] [$tech_layer getResistance]]
  $tech_layer setResistance [dict get $lef_ohms $name]
  dict lappend resistances [$tech_layer getType] "$name [dict get $lef_ohms $name]"
}

# Activity of the window on every pin
set ::clock_tree_built 1
read_sdc [file join $constraints_dir ircr_func.sdc]

# The dump's core clock against the constraints
# Part of the clock tree takes its rate from the constraints' period and the rest from the dump, so a dump
# made at another clock would change the power with no more than a warning.
set dump_log [file rootname $vcd]_dump.log
if {![file isfile $dump_log]} {
  fail "no log of the dump's run ($dump_log)"
}
set log [open $dump_log]
set log_text [read $log]
close $log
if {![regexp {clk period ([0-9.]+) ns} $log_text -> dump_period]} {
  fail "$dump_log gives no clk period"
}
set core_period [get_property [get_clocks clk] period]
if {abs($core_period - $dump_period) > 0.0005} {
  fail [format "the dump ran clk at %.3f ns and the constraints give %.3f ns" $dump_period $core_period]
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_vcd -scope ircr_trace_tb/bench/dut -nets $vcd

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set counts [dict create vcd 0 unannotated 0]
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    dict set counts $source $count
  } elseif {[string trim $line] ne ""} {
    fail "unread line in the annotation report: $line"
  }
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
set annotated [expr {double([dict get $counts vcd]) / max(1, $pins)}]
puts [format "the dump annotates %d of %d pins (%.1f%%)" [dict get $counts vcd] $pins [expr {100 * $annotated}]]
if {$annotated < 0.95} {
  fail [format "the dump annotates only %.1f%% of the pins, under 95%%" [expr {100 * $annotated}]]
}

# Power of the window, as internal, switching, leakage and total of each group
report_power -digits 4
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  fail "the power of the window has [llength $power] figures, not 24"
}
lassign [lmap group {0 4 5} {lindex $power [expr {4 * $group + 3}]}] total_power macro_power pad_power
lassign [lmap group {1 2 3} {lindex $power [expr {4 * $group + 3}]}] sequential_power combinational_power clock_power
set sequential_internal [lindex $power 4]
set cell_power [expr {$total_power - $macro_power - $pad_power}]
if {$total_power <= 0} {
  fail "no power in the window"
}

# Grid solution of each rail
# The solver takes the pin shapes of each supply port as ideal sources.
set voltages [list VDD $supply VSS 0.0]
dict for {rail voltage} $voltages {
  set_pdnsim_net_voltage -net $rail -voltage $voltage
}
set solutions [dict create]
dict for {rail voltage} $voltages {
  set voltage_file $work/ircr_ir_${rail}_voltage.csv
  set error_file $work/ircr_ir_${rail}_errors.txt
  file delete $voltage_file $error_file
  analyze_power_grid -net $rail -voltage_file $voltage_file -error_file $error_file
  if {[file exists $error_file] && [file size $error_file] > 0} {
    fail "the $rail grid has unconnected shapes ($error_file)"
  }
  if {![file isfile $voltage_file]} {
    fail "no voltage file for $rail"
  }

  # Voltage at every instance pin of the rail
  set rows {}
  set csv [open $voltage_file]
  set title [gets $csv]
  if {$title ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unread title in $voltage_file: $title"
  }
  while {[gets $csv line] >= 0} {
    if {![regexp {^(.+),([^,]+),([^,]+),(-?[0-9.]+),(-?[0-9.]+),(-?[0-9.eE+-]+)$} $line -> inst pin - x y volts]} {
      fail "unread line in $voltage_file: $line"
    }
    lappend rows [list $inst $pin $x $y [expr {abs($volts - $voltage)}]]
  }
  close $csv
  set expected [llength [[$block findNet $rail] getITerms]]
  if {[llength $rows] != $expected} {
    fail "$voltage_file lists [llength $rows] pins, the net has $expected"
  }
  dict set solutions $rail $rows
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set tile_columns 8
set tile_rows 6
set tile_width [expr {($core_x1 - $core_x0) / $tile_columns}]
set tile_height [expr {($core_y1 - $core_y0) / $tile_rows}]
set power_scale 1.25
set limit 0.02

# Each feed point serves a sixth of the core: its third of the width and its half of the height.
dict for {rail voltage} $voltages {
  set rows [dict get $solutions $rail]
  set feeds [feed_points $block $rail]
  if {[llength $feeds] != 6} {
    fail "$rail has [llength $feeds] pin shapes, not six"
  }
  set feed_xs [lsort -real -unique [lmap feed $feeds {lindex $feed 0}]]
  if {[llength $feed_xs] != 3} {
    fail "the pin shapes of $rail lie in [llength $feed_xs] columns, not three"
  }
  set bounds [list [expr {([lindex $feed_xs 0] + [lindex $feed_xs 1]) / 2}] \
    [expr {([lindex $feed_xs 1] + [lindex $feed_xs 2]) / 2}]]

  # Worst and average drop, the worst of each sixth and of each tile, and the pin nearest each feed
  set worst {"" "" 0 0 -1}
  set sum 0.0
  set sixth_worst [dict create]
  set tile_worst [dict create]
  set nearest [dict create]
  foreach row $rows {
    lassign $row inst pin x y drop
    set sum [expr {$sum + $drop}]
    if {$drop > [lindex $worst 4]} {
      set worst $row
    }
    set column [expr {($x < [lindex $bounds 0]) ? 0 : (($x < [lindex $bounds 1]) ? 1 : 2)}]
    set half [expr {$y < ($core_y0 + $core_y1) / 2 ? "south" : "north"}]
    if {![dict exists $sixth_worst $column,$half] || $drop > [lindex [dict get $sixth_worst $column,$half] 4]} {
      dict set sixth_worst $column,$half $row
    }
    set tile_x [expr {min($tile_columns - 1, max(0, int(($x - $core_x0) / $tile_width)))}]
    set tile_y [expr {min($tile_rows - 1, max(0, int(($y - $core_y0) / $tile_height)))}]
    if {![dict exists $tile_worst $tile_x,$tile_y] || $drop > [dict get $tile_worst $tile_x,$tile_y]} {
      dict set tile_worst $tile_x,$tile_y $drop
    }
    foreach feed $feeds {
      lassign $feed feed_x feed_y
      set distance [expr {hypot($x - $feed_x, $y - $feed_y)}]
      if {![dict exists $nearest $feed] || $distance < [lindex [dict get $nearest $feed] end]} {
        dict set nearest $feed [concat $row $distance]
      }
    }
  }
  set average [expr {$sum / [llength $rows]}]
  lassign $worst worst_inst worst_pin worst_x worst_y worst_drop

  # Report
  set title "ircr static IR drop, $rail"
  set text "$title\n[string repeat = [string length $title]]\n\n"
  append text [format "%-18s %s\n" layout $::env(FINAL_ODB)]
  append text [format "%-18s %s, %.0f to %.0f ns, the peak window of the workload run\n" \
    activity $vcd $window_from $window_to]
  append text [format "%-18s typical, %.2f V, 25 C, parasitics extracted with the kit's rules\n" corner $supply]
  append text [format "%-18s ideal, %.2f V on each of the six TopMetal1 pin shapes of %s\n" sources $voltage $rail]
  append text [format "%-18s technology LEF, ohm a square: %s\n" "layer resistance" \
    [join [dict get $resistances ROUTING] ", "]]
  append text [format "%-18s technology LEF, ohm a cut: %s\n" "" [join [dict get $resistances CUT] ", "]]
  append text [format "%-18s %d of %d pins (%.1f%%)\n" annotation [dict get $counts vcd] $pins \
    [expr {100 * $annotated}]]
  append text [format "%-18s %d instance pins of %s\n\n" solution [llength $rows] $rail]

  append text "Power of the window\n\n"
  append text [format "  %-16s %8.3f mW\n" total [expr {1e3 * $total_power}]]
  append text [format "  %-16s %8.3f mW\n" "standard cells" [expr {1e3 * $cell_power}]]
  append text [format "    %-14s %8.3f mW, internal %.3f mW\n" sequential [expr {1e3 * $sequential_power}] \
    [expr {1e3 * $sequential_internal}]]
  append text [format "    %-14s %8.3f mW\n" combinational [expr {1e3 * $combinational_power}]]
  append text [format "    %-14s %8.3f mW\n" "clock tree" [expr {1e3 * $clock_power}]]
  append text [format "  %-16s %8.3f mW\n" macros [expr {1e3 * $macro_power}]]
  append text [format "  %-16s %8.3f mW\n\n" "$power_scale x total" [expr {1e3 * $power_scale * $total_power}]]

  set scaled [expr {$power_scale * $worst_drop}]
  append text [format "%-32s %9s %11s   %s\n" Drop mV "% of supply" limit]
  foreach {label drop drop_limit} [list "worst at peak power" $worst_drop [expr {$limit / $power_scale}] \
      "average at peak power" $average "" "worst at $power_scale x peak power" $scaled $limit] {
    append text [format "  %-30s %9.3f %11.3f" $label [expr {1e3 * $drop}] [expr {100 * $drop / $supply}]]
    if {$drop_limit ne ""} {
      append text [format "   %.1f%% (%.1f mV), margin %.2f mV" [expr {100 * $drop_limit}] \
        [expr {1e3 * $drop_limit * $supply}] [expr {1e3 * ($drop_limit * $supply - $drop)}]]
    }
    append text "\n"
  }
  append text [format "\nThe worst drop lies at %s %s (%.2f, %.2f) um.\n" $worst_inst $worst_pin $worst_x $worst_y]
  append text "The grid is a linear resistive network and every cell draws a fixed current, so each drop at\n"
  append text "$power_scale times the power is $power_scale times the drop at the window's power.\n\n"

  append text "Feed points\n\n"
  append text "The sources hold each pin shape at the rail's voltage, so the drop there is zero. The table gives\n"
  append text "the drop at the instance pin nearest each pin shape, which lies on the Metal1 rail of the row at that\n"
  append text "edge, and the worst drop in the sixth of the core that the feed point serves (its third of the width\n"
  append text "and its half of the height), with the place of that worst pin.\n\n"
  append text [format "  %-12s %-18s %-28s %9s  %9s  %s\n" feed "pin shape (um)" "nearest pin (um)" "drop mV" \
    "worst mV" "worst at (um)"]
  foreach feed $feeds {
    lassign $feed feed_x feed_y
    set column [expr {($feed_x < [lindex $bounds 0]) ? 0 : (($feed_x < [lindex $bounds 1]) ? 1 : 2)}]
    set half [expr {$feed_y < ($core_y0 + $core_y1) / 2 ? "south" : "north"}]
    set name "$half [lindex {west middle east} $column]"
    lassign [dict get $nearest $feed] - - near_x near_y near_drop distance
    if {![dict exists $sixth_worst $column,$half]} {
      fail "no instance pin of $rail lies in the $name sixth"
    }
    lassign [dict get $sixth_worst $column,$half] sixth_inst - sixth_x sixth_y sixth_drop
    append text [format "  %-12s %-18s %-28s %9.3f  %9.3f  %s (%.2f, %.2f)\n" $name \
      [format "%.2f, %.2f" $feed_x $feed_y] [format "%.2f, %.2f (%.1f away)" $near_x $near_y $distance] \
      [expr {1e3 * $near_drop}] [expr {1e3 * $sixth_drop}] $sixth_inst $sixth_x $sixth_y]
  }

  append text [format "\nWorst drop per tile in mV at peak power, %d x %d tiles of %.1f x %.1f um over the core,\n" \
    $tile_columns $tile_rows $tile_width $tile_height]
  append text "north at the top\n\n"
  append text [format "  %-11s" "y \\ x (um)"]
  for {set column 0} {$column < $tile_columns} {incr column} {
    append text [format " %9.0f" [expr {$core_x0 + ($column + 0.5) * $tile_width}]]
  }
  append text "\n"
  for {set row [expr {$tile_rows - 1}]} {$row >= 0} {incr row -1} {
    append text [format "  %-11.0f" [expr {$core_y0 + ($row + 0.5) * $tile_height}]]
    for {set column 0} {$column < $tile_columns} {incr column} {
      if {[dict exists $tile_worst $column,$row]} {
        append text [format " %9.2f" [expr {1e3 * [dict get $tile_worst $column,$row]}]]
      } else {
        append text [format " %9s" -]
      }
    }
    append text "\n"
  }
  dict set reports $rail $text
  puts [format "%s: worst %.3f mV (%.3f%%) at %s (%.2f, %.2f), %.3f%% at %s x peak power" $rail \
    [expr {1e3 * $worst_drop}] [expr {100 * $worst_drop / $supply}] $worst_inst $worst_x $worst_y \
    [expr {100 * $scaled / $supply}] $power_scale]
}

# Both reports, once both rails are solved
dict for {rail text} $reports {
  set report [open $handoff/ircr_ir_$rail.rpt w]
  puts -nonewline $report $text
  close $report
}
