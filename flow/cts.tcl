# Clock trees of clk, aclk and tck, with the root gates at the clock root
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $::env(RESULTS_DIR)/3_3_place.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port buffers
# Every port that switches meets a buffer of its own ahead of the logic.
# scan_en switches in capture, so its hold is lifted here as well, or the
# command leaves it out. test_mode stays held in every mode.
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# Root gates and their enable registers
# Each gate stands in its own row just above the clk port, with its enable
# register on its left, so that the gated branches leave from the root.
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp $root_gate_pattern [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 8} {
  error "expected eight root gates, found [llength $gates]"
}
set row [expr {[$core yMin] + $row_height}]
set root_cells {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set driver [driver_of [[$gate findITerm GATE] getNet]]
  if {$driver eq "NULL" || ![regexp $enable_register_pattern [[$driver getInst] getName]]} {
    error "gate [$gate getName] is not driven straight from an enable register"
  }
  set register [$driver getInst]
  set gate_x [expr {$root_x - [[$gate getMaster] getWidth]}]
  set register_x [expr {$gate_x - [[$register getMaster] getWidth]}]
  $gate setOrient R0
  $gate setLocation $gate_x $row
  $register setOrient R0
  $register setLocation $register_x $row
  puts [format "root gate %-28s and %-44s at (%.1f, %.1f)" [$gate getName] [$register getName] \
    [expr {double($gate_x) / $dbu}] [expr {double($row) / $dbu}]]
  set row [expr {$row + $row_height}]
  lappend root_cells $gate $register
}

# Tie-offs of the enable registers
# A register's unused reset comes from one tie cell through a tree of buffers
# that spans the engine. A register moved to the root takes a tie cell of its
# own, or the tree's wire to it breaks the slew limit.
proc tie_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return [expr {($master eq "sg13g2_tiehi") ^ $inverted}]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set db [ord::get_db]
foreach register [lmap {gate register} $root_cells {set register}] {
  foreach iterm [$register getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set value [tie_source [$iterm getNet]]
    if {$value eq ""} {
      continue
    }
    set name "[$register getName]_[[$iterm getMTerm] getName]_tie"
    set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [output_of $tie] connect $net
    $iterm disconnect
    $iterm connect $net
    lassign [$register getLocation] x y
    $tie setLocation [expr {$x - [[$tie getMaster] getWidth]}] $y
    $tie setPlacementStatus PLACED
    puts "[$register getName]/[[$iterm getMTerm] getName] tied [expr {$value ? "high" : "low"}] by a cell of its own"
  }
}
detailed_placement

# The tree builder moves gates toward their registers unless they are fixed
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

# The enable registers now drive long wires back to the engine, and their scan
# enables hang from a branch of the scan_en tree by the engine. Repair sees that
# branch only with the case analysis on scan_en lifted, as at placement, and
# before the estimate, which gives a constant net no wire.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Macro clock pins off the tree
# The tree builder would put the macros on a branch of their own, far ahead of
# the registers, so their clock pins are taken off and tapped again below.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend macro_clocks [$inst getName] [list $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[dict size $macro_clocks] != $expected_macros} {
  error "clock pins of [dict size $macro_clocks] macros found, not $expected_macros"
}

# Tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register leaves of clk, for the taps and for the aclk root
proc mean_arrival {pins} {
  lassign [arrival_spread $pins arrival_max_rise] low high mean
  return $mean
}
set core_leaves [all_registers -clock_pins -clock clk]
set leaf_latency [mean_arrival $core_leaves]
puts [format "clk register leaves: mean latency %.3f ns at the slow corner" $leaf_latency]

# Macro clock taps
# Each macro's clock pins get a tap of one or two cells, fed from the level of
# their gated tree that brings them in about macro_clock_lead ahead of the mean
# leaf. A tap's wire also slows its level's branch, so a choice pays for any rise
# of the latest leaf, and the macros' hold grows with their clock slew, which is
# held to macro_clock_slew.
proc tree_nets {top_name} {
  set top [[ord::get_db_block] findNet $top_name]
  set found {}
  set queue [list [list $top 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth inverted
    lappend found $entry
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]
          || [string match *_clock_tap_* [$inst getName]]} {
        continue
      }
      set flip [string match sg13g2_inv_* $master]
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$depth + 1}] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

proc latest_leaf {pins} {
  lassign [arrival_spread $pins arrival_max_rise] low high
  return $high
}

# A tap of one or two cells from a tree net to a macro's clock net, ending in an
# inverter where the net carries the clock inverted
proc build_tap {macro_name level inverted places tap_net} {
  global macro_tap_buffer macro_tap_inverter
  set block [ord::get_db_block]
  set length [llength $places]
  set masters [lrepeat [expr {$length - 1}] $macro_tap_buffer]
  lappend masters [expr {$inverted ? $macro_tap_inverter : $macro_tap_buffer}]
  set cells {}
  set input $level
  foreach master $masters place $places {
    set index [llength $cells]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${macro_name}_clock_tap_$index"]
    [$cell findITerm A] connect $input
    if {$index == $length - 1} {
      set input $tap_net
    } else {
      set input [odb::dbNet_create $block "${macro_name}_clock_tap_${index}_net"]
    }
    [output_of $cell] connect $input
    $cell setLocation {*}$place
    $cell setPlacementStatus PLACED
    lappend cells $cell
  }
  return $cells
}

