# Slack of the scan enable's paths to the bank gates' test pins in capture, at one corner
# LAYOUT_DB names the final database, SPEF its extracted parasitics at CORNER (slow: setup, fast: hold).
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
read_db $::env(LAYOUT_DB)
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [file join $constraints_dir ircr_capture.sdc]
read_spef $::env(SPEF)

# Bank gates are the clock gates outside the root pattern
set pins {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq "sg13g2_slgcp_1" && ![regexp $root_gate_pattern [get_full_name $inst]]} {
    lappend pins [get_pins [get_full_name $inst]/SCE]
  }
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set worst 1e9
set untimed 0
foreach pin $pins {
  set paths [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $delay]
  if {[llength $paths] == 0} {
    puts "FAIL no timed path from scan_en to [get_full_name $pin]"
    incr untimed
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "%-60s %8.3f ns" [get_full_name $pin] $slack]
  if {$slack < $worst} {
    set worst $slack
  }
}
puts [format "capture, %s corner, %s: %d bank gate test pins, %d untimed, worst slack %.3f ns" \
  $corner [expr {$delay eq "max" ? "setup" : "hold"}] [llength $pins] $untimed $worst]
if {[llength $pins] == 0 || $untimed > 0 || $worst < 0} {
  exit 1
}
