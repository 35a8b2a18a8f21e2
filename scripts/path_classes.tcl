# Worst setup slack by path class at the slow corner, with sign-off's 5% OCV
# LAYOUT_DB names the layout, PATH_MODE the mode (func by default), and PARASITICS
# either "placement" (estimated from the placement) or "extract" (the kit's rules,
# capacitance x1.12, as the post-route ECO reads a routed layout). The table goes
# to PATH_REPORT.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow extraction.tcl]

set layout_db $::env(LAYOUT_DB)
set mode [expr {[info exists ::env(PATH_MODE)] ? $::env(PATH_MODE) : "func"}]
set parasitics $::env(PARASITICS)
set report $::env(PATH_REPORT)

read_db $layout_db
foreach lib $slow_libs {
  read_liberty $lib
}
if {$parasitics eq "extract"} {
  set ::clock_tree_built 1
}
read_sdc [file join $constraints_dir ircr_$mode.sdc]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Parasitics
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  set_lef_cut_resistances $tech_lef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set nominal [file rootname $report]_nominal.spef
  set scaled [file rootname $report]_slow.spef
  write_spef $nominal
  write_scaled_spef $nominal $scaled 1.12
  read_spef $scaled
  file delete $nominal $scaled
} else {
  error "PARASITICS must be placement or extract, not '$parasitics'"
}

# Every failing or near end, one path each
set summary [file rootname $report]_paths.txt
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 1.0 \
  -format summary > $summary

# Classes, first match wins: macro reads, macro inputs, clock-gate enables, ports, then the unit
set classes {
  "macro read"          {start {u_[a-z_0-9]+_ram[a-z_0-9]*\.u_macro/}}
  "macro input"         {end {u_macro/}}
  "clock-gate enable"   {end {(^|\.)u_cg_}}
  "input port"          {start {\(input\)}}
  "output port"         {end {\(output\)}}
  "lanes"               {end {\.u_lane\.|lanes\[}}
  "strip"               {end {u_strip\.}}
  "peak"                {end {u_peak\.}}
  "rotator"             {end {u_rotator\.}}
  "estimator"           {end {u_estimator\.}}
  "regenerator"         {end {u_regen\.}}
  "engine"              {end {u_engine\.}}
  "capture"             {end {u_capture\.}}
  "register bus"        {end {^u_(axil|regs|window)\.}}
  "BIST and TAP"        {end {^u_(bist|tap|collar_)}}
}
set order {}
set stats [dict create]
set channel [open $summary]
set ends 0
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)(?: \([^)]*\))?\s+(\S+)(?: \([^)]*\))?\s+(-?[0-9.]+)\s*$} $line -> start end slack]} {
    continue
  }
  if {[regexp {\(input\)} $line]} {
    set start "$start (input)"
  }
  if {[regexp {\(output\)} $line]} {
    set end "$end (output)"
  }
  incr ends
  set class other
  foreach {name rule} $classes {
    lassign $rule side pattern
    set subject [expr {$side eq "start" ? $start : $end}]
    if {[regexp $pattern $subject]} {
      set class $name
      break
    }
  }
  if {![dict exists $stats $class]} {
    lappend order $class
    dict set stats $class [list 0 0 1e9 "" ""]
  }
  lassign [dict get $stats $class] count near worst worst_start worst_end
  incr count
  if {$slack < 0.3} {
    incr near
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set stats $class [list $count $near $worst $worst_start $worst_end]
}
close $channel
if {$ends == 0} {
  error "no path read from $summary"
}

set out [open $report w]
puts $out "$layout_db, mode $mode, slow corner, 5% OCV, parasitics: $parasitics"
puts $out "ends within 1.0 ns of failing: $ends"
puts $out [format "%-18s %6s %6s %8s  %s" class ends <0.3ns worst "worst path"]
foreach class [lsort -command {apply {{a b} {
  upvar stats stats
  expr {[lindex [dict get $stats $a] 2] < [lindex [dict get $stats $b] 2] ? -1 : 1}
}}} $order] {
  lassign [dict get $stats $class] count near worst worst_start worst_end
  puts $out [format "%-18s %6d %6d %8.3f  %s -> %s" $class $count $near $worst $worst_start $worst_end]
}
close $out
puts [exec cat $report]