# Pin of a net nearest a point
proc nearest_pin {net x y} {
  set best ""
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    lassign [center_of $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $pin_x $pin_y]
      set best_distance $distance
    }
  }
  return $best
}

proc remove_tap {cells} {
  set outputs {}
  foreach cell $cells {
    lappend outputs [[output_of $cell] getNet]
    odb::dbInst_destroy $cell
  }
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

set target [expr {$leaf_latency - $macro_clock_lead}]
dict for {macro_name pins} $macro_clocks {
  set macro [$block findInst $macro_name]
  set gated_name [lindex $pins 0 1]
  set first_pin [$macro findITerm [lindex $pins 0 0]]
  lassign [center_of $first_pin] pin_x pin_y

  # On each level, the net with room under the fanout limit nearest the pins.
  # A level that carries the clock inverted takes an inverter as its tap.
  set nearest [dict create]
  foreach entry [tree_nets $gated_name] {
    lassign $entry net depth inverted
    if {[llength [$net getITerms]] > $cts_cluster_size} {
      continue
    }
    lassign [[[driver_of $net] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![dict exists $nearest $depth] || $distance < [lindex [dict get $nearest $depth] 2]} {
      dict set nearest $depth [list $net $inverted $distance]
    }
  }
  set levels [dict values $nearest]
  if {[llength $levels] == 0} {
    error "no net of $gated_name has room for the clock tap of $macro_name"
  }

  set tap_net [odb::dbNet_create $block "${macro_name}_clock_tap"]
  foreach entry $pins {
    [$macro findITerm [lindex $entry 0]] connect $tap_net
  }

  # Each level in turn, with a tap of one cell at the pins or where the level's
  # wire comes nearest them, or of two cells, one at each place
  set latest [latest_leaf $core_leaves]
  set chosen ""
  set chosen_cost 1e9
  foreach entry $levels {
    lassign $entry level inverted
    set at_pins [list $pin_x $pin_y]
    set at_level [nearest_pin $level $pin_x $pin_y]
    foreach places [list [list $at_pins] [list $at_level] [list $at_level $at_pins]] {
      set cells [build_tap $macro_name $level $inverted $places $tap_net]
      estimate_parasitics -placement
      set macro_pin [get_pins "$macro_name/[lindex $pins 0 0]"]
      set arrival [get_property $macro_pin arrival_max_rise]
      set slew [get_property $macro_pin slew_max_rise]
      set cost [expr {abs($arrival - $target) + max(0.0, [latest_leaf $core_leaves] - $latest)}]
      remove_tap $cells
      if {$slew <= $macro_clock_slew && $cost < $chosen_cost} {
        set chosen [list $level $inverted $places]
        set chosen_cost $cost
        set chosen_arrival $arrival
      }
    }
  }
  if {$chosen eq ""} {
    error "no net of $gated_name gives the clock tap of $macro_name a slew within $macro_clock_slew ns"
  }
  lassign $chosen level inverted places
  build_tap $macro_name $level $inverted $places $tap_net
  puts [format "macro clock tap %-24s %d cell(s) on %-26s %.3f ns, %+.3f from the mean leaf" $macro_name \
    [llength $places] [$level getName] $chosen_arrival [expr {$chosen_arrival - $leaf_latency}]]
}
detailed_placement
estimate_parasitics -placement

# aclk built to the clk leaf latency
# The two trees share no path inside the block, so buffers at the aclk root
# bring its registers to the mean clk leaf.
set bus_leaves [all_registers -clock_pins -clock aclk]
set bus_box [[$block findBTerm aclk] getBBox]
set bus_x [expr {([$bus_box xMin] + [$bus_box xMax]) / 2.0 / $dbu}]
set bus_y [expr {double([$bus_box yMin]) / $dbu - 5.0}]
set bus_latency [mean_arrival $bus_leaves]
set added 0
set step 0.0
# Buffers go in while the gap left is over half of the last one's delay
while {$leaf_latency - $bus_latency > $step / 2} {
  insert_buffer -net aclk -buffer_cell $bus_clock_delay_buffer -location [list $bus_x $bus_y] \
    -buffer_name aclk_delay -net_name aclk_delayed
  incr added
  estimate_parasitics -placement
  set latency [mean_arrival $bus_leaves]
  set step [expr {$latency - $bus_latency}]
  set bus_latency $latency
  if {$added >= 40} {
    error "aclk still at $bus_latency ns after $added buffers"
  }
}
puts [format "aclk root: %d buffers, register mean %.3f ns against clk %.3f ns" $added $bus_latency $leaf_latency]
detailed_placement

# Port budgets now count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin

# Port buffers again
# Repair can remove a port's buffer and hang its loads on the port net. A port whose other loads
# are buffers gets a new buffer in front of the rest. Clock ports drive the root gates directly.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if {$name in [concat $scan_clock_ports tck] || $net eq ""} {
    continue
  }
  set buffered 0
  set bare {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr buffered
    } else {
      lappend bare $pin
    }
  }
  if {$buffered > 0 && [llength $bare] > 0} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $bare -location $location -buffer_name ${name}_buffer
    puts "port $name: [llength $bare] loads behind a new buffer"
  }
}
detailed_placement
check_placement -verbose

# Supplies of the tree's cells
global_connect

estimate_parasitics -placement
report_stage 4_1_cts

write_db $::env(RESULTS_DIR)/4_1_cts.odb
