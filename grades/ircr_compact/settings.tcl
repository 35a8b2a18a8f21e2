# Layout settings of the compact derivative, by stage, read after flow/settings.tcl

# Floorplan: core size
# The core is derived from the synthesized area as release 1.1's was, for about 70% at the
# end. Placed layouts read lower, before the tree and hold repair grow them.
set target_utilization 0.70
set utilization_range {0.55 0.72}
# Frozen where release 1.4's netlist put it for 70% (run k1), a die of 2,287,713 um2
set fixed_core_size {1699.20 1307.88}

# Floorplan: margins in um
# Only a macro's pin edge keeps the full halo. Its other edges face a back, a side or the
# core edge, where 5 um keeps the rows clear of the macro's own obstruction.
set side_halo 5.0
# The columns and the preamble table stand against the core edge. The residual keeps a strip
# of rows along its back, because spare cells must reach the core edge behind it.
set edge_strip 20.0
set column_edge_strip 5.0
set preamble_edge_strip 5.0
set residual_edge_strip 20.0
# Row pieces shorter than this, such as those between the preamble table and the columns, are
# left out, since cells placed there stand apart from their logic.
set row_min_width 25.0

# Floorplan: pins
# Each edge keeps release 1.1's pin order, in this outline's regions.
set ordered_pins_file [file normalize [file join [file dirname [info script]] .. ircr_130 pins.tcl]]

# Global placement
set place_density 0.72

# Spare cells
# The core is a quarter smaller than release 1.1's with as many instances, so a denser grid of
# clusters keeps the spares near 1.5% of them.
set spare_pitch 150.0

# Post-route ECO
# Fill fills narrow gaps here too (Metal2 and Metal3 0.45 um from the wires), and grounded fill
# already took up to 0.04 ns of hold from release 1.1 (run f1), so the ECO holds to more.
set eco_hold_margin 0.08
