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

# Floorplan: macros
set estimate_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set estimate_pattern {^u_estimate_ram[./]}
set expected_macros 7
# The estimate macro stands against the east edge, its centre at this share of the core height,
# with its pins facing south (R0) or north (MX)
set estimate_single {0.5 R0}

# Floorplan: margins in um
# Release 1.5's: the full halo at pin edges only, macros against the core edge except the residual
set side_halo 5.0
set edge_strip 20.0
set column_edge_strip 5.0
set preamble_edge_strip 5.0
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

# Post-route ECO
set eco_hold_margin 0.08
