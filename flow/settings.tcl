# Layout settings by stage for ircr

# Kit views
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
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
set site CoreSite

# Constraints of every mode, one folder a speed grade
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
  set constraints_dir [file normalize $::env(CONSTRAINTS_DIR)]
}

# Cells that no repair may use
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Floorplan: core size
# The core is sized for the final layout. Clock tree, repair, macro hold cells and
# spares added 10% to the synthesized area with scan twins in the first routed run
# (0.832 mm2 from 0.755 mm2), so the core is sized for that growth.
set target_utilization 0.52
# Placed layouts read between these, before the tree and hold repair grow them
set utilization_range {0.42 0.52}
set final_cell_growth 1.10
set aspect_ratio 1.30
# The outline was frozen at RTL freeze (die 1988.16 x 1538.46 um). A later netlist keeps it, and
# the floorplan still reports the core that it would derive.
set fixed_core_size {1968.00 1515.78}
# Die margins stay on the site, row and track grids.
set core_space_x 10.08
set core_space_y 11.34

# Floorplan: macros, by master and instance name
set residual_master RM_IHPSG13_2P_512x32_c2_bm_bist
set preamble_master RM_IHPSG13_1P_64x64_c2_bm_bist
set capture_master RM_IHPSG13_1P_512x32_c2_bm_bist
set estimate_master RM_IHPSG13_1P_256x32_c2_bm_bist
set residual_pattern {^u_residual_ram[./]}
set preamble_pattern {^u_preamble_ram[./]}
set capture_pattern {^u_capture_ram_([0-3])[./]}
set estimate_pattern {^u_estimate_ram_([0-3])[./]}
set expected_macros 10

# Floorplan: margins in um
# Macros stand about 34 um from the core edge, so that three rows remain beyond
# the 20 um halo: row cutting drops a strip of two rows along a macro.
set edge_strip 34.0
set column_edge_strip $edge_strip
set residual_edge_strip $edge_strip
set preamble_edge_strip $edge_strip
set channel 140.0
set pair_gap 100.0
set halo 20.0
set mouth_depth 40.0
# Halo at a macro's edges without pins, and the least row piece that cutting leaves
set side_halo 20.0
set row_min_width 0.0

# Floorplan: tracks, Metal1 to Metal5 on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Floorplan: pins by interface
set bin_stream_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}
set bus_ports {s_axil_* irq}
set bus_clock_ports {aclk aresetn}
set core_clock_ports {clk rst_n}
set test_ports {tck tms tdi tdo trst_n scan_en test_mode scan_in[*] scan_out[*]}
set corner_keepout 40.0
set pin_spacing 2.0
set pin_pitch 4.8
set clock_pin_spread 40.0

# Power grid
set rail_width 0.44
set m5_stripe_width 1.4
set m5_stripe_rows 6
set m5_macro_stripe_width 2.0
set m5_macro_stripe_pitch 20.16
set tm1_strap_width 6.0
set tm1_strap_spacing 6.0
set tm1_edge_width 2.0
# Strap pairs stand about 57 um apart, because most of the drop is along the
# Metal1 rails between them.
set tm1_pairs_per_feed 12
set feed_fractions {0.1666667 0.5 0.8333333}
set supply_pin_length 10.0
set via_stack_columns 4

# Global placement
set place_density 0.55

# Scan
set scan_chains 8
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_excluded_pattern {^u_tap[./]}
set scan_clock_ports {clk aclk}
set async_inputs {rst_n aresetn trst_n tck}
set scan_buffer sg13g2_buf_2
set scan_band_height 60.0

# Placement repair
set slew_margin 10
set cap_margin 10
set setup_margin 0.05

# Clock tree
# Liberty's fanout limit of 8 binds the clock nets too, so no cluster is larger.
set cts_cluster_size 8
set cts_max_skew 0.30
set root_gate_pattern {^u_cg_[a-z_]+[./]u_cell$}
set enable_register_pattern {^u_resolver[./]u_engine[./]enable_}
set macro_clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
set macro_clock_lead 0.15
set macro_clock_slew 0.12
set macro_tap_buffer sg13g2_buf_8
set macro_tap_inverter sg13g2_inv_8
set bus_clock_delay_buffer sg13g2_buf_2
set port_buffer_cell sg13g2_buf_2

# Hold repair
# Every end is padded to 0.1 ns here and again at global route. Sign-off, which
# sees no metal fill, then reads about 0.07 ns at the fast corner, and grounded
# fill took up to 0.04 ns of hold (run f1). Without the pad the ECO stage needed
# more delay cells to reach that slack than the pad costs (run e1).
set hold_margin 0.1
# A trial build may set another pad from the environment
if {[info exists ::env(HOLD_MARGIN)]} {
  set hold_margin $::env(HOLD_MARGIN)
}
set hold_blocked_cells {sg13g2_buf_* sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set macro_groups {
  capture {^u_capture_ram_[0-3][./]}
  residual {^u_residual_ram[./]}
  estimate {^u_estimate_ram_[0-3][./]}
  preamble {^u_preamble_ram[./]}
}

# Spare cells, in clusters on a grid over the core
set spare_pitch 190.0
set spare_reach 150.0
set spare_aim 145.0
set spare_cells {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  buf sg13g2_buf_1 1
  flop sg13g2_dfrbpq_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# Decap, at least this share of the standard-cell area
set decap_share 0.042
set decap_minimum 0.04
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# Routing
# Global routing keeps room on the lower layers, where the pins and the Metal1
# rails crowd the tracks.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 20
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Post-route ECO
# The routed database is timed as sign-off times it: every mode, capacitance
# scaled by 1.12 at the slow corner and 0.88 at the fast one, and 5% OCV.
set eco_modes {func shift bist capture}
set eco_cap_scale {slow 1.12 fast 0.88}
set eco_ocv 0.05
set eco_setup_margin 0.02
# Hold is repaired up to this slack, in sign-off's timing, which sees no metal
# fill: grounded fill took up to 0.040 ns of hold at the fast corner (run f1).
set eco_hold_margin 0.05
set eco_rounds 2
# Slew, capacitance and fanout within this many percent of a limit count as
# misses: on the scan_en tree sign-off read slews 3.5% above this timer's.
set eco_limit_margin 5
set eco_limit_rows 200

# Speed grade
# A grade's own settings, by stage, are read last and override those above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
