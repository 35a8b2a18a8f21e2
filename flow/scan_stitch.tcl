# Scan chains stitched by location after global placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_domain.tcl]

read_db $::env(RESULTS_DIR)/3_1_place_gp.odb
foreach lib $slow_libs {
  read_liberty $lib
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values [dict create {*}$scan_twins]]

# Scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {[lsearch -exact $scan_clock_ports $domain] < 0} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  dict lappend flops $domain $inst
}

# First stages of synchronizers
# A flop whose D comes, through buffers and inverters only, from an asynchronous
# port or from a register outside the scan clocks is a synchronizer's first stage.
proc driver_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list register $inst]
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc first_stage {inst} {
  upvar #0 async_inputs async_inputs scan_clock_ports scan_clock_ports
  lassign [driver_of [$inst findITerm D]] kind source
  if {$kind eq "port"} {
    return [expr {[lsearch -exact $async_inputs $source] >= 0}]
  }
  if {$kind eq "register"} {
    set domain [clock_source [$source findITerm CLK]]
    return [expr {[lsearch -exact $scan_clock_ports $domain] < 0}]
  }
  return 0
}

# Order along horizontal bands, alternating direction, so that each chain keeps
# to one part of the core
set band [expr {$scan_band_height * $dbu}]
proc location_key {inst} {
  upvar #0 band band
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

# Chains shared between the clocks by their flop counts
# Every clock gets at least one chain, and the clock with the most flops takes
# what the others leave.
set total 0
dict for {domain insts} $flops {
  incr total [llength $insts]
}
set domains {}
foreach domain [dict keys $flops] {
  lappend domains [list $domain [llength [dict get $flops $domain]]]
}
set domains [lmap entry [lsort -integer -decreasing -index 1 $domains] {lindex $entry 0}]
set counts [dict create]
set given 0
foreach domain [lrange $domains 1 end] {
  set share [expr {max(1, round($scan_chains * [llength [dict get $flops $domain]] / double($total)))}]
  dict set counts $domain $share
  incr given $share
}
dict set counts [lindex $domains 0] [expr {$scan_chains - $given}]

# Nets of the scan ports
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# A scan output is tied low in the netlist until now. It leaves its tie, which
# goes if it drives nothing else, and a buffer drives it from its chain's end.
proc drive_port {chain source_net location} {
  upvar #0 scan_buffer scan_buffer
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set net [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

set first_stages {}
dict for {domain insts} $flops {
  foreach inst $insts {
    if {[first_stage $inst]} {
      lappend first_stages [$inst getName]
    }
  }
}
puts "synchronizer first stages kept off chain ends: [llength $first_stages]"
foreach name $first_stages {
  puts "  $name"
}

# Stitch
set enable [port_net scan_en]
set chain 0
set report {}
foreach domain $domains {
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lappend keyed [list {*}[location_key $inst] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set chain_count [dict get $counts $domain]
  set length [llength $ordered]
  for {set part 0} {$part < $chain_count} {incr part} {
    set members [lrange $ordered [expr {$part * $length / $chain_count}] \
      [expr {($part + 1) * $length / $chain_count - 1}]]

    # No chain ends on a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [first_stage [lindex $members $end]]} {
      incr end -1
    }
    if {[first_stage [lindex $members $end]]} {
      error "chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $enable
      set previous [output_net $inst]
    }
    drive_port $chain $previous [[lindex $members end] getLocation]
    lappend report [list $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
  }
}

foreach line $report {
  lassign $line index domain length head tail
  puts [format "chain %d  %-5s %6d flops  from %s to %s" $index $domain $length $head $tail]
}
if {$chain != $scan_chains} {
  error "stitched $chain chains, not $scan_chains"
}

# Supplies of the scan output buffers
global_connect

write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
write_def $::env(RESULTS_DIR)/3_2_scan_stitch.def
write_verilog $::env(RESULTS_DIR)/3_2_scan_stitch.v
