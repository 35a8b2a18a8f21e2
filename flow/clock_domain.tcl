# Clock port behind a register's clock pin

# Walks back through clock gates, buffers and inverters to a port. Gated
# branches of clk therefore count as clk. Returns "" where the clock comes from
# anything else, such as a register or a multi-input gate.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [[$pin getMTerm] getName] $pin
      }
    }
    if {[[$driver getMTerm] getName] eq "GCLK" && [dict exists $inputs CLK]} {
      set next [dict get $inputs CLK]
    } elseif {[llength $inputs] == 2} {
      set next [lindex $inputs 1]
    } else {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
