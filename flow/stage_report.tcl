# Figures of a layout stage after the clock tree, at the slow and fast corners

# Clock pins that clk and aclk reach, as a list of register pins and a list of
# macro pins
proc clock_sinks {} {
  global macro_clock_pins
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -clock_pins -clock {clk aclk}] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $macro_clock_pins {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend macros [get_pins "[$inst getName]/$name"]
      }
    }
  }
  return [list $registers $macros]
}

# Earliest, latest and mean arrival of the rising clock edge over some pins
proc arrival_spread {pins property} {
  set low 1e9
  set high -1e9
  set sum 0.0
  set low_pin ""
  set high_pin ""
  foreach pin $pins {
    set arrival [get_property $pin $property]
    set sum [expr {$sum + $arrival}]
    if {$arrival < $low} {
      set low $arrival
      set low_pin [get_full_name $pin]
    }
    if {$arrival > $high} {
      set high $arrival
      set high_pin [get_full_name $pin]
    }
  }
  return [list $low $high [expr {$sum / max(1, [llength $pins])}] $low_pin $high_pin]
}

# Latency and skew of clk and aclk together, macro clock pins included. The slow
# corner is read on late arrivals and the fast corner on early ones.
proc report_clock_spread {} {
  lassign [clock_sinks] register_pins macro_pins
  set sinks [concat $register_pins $macro_pins]
  set bus_pins [all_registers -clock_pins -clock aclk]
  set core_pins {}
  foreach pin $register_pins {
    if {[lsearch -exact $bus_pins $pin] < 0} {
      lappend core_pins $pin
    }
  }
  set lines {}
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    lassign [arrival_spread $sinks $property] low high mean low_pin high_pin
    lappend lines [format "clock sinks %-4s %5d pins  latency %.3f to %.3f ns, mean %.3f, skew %.3f ns (%s to %s)" \
      $corner [llength $sinks] $low $high $mean [expr {$high - $low}] $low_pin $high_pin]
    foreach {group pins} [list clk $core_pins aclk $bus_pins macros $macro_pins] {
      lassign [arrival_spread $pins $property] low high mean
      lappend lines [format "  %-4s %-9s %5d pins  latency %.3f to %.3f ns, mean %.3f" \
        $corner $group [llength $pins] $low $high $mean]
    }
  }
  return [join $lines "\n"]
}

# Worst and total negative slack at each corner
proc slack_figures {} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e9}]
      lappend lines [format "%-4s %-5s worst slack %7.3f ns, total negative slack %9.3f ns" $corner $check $worst $total]
    }
  }
  return [join $lines "\n"]
}

# Utilization as the specification counts it: standard cells without fill and
# decap, and macros, over the core
proc utilization_figure {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cells 0.0
  set macros 0.0
  set decap 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match sg13g2_decap_* [$master getName]]} {
      set decap [expr {$decap + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [format "utilization %.2f%%: cells %.0f um2, macros %.0f um2, decap %.0f um2 (%.2f%% of cells), core %.0f um2" \
    [expr {100 * ($cells + $macros) / $core_area}] $cells $macros $decap [expr {100 * $decap / $cells}] $core_area]
}

# Delay cells by the macro group whose inputs they pad, or registers
proc delay_cell_figures {} {
  global macro_groups
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      continue
    }
    set group registers
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue] > 0 && $group eq "registers"} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set next [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen [$next getName]]} {
            continue
          }
          dict set seen [$next getName] 1
          if {[string match sg13g2_dlygate* [[$next getMaster] getName]]} {
            lappend queue $next
          } elseif {[[$next getMaster] isBlock]} {
            foreach {name pattern} $macro_groups {
              if {[regexp $pattern [$next getName]]} {
                set group $name
              }
            }
          }
        }
      }
    }
    dict incr counts $group
  }
  set line "delay cells"
  foreach group [concat [dict keys $macro_groups] registers] {
    append line [format " %s %d," $group [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]]
  }
  return [string trimright $line ,]
}

# Router markers, and those that lie between the supply nets alone
proc router_markers {report} {
  set markers 0
  set supply_markers 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:\s+net:VDD\s+net:VSS\s*$} $line]} {
      incr supply_markers
    }
  }
  close $channel
  return "router markers $markers, of which $supply_markers between VDD and VSS alone"
}

# Reports of a stage into the reports folder, and its summary into the log
proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  set summary [open $reports/${stage}_summary.rpt w]
  set figures "[slack_figures]\n[report_clock_spread]\n[utilization_figure]\n[delay_cell_figures]"
  puts $figures
  puts $summary $figures
  close $summary

  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_setup_slow.rpt
  report_checks -path_delay max -corner fast -group_path_count 3 -digits 3 > $reports/${stage}_setup_fast.rpt
  report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports/${stage}_hold_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports/${stage}_hold_fast.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  report_clock_skew -digits 3 > $reports/${stage}_skew.rpt
  report_clock_skew -hold -digits 3 >> $reports/${stage}_skew.rpt
  report_clock_latency -digits 3 > $reports/${stage}_latency.rpt
  report_cell_usage -verbose > $reports/${stage}_cells.rpt
  report_design_area > $reports/${stage}_area.rpt
  report_design_area
}
