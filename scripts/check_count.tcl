# Pass and fail counts shared by the layout checks

set check_passed 0
set check_failed 0

proc expect {condition message} {
  global check_passed check_failed
  if {$condition} {
    incr check_passed
  } else {
    incr check_failed
    puts "FAIL $message"
  }
  return $condition
}

# Prints the closing line and leaves with status 1 on any failure
proc finish_check {name} {
  global check_passed check_failed
  puts "$name: $check_passed passed, $check_failed failed"
  exit [expr {$check_failed > 0 ? 1 : 0}]
}

# Reads the layout that LAYOUT_DB names, or fails the check
proc read_layout {name} {
  if {![info exists ::env(LAYOUT_DB)] || ![file exists $::env(LAYOUT_DB)]} {
    expect 0 "no layout database to read (LAYOUT_DB)"
    finish_check $name
  }
  read_db $::env(LAYOUT_DB)
  puts "layout: $::env(LAYOUT_DB)"
}

# Parasitics from the routed wires where the layout has any, else from placement
proc annotate_parasitics {rules} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      extract_parasitics -for_timing -ext_model_file $rules
      puts "parasitics: extracted from the routed wires, nominal rules"
      return extracted
    }
  }
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, as the layout is not routed"
  return estimated
}
