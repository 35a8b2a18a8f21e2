# Abstract, LVS netlist and parasitics of the final ircr layout
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FINAL_ODB)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Abstract, every routing layer closed over the die but at the pins
write_abstract_lef -bloat_occupied_layers $handoff/ircr_abstract.lef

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

# Parasitics from the flow's extraction rules, which hold one RC model
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/ircr.spef
