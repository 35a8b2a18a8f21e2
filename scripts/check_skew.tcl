# Clock skew over every sink of clk and aclk together, SRAM clock pins included, at one corner
source [file join [file dirname [info script]] check_count.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "none"}]
set name "skew_$corner"
set libraries [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
if {![dict exists $libraries $corner]} {
  expect 0 "no corner named '$corner'"
  finish_check $name
}
lassign [dict get $libraries $corner] cell_lib macro_view

read_layout $name
read_liberty $cell_lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_${macro_view}.lib
}

# The tree is built, so the constraints propagate the clocks. Derates are taken
# off, because skew is a property of the tree and OCV is margined elsewhere.
set ::clock_tree_built 1
read_sdc [file join $constraints_dir ircr_func.sdc]
unset_timing_derate
source $platform_dir/setRC.tcl

annotate_parasitics $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# Sinks: register clock pins of clk and aclk, and every clock pin of the SRAMs
set sinks [all_registers -clock_pins -edge_triggered -clock [get_clocks {clk aclk}]]
set macro_pins {}
set macro_count 0
set unconnected {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getNet] eq "NULL"} {
          lappend unconnected $pin
        } else {
          lappend macro_pins $pin
        }
      }
    }
  }
}
expect [expr {$macro_count == $expected_macros}] "$macro_count macros, not $expected_macros"
expect [expr {[llength $unconnected] == 0}] "SRAM clock pins on no net: $unconnected"
expect [expr {[llength $macro_pins] > 0}] "no SRAM clock pin"

# The BIST clock pins have no timing check of their own, so they are not
# registers to the timer, and join the sinks by name
set sink_names [lmap pin $sinks {get_full_name $pin}]
foreach pin $macro_pins {
  if {$pin ni $sink_names} {
    lappend sinks [get_pins $pin]
  }
}

# Latest rising arrival at each sink
set low 1e9
set high -1e9
set unclocked {}
set spread_by [dict create]
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set kind [expr {[get_full_name $pin] in $macro_pins ? "sram" : "register"}]
  foreach key [list all $kind] {
    if {![dict exists $spread_by $key]} {
      dict set spread_by $key [list $arrival [get_full_name $pin] $arrival [get_full_name $pin] 0]
    }
    lassign [dict get $spread_by $key] least least_pin most most_pin count
    if {$arrival < $least} {
      set least $arrival
      set least_pin [get_full_name $pin]
    }
    if {$arrival > $most} {
      set most $arrival
      set most_pin [get_full_name $pin]
    }
    dict set spread_by $key [list $least $least_pin $most $most_pin [incr count]]
  }
}
expect [expr {[llength $unclocked] == 0}] "[llength $unclocked] sinks without a clock arrival, such as [lrange $unclocked 0 2]"
foreach key {register sram all} {
  if {![dict exists $spread_by $key]} {
    expect 0 "no $key sink has a clock arrival"
    finish_check $name
  }
  lassign [dict get $spread_by $key] least least_pin most most_pin count
  puts [format "%-8s %5d sinks  arrival %.3f to %.3f ns  spread %.3f ns  earliest %s  latest %s" \
    $key $count $least $most [expr {$most - $least}] $least_pin $most_pin]
}

set limit 0.6
lassign [dict get $spread_by all] least least_pin most most_pin
set skew [expr {$most - $least}]
puts [format "skew at the %s corner: %.3f ns over clk and aclk (limit %.1f ns)" $corner $skew $limit]
expect [expr {$skew <= $limit}] [format "skew %.3f ns at the %s corner is over %.1f ns" $skew $corner $limit]

finish_check $name
