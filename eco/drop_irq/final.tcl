# Dropped-zone interrupt: the final views of the ECO's database
source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

read_db $eco_results/2_route.odb
check_placement -verbose
set opens [wiring_faults]
if {$opens > 0} {
  error "the routed ECO has $opens wiring faults"
}

# Fill cells hold no devices, so the netlist leaves them out.
write_db $eco_results/final.odb
write_def $eco_results/final.def
write_verilog -remove_cells $filler_cells $eco_results/final.v
