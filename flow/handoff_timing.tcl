# Timing reports and constraints of the final ircr layout for the hand-off, at one corner
source [file join [file dirname [info script]] settings.tcl]

# With several corners loaded a clock's latency can mix them, so each corner
# is read in a session of its own, with every mode as a scene.
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
foreach mode $eco_modes {
  set_mode $mode
  read_sdc [file join $constraints_dir ircr_$mode.sdc]
}
read_spef -name $corner $handoff/ircr_$corner.spef
foreach mode $eco_modes {
  define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
}

# Port groups, as the constraints budget them
set port_groups {
  "bin stream inputs"   {inputs {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}}
  "bin stream ready"    {outputs {s_axis_tready}}
  "AXI4-Lite inputs"    {inputs {s_axil_*}}
  "AXI4-Lite outputs"   {outputs {s_axil_*}}
  "interrupt"           {outputs {irq}}
  "scan inputs"         {inputs {scan_in[*]}}
  "scan outputs"        {outputs {scan_out[*]}}
  "TAP inputs"          {inputs {tms tdi}}
  "TAP output"          {outputs {tdo}}
  "scan enable"         {inputs {scan_en}}
  "resets"              {inputs {rst_n aresetn}}
  "TAP reset"           {inputs {trst_n}}
}
set clocks {clk aclk tck}

proc ports_of {direction patterns} {
  return [get_ports $patterns -filter "direction == [expr {$direction eq "inputs" ? "input" : "output"}]"]
}

foreach mode $eco_modes {
  # Clocks are objects of their mode
  set_mode $mode
  set scene ${mode}_$corner
  set summary $handoff/ircr_timing_${mode}_$corner.rpt
  set channel [open $summary w]
  puts $channel "ircr, mode $mode, corner $corner: parasitics from ircr_$corner.spef, constraints ircr_$mode.sdc"
  puts $channel [format "setup: worst slack %.3f ns, total negative slack %.3f ns, %d failing ends" \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [sta::endpoint_violation_count max]]
  puts $channel [format "hold:  worst slack %.3f ns, total negative slack %.3f ns, %d failing ends" \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] [sta::endpoint_violation_count min]]
  puts $channel "timed ends: [sta::endpoint_count]"
  puts $channel "failing-end counts are over every scene of the session, that is every mode at this corner"
  close $channel

  # Worst path of each clock pair
  foreach from $clocks {
    foreach to $clocks {
      foreach side {max min} {
        set channel [open $summary a]
        puts $channel "\n== worst [expr {$side eq "max" ? "setup" : "hold"}] path from $from to $to"
        close $channel
        report_checks -scenes $scene -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
          -group_path_count 1 -format end -digits 3 >> $summary
      }
    }
  }

  # Worst path of each port group against its budget
  foreach {name group} $port_groups {
    lassign $group direction patterns
    set ports [ports_of $direction $patterns]
    foreach side {max min} {
      set channel [open $summary a]
      puts $channel "\n== worst [expr {$side eq "max" ? "setup" : "hold"}] path of the $name ($patterns)"
      close $channel
      if {$direction eq "inputs"} {
        report_checks -scenes $scene -from $ports -path_delay $side -group_path_count 1 -format end -digits 3 >> $summary
      } else {
        report_checks -scenes $scene -to $ports -path_delay $side -group_path_count 1 -format end -digits 3 >> $summary
      }
    }
  }

  # Clock latency and skew
  set channel [open $summary a]
  puts $channel "\n== clock latency at the register clock pins"
  close $channel
  report_clock_latency -scenes $scene -digits 3 >> $summary
  set channel [open $summary a]
  puts $channel "\n== clock skew, setup and hold"
  close $channel
  report_clock_skew -setup -scenes $scene -digits 3 >> $summary
  report_clock_skew -hold -scenes $scene -digits 3 >> $summary

  # The 20 worst paths of each group in full
  set paths $handoff/ircr_timing_${mode}_${corner}_paths.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $paths
  report_checks -scenes $scene -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $paths
}

# Constraints that stand alone: the timer writes each mode with the port
# delays already resolved against this layout's clock arrival
if {$corner eq "slow"} {
  foreach mode $eco_modes {
    set_mode $mode
    write_sdc -digits 4 $handoff/ircr_$mode.sdc
  }
}

# Settling of test_mode
# Every mode holds test_mode, so its own paths are timed nowhere. A zero
# bound from the port makes each path's slack its arrival, setup included,
# so the worst slack gives the settling time that the integration notes ask
# the chip to leave before the first shift.
if {$corner eq "slow"} {
  set_mode capture
  unset_case_analysis [get_ports test_mode]
  set_input_delay 0.0 -clock clk [get_ports test_mode]
  set registers [all_registers]
  set_max_delay 0.0 -ignore_clock_latency -from [get_ports test_mode] -to $registers
  set settling $handoff/ircr_timing_test_mode_$corner.rpt
  set channel [open $settling w]
  puts $channel "ircr, mode capture, corner $corner: paths from test_mode, with no case analysis on it, to every register and macro"
  puts $channel [format "settling: the latest path from test_mode, setup included, takes %.3f ns" \
    [expr {-[worst_slack -max -scene capture_$corner]}]]
  close $channel
  report_checks -scenes capture_$corner -from [get_ports test_mode] -to $registers -path_delay max -group_path_count 5 \
    -format full -digits 3 >> $settling
}
