# Port budgets of every mode, read after the clocks and the mode's case analysis, with the
# budgets that the mode file sets

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival aclk]

# Bin stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max $stream_budget $stream_inputs
set_input_delay {*}$core_clock -min 0.1 $stream_inputs
set_output_delay {*}$core_clock -max $stream_budget [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Register bus
set bus_inputs [get_ports s_axil_* -filter "direction == input"]
set bus_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$bus_clock -max $bus_budget $bus_inputs
set_input_delay {*}$bus_clock -min 0.1 $bus_inputs
set_output_delay {*}$bus_clock -max $bus_budget $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# Interrupt
set_output_delay {*}$bus_clock -max $irq_budget [get_ports irq]
set_output_delay {*}$bus_clock -min 0.0 [get_ports irq]

# Scan chains, on the tester's clk
set_input_delay {*}$core_clock -max $stream_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $stream_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# TAP, timed from the tck pin
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.1 [get_ports {tms tdi}]
set_output_delay -clock tck -max 20.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Resets
if {$test_session} {
    # In test mode rst_n and aresetn bypass their synchronizers and reach the registers' synchronous reset
    # logic directly, so the tester drives them on its clocks and changes them within half the period;
    # setup and hold are timed from the ports as for any data input.
    set_input_delay {*}$core_clock -max 20.0 [get_ports rst_n]
    set_input_delay {*}$core_clock -min 0.1 [get_ports rst_n]
    set_input_delay {*}$bus_clock -max 20.0 [get_ports aresetn]
    set_input_delay {*}$bus_clock -min 0.1 [get_ports aresetn]
    # trst_n clears the TAP registers asynchronously. The tester changes it within half the tck period,
    # so recovery and removal are both checked.
    set test_clock [at_mean_arrival tck]
    set_input_delay {*}$test_clock -max 20.0 [get_ports trst_n]
    set_input_delay {*}$test_clock -min 0.1 [get_ports trst_n]
} else {
    # A zero delay names each reset's clock for the timer, and the bounds below decide its timing
    set_input_delay -clock clk 0.0 [get_ports rst_n]
    set_input_delay -clock aclk 0.0 [get_ports aresetn]
    set_input_delay -clock tck 0.0 [get_ports trst_n]
    # In functional use rst_n and aresetn are asynchronous and pass through two-flop synchronizers.
    # We bound the port wire to one core period and leave hold out.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n aresetn}]
    # Hold means nothing for an asynchronous input into a synchronizer
    set_false_path -hold -from [get_ports {rst_n aresetn}]
    # trst_n clears the TAP asynchronously. Its release needs no synchronizer, because from Test-Logic-Reset the
    # controller can move only to Run-Test/Idle, one state bit away. We bound the wire to one core period for recovery.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports trst_n]
    # Removal means nothing for a release that cannot leave an illegal state
    set_false_path -hold -from [get_ports trst_n]
}
