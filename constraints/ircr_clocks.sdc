# Clocks of every mode, at the periods that the mode file sets

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name aclk -period $bus_period -waveform [list 0 [expr {$bus_period / 2.0}]] [get_ports aclk]
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk and aclk enter on opposite edges of the block, and the chip may skew their pins by up to 0.10 ns
# either way, so paths between them carry that on top of the common uncertainty
set_clock_uncertainty -setup 0.36 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.36 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks aclk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TAP crossings
# tck is asynchronous to clk, and the BIST start level enters clk only through a two-flop synchronizer.
# We bound the wire to one core period instead of timing it against either clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Hold means nothing into the first stage of a synchronizer
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST done and running return through a synchronizer, and tck takes the fail flags only once it sees done,
# which they precede by at least two tck periods. We bound these wires to one core period as well.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold means nothing into a synchronizer or into flags that are held steady when they are taken
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
