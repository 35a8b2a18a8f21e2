# Layout settings of the memory derivative, by stage, read after flow/settings.tcl

# Kit views
# The four estimate windows share one 1,024-word macro, so seven macros in all
set macro_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_lefs {}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Floorplan: core size
# Derived as release 1.5's was, for about 70% at the end
set target_utilization 0.70
set utilization_range {0.55 0.72}
# The first pass derived 1647.84 x 1270.08 um, which left the centred preamble table 9.6 um from the
# capture column. Frozen a little wider and taller, on the site and row grids, for a die of
# 1685.28 x 1304.10 um (2,197,770 um2)
set fixed_core_size {1665.12 1281.42}

# Floorplan: macros
set estimate_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set estimate_pattern {^u_estimate_ram[./]}
set expected_macros 7
# The estimate macro stands against the east edge, its centre at this share of the core height,
# with its pins facing south (R0) or north (MX). Facing south, its back lies under the preamble
# table's pin edge wherever its pins face the residual's, so its pins face north (run n1).
set estimate_single {0.5 MX}

# Floorplan: margins in um
# Release 1.5's: the full halo at pin edges only, macros against the core edge except the residual
set side_halo 5.0
set edge_strip 20.0
set column_edge_strip 5.0
set preamble_edge_strip 5.0
# The estimate macro is 336 um tall, so rows stay between it and the east core edge, wide enough to
# hold a spare cluster (29.28 um) beside its 5 um keep-out, because spare cells must reach the core
# edge there
set estimate_edge_strip 36.0
set residual_edge_strip 20.0
set row_min_width 25.0

# Floorplan: pins
# Each edge keeps release 1.1's pin order, in this outline's regions.
set ordered_pins_file [file normalize [file join [file dirname [info script]] .. ircr_130 pins.tcl]]

# Global placement
set place_density 0.72

# Hold repair: macro groups for the stage reports
set macro_groups {
  capture {^u_capture_ram_[0-3][./]}
  residual {^u_residual_ram[./]}
  estimate {^u_estimate_ram[./]}
  preamble {^u_preamble_ram[./]}
}

# Spare cells
set spare_pitch 150.0
# The estimate macro is 336.46 um tall, so the middle of it lies at least 168 um from any row and no
# cluster can come within 150 um there. Such points are reported and left, and the rest of the core is
# held to the aim as before.
set spare_macro_points_left 1

# Post-route ECO
set eco_hold_margin 0.08
