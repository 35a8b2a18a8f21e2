# Dropped-zone interrupt: every mode timed at both corners as sign-off times it
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. .. flow extraction.tcl]

read_db $eco_results/2_route.odb
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1

foreach mode $eco_modes {
  set_mode $mode
  read_sdc constraints/ircr_$mode.sdc
  set_timing_derate -early [expr {1.0 - $eco_ocv}]
  set_timing_derate -late [expr {1.0 + $eco_ocv}]
}

# Extraction with the kit's rules and the LEF's cut resistances, one SPEF a corner
set_lef_cut_resistances $tech_lef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal $eco_results/timing_nominal.spef
write_spef $nominal
dict for {corner scale} $eco_cap_scale {
  write_scaled_spef $nominal $eco_results/timing_$corner.spef $scale
  read_spef -name $corner $eco_results/timing_$corner.spef
}
file delete $nominal
foreach mode $eco_modes {
  foreach corner [dict keys $eco_cap_scale] {
    set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
  }
}

# Slack in every scene
set lines {}
set misses 0
foreach mode $eco_modes {
  foreach corner [dict keys $eco_cap_scale] {
    set scene ${mode}_$corner
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    lappend lines [format "%-12s setup %7.3f ns (total %8.3f)  hold %7.3f ns (total %8.3f)" $scene $setup \
      [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
    if {$setup < 0 || $hold < $eco_hold_margin} {
      incr misses
    }
  }
}
lappend lines "failing ends: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
lappend lines "scenes under zero setup or under $eco_hold_margin ns hold: $misses"

# The patch's own paths: into and out of the new registers, and into the moved pins
set patch_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dfrbpq_1" \
      && [[$inst findITerm CLK] getNet] ne "NULL" && ![string match spare_*_tie_* [[[$inst findITerm CLK] getNet] getName]]} {
    lappend patch_pins [$inst getName]/D
  }
}
foreach pin {u_regs.irq$_DFF_P_/D} {
  lappend patch_pins $pin
}
report_checks -path_delay max -to [get_pins $patch_pins] -group_path_count 10 -format end -digits 3 \
  > $eco_reports/3_timing_patch_setup.rpt
report_checks -path_delay min -to [get_pins $patch_pins] -group_path_count 10 -format end -digits 3 \
  > $eco_reports/3_timing_patch_hold.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $eco_reports/3_timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $eco_reports/3_timing_hold.rpt

# Limits with scan_en switching, since sign-off reads the slew of its tree too
set_mode func
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $eco_reports/3_timing_limits.rpt
set_case_analysis 0 [get_ports scan_en]
set limit_misses 0
set channel [open $eco_reports/3_timing_limits.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match *VIOLATED* $line]} {
    incr limit_misses
  }
}
close $channel
lappend lines "slew, capacitance and fanout misses: $limit_misses"

set text [join $lines "\n"]
set channel [open $eco_reports/3_timing.rpt w]
puts $channel $text
close $channel
puts "timing:\n$text"

# A miss would need a metal-only repair with spare buffers or inverter pairs,
# which this ECO has not needed
if {$misses > 0 || $limit_misses > 0} {
  error "the ECO misses timing or a limit, see $eco_reports/3_timing.rpt"
}
