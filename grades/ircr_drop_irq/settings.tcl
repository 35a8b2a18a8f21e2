# Layout settings of release 1.2, by stage, read after flow/settings.tcl

# Floorplan
# Release 1.2 takes release 1.1's place, so it keeps that core and release 1.1's pins, which
# the 130 MHz grade's pin file holds.
set fixed_core_size {1968.00 1515.78}
set fixed_pins_file [file normalize [file join [file dirname [info script]] .. ircr_130 pins.tcl]]
