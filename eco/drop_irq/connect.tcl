# Dropped-zone interrupt: the new logic joined from spare cells on release 1.1's final database
source [file join [file dirname [info script]] settings.tcl]

read_db $eco_start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of the released netlist that the patch reads, each with the cell that must
# drive it. They were found by tracing the named registers' input cones.
set taps {
  drop_event          net9549                          sg13g2_inv_2
  drop_event_n        _030968_                         sg13g2_nand2_2
  bus_reset           net7147                          sg13g2_buf_1
  bus_reset_n         net1558                          sg13g2_buf_1
  wdata_2             {u_axil.access_wdata\[2\]}      sg13g2_sdfrbpq_1
  wdata_1_live        _012874_                         sg13g2_and2_1
  ctrl_keep           _027819_                         sg13g2_nor2_1
  write_low_page      net7496                          sg13g2_buf_1
  index_ctrl          _012031_                         sg13g2_and3_1
  index_irq_status    _012032_                         sg13g2_and3_1
  index_version_n     _012035_                         sg13g2_nand3_1
  local_select_n      net10009                         sg13g2_inv_1
  core_reset_mark     u_resolver.u_engine.core_reset_mark sg13g2_sdfrbpq_1
  irq_old             _012915_                         sg13g2_and3_1
  reply_1_local       _020716_                         sg13g2_nand3_1
  reply_2_local       _020726_                         sg13g2_nand2_1
  reply_8             _026949_                         sg13g2_nand4_1
  reply_9             _026956_                         sg13g2_o21ai_1
}

# The patch, in the spare clusters' cell types: name, type, inputs, output net.
# Inputs name a tap or another gate's output. Flops take D only; their clock
# domain follows the type.
set gates {
  drop_event_q        flop_clk   {drop_event}                       eco_drop_event_q
  drop_event_q_inv    inv        {eco_drop_event_q}                 eco_drop_event_q_n
  drop_pulse_set      nand2      {drop_event_n eco_drop_event_q_n}  eco_drop_pulse_d
  drop_pulse_q        flop_clk   {eco_drop_pulse_d}                 eco_drop_pulse

  drop_enable_data    nand2      {bus_reset_n wdata_2}              eco_drop_enable_data_n
  drop_enable_write   nor2       {eco_drop_enable_data_n ctrl_keep} eco_drop_enable_write
  drop_enable_hold    nand2      {eco_drop_enable ctrl_keep}        eco_drop_enable_hold_n
  drop_enable_write_n inv        {eco_drop_enable_write}            eco_drop_enable_write_n
  drop_enable_next    nand2      {eco_drop_enable_write_n eco_drop_enable_hold_n} eco_drop_enable_d
  drop_enable         flop_aclk  {eco_drop_enable_d}                eco_drop_enable

  drop_clear_select   nand2      {write_low_page index_irq_status}  eco_drop_clear_select_n
  drop_clear_select_p inv        {eco_drop_clear_select_n}          eco_drop_clear_select
  drop_clear          nand2      {eco_drop_clear_select wdata_1_live} eco_drop_clear_n
  drop_hold           nand2      {eco_drop eco_drop_clear_n}        eco_drop_hold_n
  drop_keep           nor2       {eco_drop_hold_n core_reset_mark}  eco_drop_keep
  drop_next           nor2       {eco_drop_pulse eco_drop_keep}     eco_drop_next_n
  drop_reset          nor2       {eco_drop_next_n bus_reset}        eco_drop_d
  drop                flop_aclk  {eco_drop_d}                       eco_drop

  irq_drop            nand2      {eco_drop eco_drop_enable}         eco_irq_drop_n
  irq_drop_live       nor2       {eco_irq_drop_n bus_reset}         eco_irq_drop
  irq_either          nor2       {eco_irq_drop irq_old}             eco_irq_d_n
  irq_next            inv        {eco_irq_d_n}                      eco_irq_d

  reply_1_local_n     inv        {reply_1_local}                    eco_reply_1_local_n
  reply_1_drop        nand2      {index_irq_status eco_drop}        eco_reply_1_drop_n
  reply_1             nand2      {eco_reply_1_local_n eco_reply_1_drop_n} eco_reply_1_local
  reply_2_local_n     inv        {reply_2_local}                    eco_reply_2_local_n
  reply_2_drop_enable nand2      {index_ctrl eco_drop_enable}       eco_reply_2_drop_enable_n
  reply_2             nand2      {eco_reply_2_local_n eco_reply_2_drop_enable_n} eco_reply_2_local

  version_select      nor2       {index_version_n local_select_n}   eco_version_select
  reply_8_n           inv        {reply_8}                          eco_reply_8_n
  reply_8_version     nor2       {eco_reply_8_n eco_version_select} eco_reply_8
  reply_9_or          nor2       {reply_9 eco_version_select}       eco_reply_9_n
  reply_9_version     inv        {eco_reply_9_n}                    eco_reply_9
}

