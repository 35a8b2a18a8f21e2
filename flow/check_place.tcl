# Placement check for CI: constraints, macros and supplies after global placement
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set reports $::env(REPORTS_DIR)
set failures {}

# Constraints that match nothing
# Each object query of the SDC is wrapped, so that an empty match without -quiet
# fails here where the reader would only warn.
set sdc_misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::sdc_misses "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach miss $sdc_misses {
  lappend failures "SDC query matches nothing: $miss"
}

# Unconstrained endpoints, unclocked registers, loops
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set setup_report $reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report] > 0} {
  set channel [open $setup_report]
  foreach line [split [string trim [read $channel]] "\n"] {
    lappend failures "timing setup: $line"
  }
  close $channel
}

# Macros inside the core, on the site and row grid, apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "macro $name is off the site and row grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend failures "macros $name and $other overlap"
    }
  }
}
if {[llength $macros] != $expected_macros} {
  lappend failures "[llength $macros] macros, not $expected_macros"
}

# Supply pins of every instance on their nets
set supply_nets {POWER VDD GROUND VSS}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $type]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supply_nets $type]"
      }
    }
  }
}
if {$open_supplies > 20} {
  lappend failures "[expr {$open_supplies - 20}] more supply pins off their nets"
}
# Cells are not on their rows yet, so the grid is checked as drawn, macro pins
# included; detailed placement checks every cell against it.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/check_power_grid_$net.rpt} message]} {
    lappend failures "power grid check failed on $net: $message"
  }
}

# Verdict
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "placement check: [llength $failures] failures"
  exit 1
}
puts "placement check: passed (constraints, macros, supplies)"
