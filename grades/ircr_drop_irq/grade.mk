# Release 1.2, the dropped-zone interrupt: release 1.1's RTL with eco/drop_irq/rtl.patch, which
# every build applies first, laid out in release 1.1's outline and pins at release 1.1's clocks.
# Synthesis built the reset synchronizers' test-mode bypass of this RTL from gates that take rst_n
# and aresetn past the synchronizers in functional use too, which the crossing check rejects (run
# v12), so release 1.2 takes the 130 MHz grade's patch that makes the bypass a kit multiplexer.
GRADE_CONSTRAINTS = constraints
GRADE_RTL_PATCHES = grades/ircr_130/rtl.patch
GRADE_PINS = grades/ircr_130/pins.tcl
GRADE_RELEASE = release 1.2, the dropped-zone interrupt, register map version 2
GRADE_CLOCK = 115 MHz
