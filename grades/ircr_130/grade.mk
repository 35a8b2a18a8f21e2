# The 130 MHz grade, release 1.3: release 1.2's RTL with the reset bypass as a kit mux, at a
# 7.692 ns core clock
GRADE_CONSTRAINTS = constraints/ircr_130
GRADE_RTL_PATCHES = grades/ircr_130/rtl.patch
GRADE_PINS = grades/ircr_130/pins.tcl
GRADE_RELEASE = release 1.3, the 130 MHz grade, register map version 2
GRADE_CLOCK = 130 MHz
