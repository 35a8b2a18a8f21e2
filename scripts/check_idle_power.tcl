# Idle standard-cell power against full load, from the workload's two activity windows
source [file join [file dirname [info script]] check_count.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

read_layout power
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set ::clock_tree_built 1
read_sdc [file join $constraints_dir ircr_func.sdc]
source $platform_dir/setRC.tcl
annotate_parasitics $platform_dir/rcx_patterns.rules

# The dumps hold the block's nets, so each net's activity goes to every pin on it
set scope ircr_trace_tb/bench/dut
set least_annotated 0.95
set limit 0.15
set standard [dict create]
foreach window {peak idle} {
  set variable [string toupper $window]_VCD
  if {![expect [expr {[info exists ::env($variable)] && [file exists $::env($variable)]}] "no $window activity dump ($variable)"]} {
    continue
  }
  unset_power_activity -global
  read_vcd -scope $scope -nets $::env($variable)

  # Share of pins that the dump annotates
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set counts [dict create vcd 0 unannotated 0]
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      dict set counts $source $count
    } elseif {[string trim $line] ne ""} {
      expect 0 "unread line in the annotation report: $line"
    }
  }
  set pins [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {double([dict get $counts vcd]) / max(1, $pins)}]
  puts [format "%s: %s annotates %d of %d pins (%.1f%%)" $window [file tail $::env($variable)] \
    [dict get $counts vcd] $pins [expr {100 * $share}]]
  expect [expr {$share >= $least_annotated}] [format "the %s dump annotates only %.1f%% of the pins" $window [expr {100 * $share}]]

  # Totals, sequential, combinational, clock, macro and pad, each as internal, switching, leakage and total
  puts "$window window:"
  report_power -digits 4
  set power [sta::design_power [sta::cmd_scene]]
  if {![expect [expr {[llength $power] == 24}] "power of the $window window has [llength $power] figures, not 24"]} {
    continue
  }
  lassign [lmap group {0 1 2 3 4 5} {lindex $power [expr {4 * $group + 3}]}] total sequential combinational clock macro pad
  dict set standard $window [expr {$total - $macro - $pad}]
  puts [format "%s: sequential %.3f mW, combinational %.3f mW, clock %.3f mW, standard cells %.3f mW, macros %.3f mW" \
    $window [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] [expr {1e3 * $clock}] \
    [expr {1e3 * ($total - $macro - $pad)}] [expr {1e3 * $macro}]]
}

if {[dict size $standard] == 2 && [expect [expr {[dict get $standard peak] > 0}] "no standard-cell power at full load"]} {
  set ratio [expr {[dict get $standard idle] / [dict get $standard peak]}]
  puts [format "idle standard-cell power %.3f mW is %.1f%% of full load %.3f mW (limit %.0f%%)" \
    [expr {1e3 * [dict get $standard idle]}] [expr {100 * $ratio}] [expr {1e3 * [dict get $standard peak]}] [expr {100 * $limit}]]
  expect [expr {$ratio <= $limit}] [format "idle standard-cell power is %.1f%% of full load, over %.0f%%" \
    [expr {100 * $ratio}] [expr {100 * $limit}]]

  # A build may bound the idle power itself too
  if {[info exists ::env(IDLE_LIMIT_MW)] && $::env(IDLE_LIMIT_MW) ne ""} {
    set idle_mw [expr {1e3 * [dict get $standard idle]}]
    puts [format "idle standard-cell power %.3f mW (limit %.3f mW)" $idle_mw $::env(IDLE_LIMIT_MW)]
    expect [expr {$idle_mw <= $::env(IDLE_LIMIT_MW)}] [format "idle standard-cell power %.3f mW is over %.3f mW" \
      $idle_mw $::env(IDLE_LIMIT_MW)]
  }
}

finish_check power
