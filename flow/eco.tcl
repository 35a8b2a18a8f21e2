# Post-route ECO on the routed database, timed as sign-off times it
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] extraction.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set eco_dir $results/eco
file mkdir $eco_dir
read_db $results/5_2_route.odb
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1

# Every mode's constraints, with sign-off's on-chip variation. A trial may
# give another folder of constraints.
if {[info exists ::env(ECO_CONSTRAINTS)]} {
  set constraints_dir $::env(ECO_CONSTRAINTS)
}
foreach mode $eco_modes {
  set_mode $mode
  read_sdc [file join $constraints_dir ircr_$mode.sdc]
  set_timing_derate -early [expr {1.0 - $eco_ocv}]
  set_timing_derate -late [expr {1.0 + $eco_ocv}]
}

# Extraction with the kit's rules, and one SPEF per corner with the capacitance
# scaled as sign-off scales it
proc extract_corners {tag} {
  global tech_lef platform_dir eco_dir eco_cap_scale
  set_lef_cut_resistances $tech_lef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set nominal $eco_dir/${tag}_nominal.spef
  write_spef $nominal
  set files [dict create]
  dict for {corner scale} $eco_cap_scale {
    set spef $eco_dir/${tag}_$corner.spef
    write_scaled_spef $nominal $spef $scale
    dict set files $corner $spef
  }
  file delete $nominal
  return $files
}

proc load_corners {files first} {
  global eco_modes
  dict for {corner spef} $files {
    if {$first} {
      read_spef -name $corner $spef
    } else {
      foreach mode $eco_modes {
        read_spef -corner ${mode}_$corner $spef
      }
    }
  }
}

# Pins of a limit report whose value is within a margin (percent) of the limit
proc limits_over {report margin} {
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> name]} {
      set kind $name
    } elseif {$kind ne "" && [regexp {^\S+\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+[0-9.eE+-]+ \((MET|VIOLATED)\)$} $line -> limit value]} {
      # Fanout is a count, and a net at its limit meets it
      set bound [expr {$kind eq "fanout" ? $limit : $limit * (1.0 - $margin / 100.0)}]
      if {$value > $bound} {
        dict incr counts $kind
      }
    }
  }
  close $channel
  return $counts
}

# Slack, negative totals and limit counts in every scene
proc eco_figures {tag} {
  global eco_modes eco_cap_scale eco_limit_rows eco_limit_margin eco_hold_margin reports
  set lines {}
  set misses 0
  set worst_hold 1e9
  foreach mode $eco_modes {
    foreach corner [dict keys $eco_cap_scale] {
      set scene ${mode}_$corner
      set setup [worst_slack -max -scene $scene]
      set hold [worst_slack -min -scene $scene]
      set setup_total [total_negative_slack -max -scene $scene]
      set hold_total [total_negative_slack -min -scene $scene]
      lappend lines [format "%-12s setup %7.3f ns (total %8.3f)  hold %7.3f ns (total %8.3f)" \
        $scene $setup $setup_total $hold $hold_total]
      if {$setup < 0 || $hold < 0} {
        incr misses
      }
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  set setup_ends [sta::endpoint_violation_count max]
  set hold_ends [sta::endpoint_violation_count min]
  lappend lines "failing ends: setup $setup_ends, hold $hold_ends"
  set hold_low [expr {$worst_hold < $eco_hold_margin}]
  lappend lines [format "worst hold %.3f ns, %s the %.3f ns that the ECO holds to" $worst_hold \
    [expr {$hold_low ? "under" : "at or over"}] $eco_hold_margin]

  # Limits with scan_en switching, since sign-off reads the slew of its tree
  # too, and with a margin, since sign-off's slews run a few percent higher
  set_mode func
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -max_count $eco_limit_rows -digits 4 \
    > $reports/5_3_eco_${tag}_limits.rpt
  set_case_analysis 0 [get_ports scan_en]
  set limits [limits_over $reports/5_3_eco_${tag}_limits.rpt $eco_limit_margin]
  dict with limits {
    lappend lines [format "limits within %.0f%%: slew %d, capacitance %d, fanout %d" $eco_limit_margin $slew $capacitance $fanout]
  }
  lappend lines [utilization_figure]
  lappend lines [delay_cell_figures]
  set text [join $lines "\n"]
  set channel [open $reports/5_3_eco_$tag.rpt w]
  puts $channel $text
  close $channel
  puts "eco $tag:\n$text"

  report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/5_3_eco_${tag}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/5_3_eco_${tag}_hold.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 \
    >> $reports/5_3_eco_${tag}_hold.rpt
  return [dict create setup_ends $setup_ends hold_ends $hold_ends hold_low $hold_low \
    limits [tcl::mathop::+ {*}[dict values $limits]] misses $misses]
}

# Before
set files [extract_corners before]
load_corners $files 1
foreach mode $eco_modes {
  foreach corner [dict keys $eco_cap_scale] {
    set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
  }
}
set before [eco_figures before]

if {[dict get $before setup_ends] == 0 && ![dict get $before hold_low] && [dict get $before limits] == 0} {
  puts "eco: nothing to repair, the routed database is kept unchanged"
  file copy -force $results/5_2_route.odb $results/5_3_eco.odb
  # The copy keeps the routed database's date, which make would take for a
  # stale result, so it is dated now
  file mtime $results/5_3_eco.odb [clock seconds]
  exit
}

# Repair rounds, each on the extraction of the one before
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set_dont_use $dont_use_cells
set figures $before
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # The platform's wire values again, for the estimates of the nets that change
  source $platform_dir/setRC.tcl

  # Cells and nets as routed, to find what the repair touches
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set routed_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set routed_pins [$net getName] [net_pins $net]
    }
  }

  # Repair in place, on the sign-off parasitics and the global routes of the
  # nets that change
  global_route -start_incremental
  if {[dict get $figures limits] > 0} {
    set_mode func
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    set_case_analysis 0 [get_ports scan_en]
  }
  if {[dict get $figures setup_ends] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[dict get $figures hold_low]} {
    set_dont_use $hold_blocked_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    unset_dont_use $hold_blocked_cells
    set_dont_use $dont_use_cells
  }

  # Only new and resized cells move
  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
      }
    } else {
      dict set changed_cells $name 1
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Wires of every net whose pins changed or moved are routed again
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set touched [expr {![dict exists $routed_pins [$net getName]] \
      || [dict get $routed_pins [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $changed_cells $name] || [lrange [dict get $placed $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        set touched 1
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted $touched
  }
  puts "eco round $round: [dict size $changed_cells] cells new or resized, $rerouted nets routed again"
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $reports/5_3_eco_round${round}_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $reports/5_3_eco_round${round}_antenna.rpt]
  puts "antenna violations after ECO round $round: $antenna_violations"
  puts [router_markers $reports/5_3_eco_round${round}_drc.rpt]

  set files [extract_corners round$round]
  load_corners $files 0
  set figures [eco_figures round$round]
  if {[dict get $figures setup_ends] == 0 && ![dict get $figures hold_low] && [dict get $figures limits] == 0} {
    break
  }
}

# After
set after [eco_figures after]
if {[dict get $after misses] > 0} {
  puts "eco: [dict get $after misses] scenes still fail after $eco_rounds rounds, see $reports/5_3_eco_after.rpt"
}
write_db $results/5_3_eco.odb
