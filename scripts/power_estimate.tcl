# Power of a layout over one dumped window, by group and by instance, at the typical corner
source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {POWER_DEF POWER_VCD POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {POWER_DEF POWER_VCD} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "no file $::env($name)"
  }
}
set out $::env(POWER_OUT)
file mkdir $out

# Views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set block [ord::get_db_block]

# Wires: extracted once routed, estimated from placement before
# A placed layout has no clock tree yet, so its clocks stay ideal.
set routed [expr {[llength [lsearch -all -inline -not [lmap net [$block getNets] {$net getWire}] NULL]] > 0}]
set ::clock_tree_built $routed
read_sdc [file join $constraints_dir ircr_func.sdc]
if {$routed} {
  # The timer reads coupling as grounded capacitance only from a SPEF file, as sign-off does.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/typ.spef
  read_spef $out/typ.spef
  puts "parasitics: extracted from the routed wires"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# Activity of the window
read_vcd -scope ircr_trace_tb/bench/dut $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set counts [dict create vcd 0 unannotated 0]
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    dict set counts $source $count
  } elseif {[string trim $line] ne ""} {
    fail "unread line in the annotation report: $line"
  }
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
set annotated [expr {double([dict get $counts vcd]) / max(1, $pins)}]
puts [format "activity: the dump annotates %d of %d pins (%.1f%%)" [dict get $counts vcd] $pins [expr {100 * $annotated}]]
if {$annotated < 0.95} {
  fail [format "the dump annotates only %.1f%% of the pins" [expr {100 * $annotated}]]
}

# Groups
report_power -digits 4
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  fail "the design's power has [llength $power] figures, not 24"
}
set groups [open $out/groups.tsv w]
puts $groups "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group {total sequential combinational clock macro pad} index {0 1 2 3 4 5} {
  puts $groups [join [list $group {*}[lrange $power [expr {4 * $index}] [expr {4 * $index + 3}]]] \t]
}
close $groups

# Toggle rate of a pin, or a dash for a pin that is missing or on no net, such as a spare's output
proc pin_toggles {pin} {
  if {$pin in {"" NULL} || [$pin net] eq "NULL"} {
    return -
  }
  return [lindex [get_property $pin activity] 0]
}

# Instances, with the nets that they drive and read, and the clock and data activity of each register
set instances [open $out/instances.tsv w]
puts $instances "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_toggles\tq_toggles\tdrives\treads"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set kind other
  set clock_toggles -
  set q_toggles -
  if {$cell in $macro_masters} {
    set kind macro
  } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $cell]} {
    set kind register
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
      set clock_pin [get_pins -quiet $name/GATE]
    }
    set clock_toggles [pin_toggles $clock_pin]
    set q_toggles [pin_toggles [get_pins -quiet $name/Q]]
  }
  set drives {}
  set reads {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {$pin eq "NULL" || [set net [$pin net]] eq "NULL"} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend drives [get_full_name $net]
    } else {
      lappend reads [get_full_name $net]
    }
  }
  puts $instances [join [list $name $cell $kind {*}[sta::instance_power $inst [sta::cmd_scene]] \
    $clock_toggles $q_toggles [join $drives " "] [join $reads " "]] \t]
}
close $instances

puts "power: written to $out"
