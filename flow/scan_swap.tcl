# Muxed-D scan flops in the clk and aclk domains
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_domain.tcl]

read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
foreach lib $slow_libs {
  read_liberty $lib
}

# Each flop is rebuilt under its own name on the scan twin, with the same nets.
# The scan data and enable pins stay open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set twin [dict create {*}$scan_twins]
set swapped [dict create]
set left [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set domain [clock_source [$inst findITerm CLK]]
  if {[regexp $scan_excluded_pattern $name] || [lsearch -exact $scan_clock_ports $domain] < 0} {
    dict incr left [list [expr {$domain eq "" ? "an unknown" : $domain}] $master_name]
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $twin $master_name]] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  dict incr swapped $domain
}

dict for {domain count} $swapped {
  puts "scan flops on $domain: $count"
}
dict for {kind count} $left {
  puts "flops left without scan ([lindex $kind 0]-clocked [lindex $kind 1]): $count"
}
if {[dict size $swapped] == 0} {
  error "no flop was given a scan twin"
}

write_db $::env(RESULTS_DIR)/2_2_scan_swap.odb
report_design_area
