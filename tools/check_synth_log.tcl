#!/usr/bin/env tclsh
# Synthesis log check: tclsh tools/check_synth_log.tcl LOG

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh tools/check_synth_log.tcl LOG"
    exit 2
}
set log_file [lindex $argv 0]
if {[catch {open $log_file} channel]} {
    puts "fail  cannot read $log_file"
    exit 1
}
set lines [split [read $channel] "\n"]
close $channel

set faults {}
set summary {}
set estimate_notes {}
set relaxed {}
set failed_commands {}
set clock_lines {}

foreach line $lines {
    if {[string match {*\[FLOW-040\]*} $line]} {
        lappend estimate_notes $line
    } elseif {[string match {*\[FLOW-042\]*} $line]} {
        lappend relaxed $line
    } elseif {[string match {*\[SDC-002\]*} $line]} {
        lappend failed_commands $line
    } elseif {[string match {Clock clk: *} $line]} {
        lappend clock_lines $line
    }
}

# The synthesis script's clock line
set period ""
if {[llength $clock_lines] == 0} {
    lappend faults "no line gives the constraints' clock period and slack"
} elseif {[llength $clock_lines] > 1} {
    lappend faults "[llength $clock_lines] lines give the constraints' clock period and slack"
} elseif {![regexp {^Clock clk: period ([0-9.]+) ns in the constraints, worst slack (-?[0-9.]+) ns as reported and (-?[0-9.]+) ns at that period$} \
        [lindex $clock_lines 0] -> period reported given]} {
    lappend faults "unparsed clock line: [lindex $clock_lines 0]"
} elseif {$reported ne $given} {
    lappend faults "the timing report's worst slack ($reported ns) is not taken at the constraints' period of $period ns ($given ns there)"
}

# The estimate's verdict on the same clock
if {[llength $estimate_notes] != 1} {
    lappend faults "[llength $estimate_notes] FLOW-040 notes where one is expected"
} elseif {[regexp {the clock of ([0-9.]+) ns is (met with [0-9.]+ ns to spare|missed by [0-9.]+ ns)} \
        [lindex $estimate_notes 0] -> aimed verdict]} {
    # gatesyn rounds the period to two decimals (8.695 is printed as 8.69)
    if {$period ne "" && abs($aimed - $period) > 0.0051} {
        lappend faults "synthesis aimed at $aimed ns, the constraints give $period ns"
    }
    set summary "clock clk $period ns: $verdict by the layout estimate"
} else {
    lappend faults "FLOW-040 gives no slack at a given clock: [lindex $estimate_notes 0]"
}

# A relaxed clock, and constraint lines or queries that failed
foreach line $relaxed {
    lappend faults "the clock was relaxed: $line"
}
foreach line $failed_commands {
    lappend faults "a constraint line or query failed: $line"
}

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "fail  $fault"
    }
    puts "synthesis log: FAIL ($log_file)"
    exit 1
}
puts "pass  $summary, worst slack $given ns at $period ns by ideal clocks"
puts "synthesis log: PASS ($log_file)"