# Existing pins moved to the patch's outputs: instance, pin, the net it must be on, its new net
set moves {
  {u_regs.irq$_DFF_P_}   D   irq_old        eco_irq_d
  _074230_               A1  reply_1_local  eco_reply_1_local
  _074233_               A1  reply_2_local  eco_reply_2_local
  _074253_               A1  reply_8        eco_reply_8
  _074260_               B2  reply_9        eco_reply_9
}

# Taps, checked
set tap_nets [dict create]
foreach {name net_name master} $taps {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "tap $name: no net $net_name"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver ne $master} {
    error "tap $name: $net_name is driven by '$driver', not $master"
  }
  dict set tap_nets $name $net
}

# Free spares by type: every input on a spare tie net and the output open
set spare_kinds {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 buf sg13g2_buf_1 flop sg13g2_dfrbpq_1}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {![dict exists $spare_kinds $kind] || [[$inst getMaster] getName] ne [dict get $spare_kinds $kind]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} {
        set unused 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "free spares: [llength $insts] $kind"
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Places that each gate joins: the drivers and loads of its tap nets, the pins
# that move to its output, and gates already bound
set gate_type [dict create]
set gate_inputs [dict create]
set output_of [dict create]
set gate_output [dict create]
foreach {name type inputs output} $gates {
  dict set gate_type $name $type
  dict set gate_output $name $output
  dict set gate_inputs $name $inputs
  dict set output_of $output $name
}
set moved_to [dict create]
foreach {inst_name pin tap output} $moves {
  dict lappend moved_to $output [list $inst_name $pin $tap]
}

proc anchors {name bound} {
  global gates gate_inputs gate_output output_of tap_nets block moved_to
  set points {}
  foreach input [dict get $gate_inputs $name] {
    if {[dict exists $tap_nets $input]} {
      foreach iterm [[dict get $tap_nets $input] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
    } elseif {[dict exists $bound [dict get $output_of $input]]} {
      lappend points [centre [dict get $bound [dict get $output_of $input]]]
    }
  }
  set own_output [dict get $gate_output $name]
  foreach {other type inputs output} $gates {
    if {[lsearch -exact $inputs $own_output] >= 0 && [dict exists $bound $other]} {
      lappend points [centre [dict get $bound $other]]
    }
  }
  if {[dict exists $moved_to $own_output]} {
    foreach move [dict get $moved_to $own_output] {
      lappend points [centre [$block findInst [lindex $move 0]]]
    }
  }
  return $points
}

# Greedy binding: the gate with the most known places first, each to the
# nearest free spare of its type
set bound [dict create]
while {[dict size $bound] < [dict size $gate_type]} {
  set best ""
  set best_count -1
  foreach {name type inputs output} $gates {
    if {[dict exists $bound $name]} {
      continue
    }
    set count [llength [anchors $name $bound]]
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  if {$best_count == 0} {
    error "gate $best joins nothing placed"
  }
  set points [anchors $best $bound]
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  set kind [string map {flop_clk flop flop_aclk flop} [dict get $gate_type $best]]
  set nearest ""
  set nearest_distance 1e12
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no free $kind spare left for $best"
  }
  if {$nearest_distance > $eco_spare_reach} {
    error [format "nearest free %s spare for %s is %.0f um from its pins, beyond %.0f um" \
      $kind $best $nearest_distance $eco_spare_reach]
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $nearest]
  dict set bound $best $nearest
  puts [format "bound %-20s %-9s -> %-18s %.1f um from the centre of %d pins" $best \
    [dict get $gate_type $best] [$nearest getName] $nearest_distance [llength $points]]
}

# Nets of the patch
set nets [dict create]
dict for {name net} $tap_nets {
  dict set nets $name $net
}
foreach {name type inputs output} $gates {
  if {[$block findNet $output] ne "NULL"} {
    error "net $output exists already"
  }
  dict set nets $output [odb::dbNet_create $block $output]
}
set touched [dict create]
set lost_pin [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}
proc lose {net} {
  global lost_pin
  touch $net
  dict set lost_pin [$net getName] 1
}

# Clock leaf for a new flop: the nearest leaf of its domain with room under the
# fanout limit, and no clock gate between it and the root
proc leaf_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return "gated by [$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_leaf {domain inst} {
  global block eco_fanout_limit
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e12
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_$domain [$net getName]]} {
      continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks >= $eco_fanout_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] lx ly
        set distance [expr {hypot($lx - $x, $ly - $y)}]
        if {$distance < $best_distance && [leaf_root $net] eq $domain} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no ungated $domain leaf with room for [$inst getName]"
  }
  return [list $best $best_distance]
}

