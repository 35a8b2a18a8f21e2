# Damaged copies of a layout for the tests of the layout checks
# DAMAGE names the fault, LAYOUT_DB the layout and DAMAGED_DB the copy.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set damage $::env(DAMAGE)

proc first_register {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *sdfrbpq* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      return $inst
    }
  }
  error "no scan flop with a clock"
}

switch $damage {
  late_sink {
    # Four delay cells in front of one register's clock pin put it well over a nanosecond late
    set register [first_register]
    set clock_pin [$register findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    for {set index 0} {$index < 4} {incr index} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] "damage_delay_$index"]
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block "damage_delay_net_$index"]
      [$cell findITerm X] connect $net
      $cell setLocation {*}[$register getLocation]
      $cell setPlacementStatus PLACED
    }
    $clock_pin connect $net
    puts "delayed the clock of [$register getName] by four delay cells"
  }
  no_decap {
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "removed $removed decap cells"
  }
  spares_west {
    # Spares in the west half of the core go, so points there lose their clusters
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set removed 0
    foreach inst [$block getInsts] {
      if {[regexp {(?i)(^|[._])spare} [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]
          && [lindex [$inst getLocation] 0] < $middle} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "removed $removed spares west of x = [expr {double($middle) / $dbu}] um"
  }
  spare_untied {
    # One spare input is cut from its tie cell
    foreach inst [$block getInsts] {
      if {[regexp {(?i)(^|[._])spare} [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            puts "cut [$inst getName]/[[$iterm getMTerm] getName] from its tie"
            break
          }
        }
        break
      }
    }
  }
  spare_used_floating {
    # One spare drives a new buffer, as after an ECO, and one of its inputs is left open
    foreach inst [$block getInsts] {
      if {[regexp {(?i)(^|[._])spare} [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] damage_load]
        $load setLocation {*}[$inst getLocation]
        $load setPlacementStatus PLACED
        set net [odb::dbNet_create $block damage_load_input]
        [$load findITerm A] connect $net
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
            puts "[$inst getName]/[[$iterm getMTerm] getName] drives [$load getName]"
            break
          }
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            puts "cut [$inst getName]/[[$iterm getMTerm] getName] from its tie and left it open"
            break
          }
        }
        break
      }
    }
  }
  default {
    error "no damage named $damage"
  }
}

write_db $::env(DAMAGED_DB)
