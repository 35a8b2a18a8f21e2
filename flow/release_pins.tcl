# Layout settings of release 1.1, read after flow/settings.tcl

# Floorplan
# The outline and the pins were frozen with release 1.1's first layout, and the later builds in its
# place keep them too, so every signal pin stands where that layout put it (grades/ircr_130/pins.tcl,
# written by make grade-pins), whatever the netlist.
set fixed_pins_file [file normalize [file join [file dirname [info script]] .. grades ircr_130 pins.tcl]]
