# The low-power build, release 1.4: release 1.3's RTL with its clock gates added, at release
# 1.1's clocks
GRADE_CONSTRAINTS = constraints
GRADE_RTL_PATCHES = grades/ircr_130/rtl.patch grades/ircr_lp/rtl.patch
GRADE_PINS = grades/ircr_130/pins.tcl
GRADE_RELEASE = release 1.4, the low-power build, register map version 2
GRADE_CLOCK = 115 MHz
# Synthesis may buffer the reset synchronizers' outputs, so that it aims at the full clock
export SYNTH_BUFFER_RESETS = 1
# Our idle check holds idle standard-cell power to the build's own bound too
export IDLE_LIMIT_MW = 3.0
