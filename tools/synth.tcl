# Synthesis of ircr at the slow corner: gatesyn tools/synth.tcl OUTPUT_FOLDER [LANES]

set output [lindex $argv 0]
if {$output eq ""} {
    error "usage: gatesyn tools/synth.tcl OUTPUT_FOLDER \[LANES\]"
}
set lanes [expr {[llength $argv] > 1 ? [lindex $argv 1] : 4}]
file mkdir $output

set_thread_count 8

# Libraries, standard cells first for the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
# A build with other memories names its own
if {[info exists ::env(GRADE_MACROS)] && $::env(GRADE_MACROS) ne ""} {
    set macros $::env(GRADE_MACROS)
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells kept out of the netlist
# Clock gates come only from the wrapper, because the plain gate has no test input.
# Latches, scan flops and tri-state drivers have no place before scan stitching,
# delay cells are for hold repair in layout, and the flow bars sighold and dfrbp_2 too.
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_sdf*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_dlygate*
}

# Design, from rtl/ or from the folder that RTL_DIR names
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
read_rtl -top ircr -ignore_assertions -parameter LANES=$lanes [lsort [glob $rtl_dir/*.v]]

# Registers keep their names and polarity, and equal ones stay apart,
# so the per-lane copies of the strip output survive and equivalence can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# A grade's constraints source the shared clock and port files from constraints/
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/ircr_func.sdc"}]
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc_file

# Each reset synchronizer's test-mode bypass stays one mux on its own output net.
# Merged into the registers' reset logic, it would leave a path from the raw reset port
# that case analysis on test_mode cannot cut, and the reset would reach registers unsynchronized.
# SYNTH_BUFFER_RESETS=1 keeps the two instances whole instead of their output nets. The mux and
# its net stay, but the net may take buffers. Unbuffered, the kit's mux drives the whole reset
# net in the estimate, which then misses the clock by far and relaxes it for the whole netlist.
set buffer_resets [expr {[info exists ::env(SYNTH_BUFFER_RESETS)] ? $::env(SYNTH_BUFFER_RESETS) : 0}]
if {$buffer_resets} {
    # A bypass built of gates is still merged into the reset logic inside a kept instance,
    # so the run stops unless each bypass is the kit's mux.
    foreach sync {u_core_reset_sync u_bus_reset_sync} {
        if {[llength [get_cells -quiet -filter {ref_name =~ sg13g2_mux2_*} $sync.u_bypass]] != 1} {
            error "SYNTH_BUFFER_RESETS needs the kit's mux as $sync.u_bypass"
        }
    }
    set_dont_touch [get_cells {u_core_reset_sync u_bus_reset_sync}]
} else {
    set_dont_touch [get_nets {u_core_reset_sync.reset_out u_bus_reset_sync.reset_out}]
}

synthesize -stages $output/stages

# Results
report_results
report_estimate -path_count 2 > $output/synth_estimate.rpt
report_cell_usage > $output/synth_cells.rpt
report_checks -path_count 20 > $output/synth_timing.rpt
report_wns >> $output/synth_timing.rpt
report_tns >> $output/synth_timing.rpt
write_netlist -flat $output/1_synth.v

# Core clock and slack for the log check
puts [format "Clock clk: period %.3f ns in the constraints, worst slack %.4f ns as reported and %.4f ns at that period" \
    [get_property [get_clocks clk] period] [worst_slack] [worst_slack -as_given]]
