# Endpoint slacks of the final layout at one corner, on an extraction with or without the metal fill
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(FILL_CORNER)
set extracted $::env(FILL_SPEF)
set out [file dirname $extracted]

# Corner views, capacitance scale and the check that is compared
set corners [dict create slow [list $slow_libs max] fast [list $fast_libs min]]
if {![dict exists $corners $corner]} {
  error "no corner named '$corner'"
}
lassign [dict get $corners $corner] libraries side
set scale [dict get $eco_cap_scale $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Capacitance scaled through the unit line, as the sign-off does it
set channel [open $extracted]
set text [read $channel]
close $channel
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
  error "no line '*C_UNIT 1 PF' in $extracted"
}
set total 0.0
set nets 0
foreach {match cap} [regexp -all -line -inline {^\*D_NET \S+ (\S+)} $text] {
  set total [expr {$total + $cap * $scale}]
  incr nets
}
if {$nets == 0} {
  error "no net in $extracted"
}
set spef $out/$corner.spef
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text

# Functional constraints on the extracted wires
# The port budgets count from the mean clock arrival, so the wires are read before the constraints,
# and again after them, because the arrivals leave the timer with reduced models of the nets.
read_spef $spef
set ::clock_tree_built 1
read_sdc [file join $constraints_dir ircr_func.sdc]
read_spef $spef

# Every endpoint of the compared check, at its worst path
set summary [open [file rootname $extracted].txt]
set held [read $summary]
close $summary
set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
set channel [open $out/$corner.tsv w]
puts -nonewline $channel $held
puts $channel [format "corner\t%s\nside\t%s\nnets\t%d\ntotal_cap_pf\t%.6f\nworst_ns\t%.6f" \
  $corner $side $nets $total $worst]
foreach end $ends {
  puts $channel [format "end\t%.6f\t%s\t%s" [expr {[$end slack] * 1e9}] [$end check_role] \
    [get_full_name [$end pin]]]
}
close $channel
puts [format "%s corner: %d nets, %.3f pF in all, worst %s slack %.3f ns over %d endpoints" \
  $corner $nets $total $side $worst [llength $ends]]
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 4 > $out/$corner.rpt
