# Extraction of the final layout with the metal fill as one grounded net, or without it
source [file join [file dirname [info script]] .. flow settings.tcl]

set boxes $::env(FILL_BOXES)
set spef $::env(FILL_SPEF)
file mkdir [file dirname $spef]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Cut resistances stay as the technology LEF gives them, which are the ones sign-off extracts with.
# The platform's wire values would set them far lower, so they are not loaded here.
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "cut [$layer getName] [$layer getResistance] ohm"
  }
}

# Fill as special wires of one grounded net
# The extractor files a wire under the direction of its longer side, and a square under horizontal
# alone, so a vertical signal wire would not see the square fill beside it. Each square on a signal
# layer therefore gets a twin one unit narrower, which the vertical pass sees. Above and below a
# wire the extractor takes the union of the shapes, so the twins add nothing there.
set loaded 0
set twins 0
if {$boxes ne "none"} {
  set net [odb::dbNet_create $block FILL_GROUNDED]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]
  set signal_levels {}
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    lappend signal_levels [[$tech findLayer $name] getRoutingLevel]
  }
  set channel [open $boxes]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[scan $line "%s %d %d %d %d %s" name x1 y1 x2 y2 rest] != 5} {
      error "cannot read the fill line '$line' in $boxes"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "no routing layer $name in the technology"
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {$value * $dbu / 1000} }] x1 y1 x2 y2
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 FILLWIRE
    incr loaded
    if {$x2 - $x1 == $y2 - $y1 && [$layer getRoutingLevel] in $signal_levels} {
      odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 FILLWIRE
      incr twins
    }
  }
  close $channel
  set held [llength [$swire getWires]]
  if {$loaded == 0 || $held != $loaded + $twins} {
    error "fill not loaded: $loaded boxes read from $boxes, $held held by the net"
  }
}
puts "fill boxes loaded: $loaded, square twins: $twins"

# One extraction at the rules' nominal model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef

# What the extraction held, for the timing runs
set channel [open [file rootname $spef].txt w]
puts $channel "fill_boxes\t$loaded\nsquare_twins\t$twins"
close $channel
