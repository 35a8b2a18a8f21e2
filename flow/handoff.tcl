# Abstract, LVS netlist and parasitics of the final ircr layout
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] extraction.tcl]

read_db $::env(FINAL_ODB)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Abstract, every routing layer closed over the die but at the pins
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# LVS netlist with supplies
# Fill cells hold no device and the GDS carries them as plain cells, so they are left out.
# Decap and antenna cells stay, because the extracted layout has their devices.
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
puts "left out of the LVS netlist: $fill_masters"
write_verilog -include_pwr_gnd -remove_cells $fill_masters $handoff/ircr.v

# Parasitics
# The kit's rules hold one RC model, so the typical file is the nominal
# extraction and the slow and fast files scale its capacitance as the ECO
# stage and sign-off do.
set_lef_cut_resistances $tech_lef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/ircr_typ.spef
dict for {corner scale} $eco_cap_scale {
  write_scaled_spef $handoff/ircr_typ.spef $handoff/ircr_$corner.spef $scale
}

# Spare-cell map of the final layout
# One line a spare cell: its cluster, instance, cell, lower-left corner and
# orientation, and each input with the tie cell that holds it and its level.
# A spare whose output drives a load was used by an ECO, and its line gives
# "used" and the net on each input and output instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
set used 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]+)_} $name -> cluster] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set in_use 1
    }
  }
  if {$in_use} {
    set inputs {used}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
      if {[$iterm isInputSignal]} {
        lappend inputs $pin
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      }
    }
    lappend inputs {*}$outputs
    incr used
  } else {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set tie "open"
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          set master [[$other getInst] getMaster]
          if {[$other isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
            set tie "[[$other getInst] getName]:[expr {[$master getName] eq "sg13g2_tiehi" ? 1 : 0}]"
          }
        }
      }
      if {$tie eq "open"} {
        error "spare $name input [[$iterm getMTerm] getName] is not held by a tie cell"
      }
      lappend inputs "[[$iterm getMTerm] getName]=$tie"
    }
  }
  lappend lines [format "%3d %-24s %-18s %9.3f %9.3f %-3s %s" $cluster $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [join $inputs " "]]
}
if {[llength $lines] == 0} {
  error "no spare cell found in the final layout"
}

# The comment line names the used form only when the map holds one, so a
# layout without an ECO keeps the map it always had.
set map [open $handoff/ircr_spare_map.txt w]
set header "# ircr spare cells: cluster instance cell x_um y_um orientation input=tie_instance:level ..."
if {$used > 0} {
  append header ", or for a spare used by an ECO: used input=net ... output=net"
}
puts $map $header
puts $map [join $lines \n]
close $map
if {$used > 0} {
  puts "spare map: [llength $lines] cells, $used of them used by an ECO"
} else {
  puts "spare map: [llength $lines] cells"
}