# Constant-high net for a spare flop's reset pin: the reset-pin net of the nearest
# register, which every register ties high, with room under the fanout limit
proc reset_high_net {inst} {
  global block eco_fanout_limit
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e12
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      continue
    }
    set net [[$other findITerm RESET_B] getNet]
    if {[llength [$net getITerms]] > $eco_fanout_limit} {
      continue
    }
    lassign [centre $other] ox oy
    set distance [expr {hypot($ox - $x, $oy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc constant_root {net} {
  set inversions 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_tiehi"} {
      return [expr {$inversions % 2 == 0}]
    }
    if {$master eq "sg13g2_tielo"} {
      return [expr {$inversions % 2 == 1}]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Rewire each spare
set report {}
foreach {name type inputs output} $gates {
  set inst [dict get $bound $name]
  # Spare gates are dont_touch until they are used, and again after
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lose [$iterm getNet]
      $iterm disconnect
    }
  }
  if {[string match flop_* $type]} {
    set domain [string range $type 5 end]
    lassign [clock_leaf $domain $inst] leaf leaf_distance
    set high [reset_high_net $inst]
    if {![constant_root $high]} {
      error "reset net [$high getName] near [$inst getName] is not tied high"
    }
    [$inst findITerm D] connect [dict get $nets [lindex $inputs 0]]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm RESET_B] connect $high
    [$inst findITerm Q] connect [dict get $nets $output]
    touch $leaf
    touch $high
    set extra [format "clock %s (%.0f um to its buffer), reset pin on %s" [$leaf getName] $leaf_distance [$high getName]]
  } else {
    set pins [expr {$type eq "inv" ? {A} : {A B}}]
    foreach pin $pins input $inputs {
      [$inst findITerm $pin] connect [dict get $nets $input]
    }
    [$inst findITerm Y] connect [dict get $nets $output]
    set extra ""
  }
  foreach input $inputs {
    touch [dict get $nets $input]
  }
  touch [dict get $nets $output]
  $inst setDoNotTouch 1
  lassign [centre $inst] x y
  lappend report [format "%-20s %-18s %-16s %8.1f %8.1f  %s %s" $name [$inst getName] [[$inst getMaster] getName] \
    $x $y [join $inputs ,] $extra]
}

# Existing pins onto the patch's outputs
foreach {inst_name pin tap output} $moves {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne [dict get $tap_nets $tap]} {
    error "$inst_name/$pin is not on [[dict get $tap_nets $tap] getName]"
  }
  $iterm disconnect
  $iterm connect [dict get $nets $output]
  lose [dict get $tap_nets $tap]
  lappend report [format "%-20s %-18s pin %s moved from %s to %s" move $inst_name $pin \
    [[dict get $tap_nets $tap] getName] $output]
}

# Every net that gained loads stays within the fanout limit
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {![string match spare_*_tie_*_net $name] && $loads > $eco_fanout_limit} {
    error "net $name drives $loads loads, over the fanout limit of $eco_fanout_limit"
  }
}

# Records for the next stages
file mkdir $eco_results $eco_reports
set channel [open $eco_reports/1_connect_spares.rpt w]
puts $channel "# Spares that the dropped-zone interrupt uses, written by eco/drop_irq/connect.tcl"
puts $channel "# gate, spare, cell, x and y (um), inputs, clock and reset of flops"
puts $channel [join $report "\n"]
close $channel
set channel [open $eco_results/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
set channel [open $eco_results/lost_pin_nets.txt w]
puts $channel [join [lsort [dict keys $lost_pin]] "\n"]
close $channel
puts "connect: [dict size $bound] spares bound, [dict size $touched] nets touched"
write_db $eco_results/1_connect.odb
