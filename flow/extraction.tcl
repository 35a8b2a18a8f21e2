# Extraction as sign-off reads the layout: the kit's rules, the technology
# LEF's cut resistances, and the capacitance scaled for each corner

# The platform's wire values set the vias far below the LEF's resistance, so
# every cut layer is set back to it before an extraction.
proc set_lef_cut_resistances {tech_lef} {
  set cut_ohms [dict create]
  set layer ""
  set is_cut 0
  set lef [open $tech_lef]
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set is_cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set is_cut 1
    } elseif {$layer ne "" && $is_cut && ![dict exists $cut_ohms $layer] \
        && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cut_ohms $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $lef
  if {[dict size $cut_ohms] == 0} {
    error "no cut layer resistance found in $tech_lef"
  }
  dict for {name ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  return $cut_ohms
}

# A copy of a SPEF file with every capacitance scaled through its unit
proc write_scaled_spef {nominal spef scale} {
  set in [open $nominal]
  set out [open $spef w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit suffix]} {
      puts $out "*C_UNIT [expr {$unit * $scale}] $suffix"
      set scaled 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$scaled} {
    error "$nominal has no C_UNIT line to scale"
  }
}
