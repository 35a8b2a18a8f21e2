#!/usr/bin/env tclsh
# The synthesis log check on damaged copies of a log that passes: tclsh tools/test_check_synth_log.tcl LOG WORK_FOLDER

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tools/test_check_synth_log.tcl LOG WORK_FOLDER"
    exit 2
}
lassign $argv log_file work
set check [file join [file dirname [file normalize [info script]]] check_synth_log.tcl]
file mkdir $work
set channel [open $log_file]
set text [read $channel]
close $channel

# Each damage: name, the damaged text, the exit status and a line that the check must print
set flow040 {\[FLOW-040\][^\n]*\n}
set cases [list \
    [list "copy" $text 0 "synthesis log: PASS"] \
    [list "clock relaxed" [regsub $flow040 $text "&Note: \[FLOW-042\] the clock is out of reach\n"] \
        1 "fail  the clock was relaxed"] \
    [list "aimed at another period" [regsub {the clock of [0-9.]+ ns} $text "the clock of 10.24 ns"] \
        1 "fail  synthesis aimed at 10.24 ns"] \
    [list "report at another period" [regsub {worst slack (-?[0-9.]+) ns as reported} $text "worst slack 0.0594 ns as reported"] \
        1 "fail  the timing report's worst slack (0.0594 ns)"] \
    [list "free period" [regsub {the clock of [^;,]+} $text "the period comes to 10.24 ns"] \
        1 "fail  FLOW-040 gives no slack at a given clock"] \
    [list "no clock line" [regsub {Clock clk: [^\n]*\n} $text ""] \
        1 "fail  no line gives the constraints' clock period"] \
    [list "constraint not read" "Warning: \[SDC-002\] ircr_func.sdc:11: couldn't read \"ircr_clocks.sdc\"\n$text" \
        1 "fail  a constraint line or query failed"] \
]

set failed 0
foreach case $cases {
    lassign $case name damaged expected message
    if {$expected != 0 && $damaged eq $text} {
        puts "FAIL  $name: the damage did not change the log"
        incr failed
        continue
    }
    set path [file join $work [string map {" " _} $name].log]
    set channel [open $path w]
    puts -nonewline $channel $damaged
    close $channel
    set status 0
    if {[catch {exec tclsh $check $path} output options]} {
        set code [lindex [dict get $options -errorcode] 0]
        set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
    }
    if {$status == $expected && [string first $message $output] >= 0} {
        puts "pass  $name: exit $status, \"$message\""
    } else {
        puts "FAIL  $name: exit $status where $expected was expected, or no \"$message\" in:\n$output"
        incr failed
    }
}
puts "synthesis log check tests: [expr {[llength $cases] - $failed}] of [llength $cases] passed"
exit [expr {$failed > 0}]
