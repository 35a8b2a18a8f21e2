# Abstract, LVS netlist and parasitics of the final ircr layout
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] extraction.tcl]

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
